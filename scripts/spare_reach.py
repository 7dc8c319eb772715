#!/usr/bin/env python3
"""Lists the spare groups within reach of the logic that each metal fallback of the clip skip rewires."""

import argparse
import csv
import re
import subprocess
import sys

from layout_files import Unreadable, read_def

SRAM_SIZE = (784.5, 64.4)
SCAN_PINS = {"SCD", "SCE"}

# Each fallback names the cells that it rewires, by instance name (* and ? are the only wildcards) or as
# net:NAME for every cell on a net. The groups figure is the number of spare groups that its change draws on:
# none where the skip is turned off by joining the inputs of one gate. The clip taken at E1 is checked where
# its gates go: a multiplexer ahead of each of the four lookup flip-flops, one group each, and the two
# delay-0 detectors and the AND of frame_valid and frame_clip, whose four AND2 and four NOR2 take four groups.
FALLBACKS = {
    "skip_off": {
        "groups": 0,
        "colour": "#d01c1c",
        "cells": [
            "net:u_capture.accept",
            "u_capture.slot_count$*",
            "u_delay_line.aligned_clip$*",
        ],
    },
    "late_clip_lookup": {
        "groups": 4,
        "colour": "#1f4fd0",
        "cells": [
            "u_delay_line.clip_a$*",
            "u_delay_line.clip_b$*",
            "u_delay_line.valid_a[0]$*",
            "u_delay_line.valid_b[0]$*",
        ],
    },
    "late_clip_detect": {
        "groups": 4,
        "colour": "#7a2fb0",
        "cells": [
            "u_snap_in.frame_clip$*",
            "net:u_snap_in.frame_clip",
            "u_delay_line.clip_history[*]$*",
        ] + [f"u_delay_line.delay[{bit}]$*" for bit in (0, 1, 2, 3, 4, 5, 48, 49, 50, 51, 52, 53)],
    },
}


def fail(message, code=2):
    print(f"spare_reach: {message}", file=sys.stderr)
    sys.exit(code)


# brackets are bus indices here, not character classes
def pattern_regex(pattern):
    text = "".join(".*" if part == "*" else "." if part == "?" else re.escape(part)
                   for part in re.split(r"(\*|\?)", pattern))
    return re.compile(text + r"\Z")


def read_layout(path):
    try:
        design = read_def(path, ("COMPONENTS", "NETS"))
    except Unreadable as error:
        fail(str(error))
    cells = {}
    for name, component in design.components.items():
        if component.x is None:
            fail(f"{path}: component {name} is not placed")
        cells[name] = (component.master, component.x, component.y)
    if not cells:
        fail(f"{path} has no placed components")
    nets = {name: [(cell, pin) for cell, pin in net.terminals if cell != "PIN"] for name, net in design.nets.items()}
    return list(design.die), cells, nets


def read_groups(path, cells):
    groups = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not {"group", "instance", "cell"} <= set(reader.fieldnames):
            fail(f"{path} lacks the columns group, instance and cell")
        for row in reader:
            if not (row["group"] or "").isdigit():
                fail(f"{path} line {reader.line_num}: no group number")
            if row["instance"] not in cells:
                fail(f"spare {row['instance']} of {path} is not in the DEF")
            master, x, y = cells[row["instance"]]
            if master != row["cell"]:
                fail(f"spare {row['instance']} is {master} in the DEF and {row['cell']} in {path}")
            groups.setdefault(int(row["group"]), []).append((row["instance"], master, x, y))
    if not groups:
        fail(f"{path} lists no spare")
    return groups


def logic_cells(patterns, cells, nets):
    found = {}
    for pattern in patterns:
        if pattern.startswith("net:"):
            net = pattern[4:]
            if net not in nets:
                fail(f"no net {net} in the DEF")
            matched = [cell for cell, pin in nets[net] if pin not in SCAN_PINS and cell in cells]
        else:
            regex = pattern_regex(pattern)
            matched = [name for name in cells if regex.match(name)]
        if not matched:
            fail(f"pattern {pattern} matches no instance")
        for name in matched:
            found[name] = cells[name]
    return found


def group_centre(members):
    return (sum(x for _, _, x, _ in members) / len(members), sum(y for _, _, _, y in members) / len(members))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="spare map CSV")
    # A1's signed-off change joined spares up to 169 um from their nets.
    parser.add_argument("--reach", type=float, default=170.0, help="Manhattan distance in um")
    parser.add_argument("--cells", action="append", default=[], metavar="FALLBACK=PATTERN,...",
                        help="instance patterns of a fallback, in place of the built-in list")
    parser.add_argument("--groups", action="append", default=[], metavar="FALLBACK=COUNT",
                        help="spare groups that a fallback needs")
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    fallbacks = {name: dict(entry) for name, entry in FALLBACKS.items()}
    for setting in args.cells:
        name, _, patterns = setting.partition("=")
        if name not in fallbacks or not patterns:
            fail(f"--cells {setting}: expected one of {', '.join(fallbacks)} and patterns")
        fallbacks[name]["cells"] = [pattern for pattern in patterns.split(",") if pattern]
    for setting in args.groups:
        name, _, count = setting.partition("=")
        if name not in fallbacks or not count.isdigit():
            fail(f"--groups {setting}: expected one of {', '.join(fallbacks)} and a count")
        fallbacks[name]["groups"] = int(count)
    if args.reach <= 0:
        fail("the reach must be positive")

    die, cells, nets = read_layout(args.def_file)
    groups = read_groups(args.spares, cells)
    centres = {group: group_centre(members) for group, members in groups.items()}

    logic_of = {name: logic_cells(entry["cells"], cells, nets) for name, entry in fallbacks.items()}

    short = []
    results = {}
    print(f"spare groups within {args.reach:g} um (Manhattan, group centre to the nearest cell of the logic)")
    print(f"{args.def_file}, {len(groups)} groups in {args.spares}")
    for name, entry in fallbacks.items():
        logic = logic_of[name]
        ranked = []
        for group, (gx, gy) in centres.items():
            distance, closest = min((abs(gx - x) + abs(gy - y), cell) for cell, (_, x, y) in logic.items())
            ranked.append((distance, group, closest))
        ranked.sort()
        near = [item for item in ranked if item[0] <= args.reach]
        beyond = ranked[len(near):max(entry["groups"], 1)]
        results[name] = (logic, {group: closest for _, group, closest in near},
                         {group: closest for _, group, closest in beyond})
        verdict = "enough" if len(near) >= entry["groups"] else "TOO FEW"
        print()
        print(f"{name}: {len(logic)} cells, needs {entry['groups']} groups, {len(near)} within reach, {verdict}")
        for distance, group, closest in near:
            gx, gy = centres[group]
            print(f"  group {group:3d} at ({gx:7.1f}, {gy:6.1f}) um  {distance:6.1f} um from {closest}")
        if len(near) < entry["groups"]:
            short.append(name)
        for distance, group, closest in beyond:
            gx, gy = centres[group]
            print(f"  beyond reach: group {group:3d} at ({gx:7.1f}, {gy:6.1f}) um  {distance:6.1f} um from {closest}")

    if args.png:
        draw(args, die, cells, centres, fallbacks, results)
    if short:
        fail(f"too few spare groups within {args.reach:g} um for {', '.join(short)}", 1)


def draw(args, die, cells, centres, fallbacks, results):
    width = args.width
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1

    def point(x, y):
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    commands = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0 0 {width} {height}",
                "fill none stroke #808080", f"rectangle 0 0 {width - 1} {height - 1}"]

    # strips
    commands.append("fill #c8e6a0 stroke #6a8f3a")
    for master, x, y in cells.values():
        if master.startswith("RM_IHPSG13"):
            x1, y1 = point(x, y + SRAM_SIZE[1])
            x2, y2 = point(x + SRAM_SIZE[0], y)
            commands.append(f"rectangle {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f}")

    # spare groups
    commands.append("fill #9a9a9a stroke none")
    for gx, gy in centres.values():
        x, y = point(gx, gy)
        commands.append(f"rectangle {x - 2:.1f} {y - 2:.1f} {x + 2:.1f} {y + 2:.1f}")

    # fallback logic, and a line from each group within reach to its nearest cell
    for name, entry in fallbacks.items():
        logic, near, beyond = results[name]
        colour = entry["colour"]
        commands.append(f"fill none stroke {colour} stroke-width 1")
        for group, closest in near.items():
            x1, y1 = point(*centres[group])
            x2, y2 = point(*logic[closest][1:])
            commands.append(f"line {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f}")
        commands.append("stroke-dasharray 4 3")
        for group, closest in beyond.items():
            x1, y1 = point(*centres[group])
            x2, y2 = point(*logic[closest][1:])
            commands.append(f"line {x1:.1f} {y1:.1f} {x2:.1f} {y2:.1f}")
        commands.append("stroke-dasharray none")
        commands.append("stroke-width 2")
        for group in near:
            x, y = point(*centres[group])
            commands.append(f"circle {x:.1f} {y:.1f} {x + 6:.1f} {y:.1f}")
        commands.append(f"fill {colour} stroke none")
        for _, x, y in logic.values():
            px, py = point(x, y)
            commands.append(f"circle {px:.1f} {py:.1f} {px + 1.6:.1f} {py:.1f}")

    mvg = args.png + ".mvg"
    with open(mvg, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    try:
        subprocess.run(["convert", "-size", f"{width}x{height}", f"mvg:{mvg}", "-strip", args.png], check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"convert failed: {error}")
    print()
    print(f"wrote {args.png}")


if __name__ == "__main__":
    main()
