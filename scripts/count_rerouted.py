#!/usr/bin/env python3
"""Nets rerouted between two DEFs"""

import argparse
import re
import sys


def nets(path):
    """Connections and wiring of each net of a DEF"""
    found = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"NETS\s+\d+\s*;", line):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)(.*)", line)
            if match:
                current = match.group(1)
                found[current] = [match.group(2).strip()]
            elif current is None:
                raise SystemExit(f"compare: unparsed line in {path}: {line.rstrip()}")
            else:
                found[current].append(line.strip())
    if not inside:
        raise SystemExit(f"compare: no NETS section in {path}")
    for name, lines in found.items():
        text = " ".join(lines)
        start = text.find("+ ROUTED")
        connections = text if start < 0 else text[:start]
        wiring = "" if start < 0 else text[start:].rstrip(" ;")
        found[name] = [connections, wiring]
    return found


def wiring_items(wiring):
    """Wire and via items of a net's wiring"""
    return {item.strip() for item in re.split(r"\+ ROUTED|\bNEW\b", wiring) if item.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--goal", type=int, required=True, help="most nets that may be rerouted")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = nets(arguments.start)
    result = nets(arguments.result)
    added = sorted(result.keys() - start.keys())
    removed = sorted(start.keys() - result.keys())
    rerouted = sorted(name for name in start.keys() & result.keys() if start[name][1] != result[name][1])
    connected = sorted(name for name in start.keys() & result.keys() if start[name][0] != result[name][0])

    with open(arguments.report, "w") as handle:
        for label, names in (("rerouted", rerouted), ("connections changed", connected), ("added", added),
                             ("removed", removed)):
            for name in names:
                handle.write(f"{label} {name}\n")
    print(f"compare: {len(start)} nets in the start, {len(result)} in the result")
    print(f"compare: {len(rerouted) + len(added)} nets rerouted (goal at most {arguments.goal}): "
          f"{len(rerouted)} with new wiring and {len(added)} new, {len(connected)} with changed connections, "
          f"{len(removed)} removed")
    for name in rerouted:
        kept = wiring_items(start[name][1]) <= wiring_items(result[name][1])
        print(f"compare: rerouted {name}, {'its start wiring kept and extended' if kept else 'routed again'}")
    for name in added:
        print(f"compare: rerouted {name}, new")
    if removed:
        print(f"compare: removed nets {' '.join(removed)}")
        return 1
    if len(rerouted) + len(added) > arguments.goal:
        print("compare: over the goal")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
