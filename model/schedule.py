# Lane schedule of the extension

import argparse
import random
import sys

PASS1_OPS = 512
PASS2_OPS = 256
TONE_OPS = PASS1_OPS + PASS2_OPS
OPS_PER_PASS1_WORD = 4
LOCAL_TONES = 64
SLOTS = 4
BANKS = 4


def pass2_cycle(lanes):
    # Frame cycle in which pass 2 of tone t - 1 starts, after the Schur chain of tone t - 1.
    return 20 if lanes == 5 else 19


def tone_period(lanes):
    return -(-TONE_OPS // lanes)


def pass2_offset(lanes, wait=None):
    wait = pass2_cycle(lanes) if wait is None else wait
    offset = wait * lanes
    if offset + PASS2_OPS > TONE_OPS:
        raise ValueError(f"pass 2 does not fit into the frame at {lanes} lanes")
    return offset


def frames(lanes, ready=None, wait=None, tones=LOCAL_TONES):
    # Return [(start cycle, pass-1 tone or None, pass-2 tone or None)] under the
    # frame start rules. ready[t] is the first cycle in which tone t is loaded
    # and its output slot is free.
    wait = pass2_cycle(lanes) if wait is None else wait
    period = tone_period(lanes)
    drain_cycles = (pass2_offset(lanes, wait) + PASS2_OPS - 1) // lanes + 1
    ready = ready or [0] * tones
    result = []
    pending = None
    previous = None
    free = 0
    for tone in range(tones):
        if pending is not None:
            due = previous + period
            if ready[tone] <= due:
                result.append((due, tone, pending))
                previous = due
                pending = tone
                continue

            # Run a drain frame when the tone is late
            result.append((due, None, pending))
            free = due + drain_cycles
        start = max(ready[tone], free)
        result.append((start, tone, None))
        previous = start
        pending = tone
    result.append((previous + period, None, pending))
    return result


def frame_operations(pass1_tone, pass2_tone, lanes, wait=None):
    # Yield (slot, pass, tone, op) of one frame
    wait = pass2_cycle(lanes) if wait is None else wait
    offset = pass2_offset(lanes, wait)
    if pass1_tone is not None:
        for op in range(offset):
            yield op, 1, pass1_tone, op
    if pass2_tone is not None:
        for op in range(PASS2_OPS):
            yield offset + op, 2, pass2_tone, op
    if pass1_tone is not None:
        for op in range(offset, PASS1_OPS):
            yield PASS2_OPS + op, 1, pass1_tone, op


def build(lanes, wait=None, tones=LOCAL_TONES, ready=None):
    # Return {cycle: [(lane, pass, tone, op), ...]} for a whole extension
    wait = pass2_cycle(lanes) if wait is None else wait
    table = {}
    for start, pass1_tone, pass2_tone in frames(lanes, ready, wait, tones):
        for slot, pass_number, tone, op in frame_operations(pass1_tone, pass2_tone, lanes, wait):
            cycle = start + slot // lanes
            table.setdefault(cycle, []).append((slot % lanes, pass_number, tone, op))
    return table


def row_order(join_line):
    return [join_line] + [row for row in range(16) if row != join_line]


def operand_word(pass_number, op, join_line):
    # Return (row, column pair, read) for the input-batch word of an operation
    if pass_number == 1:
        word = op // OPS_PER_PASS1_WORD
        return word // 8, word % 8, op % OPS_PER_PASS1_WORD == 0
    row = row_order(join_line)[op // 16]
    column = op % 16
    return row, column // 2, column % 2 == 0 and row != join_line


def examine(table, tones, join_line):
    # Return (faults, issue cycle of every operation)
    faults = []
    seen = {}

    # Check every operation issued once
    for cycle, entries in table.items():
        lanes_used = [lane for lane, _, _, _ in entries]
        if len(set(lanes_used)) != len(lanes_used):
            faults.append(f"cycle {cycle}: a lane issues twice")
        for lane, pass_number, tone, op in entries:
            key = (pass_number, tone, op)
            if key in seen:
                faults.append(f"operation {key} issued twice")
            seen[key] = cycle
    if len(seen) != tones * TONE_OPS:
        faults.append(f"{len(seen)} operations issued, {tones * TONE_OPS} expected")
        return faults, seen

    # Check input-batch bank conflicts among pass reads
    conflicts = 0
    for cycle, entries in sorted(table.items()):
        banks = {}
        for lane, pass_number, tone, op in entries:
            row, pair, read = operand_word(pass_number, op, join_line)
            if not read:
                continue
            bank = pair % BANKS
            address = (tone % SLOTS) * 32 + row * 2 + pair // 4
            if bank in banks and banks[bank] != address:
                conflicts += 1
                if conflicts <= 4:
                    faults.append(f"cycle {cycle}: bank {bank} read at {banks[bank]} and {address}")
            banks[bank] = address
    if conflicts > 4:
        faults.append(f"{conflicts} bank conflicts in all")
    return faults, seen


def pass_ends(seen, tones):
    last_pass1 = [max(seen[(1, t, op)] for op in range(PASS1_OPS)) for t in range(tones)]
    first_pass2 = [min(seen[(2, t, op)] for op in range(PASS2_OPS)) for t in range(tones)]
    last_pass2 = [max(seen[(2, t, op)] for op in range(PASS2_OPS)) for t in range(tones)]
    return last_pass1, first_pass2, last_pass2


def check(lanes, wait=None, tones=LOCAL_TONES, join_line=0, late_runs=6):
    wait = pass2_cycle(lanes) if wait is None else wait
    period = tone_period(lanes)
    faults, seen = examine(build(lanes, wait, tones), tones, join_line)
    if faults:
        return {"lanes": lanes, "period": period, "faults": faults}

    # Check one gap from pass 1 to pass 2 and the tone period
    last_pass1, first_pass2, last_pass2 = pass_ends(seen, tones)
    gaps = {first_pass2[t] - last_pass1[t] for t in range(tones)}
    if len(gaps) != 1 or min(gaps) <= wait:
        faults.append(f"gaps from pass 1 to pass 2: {sorted(gaps)}")
    intervals = {last_pass2[t] - last_pass2[t - 1] for t in range(1, tones)}
    if intervals != {period}:
        faults.append(f"pass-2 end intervals {sorted(intervals)}, period {period}")

    # Check that late tones only lengthen the intervals
    generator = random.Random(lanes * 1000 + wait)
    for run in range(late_runs):
        ready = [0]
        for tone in range(1, tones):
            ready.append(ready[-1] + period + generator.choice([0, 0, 0, 1, 7, 60, 300]))
        early = [tone for start, tone, _ in frames(lanes, ready, wait, tones)
                 if tone is not None and start < ready[tone]]
        if early:
            faults.append(f"late tones, run {run}: tone {early[0]} starts before it is ready")
            break
        late_faults, late_seen = examine(build(lanes, wait, tones, ready), tones, join_line)
        if late_faults:
            faults += [f"late tones, run {run}: {fault}" for fault in late_faults]
            break
        _, _, late_last = pass_ends(late_seen, tones)
        if min(late_last[t] - late_last[t - 1] for t in range(1, tones)) < period:
            faults.append(f"late tones, run {run}: an interval below {period}")
            break

    # Measure the reload window of a slot
    starts = {tone: start for start, tone, _ in frames(lanes, None, wait, tones) if tone is not None}
    reload = min(starts[t + SLOTS] - last_pass2[t] for t in range(tones - SLOTS))
    return {
        "lanes": lanes,
        "period": period,
        "pass2_offset": pass2_offset(lanes, wait),
        "issue_gap": first_pass2[1] - last_pass1[1],
        "reload_window": reload,
        "faults": faults,
    }


def describe_frame(lanes, wait=None):
    # Return table lines for the steady frame of tone t
    wait = pass2_cycle(lanes) if wait is None else wait
    table = build(lanes, wait, tones=4)
    start = 2 * tone_period(lanes)
    groups = []
    for cycle in range(start, start + tone_period(lanes)):
        entries = sorted(table.get(cycle, []))
        parts = []
        for lane in range(lanes):
            match = [entry for entry in entries if entry[0] == lane]
            if not match:
                parts.append("idle")
            else:
                _, pass_number, tone, _ = match[0]
                parts.append(f"P{pass_number}({'t' if tone == 2 else 't-1'})")
        ops = [(pass_number, op) for _, pass_number, _, op in entries]
        label = " ".join(parts)
        if groups and groups[-1]["label"] == label:
            groups[-1]["last"] = cycle - start
            groups[-1]["ops"].extend(ops)
        else:
            groups.append({"label": label, "first": cycle - start, "last": cycle - start, "ops": ops})
    text = []
    for group in groups:
        spans = []
        for pass_number in (1, 2):
            numbers = [op for number, op in group["ops"] if number == pass_number]
            if numbers:
                spans.append(f"P{pass_number} ops {min(numbers)}-{max(numbers)}")
        cycles = f"{group['first']}" if group["first"] == group["last"] else f"{group['first']}-{group['last']}"
        text.append(f"| {cycles} | {group['label']} | {', '.join(spans)} |")
    return text


def main():
    parser = argparse.ArgumentParser(description="Check the lane schedule")
    parser.add_argument("--wait", type=int, default=None)
    parser.add_argument("--describe", action="store_true")
    args = parser.parse_args()
    failed = False
    for lanes in range(2, 6):
        result = check(lanes, args.wait)
        if result["faults"]:
            print(f"lanes {lanes}: FAIL")
        else:
            print(f"lanes {lanes}: period {result['period']} cycles, pass 2 at slot {result['pass2_offset']}, "
                  f"issue gap {result['issue_gap']} cycles, reload window {result['reload_window']} cycles: ok")
        for fault in result["faults"]:
            print(f"  {fault}")
        failed |= bool(result["faults"])
        if args.describe:
            print("\n".join(describe_frame(lanes, args.wait)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
