#!/usr/bin/env python3
"""Sum the global router's congestion report over the regions of the cwe floorplan."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        with open(args.def_path) as handle:
            text = handle.read()
        with open(args.report) as handle:
            report = handle.read()
    except OSError as error:
        print(f"congestion_regions: cannot read the inputs: {error}")
        return 2
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rows = [(int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    macros = {}
    for name, x, y in re.findall(r"^\s+- (\S+) RM_IHPSG13_1P_64x64_c2_bm_bist \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        role = re.search(r"u_(dl|cv)(\d)\.", name)
        if role:
            macros[role.group(1) + role.group(2)] = (int(x) / scale, int(y) / scale)
    if not rows or len(macros) != 8:
        print("congestion_regions: cannot read the rows and the eight SRAMs from the DEF")
        return 2
    core_llx = min(row[0] for row in rows)
    core_lly = min(row[1] for row in rows)
    core_urx = max(row[2] for row in rows)
    width, height = 784.48, 64.36
    spine = (macros["dl0"][0] + width, macros["dl2"][0])
    south_top = macros["dl0"][1]
    dl_top = macros["dl1"][1] + height
    cv_bottom = macros["cv0"][1]
    cv_top = macros["cv1"][1] + height

    def region(x, y):
        in_spine = spine[0] <= x < spine[1]
        if y < south_top:
            if x >= spine[1]:
                return "south band, east window under DL2"
            return "south band, spine" if in_spine else "south band, west"
        if y < dl_top:
            return "spine mouth at the DL strips" if in_spine else "over the DL strips"
        if y < cv_bottom:
            return "middle band, spine" if in_spine else "middle band, under the strips"
        if y < cv_top:
            return "spine mouth at the CV strips" if in_spine else "over the CV strips"
        return "north band"

    totals = {}
    pattern = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    for direction, capacity, usage, _, x1, y1, x2, y2 in pattern.findall(report):
        name = region((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
        entry = totals.setdefault(name, {"Horizontal": 0, "Vertical": 0, "worst": 0.0})
        entry[direction] += 1
        entry["worst"] = max(entry["worst"], int(usage) / max(int(capacity), 1))
    print(f"congestion_regions: core x {core_llx:.0f}..{core_urx:.0f} um, spine x {spine[0]:.0f}..{spine[1]:.0f} um")
    print(f"{'region':40s} {'horizontal':>10s} {'vertical':>9s} {'worst usage':>12s}")
    for name in sorted(totals):
        entry = totals[name]
        print(f"{name:40s} {entry['Horizontal']:10d} {entry['Vertical']:9d} {entry['worst']:12.2f}")
    if not totals:
        print("congestion_regions: no congested gcell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
