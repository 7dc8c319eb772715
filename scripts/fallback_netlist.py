#!/usr/bin/env python3
"""Writes one metal fallback of the clip skip into C0's synthesized netlist."""

import argparse
import csv
import re
import sys

# pin moves: instance, pin, net on the pin now, net that it takes
SKIP_OFF_MOVES = [
    ("_64681_", "B", "_09218_", r"\u_capture.accept"),
]

LATE_CLIP_MOVES = [
    ("_65204_", "A1", "_01822_", r"\u_snap_in.frame_tick[0]"),
    ("_65203_", "B", "_01822_", r"\u_snap_in.frame_tick[0]"),
    ("_32975_", "B", "_00655_", "fallback_tick1_n"),
    ("_32960_", "A", "_00641_", "fallback_tick1_copy"),
    ("_32986_", "C", "_00667_", "fallback_tick1_copy"),
    ("_64704_", "B", "_00667_", "fallback_tick1_copy"),
]

BYPASS_MOVES = [
    (r"\u_delay_line.clip_a$_DFF_PP0_", "D", "_32658_", "fallback_clip_a_next"),
    (r"\u_delay_line.clip_b$_DFF_PP0_", "D", "_32705_", "fallback_clip_b_next"),
    (r"\u_delay_line.valid_a[0]$_DFF_PP0_", "D", "_32115_", "fallback_valid_a_next"),
    (r"\u_delay_line.valid_b[0]$_DFF_PP0_", "D", "_32205_", "fallback_valid_b_next"),
]

# nets that the late clip takes from elsewhere, with an instance that drives each
LATE_CLIP_DRIVERS = [
    (r"\u_snap_in.frame_tick[0]", r"\u_snap_in.frame_tick[0]$_DFF_PP0_"),
    (r"\u_snap_in.frame_tick[1]", r"\u_snap_in.frame_tick[1]$_DFF_PP0_"),
]

TICK = r"\u_snap_in.frame_tick[1]"
FRAME_VALID = r"\u_snap_in.frame_valid"
FRAME_CLIP = r"\u_snap_in.frame_clip"

# the inverse of frame_tick[1] and a second copy, by two inverters in series
TICK_CELLS = [
    ("sg13g2_inv_1", "fallback_s18", {"A": TICK, "Y": "fallback_tick1_n"}),
    ("sg13g2_inv_1", "fallback_s19", {"A": "fallback_tick1_n", "Y": "fallback_tick1_copy"}),
]


def delay_bit(bit):
    return rf"\u_delay_line.delay[{bit}]"


# spare-type cells of the bypass: type, instance, pins
BYPASS_CELLS = [
    ("sg13g2_nor2_1", "fallback_s1", {"A": delay_bit(0), "B": delay_bit(1), "Y": "fallback_lane0_low_zero"}),
    ("sg13g2_nor2_1", "fallback_s2", {"A": delay_bit(2), "B": delay_bit(3), "Y": "fallback_lane0_mid_zero"}),
    ("sg13g2_nor2_1", "fallback_s3", {"A": delay_bit(4), "B": delay_bit(5), "Y": "fallback_lane0_high_zero"}),
    ("sg13g2_and2_1", "fallback_s4",
     {"A": "fallback_lane0_low_zero", "B": "fallback_lane0_mid_zero", "X": "fallback_lane0_low4_zero"}),
    ("sg13g2_and2_1", "fallback_s5", {"A": "fallback_lane0_high_zero", "B": TICK, "X": "fallback_lane0_high_tick"}),
    ("sg13g2_and2_1", "fallback_s6",
     {"A": "fallback_lane0_low4_zero", "B": "fallback_lane0_high_tick", "X": "fallback_take_a"}),
    ("sg13g2_or2_1", "fallback_s7", {"A": delay_bit(48), "B": delay_bit(49), "X": "fallback_lane8_low_any"}),
    ("sg13g2_or2_1", "fallback_s8", {"A": delay_bit(50), "B": delay_bit(51), "X": "fallback_lane8_mid_any"}),
    ("sg13g2_or2_1", "fallback_s9", {"A": delay_bit(52), "B": delay_bit(53), "X": "fallback_lane8_high_any"}),
    ("sg13g2_nor2_1", "fallback_s10",
     {"A": "fallback_lane8_low_any", "B": "fallback_lane8_mid_any", "Y": "fallback_lane8_low4_zero"}),
    ("sg13g2_nand2_1", "fallback_s11", {"A": "fallback_lane8_low4_zero", "B": "fallback_tick1_copy", "Y": "fallback_lane8_low4_tick_n"}),
    ("sg13g2_a21oi_1", "fallback_s12",
     {"A1": "fallback_lane8_low4_tick_n", "A2": "fallback_lane8_low4_tick_n", "B1": "fallback_lane8_high_any",
      "Y": "fallback_take_b"}),
    ("sg13g2_and2_1", "fallback_s13", {"A": FRAME_VALID, "B": FRAME_CLIP, "X": "fallback_clip_new"}),
    ("sg13g2_mux2_1", "fallback_s14",
     {"A0": "_32658_", "A1": "fallback_clip_new", "S": "fallback_take_a", "X": "fallback_clip_a_next"}),
    ("sg13g2_mux2_1", "fallback_s15",
     {"A0": "_32705_", "A1": "fallback_clip_new", "S": "fallback_take_b", "X": "fallback_clip_b_next"}),
    ("sg13g2_mux2_1", "fallback_s16",
     {"A0": "_32115_", "A1": FRAME_VALID, "S": "fallback_take_a", "X": "fallback_valid_a_next"}),
    ("sg13g2_mux2_1", "fallback_s17",
     {"A0": "_32205_", "A1": FRAME_VALID, "S": "fallback_take_b", "X": "fallback_valid_b_next"}),
]

CHANGES = {
    "skip_off": (SKIP_OFF_MOVES, [], []),
    "late_clip": (LATE_CLIP_MOVES + BYPASS_MOVES, TICK_CELLS + BYPASS_CELLS, LATE_CLIP_DRIVERS),
    "late_clip_no_bypass": (LATE_CLIP_MOVES, TICK_CELLS, LATE_CLIP_DRIVERS),
}

# A NOR2 of the change may be laid as an AOI21 with its two AND inputs joined, and the other way round.
NOR_FORMS = {"sg13g2_nor2_1": ("A", "B"), "sg13g2_a21oi_1": ("A1", "B1")}

CELL = re.compile(r"^  (\w+) (\\\S+ |\w+) *\((.*?)\n  \);\n", re.M | re.S)
DECLARATION = re.compile(r"^  (?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)


class NotFound(Exception):
    pass


def written(name):
    return name + " " if name.startswith("\\") else name


def read_cells(text):
    cells = {}
    for match in CELL.finditer(text):
        cells[match.group(2).strip()] = match
    return cells


def pin_net(cell_match, pin):
    body = cell_match.group(3)
    found = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), body)
    if not found:
        raise NotFound(f"{cell_match.group(2).strip()} has no pin {pin}")
    return found.group(1).strip()


def output_net(pins):
    return pins.get("X", pins.get("Y"))


def nor_inputs(cell_type, pins):
    first, second = NOR_FORMS[cell_type]
    if cell_type == "sg13g2_a21oi_1" and pins["A1"] != pins["A2"]:
        raise NotFound(f"the AOI21 on {output_net(pins)} is not a NOR2")
    return pins[first], pins[second]


def laid_as(cell_type, pins, taken_type):
    if taken_type == cell_type:
        return pins
    if cell_type not in NOR_FORMS or taken_type not in NOR_FORMS:
        raise NotFound(f"the layout took {taken_type} for the {cell_type} on {output_net(pins)}")
    first, second = nor_inputs(cell_type, pins)
    if taken_type == "sg13g2_a21oi_1":
        return {"A1": first, "A2": first, "B1": second, "Y": pins["Y"]}
    return {"A": first, "B": second, "Y": pins["Y"]}


def named_by_record(new_cells, change, path):
    """Each added cell takes the name and type of the spare that the layout's record gives for its net."""
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source))
    by_net = {}
    for row in rows:
        if row["change"] != change:
            raise NotFound(f"the record lists {row['instance']} for {row['change']}, not {change}")
        if row["net"] in by_net:
            raise NotFound(f"the record lists two spares on {row['net']}")
        by_net[row["net"]] = row
    named = []
    for cell_type, _, pins in new_cells:
        row = by_net.pop(output_net(pins), None)
        if row is None:
            raise NotFound(f"the record lists no spare on {output_net(pins)}")
        named.append((row["cell"], row["instance"], laid_as(cell_type, pins, row["cell"])))
    if by_net:
        raise NotFound(f"the record lists spares that the change has no cell for: {', '.join(sorted(by_net))}")
    return named


def apply(text, change, record=None):
    moves, new_cells, drivers = CHANGES[change]
    if record:
        new_cells = named_by_record(new_cells, change, record)
    cells = read_cells(text)
    nets = set(DECLARATION.findall(text))

    # existing instances, pins and nets
    for instance, pin, old_net, new_net in moves:
        if instance not in cells:
            raise NotFound(f"no instance {instance}")
        now = pin_net(cells[instance], pin)
        if now != old_net:
            raise NotFound(f"{instance}/{pin} is on {now}, not {old_net}")
        if not new_net.startswith("fallback_") and new_net not in nets:
            raise NotFound(f"no net {new_net}")
    for net, driver in drivers:
        if driver not in cells:
            raise NotFound(f"no instance {driver}")
        if net not in re.findall(r"\.\w+\(([^()]*)\)", cells[driver].group(3).replace(" ", "")):
            raise NotFound(f"{driver} is not on {net}")
    added_nets = sorted({net for _, _, pins in new_cells for net in pins.values() if net.startswith("fallback_")})
    for _, _, pins in new_cells:
        for net in pins.values():
            if not net.startswith("fallback_") and net not in nets:
                raise NotFound(f"no net {net}")
    for _, instance, _ in new_cells:
        if instance in cells:
            raise NotFound(f"instance {instance} is already in the netlist")
    for net in added_nets:
        if net in nets:
            raise NotFound(f"net {net} is already in the netlist")

    # pin moves, from the end so that earlier offsets hold
    edits = []
    for instance, pin, old_net, new_net in moves:
        match = cells[instance]
        body_start = match.start(3)
        found = re.search(r"(\.%s\()([^()]*)(\))" % re.escape(pin), match.group(3))
        edits.append((body_start + found.start(2), body_start + found.end(2), written(new_net)))
    if len({(start, end) for start, end, _ in edits}) != len(edits):
        raise NotFound("one pin is moved twice")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    # added cells and their nets
    if new_cells:
        declarations = "".join(f"  wire {net};\n" for net in added_nets)
        instances = "".join(
            f"  {cell_type} {instance} (\n"
            + ",\n".join(f"    .{pin}({written(net)})" for pin, net in pins.items())
            + "\n  );\n"
            for cell_type, instance, pins in new_cells)
        first_cell = CELL.search(text).start()
        end = text.rindex("endmodule")
        text = text[:first_cell] + declarations + text[first_cell:end] + instances + text[end:]

    return text, len(moves), len(new_cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--record", help="change record of the layout, whose spares name the added cells")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        text, moved, added = apply(text, args.change, args.record)
    except NotFound as fault:
        print(f"fallback {args.change}: {fault}", file=sys.stderr)
        return 2
    with open(args.output, "w") as target:
        target.write(text)
    print(f"fallback {args.change}: {moved} pins moved, {added} cells added, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
