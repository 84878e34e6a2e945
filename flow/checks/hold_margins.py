#!/usr/bin/env python3
# Hold estimates against sign-off

import argparse
import functools
import math
import re
import sys
from pathlib import Path

PORT_GROUPS = [
    ("sample_*", r"^sample_"),
    ("load_*", r"^load_"),
    ("drain_ready", r"^drain_ready$"),
    ("ctl_*", r"^ctl_"),
    ("rst_n", r"^rst_n$"),
    ("scan_in", r"^scan_in"),
]
ENDPOINT_GROUPS = ["SRAM inverse 128x64", "SRAM estimate 256x64", "SRAM other"]
OTHER_GROUPS = ["other registers", "clock gate enables", "output ports"]


def fail(message):
    print(f"hold margins: FAIL, {message}")
    sys.exit(1)


@functools.lru_cache(maxsize=None)
def read_session(folder, name):
    path = Path(folder) / f"{name}.tsv"
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"cannot read {path}")
    data = {"slack": {}, "arrival": {}, "sram": {}, "port_path": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) == 4:
            data["slack"][fields[1]] = float(fields[2])
        elif kind == "arrival" and len(fields) == 4:
            data["arrival"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif kind == "sram" and len(fields) == 5:
            data["sram"][fields[1]] = (float(fields[3]), float(fields[4]))
        elif kind == "port_path" and len(fields) == 4:
            data["port_path"][(fields[1], fields[2])] = float(fields[3])
        elif kind == "mean" and len(fields) == 4:
            data["mean"] = float(fields[2])
        elif kind == "reference" and len(fields) == 2:
            data["reference"] = fields[1]
        else:
            fail(f"unparsed line in {path}: {line[:80]}")
    for key in ("mean", "reference"):
        if key not in data:
            fail(f"{path} has no {key} line")
    for key in ("slack", "sram", "port_path"):
        if not data[key]:
            fail(f"{path} has no {key} lines")
    return data


def read_signoff(folder):
    """Worst hold slack of each endpoint over both modes at FF, and the registers' clock arrivals."""
    slack = {}
    start = {}
    sinks = {}
    for mode in ("func", "shift"):
        path = Path(folder) / mode / "FF" / "sta.tsv"
        if not path.is_file():
            fail(f"cannot read {path}")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                value = float(fields[4]) * 1000.0
                if fields[5] not in slack or value < slack[fields[5]]:
                    slack[fields[5]] = value
                    start[fields[5]] = fields[6]
            elif fields[0] == "sink" and mode == "func":
                sinks[fields[2]] = float(fields[3]) * 1000.0
    if not slack or not sinks:
        fail(f"no hold slack or clock sinks under {folder}")
    return slack, start, sinks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def port_group(port):
    for name, pattern in PORT_GROUPS:
        if re.search(pattern, port):
            return name
    return None


def endpoint_group(pin, port_endpoints):
    if pin in port_endpoints:
        return port_endpoints[pin]
    if "/" not in pin:
        return "output ports"
    if re.match(r"u_inverse\..*u_macro/", pin):
        return "SRAM inverse 128x64"
    if re.match(r"u_estimates\..*u_macro/", pin):
        return "SRAM estimate 256x64"
    if "u_macro/" in pin:
        return "SRAM other"
    if pin.endswith("/ENA"):
        return "clock gate enables"
    return "other registers"


def differences(folder, session, reference, signoff, port_endpoints, group, below):
    """Estimate less sign-off slack of each endpoint of a group, where sign-off reads under a bound."""
    data = read_session(folder, session)
    found = []
    if group in dict(PORT_GROUPS):
        for (port, pin), value in data["port_path"].items():
            if port_group(port) != group:
                continue
            if (port, pin) not in reference["port_path"]:
                fail(f"{session}: no path from {port} to {pin} on the extracted wires")
            truth = reference["port_path"][(port, pin)]
            if below is None or truth < below:
                found.append(value - truth)
        return found
    for pin, value in data["slack"].items():
        if endpoint_group(pin, port_endpoints) != group:
            continue
        if pin not in signoff:
            fail(f"{pin} has no sign-off slack")
        if below is None or signoff[pin] < below:
            found.append(value - signoff[pin])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the hold slack files")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of the partition")
    parser.add_argument("--reference", default="final_spef", help="session that read sign-off's SPEF")
    parser.add_argument("--below", type=float, default=40.0, help="second table: sign-off slack under this, ps")
    parser.add_argument("names", nargs="+", help="sessions to compare")
    arguments = parser.parse_args()

    signoff, _, sinks = read_signoff(arguments.signoff)
    reference = read_session(arguments.sessions, arguments.reference)
    port_endpoints = {}
    for port, pin in reference["port_path"]:
        if port_group(port) is not None:
            port_endpoints[pin] = port_group(port)
    print(f"hold margins: {len(signoff)} sign-off endpoints, {len(port_endpoints)} port path endpoints")

    # Compare the slack of each group
    groups = ENDPOINT_GROUPS + [name for name, _ in PORT_GROUPS] + OTHER_GROUPS
    width = max(len(name) for name in arguments.names) + 2
    for below in (None, arguments.below):
        print()
        print("Hold slack at FF, estimate less sign-off (worst, 95th percentile, endpoints), ps"
              + ("" if below is None else f", endpoints under {below:.0f} ps at sign-off"))
        print(f"{'group':22s}" + "".join(f"{name:>{max(width, 21)}s}" for name in arguments.names))
        for group in groups:
            line = f"{group:22s}"
            for name in arguments.names:
                found = differences(arguments.sessions, name, reference, signoff, port_endpoints, group, below)
                if found:
                    cell = f"{max(found):6.1f} {percentile(found, 0.95):6.1f} {len(found):6d}"
                else:
                    cell = f"{'-':>6s} {'-':>6s} {0:6d}"
                line += f"{cell:>{max(width, 21)}s}"
            print(line)

    # Compare the clock arrivals at the SRAMs
    print()
    print("Clock arrival at FF, midway between early and late, and the SRAM's lead on the registers' mean, ps")
    signoff_mean = sum(sinks.values()) / len(sinks)
    print(f"{'pin':28s}" + "".join(f"{name:>{max(width, 21)}s}" for name in arguments.names))
    line = f"{'registers mean':28s}"
    for name in arguments.names:
        line += f"{read_session(arguments.sessions, name)['mean']:>{max(width, 21)}.1f}"
    print(line + f"   (sign-off {signoff_mean:.1f})")
    for pin in sorted(reference["sram"]):
        line = f"{pin.replace('.u_sram.u_macro/clk', ''):28s}"
        for name in arguments.names:
            data = read_session(arguments.sessions, name)
            if pin not in data["sram"]:
                fail(f"{name} has no arrival at {pin}")
            arrival = sum(data["sram"][pin]) / 2
            cell = f"{arrival:.1f} {data['mean'] - arrival:+.1f}"
            line += f"{cell:>{max(width, 21)}s}"
        print(line)

    # Compare the port registers' clocks with the mean
    print()
    print("Port registers' clock arrival less the registers' mean at FF, least and most, ps")
    for name in arguments.names:
        data = read_session(arguments.sessions, name)
        offsets = []
        for pin in port_endpoints:
            clock = pin.rsplit("/", 1)[0] + "/CLK"
            if clock not in data["arrival"]:
                fail(f"{name} has no arrival at {clock}")
            offsets.append(sum(data["arrival"][clock]) / 2 - data["mean"])
        print(f"{name:{width}s} {min(offsets):+7.1f} {max(offsets):+7.1f}   reference {data['reference']}")


if __name__ == "__main__":
    main()
