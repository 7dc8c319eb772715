#!/usr/bin/env python3
"""Sum the global router's congestion report over the strip rows, bands and band mouths of a floorplan, and
draw it."""

import argparse
import re
import subprocess
import sys

from layout_files import Unreadable, read_def

SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_SIZE = (784.48, 64.36)
MOUTH = 40.0


def read_layout(path):
    design = read_def(path, ("COMPONENTS",))
    macros = {}
    for name, component in design.components.items():
        role = re.search(r"u_(dl|cv)(\d)\.", name)
        if component.master == SRAM and component.x is not None and role:
            macros[role.group(1) + role.group(2)] = (component.x, component.y)
    if len(macros) != 8:
        raise ValueError(f"found {len(macros)} of the eight SRAMs")
    return list(design.die), macros


def slabs(die, macros):
    """Strip rows and the bands between them, south to north, each with the x spans of its strips."""
    edges = sorted({y for _, y in macros.values()} | {y + SRAM_SIZE[1] for _, y in macros.values()})
    rows = []
    for x, y in macros.values():
        for row in rows:
            if y < row[1] + 4.0 and y + SRAM_SIZE[1] > row[0] - 4.0:
                row[0], row[1] = min(row[0], y), max(row[1], y + SRAM_SIZE[1])
                row[2].append((x, x + SRAM_SIZE[0]))
                break
        else:
            rows.append([y, y + SRAM_SIZE[1], [(x, x + SRAM_SIZE[0])]])
    rows.sort()
    result = []
    bottom = die[1]
    for index, (low, high, spans) in enumerate(rows):
        result.append((f"band {index}", bottom, low, []))
        result.append((f"strip row {index}", low, high, sorted(set(spans))))
        bottom = high
    result.append((f"band {len(rows)}", bottom, die[3], []))
    return result, edges


def classify(x, y, regions, strip_spans):
    for name, low, high, spans in regions:
        if not low <= y < high:
            continue
        if spans:
            for x1, x2 in spans:
                if x1 <= x < x2:
                    return f"{name}, over the strips"
            return f"{name}, open core"
        for x1, x2 in strip_spans:
            if x1 <= x < x2:
                return f"{name}, beside the strips"
        for x1, x2 in strip_spans:
            if x2 <= x < x2 + MOUTH or x1 - MOUTH <= x < x1:
                return f"{name}, mouth"
        return f"{name}, open core"
    return "outside the core"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", help="picture of the overflow per gcell")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        die, macros = read_layout(args.def_path)
        with open(args.report) as handle:
            report = handle.read()
    except (OSError, ValueError, Unreadable) as error:
        print(f"congestion_map: cannot read the inputs: {error}")
        return 2
    regions, _ = slabs(die, macros)
    strip_spans = sorted({(x, x + SRAM_SIZE[0]) for x, _ in macros.values()})

    pattern = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    entries = pattern.findall(report)
    if report.count("violation type:") != len(entries):
        print(f"congestion_map: cannot read {report.count('violation type:') - len(entries)} entries of the report")
        return 2
    totals = {}
    cells = {}
    for direction, capacity, usage, overflow, x1, y1, x2, y2 in entries:
        box = tuple(float(value) for value in (x1, y1, x2, y2))
        name = classify((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, regions, strip_spans)
        entry = totals.setdefault(name, {"Horizontal": 0, "Vertical": 0, "overflow": 0, "worst": 0.0})
        entry[direction] += 1
        entry["overflow"] += int(overflow)
        entry["worst"] = max(entry["worst"], int(usage) / max(int(capacity), 1))
        cells[box] = cells.get(box, 0) + int(overflow)

    order = [name for name, _, _, _ in regions]
    print(f"congestion_map: {len(entries)} congested gcell edges, {sum(e['overflow'] for e in totals.values())} tracks over")
    print(f"{'region':36s} {'horizontal':>10s} {'vertical':>9s} {'overflow':>9s} {'worst usage':>12s}")
    for name in sorted(totals, key=lambda n: (order.index(n.split(",")[0]) if n.split(",")[0] in order else 99, n)):
        entry = totals[name]
        print(f"{name:36s} {entry['Horizontal']:10d} {entry['Vertical']:9d} {entry['overflow']:9d} {entry['worst']:12.2f}")

    if args.png:
        scale = args.width / die[2]
        height = int(die[3] * scale) + 1

        def flip(y):
            return height - y * scale

        commands = [f"viewbox 0 0 {args.width} {height}", "fill white", f"rectangle 0 0 {args.width} {height}",
                    "fill none stroke #808080", f"rectangle 0 0 {args.width - 1} {height - 1}",
                    "fill #c8e6a0 stroke #6a8f3a"]
        for x, y in macros.values():
            commands.append(f"rectangle {x * scale:.1f} {flip(y + SRAM_SIZE[1]):.1f} "
                            f"{(x + SRAM_SIZE[0]) * scale:.1f} {flip(y):.1f}")
        commands.append("stroke none")
        for (x1, y1, x2, y2), overflow in cells.items():
            shade = min(1.0, overflow / 16.0)
            red, green = 255, int(220 * (1 - shade))
            commands.append(f"fill rgb({red},{green},{int(60 * (1 - shade))}) "
                            f"rectangle {x1 * scale:.1f} {flip(y2):.1f} {x2 * scale:.1f} {flip(y1):.1f}")
        mvg = args.png + ".mvg"
        with open(mvg, "w") as handle:
            handle.write("\n".join(commands) + "\n")
        subprocess.run(["convert", "-size", f"{args.width}x{height}", f"mvg:{mvg}", "-strip", args.png], check=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
