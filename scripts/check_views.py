#!/usr/bin/env python3
"""Hold the hand-off views of cwe to the ports of its routed netlist.

Exit status 0 when the views agree, 1 when one differs, 2 when an input cannot be read.
"""

import argparse
import re
import sys

DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def netlist_ports(path, top):
    text = read_text(path)
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*(wire|endmodule)\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no module {top}")
    names = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    declared = set()
    for line in match.group(2).splitlines():
        line = line.strip()
        if not line:
            continue
        found = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
        if not found:
            raise Unreadable(f"{path}: unread port line '{line}'")
        direction, msb, lsb, name = found.groups()
        declared.add(name)
        if msb is None:
            ports[name] = DIRECTIONS[direction]
        else:
            step = 1 if int(lsb) >= int(msb) else -1
            for bit in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{bit}]"] = DIRECTIONS[direction]
    if declared != set(names):
        raise Unreadable(f"{path}: the port list and the declarations of {top} differ")
    return ports


def lef_pins(path):
    pins = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) != 3:
            raise Unreadable(f"{path}: unread line '{line}'")
        pins[words[0]] = (words[1], words[2])
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def liberty_cell(path, top):
    """Pins with their directions, and the late clk to out_valid delay at the smallest slew and load."""
    text = read_text(path)
    start = re.search(rf'\bcell\s*\(\s*"?{re.escape(top)}"?\s*\)', text)
    if not start:
        raise Unreadable(f"{path}: no cell {top}")
    pins = {}
    current = None
    for line in text[start.end():].splitlines():
        pin = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if pin:
            current = pin.group(1)
            continue
        if re.match(r"\s*(bus|pg_pin)\s*\(", line):
            current = None
            continue
        direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if direction and current is not None and current not in pins:
            pins[current] = DIRECTIONS.get(direction.group(1), direction.group(1))
    block = re.search(r'\bpin\s*\(\s*"?out_valid"?\s*\)\s*\{(.*?)\n    \}', text[start.end():], re.S)
    if not block:
        raise Unreadable(f"{path}: no pin out_valid")
    delays = []
    for arc in re.split(r"\btiming\s*\(\s*\)", block.group(1))[1:]:
        if not re.search(r'related_pin\s*:\s*"clk"', arc) or "sdf_cond" in arc:
            continue
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(rf'{kind}\s*\(\w*\)\s*\{{\s*values\s*\(\s*"([^",]+)', arc)
            if table:
                delays.append(float(table.group(1)))
    if not delays:
        raise Unreadable(f"{path}: no late arc from clk to out_valid")
    return pins, max(delays)


def compare(view, found, ports):
    faults = []
    for name in sorted(set(ports) - set(found)):
        faults.append(f"{view}: no pin {name}")
    for name in sorted(set(found) - set(ports)):
        faults.append(f"{view}: pin {name} is no port of the netlist")
    for name in sorted(set(found) & set(ports)):
        if found[name] != ports[name]:
            faults.append(f"{view}: {name} is {found[name]}, the netlist has {ports[name]}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-pins", required=True, help="pins of the abstract as the router reads them")
    parser.add_argument("--liberty", action="append", required=True, help="one per corner, fastest first")
    parser.add_argument("--period", type=float, required=True)
    args = parser.parse_args()

    try:
        ports = netlist_ports(args.netlist, args.top)
        lef = lef_pins(args.lef_pins)
        cells = [(path, *liberty_cell(path, args.top)) for path in args.liberty]
    except Unreadable as error:
        print(f"check_views: {error}")
        return 2

    faults = []
    signals = {name: io for name, (io, use) in lef.items() if use != "POWER" and use != "GROUND"}
    faults += compare(args.lef_pins, signals, ports)
    for name, use in SUPPLIES.items():
        if lef.get(name) != ("INOUT", use):
            faults.append(f"{args.lef_pins}: no {use.lower()} pin {name}")
    for path, pins, delay in cells:
        faults += compare(path, pins, ports)

    # clk to out_valid must grow from the fast corner to the slow one and stay inside the period
    delays = [delay for path, pins, delay in cells]
    for (path, pins, delay), faster in zip(cells[1:], delays):
        if delay <= faster:
            faults.append(f"{path}: clk to out_valid {delay:.3f} ns is not above the faster corner's {faster:.3f} ns")
    for path, pins, delay in cells:
        if not 0.0 < delay < args.period:
            faults.append(f"{path}: clk to out_valid {delay:.3f} ns lies outside one period")

    for fault in faults:
        print(f"check_views: {fault}")
    print(f"check_views: {len(ports)} ports, clk to out_valid " + ", ".join(f"{delay:.3f}" for delay in delays)
          + f" ns, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
