#!/usr/bin/env python3
"""Draws the spares of a metal-only change and the wires of the nets that they join, from the routed DEF."""

import argparse
import csv
import subprocess
import sys

from layout_files import Unreadable, read_def

SRAM_SIZE = (784.5, 64.4)
COLOURS = {"clip_skip": "#d01c1c", "saturation": "#1f4fd0"}


def read_layout(path, used):
    try:
        design = read_def(path, ("COMPONENTS", "NETS"))
        macros = [(component.x, component.y) for component in design.components.values()
                  if component.master.startswith("RM_IHPSG13") and component.status == "FIXED"]
        wires = {}
        for net in design.nets.values():
            changes = [used[instance] for instance, _ in net.terminals if instance in used]
            if not changes:
                continue
            for wire in net.wires():
                for (x1, y1), (x2, y2) in zip(wire.points, wire.points[1:]):
                    wires.setdefault(changes[-1], []).append((x1, y1, x2, y2))
    except Unreadable as error:
        sys.exit(f"eco_picture: {error}")
    return list(design.die), macros, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    with open(args.used) as handle:
        used = {row["instance"]: row["change"] for row in csv.DictReader(handle)}
    if not used:
        sys.exit("eco_picture: the change record lists no spare")
    with open(args.spares) as handle:
        spares = [row for row in csv.DictReader(handle)]
    die, macros, wires = read_layout(args.def_file, used)
    for change in set(used.values()):
        if change not in wires:
            sys.exit(f"eco_picture: no routed wire joins the spares of {change}")

    width = args.width
    scale = width / die[2]
    height = int(die[3] * scale) + 1

    def flip(y):
        return height - y * scale

    commands = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0 0 {width} {height}",
                "fill none", "stroke #808080", f"rectangle 0 0 {width - 1} {height - 1}"]
    commands.append("fill #c8e6a0 stroke #6a8f3a")
    for x, y in macros:
        commands.append(f"rectangle {x * scale:.1f} {flip(y + SRAM_SIZE[1]):.1f} "
                        f"{(x + SRAM_SIZE[0]) * scale:.1f} {flip(y):.1f}")
    commands.append("fill #b0b0b0 stroke none")
    for row in spares:
        x, y = float(row["x_um"]) * scale, flip(float(row["y_um"]))
        commands.append(f"rectangle {x:.1f} {y - 1:.1f} {x + 1.5:.1f} {y + 0.5:.1f}")
    commands.append("fill none stroke-width 1.4")
    for change, segments in sorted(wires.items()):
        commands.append(f"stroke {COLOURS.get(change, '#000000')}")
        for x1, y1, x2, y2 in segments:
            commands.append(f"line {x1 * scale:.1f} {flip(y1):.1f} {x2 * scale:.1f} {flip(y2):.1f}")
    for row in spares:
        if row["instance"] in used:
            x, y = float(row["x_um"]) * scale, flip(float(row["y_um"]))
            colour = COLOURS.get(used[row["instance"]], "#000000")
            commands.append(f"stroke none fill {colour} circle {x:.1f} {y:.1f} {x + 3:.1f} {y:.1f}")

    mvg = args.png + ".mvg"
    with open(mvg, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    subprocess.run(["convert", "-size", f"{width}x{height}", f"mvg:{mvg}", "-strip", args.png],
                   check=True)
    print(f"eco_picture: {len(used)} spares, "
          + ", ".join(f"{change} {len(segments)} wire segments" for change, segments in sorted(wires.items())))


if __name__ == "__main__":
    main()
