#!/usr/bin/env python3
import argparse
import collections
import re
import sys

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>[^"]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
GATE_LINE = re.compile(r'^\s*sg13g2_slgcp_\d+\s+\\?(?P<name>\S+)\s*\(')


def fail(message):
    print(f"gate_shares: FAIL, {message}")
    sys.exit(1)


def read_activity(path):
    activity = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unread activity line: {line}")
        try:
            rate = float(match["rate"])
            duty = float(match["duty"])
        except ValueError:
            fail(f"{path}:{number}: unread figures: {line}")
        activity[match["name"].replace("\\", "")] = (rate, duty)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_gates(path):
    gates = []
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        match = GATE_LINE.match(line)
        if match:
            gates.append(match["name"])
    if not gates:
        fail(f"{path} holds no clock gate")
    return gates


# bank of a gate: its instance path without generate indices and the cell inside the wrapper
def bank_of(gate):
    name = re.sub(r"\.u_cell$", "", gate)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="activity.tcl of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the netlist that the run simulated")
    parser.add_argument("--rst", action="store_true")
    args = parser.parse_args()

    activity = read_activity(args.activity)
    gates = read_gates(args.netlist)
    clock_rate = {}
    for port in ("clk", "hclk"):
        if port not in activity or activity[port][0] <= 0:
            fail(f"no toggle rate for the clock port {port}")
        clock_rate[port] = activity[port][0]

    banks = collections.OrderedDict()
    for gate in sorted(gates):
        for pin in ("CLK", "GCLK", "GATE"):
            if f"{gate}.{pin}" not in activity:
                fail(f"no activity for {gate}.{pin}")
        clock_in = activity[f"{gate}.CLK"][0]
        port = min(clock_rate, key=lambda name: abs(clock_rate[name] - clock_in))
        if abs(clock_rate[port] - clock_in) > 0.01 * clock_rate[port]:
            fail(f"{gate}.CLK toggles at {clock_in:g}/s, neither clock's rate")
        share = activity[f"{gate}.GCLK"][0] / clock_in
        banks.setdefault(bank_of(gate), []).append((gate, share, port))

    rows = []
    for bank, members in banks.items():
        shares = [share for _, share, _ in members]
        rows.append((bank, members[0][2], len(members), min(shares), sum(shares) / len(shares), max(shares)))

    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - gates\n     - clock\n     - count\n     - edges passed, least\n     - mean\n     - most")
        for bank, port, count, least, mean, most in rows:
            print(f"   * - ``{bank}``\n     - ``{port}``\n     - {count}\n     - {100 * least:.2f}%\n"
                  f"     - {100 * mean:.2f}%\n     - {100 * most:.2f}%")
    else:
        print(f"{'gates':64s} {'clock':5s} {'count':>5s} {'least':>8s} {'mean':>8s} {'most':>8s}")
        for bank, port, count, least, mean, most in rows:
            print(f"{bank:64s} {port:5s} {count:5d} {100 * least:7.2f}% {100 * mean:7.2f}% {100 * most:7.2f}%")
    print(f"gate_shares: {len(gates)} clock gates in {len(rows)} banks")


if __name__ == "__main__":
    main()
