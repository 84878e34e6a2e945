#!/usr/bin/env python3
"""Power of a sign-off run by class"""

import argparse
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"power classes: FAIL, {message}")
    sys.exit(1)


def clock_energy_pj(liberty):
    """Energy of one clock edge at the macro's clock pin, from its Liberty"""
    text = liberty.read_text()
    match = re.search(r"pin\(clk\)\s*\{.*?rise_power\([^)]*\)\s*\{.*?values\s*\(\s*\"([0-9.]+)", text, re.S)
    if not match:
        fail(f"no clock pin energy in {liberty}")
    return float(match.group(1))


def read_activity(path):
    """Toggle rate of each pin, in toggles a second, up to the loop that applies them"""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with path.open() as lines:
        for line in lines:
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off output folder of one level")
    parser.add_argument("--limits", required=True, help="the level's limits file, for the fixed power of each macro")
    parser.add_argument("--kit", required=True, help="the kit folder with the macros' Liberty")
    args = parser.parse_args()

    run = Path(args.run)
    instances = run / "power" / "instances.tsv"
    activity = run / "activity" / "activity.tcl"
    for path in (instances, activity, Path(args.limits)):
        if not path.is_file():
            fail(f"{path} is missing")
    fixed_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})
    if not fixed_mw:
        fail(f"no [power] macro_mw in {args.limits}")

    print(f"power classes: reading {activity}")
    rates = read_activity(activity)
    energies = {macro: clock_energy_pj(Path(args.kit) / "lib" / f"{macro}.lib") for macro in fixed_mw}

    # Sort each instance into its class
    classes = dict.fromkeys(["macro clock pins", "macro signal pins", "macro leakage", "clock tree",
                             "registers", "logic", "partitions"], 0.0)
    fixed = 0.0
    macros = 0
    rows = 0
    with instances.open() as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {instances}: {header}")
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {instances}: {line.strip()[:80]}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1000.0 for value in fields[2:])
            rows += 1
            if cell in fixed_mw:
                pin = f"{name}.clk"
                if pin not in rates:
                    fail(f"no activity at {pin}")
                clock = rates[pin] * energies[cell] * 1e-9
                classes["macro clock pins"] += clock
                classes["macro signal pins"] += internal - clock + switching
                classes["macro leakage"] += leakage
                fixed += fixed_mw[cell]
                macros += 1
            elif cell == "join_partition":
                classes["partitions"] += total
            elif cell.startswith("ICG") or re.match(r"clk(buf|net|load)", name):
                classes["clock tree"] += total
            elif re.match(r"(SDF|DFF)", cell):
                classes["registers"] += total
            else:
                classes["logic"] += total
    if macros == 0:
        fail(f"no macro of {sorted(fixed_mw)} in {instances}")

    # Rank the classes with the fixed macro power taken out
    print(f"power classes: {rows} instances, {macros} macros, {fixed:.1f} mW fixed macro power taken out")
    print(f"{'class':<20} {'mW':>8}")
    for name, value in sorted(classes.items(), key=lambda item: -item[1]):
        if name == "partitions" and value == 0.0:
            continue
        print(f"{name:<20} {value:8.2f}")
    print(f"{'fixed macro power':<20} {fixed:8.2f}")
    print(f"{'sum':<20} {sum(classes.values()) + fixed:8.2f}")


if __name__ == "__main__":
    main()
