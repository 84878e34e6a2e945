#!/usr/bin/env python3
# Case generator for the top-level testbench

import argparse
import filecmp
import os
import sys
import tempfile
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import accuracy
import schedule
import walk_overrun
from channel import Scenario, quantize_samples, symbol_beats
from formats import LINES, LOCAL_TONES, PARTITIONS, PILOT_LENGTHS, TONES, pack_estimate, pack_half_row, \
    pilot_sign, unsigned
from ingest import Beat
from initializer import load_tone, run_join

GENERATOR = "model/generate_cases.py"
NO_VALUE = 0xFFFFFFFF


@dataclass
class Symbol:
    pilot: int
    codes: np.ndarray
    errors: np.ndarray
    beats: list = field(default_factory=list)


@dataclass
class Case:
    name: str
    seed: int
    join_line: int
    pilot_code: int
    pad: str
    title: str
    preamble: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    origin: list = field(default_factory=list)
    scenario: Scenario = None
    expected_skips: tuple = None
    expected_flagged: list = field(default_factory=list)
    expected_overrun: list = field(default_factory=list)
    clipped: int = 0


class Stream:
    # Build the beat stream of a case symbol by symbol

    def __init__(self, case, order="line", overrides=None):
        self.case = case
        self.order = order
        self.overrides = overrides or {}
        self.rng = np.random.default_rng(case.seed + 1000)

    def symbol(self, pilot):
        errors = self.case.scenario.error_samples(pilot)
        codes = quantize_samples(errors)
        self.case.clipped += int(np.sum(np.abs(np.stack([errors.real, errors.imag], -1)) * 128 > 127.5))

        # Force chosen samples
        for (line, tone, part), value in self.overrides.get(pilot, {}).items():
            codes[line, tone, part] = value
            if part == 0:
                errors[line, tone] = value / 128 + 1j * errors[line, tone].imag
            else:
                errors[line, tone] = errors[line, tone].real + 1j * value / 128
        symbol = Symbol(pilot, codes, errors)
        symbol.beats = symbol_beats(codes, pilot, self.order)
        return symbol

    def garbage(self, pilot):
        codes = self.rng.integers(-128, 128, (LINES, TONES, 2))
        symbol = Symbol(pilot, codes, codes / 128.0)
        symbol.beats = symbol_beats(codes, pilot, self.order)
        return symbol

    def send(self, beats, symbol=None):
        for beat in beats:
            self.case.beats.append(beat)
            self.case.origin.append(symbol)

    def gaps(self, probability, largest):
        for beat in self.case.beats:
            if self.rng.random() < probability and beat.gap == 0:
                beat.gap = int(self.rng.integers(1, largest + 1))


def copy_beat(beat, **changes):
    values = dict(line=beat.line, group=beat.group, pilot=beat.pilot, data=beat.data, last=beat.last, gap=beat.gap)
    values.update(changes)
    return Beat(**values)


def plain_case(name, seed, join_line, pilot_code, pad, title, first_pilot=0, gap_probability=0.0,
               trailing=0, overrides=None, order="line"):
    case = Case(name, seed, join_line, pilot_code, pad, title)
    rng = np.random.default_rng(seed)
    if join_line is None:
        case.join_line = join_line = int(rng.integers(0, LINES))
    case.scenario = Scenario(rng, join_line, pad)
    stream = Stream(case, order, overrides)
    length = PILOT_LENGTHS.get(pilot_code, 16)
    for index in range(length + trailing):
        symbol = stream.symbol((first_pilot + index) % length)
        stream.send(symbol.beats, symbol)
    if gap_probability:
        stream.gaps(gap_probability, 4)
    return case


def faults_case():
    case = Case("pilot32_faults", 4, None, 1, "stale",
                "pilot length 32 with a missing, a repeated and two late beats, a lost symbol, "
                "an outage across a symbol boundary, an out-of-range and repeated pilot indices, "
                "and beats before the start")
    rng = np.random.default_rng(case.seed)
    case.join_line = int(rng.integers(0, LINES))
    case.scenario = Scenario(rng, case.join_line, case.pad)
    stream = Stream(case, order="group")
    length = 32
    first = 11

    def pilot_of(index):
        return (first + index) % length

    # Send a whole and a partial symbol before the start
    preamble = stream.garbage((first - 1) % length).beats + stream.garbage(first).beats[:300]
    case.preamble = preamble

    symbols = {}
    for index in range(46):
        symbols[index] = stream.symbol(pilot_of(index))

    for index in range(46):
        beats = symbols[index].beats
        symbol = symbols[index]
        if index == 0:
            # Lose the beats that went before the start
            stream.send(beats[300:], symbol)
        elif index == 2:
            # Lose one beat
            stream.send(beats[:517] + beats[518:], symbol)
        elif index == 3:
            # Repeat a beat, the first copy with wrong data
            wrong = copy_beat(beats[100], data=beats[100].data ^ 0x00FF_1234_8000_7F01)
            stream.send(beats[:100] + [wrong] + beats[101:800] + [beats[100]] + beats[800:], symbol)
        elif index == 5:
            # Delay one beat into the next symbol
            stream.send(beats[:600] + beats[601:], symbol)
        elif index == 6:
            late = symbols[5].beats[600]
            stream.send(beats[:10], symbol)
            stream.send([late], symbols[5])
            stream.send(beats[10:], symbol)
        elif index == 8:
            # Lose a whole symbol
            continue
        elif index == 10:
            # Lose the tail of one symbol and the head of the next
            stream.send(beats[:700], symbol)
        elif index == 11:
            outage = copy_beat(beats[700], gap=2000)
            stream.send([outage] + beats[701:], symbol)
        elif index == 12:
            stream.send(beats, symbol)
            stray = stream.symbol(32 + 13)
            stream.send(stray.beats, stray)
        elif index == 13:
            # Deliver one beat after the last beat of its symbol
            stream.send(beats[:300] + beats[301:] + [beats[300]], symbol)
        else:
            stream.send(beats, symbol)

    stream.gaps(0.05, 3)
    case.expected_skips = (10, 1, 6)
    return case


def minimum_case():
    join_line = 6
    overrides = {}

    # Place -128 where the sign is negative
    for tone in (5, 70, 135, 200):
        overrides.setdefault(2, {})[(3, tone, 0)] = -128
        overrides.setdefault(2, {})[(11, tone, 1)] = -128
        overrides.setdefault(4, {})[(join_line, tone, 0)] = -128
        overrides.setdefault(4, {})[(join_line, tone + 1, 1)] = -128
    assert pilot_sign(join_line, 2) < 0 and pilot_sign(join_line, 4) < 0
    return plain_case("sample_minimum", 5, join_line, 0, "identity",
                      "samples at -128 under a negative pilot sign", first_pilot=3,
                      gap_probability=0.02, overrides=overrides)


def flag_case():
    overrides = {}

    # Silence the joining line on three tones, so that d = 0 and c = 0
    for pilot in range(16):
        for tone in (37, 101, 122):
            overrides.setdefault(pilot, {})[(0, tone, 0)] = -128
            overrides.setdefault(pilot, {})[(0, tone, 1)] = 0

    # Put d just below and just above the range on more tones
    for pilot in range(16):
        for tone, code in ((200, -126), (201, -125), (204, -125), (207, -125)):
            overrides.setdefault(pilot, {})[(0, tone, 0)] = code
            overrides.setdefault(pilot, {})[(0, tone, 1)] = 0
    case = plain_case("schur_flag", 6, 0, 0, "stale",
                      "Schur complement of zero on store tones 37, 101 and 122 and at the edge of the "
                      "range on tones 200, 201, 204 and 207, row exponents spread on tones 16 to 27, "
                      "40 to 43, 52 to 55 and 204 to 207, no commit",
                      first_pilot=7, gap_probability=0.02, overrides=overrides)

    # Move row exponents after the samples are drawn, so that the block exponent leaves 0 and 1
    exponent = case.scenario.store_exp
    for tone in range(16, 20):
        exponent[tone, 5] += 2
    for tone in range(20, 24):
        exponent[tone, 1:] -= 2
    for tone in range(24, 28):
        exponent[tone, 9] += 6
        exponent[tone, 2] -= 5
    for tone in list(range(40, 44)) + list(range(52, 56)) + list(range(204, 208)):
        exponent[tone, 5] += 2
    case.expected_flagged = [37, 101, 122, 200]
    return case


def flag_zero_case():
    overrides = {}

    # Silence the joining line on store tone 0 alone, so that d = 0 and c = 0 in the first tone of partition 0
    for pilot in range(16):
        overrides.setdefault(pilot, {})[(0, 0, 0)] = -128
        overrides.setdefault(pilot, {})[(0, 0, 1)] = 0
    case = plain_case("flag_tone_zero", 9, 0, 0, "stale",
                      "Schur complement of zero on store tone 0 alone, no commit",
                      first_pilot=12, gap_probability=0.02, overrides=overrides)
    case.expected_flagged = [0]
    return case


def walk_case():
    seed = 8
    join_line = 5
    pad = "identity"

    # Aim at the tone of partition 0 whose stray product lies furthest past the limit
    scenario = Scenario(np.random.default_rng(seed), join_line, pad)
    best = None
    for local in range(1, LOCAL_TONES):
        for row in walk_overrun.overrun_rows(join_line):
            result = walk_overrun.candidate(scenario, PARTITIONS * local, join_line, row)
            if result["hit"] and not result["flagged"] and (best is None or result["stray"] > best["stray"]):
                best = result
    if best is None:
        raise SystemExit("scale_walk: no tone of partition 0 saturates a stray product alone")
    tone = best["tone"]
    previous = tone - PARTITIONS

    # Force d on the previous tone, and d and every column estimate on the aimed tone, with c = 0 on both
    overrides = {}
    for pilot in range(16):
        sign = pilot_sign(join_line, pilot)
        forced = overrides.setdefault(pilot, {})
        for part in range(2):
            forced[(join_line, previous, part)] = sign * walk_overrun.PREVIOUS_D_CODES[part]
            forced[(join_line, tone, part)] = sign * walk_overrun.FLAGGED_D_CODES[part]
            for line in range(LINES):
                if line != join_line:
                    forced[(line, tone, part)] = sign * best["codes"][line][part]
    case = plain_case("scale_walk", seed, join_line, 0, pad,
                      f"column estimates at full scale on store tone {tone} and a reciprocal at 45 degrees on "
                      f"store tone {previous}, row {best['row']} aimed at, no tone flagged",
                      first_pilot=2, gap_probability=0.02, overrides=overrides)
    case.expected_overrun = [tone]
    return case


def refused_case():
    case = Case("refused_length", 7, 3, 5, "identity", "start with pilot code 5 (length 512), refused")
    rng = np.random.default_rng(case.seed)
    case.scenario = Scenario(rng, case.join_line, case.pad)
    stream = Stream(case)
    symbol = stream.symbol(0)
    stream.send(symbol.beats, symbol)
    return case


def build_cases():
    return [
        plain_case("workload", 1, None, 0, "stale",
                   "sustained workload, pilot length 16, random joining line, full ef_ traffic",
                   first_pilot=5, trailing=11),
        plain_case("join_line_0", 2, 0, 0, "identity", "joining line 0 with an identity pad",
                   first_pilot=0, gap_probability=0.02),
        plain_case("join_line_15", 3, 15, 0, "stale", "joining line 15 with stale coefficients",
                   first_pilot=9, gap_probability=0.02),
        faults_case(),
        minimum_case(),
        flag_case(),
        flag_zero_case(),
        walk_case(),
        refused_case(),
    ]


def float_estimates(case, result):
    # Accumulate the unquantized samples of the accepted symbols
    estimates = np.zeros((TONES, LINES, 4))
    for index, pilot, outcome in result.ingest.log:
        if outcome != "accepted":
            continue
        symbol = case.origin[index - len(case.preamble)]
        j = case.join_line
        sign_join = pilot_sign(j, pilot)
        for line in range(LINES):
            sign = pilot_sign(line, pilot)
            estimates[:, line, 0] += sign_join * symbol.errors[line].real
            estimates[:, line, 1] += sign_join * symbol.errors[line].imag
            estimates[:, line, 2] += sign * symbol.errors[j].real
            estimates[:, line, 3] += sign * symbol.errors[j].imag
    return estimates


def check_accepted(case, result):
    # Check that every accepted symbol holds exactly its own samples
    for (pilot, staging), (index, logged, outcome) in zip(
            result.ingest.symbols, [entry for entry in result.ingest.log if entry[2] == "accepted"]):
        symbol = case.origin[index - len(case.preamble)]
        if symbol is None or symbol.pilot != pilot or not np.array_equal(staging, symbol.codes):
            raise SystemExit(f"{case.name}: symbol {pilot} accepted with foreign samples")


def check_estimates(case, result):
    # Check the sample-by-sample correlation against a direct sum
    total = np.zeros((TONES, LINES, 4), dtype=np.int64)
    j = case.join_line
    for pilot, staging in result.ingest.symbols:
        signs = np.array([pilot_sign(line, pilot) for line in range(LINES)])
        total[:, :, 0:2] += signs[j] * staging.transpose(1, 0, 2)
        total[:, :, 2:4] += signs[None, :, None] * staging[j][:, None, :]
    total = (total + 32768) % 65536 - 32768
    if not np.array_equal(total, result.estimates):
        raise SystemExit(f"{case.name}: correlator differs from the direct sum")


class Writer:
    def __init__(self, folder, case):
        self.folder = folder
        self.case = case
        os.makedirs(folder, exist_ok=True)

    def write(self, name, lines):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(f"// Generated by {GENERATOR} (case {self.case.name}), do not edit\n")
            for line in lines:
                handle.write(line + "\n")


def beat_line(beat):
    return f"{beat.gap:04x}{int(beat.last):01x}{beat.pilot:02x}{beat.group:02x}{beat.line:01x}{beat.data:016x}"


def store_lines(real, imag):
    for tone in range(TONES):
        for row in range(LINES):
            for half in range(2):
                yield f"{pack_half_row(real[tone, row], imag[tone, row], half):064x}"


def exp_lines(exponent):
    for tone in range(TONES):
        for row in range(LINES):
            yield f"{unsigned(exponent[tone, row], 5):02x}"


def order_lines(orders):
    for partition in range(PARTITIONS):
        entries = orders[partition] if orders else []
        for tone, row, half in entries:
            yield f"{tone:02x}{row:01x}{half:01x}"


def write_case(root, case, result):
    writer = Writer(os.path.join(root, case.name), case)
    scenario = case.scenario
    ingest = result.ingest
    extended = result.finished

    # Write the beats, preamble first
    writer.write("beats.hex", [beat_line(beat) for beat in case.preamble + case.beats])

    # Write the store before and after the join
    writer.write("store_data.hex", store_lines(scenario.store_real, scenario.store_imag))
    writer.write("store_exp.hex", exp_lines(scenario.store_exp))
    if extended:
        writer.write("expect_data.hex", store_lines(result.written_real, result.written_imag))
        writer.write("expect_exp.hex", exp_lines(result.written_exp))
    else:
        writer.write("expect_data.hex", store_lines(scenario.store_real, scenario.store_imag))
        writer.write("expect_exp.hex", exp_lines(scenario.store_exp))

    # Write the link transfers in partition order
    writer.write("expect_reads.hex", order_lines(result.read_order))
    writer.write("expect_writes.hex", order_lines(result.write_order))

    # Write the estimates after the last accepted symbol
    estimates = result.estimates if extended else np.zeros((TONES, LINES, 4), dtype=np.int64)
    writer.write("expect_estimates.hex", (f"{pack_estimate(*estimates[tone, word]):016x}"
                                          for tone in range(TONES) for word in range(LINES)))

    # Write the per-tone extension cycle counts
    periods = [schedule.tone_period(lanes) for lanes in range(2, 6)]
    count_lines = []
    for tone in range(TONES):
        if not extended or tone < PARTITIONS:
            count_lines.append(f"{0:016x}")
        else:
            count_lines.append("".join(f"{period:04x}" for period in reversed(periods)))
    writer.write("expect_tone_cycles.hex", count_lines)

    # Write the join parameters and status
    finish = ingest.finish_beat if ingest.finished else NO_VALUE
    partition_flags = []
    for partition in range(PARTITIONS):
        local = result.partition_flag_tone(partition)
        partition_flags.append(0 if local is None else 0x40 | local)
    params = [
        ("join_line", case.join_line),
        ("pilot_code", case.pilot_code),
        ("preamble_beats", len(case.preamble)),
        ("beats", len(case.preamble) + len(case.beats)),
        ("finish_beat", finish),
        ("refused", int(result.refused)),
        ("extended", int(extended)),
        ("flag", int(result.flag)),
        ("flag_tone", result.flag_tone),
        ("commit", int(result.commit)),
        ("skipped", ingest.skipped),
        ("skipped_incomplete", ingest.skipped_incomplete),
        ("skipped_range", ingest.skipped_range),
        ("skipped_repeat", ingest.skipped_repeat),
        ("accepted", len(ingest.symbols)),
        ("writes", sum(len(order) for order in result.write_order)),
        ("reads", sum(len(order) for order in result.read_order)),
    ]
    params += [(f"flag_tone_partition{p}", partition_flags[p]) for p in range(PARTITIONS)]
    params += [(f"tone_cycles_lanes{lanes}", schedule.tone_period(lanes)) for lanes in range(2, 6)]
    lines = [f"// {case.title}"]
    lines += [f"{value & 0xFFFFFFFF:08x} // {index:2d} {name}" for index, (name, value) in enumerate(params)]
    writer.write("params.hex", lines)


def run_case(case, traces=None):
    # Discard the preamble, then run the join
    result = run_join(case.scenario.store_real, case.scenario.store_imag, case.scenario.store_exp,
                      case.beats, case.join_line, case.pilot_code, traces=traces)
    if case.preamble:
        for position, (index, pilot, outcome) in enumerate(result.ingest.log):
            result.ingest.log[position] = (index + len(case.preamble), pilot, outcome)
        if result.ingest.finished:
            result.ingest.finish_beat += len(case.preamble)
    return result


def generate(root, report):
    failures = []
    figures = []
    for case in build_cases():
        traces = []
        result = run_case(case, traces)
        ingest = result.ingest
        print(f"{case.name}: join line {case.join_line}, pilot code {case.pilot_code}, "
              f"{len(case.preamble) + len(case.beats)} beats, {len(ingest.symbols)} accepted, "
              f"skipped {ingest.skipped_incomplete}/{ingest.skipped_range}/{ingest.skipped_repeat}, "
              f"flagged {result.flagged}, commit {int(result.commit)}, clipped samples {case.clipped}",
              flush=True)

        # Check the outcome against the case's intent
        if case.pilot_code in PILOT_LENGTHS and not result.finished:
            failures.append(f"{case.name}: estimation did not finish")
        if case.pilot_code not in PILOT_LENGTHS and not result.refused:
            failures.append(f"{case.name}: start not refused")
        if case.expected_skips is not None:
            counted = (ingest.skipped_incomplete, ingest.skipped_range, ingest.skipped_repeat)
            if counted != case.expected_skips:
                failures.append(f"{case.name}: skips {counted}, expected {case.expected_skips}")
        if result.finished and result.flagged != case.expected_flagged:
            failures.append(f"{case.name}: flagged tones {result.flagged}, expected {case.expected_flagged}")
        if result.finished:
            check_accepted(case, result)
            check_estimates(case, result)

            # Predict the tones that a scale-factor walk running past its last row would flag
            overrun = walk_overrun.overrun_hits(traces, case.join_line)
            print(f"  a walk past its last row would flag tones {overrun}", flush=True)
            if overrun != case.expected_overrun:
                failures.append(f"{case.name}: a walk past its last row flags {overrun}, expected "
                                f"{case.expected_overrun}")

            # Measure P' against the floating-point bordered inverse
            loaded = np.array([accuracy.dequantize(*load_tone(case.scenario.store_real[t],
                                                              case.scenario.store_imag[t],
                                                              case.scenario.store_exp[t], case.join_line))
                               for t in range(TONES)])
            measured = accuracy.measure(result, loaded, float_estimates(case, result),
                                        case.scenario.channel, case.join_line, case.pilot_code)
            figures.append((case, measured, len(result.flagged)))
            arithmetic, sampling = measured["arithmetic"][0], measured["sampling"][0]
            print(f"  rms error of P': arithmetic {arithmetic:.3e}, 8-bit sampling {sampling:.3e}, "
                  f"against the channel inverse {measured['channel'][0]:.3e}", flush=True)
            if not arithmetic < sampling:
                failures.append(f"{case.name}: arithmetic error {arithmetic:.3e} not below sampling error "
                                f"{sampling:.3e}")
        write_case(root, case, result)

    if report:
        write_report(os.path.join(root, "accuracy.rst"), figures)
    return failures


def write_report(path, figures):
    lines = [
        f".. Generated by {GENERATOR}, do not edit",
        "",
        "Accuracy of the extended inverse",
        "================================",
        "",
        "Each case's written inverse P' is compared with a floating-point bordered inverse "
        "(numpy, double precision) computed from the same loaded inverse and the same accumulators. "
        "The sampling column compares that floating-point result with one from the unquantized error "
        "samples of the same symbols, which is the error that the 8-bit samples bring. "
        "The channel column compares P' with the inverse of the 16-line channel. "
        "Flagged tones are left out. Errors are absolute, on entries near 1 on the diagonal. "
        "A tone with a small Schur complement has large entries, and its error grows with them.",
        "",
        "============== ============== ============== ============== ============== ============== ===============",
        "case           arithmetic rms arithmetic max sampling rms   sampling max   channel rms    flagged tones",
        "============== ============== ============== ============== ============== ============== ===============",
    ]
    for case, measured, flagged in figures:
        lines.append(f"{case.name:<14} {measured['arithmetic'][0]:<14.3e} {measured['arithmetic'][1]:<14.3e} "
                     f"{measured['sampling'][0]:<14.3e} {measured['sampling'][1]:<14.3e} "
                     f"{measured['channel'][0]:<14.3e} {flagged:d}")
    lines.append(lines[9])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compare(root, reference):
    # Return the files that differ between two case trees
    differ = []
    for folder, _, files in os.walk(root):
        for name in files:
            path = os.path.join(folder, name)
            other = os.path.join(reference, os.path.relpath(path, root))
            if not os.path.exists(other) or not filecmp.cmp(path, other, shallow=False):
                differ.append(os.path.relpath(path, root))
    for folder, _, files in os.walk(reference):
        for name in files:
            other = os.path.join(folder, name)
            if other.endswith(".hex") or other.endswith("accuracy.rst"):
                if not os.path.exists(os.path.join(root, os.path.relpath(other, reference))):
                    differ.append(os.path.relpath(other, reference))
    return differ


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    args = parser.parse_args()

    # Check the lane schedule first
    for lanes in range(2, 6):
        result = schedule.check(lanes)
        print(f"schedule: {lanes} lanes, tone period {result['period']} cycles, "
              f"{'ok' if not result['faults'] else 'FAIL'}", flush=True)
        if result["faults"]:
            print("\n".join(result["faults"]))
            sys.exit(1)

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            failures = generate(scratch, report=True)
            differ = compare(scratch, args.out)
        for name in differ:
            failures.append(f"regenerated {name} differs from {args.out}")
    else:
        failures = generate(args.out, report=True)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"cases: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
