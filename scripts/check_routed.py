#!/usr/bin/env python3
"""Routed results of each level against tb/pending"""

import re
import sys
from pathlib import Path

LEVELS = {
    "join_partition": ("build/join_partition/logs/7_route.log", "7_route"),
    "join_initializer": ("build/join_initializer/logs/7_route.log", "7_route"),
}
SUMMARY = r"^{}: worst setup slack (-?[\d.]+) ps, total (-?[\d.]+) ps, worst hold slack (-?[\d.]+) ps"
VIOLATIONS = re.compile(r"Number of violations = (\d+)")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_log(path, stage):
    setup = hold = violations = None
    summary = re.compile(SUMMARY.format(stage))
    for line in Path(path).read_text().splitlines():
        match = summary.match(line)
        if match:
            setup = float(match.group(1))
            hold = float(match.group(3))
        match = VIOLATIONS.search(line)
        if match:
            violations = int(match.group(1))
    return setup, hold, violations


def main():
    levels = sys.argv[1:] or list(LEVELS)
    pending_file = Path("tb/pending")
    listed = pending_keys(pending_file) if pending_file.exists() else set()
    failures = 0
    for level in levels:
        log, stage = LEVELS[level]
        log = Path(log)
        if not log.exists():
            print(f"FAIL {level}: no routing log {log}")
            failures += 1
            continue
        setup, hold, violations = read_log(log, stage)
        if setup is None or violations is None:
            print(f"FAIL {level}: {log} has no slack summary or violation count")
            failures += 1
            continue
        items = [
            (f"{level}_route_setup", setup >= 0, f"worst setup slack {setup:.1f} ps"),
            (f"{level}_route_hold", hold >= 0, f"worst hold slack {hold:.1f} ps"),
            (f"{level}_route_drc", violations == 0, f"{violations} router violations"),
        ]
        for key, good, text in items:
            if good:
                print(f"PASS {key}: {text}")
            elif key in listed:
                print(f"OPEN {key}: {text}, listed in tb/pending")
            else:
                print(f"FAIL {key}: {text}, not listed in tb/pending")
                failures += 1
    print(f"check_routed: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
