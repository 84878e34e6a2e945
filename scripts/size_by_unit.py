#!/usr/bin/env python3
"""Cells and registers by unit"""

import re
import sys
from pathlib import Path

UNITS = {
    "join_partition": [
        (r"u_correlator\.", "pilot correlator"),
        (r"u_estimates\.", "estimate buffer"),
        (r"u_inverse\.(in|out)_exp", "inverse buffer, row exponents"),
        (r"u_inverse\.", "inverse buffer, banks and load queues"),
        (r"u_load\.", "load engine"),
        (r"u_core\.u_sequencer\.", "extend sequencer"),
        (r"u_core\.u_operands\.", "lane operands"),
        (r"u_core\.g_lane\[(\d+)\]", r"MAC lane \1"),
        (r"u_core\.u_reduction\.", "Schur unit, lane reduction"),
        (r"u_core\.u_schur\.", "Schur unit, reciprocal and scaling"),
        (r"u_core\.u_normalizer\.", "normalizer"),
        (r"u_core\.", "extension core, held start"),
        (r"u_drain\.", "drain engine"),
        (r"[^.]+$", "port registers"),
    ],
    "join_initializer": [
        (r"u_ingest\.", "ingest and beat map"),
        (r"u_staging\.", "staging buffer"),
        (r"u_distributor\.", "sample distributor"),
        (r"u_pilot_gen\.", "pilot generator"),
        (r"u_sequencer\.", "join sequencer"),
        (r"u_read_link\.", "read link"),
        (r"g_drain\[\d+\]\.", "drain buffers"),
        (r"u_write_link\.", "write link"),
        (r"u_(start|status)_handshake\.", "start and status handshakes"),
        (r"u_ring_(node|registers)\.", "ring node and registers"),
        (r"u_(reset_control|ring_reset_sync|core_reset_seen)\.", "reset control and synchronizers"),
        (r"u_partition\d$", "partitions (hardened)"),
    ],
}
SHARED = "shared by several units"
PORTS = "logic between ports alone"
unit_rank = {PORTS: (100, ""), SHARED: (101, "")}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
MACRO = re.compile(r"^fake(ram|regfile)")
UNNAMED = re.compile(r"^(_\d+_|clockgate\$_\d+)$")
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    print(f"size by unit: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# Split a netlist into ports, bus widths and instances with their pin connections
def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    widths = {}
    directions = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                fail(f"unparsed declaration '{statement[:60]}' in {path}")
            kind, high, low, name = match.groups()
            if high is not None:
                widths[name] = (int(high), int(low))
            if kind != "wire":
                directions[name] = kind
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement '{statement[:60]}' in {path}")
        cell, name, pins = match.groups()
        connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)
        instances.append((cell, name.lstrip("\\"), connections))
    return widths, directions, instances


def expand(expression, widths):
    bits = []
    for token in expression.replace("{", " ").replace("}", " ").split(","):
        token = token.strip()
        if not token or re.match(r"^\d*'[bhdo]", token):
            continue
        match = re.match(r"^(\S+)\s*\[(\d+):(\d+)\]$", token)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            bits += [f"{base}[{index}]" for index in range(high, low + step, step)]
        elif token in widths:
            high, low = widths[token]
            step = -1 if high >= low else 1
            bits += [f"{token}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(token)
    return bits


def port_bits(directions, widths, kind):
    bits = set()
    for name, direction in directions.items():
        if direction == kind:
            bits.update(expand(name, widths))
    return bits


def read_cell_areas(path):
    areas = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match:
            count, area, cell = match.groups()
            areas[cell] = float(area) / int(count)
    return areas


def read_log_totals(path):
    totals = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(cells|registers) (\d+)$", line)
        if match:
            totals[match.group(1)] = int(match.group(2))
    if set(totals) != {"cells", "registers"}:
        fail(f"no cell and register totals in {path}")
    return totals


def unit_of(level, name):
    for index, (pattern, unit) in enumerate(UNITS[level]):
        match = re.match(pattern, name)
        if match:
            label = match.expand(unit)
            unit_rank[label] = (index, label)
            return label
    fail(f"no unit for instance {name}")


# Attribute the unnamed cells by the named cells that they feed and are fed by
def attribute(level, instances, widths, inputs, outputs, block_outputs):
    unit_names = []
    unit_index = {}

    def bit(unit):
        if unit not in unit_index:
            unit_index[unit] = len(unit_names)
            unit_names.append(unit)
        return 1 << unit_index[unit]

    port_bit = bit(PORTS)
    drivers = {}
    loads = {}
    named_unit = {}
    for position, (cell, name, connections) in enumerate(instances):
        named = not UNNAMED.match(name)
        if named:
            named_unit[position] = unit_of(level, name)
        for pin, expression in connections:
            is_output = pin in OUTPUT_PINS or (cell in block_outputs and pin in block_outputs[cell])
            for net in expand(expression, widths):
                if is_output:
                    drivers[net] = position
                else:
                    loads.setdefault(net, []).append(position)

    forward = {}
    backward = {}
    sys.setrecursionlimit(100000)

    def reach_forward(position):
        if instances[position][0] in block_outputs:
            return port_bit
        if position in named_unit:
            return bit(named_unit[position])
        if position in forward:
            return forward[position]
        forward[position] = 0
        mask = 0
        for pin, expression in instances[position][2]:
            if pin not in OUTPUT_PINS:
                continue
            for net in expand(expression, widths):
                if net in outputs:
                    mask |= port_bit
                for load in loads.get(net, []):
                    mask |= reach_forward(load)
        forward[position] = mask
        return mask

    def reach_backward(position):
        if instances[position][0] in block_outputs:
            return port_bit
        if position in named_unit:
            return bit(named_unit[position])
        if position in backward:
            return backward[position]
        backward[position] = 0
        mask = 0
        for pin, expression in instances[position][2]:
            if pin in OUTPUT_PINS:
                continue
            for net in expand(expression, widths):
                if net in inputs:
                    mask |= port_bit
                elif net in drivers:
                    mask |= reach_backward(drivers[net])
        backward[position] = mask
        return mask

    units = {}
    for position in range(len(instances)):
        if position in named_unit:
            units[position] = named_unit[position]
            continue
        ahead = reach_forward(position) & ~port_bit
        behind = reach_backward(position) & ~port_bit
        mask = ahead or behind
        if mask & (mask - 1):
            mask = ahead & behind
        if mask == 0 and not (ahead or behind):
            units[position] = PORTS
        elif mask == 0 or mask & (mask - 1):
            units[position] = SHARED
        else:
            units[position] = unit_names[mask.bit_length() - 1]
    return units


def tabulate(level, folder, block_outputs):
    netlist = Path(folder) / f"{level}.v"
    for path in (netlist, Path(folder) / "cell_usage.txt", Path(folder) / "synth.log"):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"cannot read {path}")
    print(f"size by unit: reading {netlist}", file=sys.stderr)
    widths, directions, instances = read_netlist(netlist)
    inputs = port_bits(directions, widths, "input")
    outputs = port_bits(directions, widths, "output")
    areas = read_cell_areas(Path(folder) / "cell_usage.txt")
    totals = read_log_totals(Path(folder) / "synth.log")
    units = attribute(level, instances, widths, inputs, outputs, block_outputs)

    rows = {}
    for position, (cell, name, connections) in enumerate(instances):
        if cell not in areas:
            fail(f"cell {cell} of {name} is not in cell_usage.txt")
        row = rows.setdefault(units[position], {"cells": 0, "registers": 0, "gates": 0, "macros": 0, "area": 0.0})
        row["area"] += areas[cell]
        if MACRO.match(cell) or cell in block_outputs:
            row["macros"] += 1
            continue
        row["cells"] += 1
        if REGISTER.match(cell):
            row["registers"] += 1
        elif CLOCK_GATE.match(cell):
            row["gates"] += 1

    # Check the sums against the synthesis log
    cells = sum(row["cells"] + row["macros"] for row in rows.values())
    registers = sum(row["registers"] for row in rows.values())
    if cells != totals["cells"] or registers != totals["registers"]:
        fail(f"{level}: counted {cells} cells and {registers} registers, the log gives "
             f"{totals['cells']} and {totals['registers']}")
    print(f"size by unit: {level} {cells} cells, {registers} registers, as the log gives", file=sys.stderr)

    header = ("unit", "cells", "registers", "clock gates", "blocks", "area (um2)")
    lines = []
    for unit in sorted(rows, key=lambda unit: unit_rank[unit]):
        row = rows[unit]
        lines.append((unit, f"{row['cells']:,}", f"{row['registers']:,}", f"{row['gates']:,}",
                      f"{row['macros']:,}" if row["macros"] else "", f"{row['area']:,.1f}"))
    total_area = sum(row["area"] for row in rows.values())
    lines.append(("**total**", f"**{sum(row['cells'] for row in rows.values()):,}**", f"**{registers:,}**",
                  f"**{sum(row['gates'] for row in rows.values()):,}**",
                  f"**{sum(row['macros'] for row in rows.values()):,}**", f"**{total_area:,.1f}**"))
    widths_column = [max(len(line[index]) for line in lines + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths_column)
    print(f"{level}\n{'~' * len(level)}\n")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths_column)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths_column)).rstrip())
    print(rule)
    print()


def main():
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent / "build"
    partition_folder = build / "join_partition" / "synth"
    partition_netlist = partition_folder / "join_partition.v"
    if not partition_netlist.is_file():
        fail(f"cannot read {partition_netlist}")

    # Read the partition's output pins for its instances in the top
    _, directions, _ = read_netlist(partition_netlist)
    names = {name for name, direction in directions.items() if direction == "output"}
    if not names or "drain_valid" not in names:
        fail("no output ports read from the partition netlist")
    block_outputs = {"join_partition": names}

    tabulate("join_partition", partition_folder, {})
    tabulate("join_initializer", build / "join_initializer" / "synth", block_outputs)


if __name__ == "__main__":
    main()
