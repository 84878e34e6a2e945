#!/usr/bin/env python3
# Partition minimum port delays from flat hold

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = {"fast": "FF", "slow": "SS"}
INPUT_GROUPS = [("sample_*", r"^sample_"), ("load_*", r"^load_"), ("drain_ready", r"^drain_ready$"),
                ("ctl_*", r"^ctl_"), ("rst_n", r"^rst_n$"), ("scan_in", r"^scan_in")]
OUTPUT_GROUPS = [("sample_ready", r"^sample_ready$"), ("load_req_*", r"^load_req_"), ("drain_*", r"^drain_"),
                 ("ctl_*", r"^ctl_"), ("scan_out", r"^scan_out")]


def fail(message):
    print(f"port min delays: FAIL, {message}")
    sys.exit(1)


def group(name, groups):
    for label, pattern in groups:
        if re.search(pattern, name):
            return label
    fail(f"port {name} is in no group")


def read_alone(folder, mode, corner):
    """Hold slack of each port's own path in the partition's sign-off, with minimum port delays of 0."""
    path = Path(folder) / mode / CORNERS[corner] / "sta.tsv"
    if not path.is_file():
        fail(f"cannot read {path}")
    inputs = {}
    outputs = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        value = float(fields[4]) * 1000.0
        if fields[3] == "1":
            outputs[fields[5]] = value
        elif "/" not in fields[6]:
            inputs[fields[6]] = min(value, inputs.get(fields[6], value))
    if not inputs or not outputs:
        fail(f"{path} has no port paths")
    return inputs, outputs


def read_flat(folder, mode, copies):
    paths = {}
    references = {}
    untimed = defaultdict(list)
    for copy in copies:
        path = Path(folder) / f"{mode}_{copy}.tsv"
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"cannot read {path}")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "reference" and len(fields) == 5:
                references[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "untimed" and len(fields) == 5:
                untimed[(fields[2], fields[4])].append(fields[1])
            elif fields[0] == "path" and len(fields) == 11:
                _, name, port, direction, corner, slack, start, end, inside, arrival, launch = fields
                paths[(name, port, corner)] = {
                    "direction": direction, "slack": float(slack), "start": start, "end": end,
                    "inside": inside, "arrival": float(arrival), "launch": float(launch)}
            else:
                fail(f"unparsed line in {path}: {line[:80]}")
        if not any(key[0] == copy for key in references):
            fail(f"{path} has no reference arrival")
    return paths, references, untimed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat port hold files, MODE_COPY.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of the partition")
    parser.add_argument("--margin", type=float, required=True, help="taken off the earliest arrival, ps")
    parser.add_argument("--copies", default="u_partition0 u_partition1 u_partition2 u_partition3")
    arguments = parser.parse_args()
    copies = arguments.copies.split()

    proposed = defaultdict(dict)
    for mode in ("func", "shift"):
        paths, references, untimed = read_flat(arguments.flat, mode, copies)
        for (port, corner), names in sorted(untimed.items()):
            if port not in ("clk", "scan_en"):
                fail(f"{mode}: {port} has no hold path at the {corner} corner in {' '.join(names)}")
        for corner in ("fast", "slow"):
            inputs, outputs = read_alone(arguments.signoff, mode, corner)
            print()
            print(f"{mode} at {CORNERS[corner]}: reference clock arrival in the flat session, early / late, ps")
            for copy in copies:
                early, late = references[(copy, corner)]
                print(f"  {copy}  {early:.1f} / {late:.1f}")

            # Inputs: the minimum delay that gives the partition's own check the flat slack
            rows = defaultdict(list)
            for (copy, port, path_corner), path in paths.items():
                if path_corner != corner or path["direction"] != "input":
                    continue
                if port not in inputs:
                    fail(f"{mode} {corner}: {port} has a flat hold path but none in the partition's sign-off")
                early, late = references[(copy, corner)]
                rows[group(port, INPUT_GROUPS)].append({
                    "delay": path["slack"] - inputs[port], "arrival": path["arrival"] - early,
                    "mean": path["arrival"] - (early + late) / 2, "launch": path["launch"] - early,
                    "slack": path["slack"], "name": f"{copy}/{port}", "start": path["start"]})
            print(f"  {'input':12s} {'paths':>5s} {'delay':>7s} {'arrival':>8s} {'to mean':>8s} {'launch':>7s} "
                  f"{'flat':>7s}  earliest")
            for label, _ in INPUT_GROUPS:
                entries = rows.get(label, [])
                if not entries:
                    print(f"  {label:12s} {0:5d}")
                    continue
                row = min(entries, key=lambda entry: entry["delay"])
                flat = min(entry["slack"] for entry in entries)
                print(f"  {label:12s} {len(entries):5d} {row['delay']:7.1f} {row['arrival']:8.1f} {row['mean']:8.1f} "
                      f"{row['launch']:7.1f} {flat:7.1f}  {row['name']} from {row['start']}")
                previous = proposed[(mode, label)].get("delay", math.inf)
                proposed[(mode, label)]["delay"] = min(previous, row["delay"])

            # Outputs: the minimum delay that gives the partition's own check the flat slack
            rows = defaultdict(list)
            for (copy, port, path_corner), path in paths.items():
                if path_corner != corner or path["direction"] != "output" or port not in outputs:
                    continue
                rows[group(port, OUTPUT_GROUPS)].append({
                    "delay": path["slack"] - outputs[port], "slack": path["slack"], "name": f"{copy}/{port}",
                    "end": path["end"]})
            print(f"  {'output':12s} {'paths':>5s} {'delay':>7s} {'flat':>7s}  tightest")
            for label, _ in OUTPUT_GROUPS:
                entries = rows.get(label, [])
                if not entries:
                    print(f"  {label:12s} {0:5d}")
                    continue
                row = min(entries, key=lambda entry: entry["delay"])
                flat = min(entry["slack"] for entry in entries)
                print(f"  {label:12s} {len(entries):5d} {row['delay']:7.1f} {flat:7.1f}  {row['name']} to {row['end']}")

    # Propose the input delays: the earliest over copies and corners, less the margin, down to 5 ps
    print()
    print(f"Proposed minimum input delay, earliest less {arguments.margin:.1f} ps, down to a multiple of 5 ps")
    print(f"  {'input':12s} {'func':>6s} {'shift':>6s}")
    for label, _ in INPUT_GROUPS:
        values = []
        for mode in ("func", "shift"):
            delay = proposed[(mode, label)].get("delay")
            values.append("-" if delay is None else f"{5 * math.floor(max(delay - arguments.margin, 0) / 5):d}")
        print(f"  {label:12s} {values[0]:>6s} {values[1]:>6s}")


if __name__ == "__main__":
    main()
