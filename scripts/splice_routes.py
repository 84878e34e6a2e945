#!/usr/bin/env python3
"""Splice of routed nets into a DEF"""

import argparse
import re
import sys


def sections(lines, name):
    """First and last line of a DEF section"""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line)), None)
    if start is None:
        raise SystemExit(f"splice: no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        raise SystemExit(f"splice: {name} section has no end")
    return start, end


def entries(lines, name):
    """Lines of each entry of a DEF section"""
    start, end = sections(lines, name)
    found = {}
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            if current in found:
                raise SystemExit(f"splice: {name} entry {current} appears twice")
            found[current] = []
        if current is None:
            raise SystemExit(f"splice: unparsed line in {name}: {line.rstrip()}")
        found[current].append(line)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF whose listed nets are unrouted")
    parser.add_argument("--routed", required=True, help="DEF that holds the listed nets' wiring")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(arguments.base) as handle:
        base = handle.readlines()
    with open(arguments.routed) as handle:
        routed = handle.readlines()

    # DEF escapes brackets in names
    escaped = {name: re.sub(r"([\[\]])", r"\\\1", name) for name in names}
    base_nets = entries(base, "NETS")
    routed_nets = entries(routed, "NETS")

    # Take each listed net's entry from the routed DEF, with the same connections as in the base
    replacement = {}
    for name, key in escaped.items():
        if key not in base_nets:
            raise SystemExit(f"splice: net {name} is not in {arguments.base}")
        if key not in routed_nets:
            raise SystemExit(f"splice: net {name} is not in {arguments.routed}")
        entry = routed_nets[key]
        text = "".join(entry)
        if "+ ROUTED" not in text:
            raise SystemExit(f"splice: net {name} has no wiring in {arguments.routed}")
        pins = re.findall(r"\( (\S+) (\S+) \)", "".join(base_nets[key]).split("+")[0])
        routed_pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        if sorted(pins) != sorted(routed_pins):
            raise SystemExit(f"splice: net {name} connects other pins in {arguments.routed}")
        replacement[key] = entry
        print(f"splice: {name}, {sum(line.count('NEW') for line in entry) + 1} wire and via items")

    # Add the via definitions that the new wiring uses and the base lacks
    base_vias = entries(base, "VIAS")
    routed_vias = entries(routed, "VIAS")
    used = {token for entry in replacement.values() for token in "".join(entry).split() if token in routed_vias}
    added_vias = [name for name in routed_vias if name in used and name not in base_vias]
    for name in used & base_vias.keys():
        if base_vias[name] != routed_vias[name]:
            raise SystemExit(f"splice: via {name} has another definition in {arguments.routed}")

    # Write the base with the routed entries in place
    start, end = sections(base, "NETS")
    via_start, via_end = sections(base, "VIAS")
    output = []
    current = None
    for index, line in enumerate(base):
        if index == via_start and added_vias:
            count = len(base_vias) + len(added_vias)
            output.append(re.sub(r"\d+", str(count), line, count=1))
            continue
        if index == via_end:
            for name in added_vias:
                output.extend(routed_vias[name])
        if start < index < end:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1)
                if current in replacement:
                    output.extend(replacement[current])
            if current in replacement:
                continue
        output.append(line)
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    print(f"splice: {len(replacement)} nets and {len(added_vias)} via definitions into {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
