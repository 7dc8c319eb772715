#!/usr/bin/env python3
"""Hold a placed DEF of cwe to the floorplan and scan rules of flow/settings.tcl.

Exit status 0 when every rule holds, 1 when one misses, 2 when an input cannot be read.
"""

import argparse
import math
import fnmatch
import os
import re
import sys

from layout_files import Unreadable, expand_path, plain_name, read_def, read_lef, read_settings, tcl_words

ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal5", "TopMetal1"}


def bus_names(pattern):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
    if not match:
        return [pattern]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings; given again, a later file replaces the values of an earlier one")
    parser.add_argument("--chains", help="chain map written by the stitch stage")
    parser.add_argument("--spares", help="spare map written by the spare stage")
    args = parser.parse_args()

    misses = []

    def miss(text):
        misses.append(text)
        print(f"check_floorplan: MISS {text}")

    def note(text):
        print(f"check_floorplan: {text}")

    try:
        settings = {}
        for path in args.settings:
            values = read_settings(path)
            if not values:
                raise Unreadable(f"{path} sets nothing")
            settings.update(values)
        needed = ["utilization_min", "utilization_max", "macro_keepout", "macro_slots", "pin_groups",
                  "signal_layer_min", "signal_layer_max", "scan_chain_count", "scan_sync_patterns", "sram_cell",
                  "cell_lef", "sram_lef", "south_band_fraction", "north_band_fraction", "snapshot_end_fraction",
                  "spare_flop", "spare_gates"]
        absent = [name for name in needed if name not in settings]
        if absent:
            raise Unreadable(f"settings lack {', '.join(absent)}")
        lef = read_lef([expand_path(settings["cell_lef"], settings), expand_path(settings["sram_lef"], settings)])
        design = read_def(args.def_path)
        for path in (args.chains, args.spares):
            if path and not os.path.isfile(path):
                raise Unreadable(f"no file {path}")
    except (OSError, ValueError, Unreadable) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    if len(args.settings) > 1:
        note(f"settings {', then '.join(args.settings)}")
    components = design.components
    unknown = sorted({component.master for component in components.values()} - set(lef))
    if unknown:
        print(f"check_floorplan: cannot read the inputs: masters without LEF: {' '.join(unknown)}")
        return 2
    if not design.rows:
        print("check_floorplan: cannot read the inputs: DEF has no rows")
        return 2

    # outline
    die_llx, die_lly, die_urx, die_ury = design.die
    core_llx = min(row.x for row in design.rows)
    core_lly = min(row.y for row in design.rows)
    core_urx = max(row.x_end for row in design.rows)
    row_ys = sorted({row.y for row in design.rows})
    row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
    site_width = design.rows[0].step
    core_ury = max(row.y for row in design.rows) + row_height
    core_width, core_height = core_urx - core_llx, core_ury - core_lly
    core_area = core_width * core_height
    note(f"die {die_urx - die_llx:.2f} x {die_ury - die_lly:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    if abs(core_width / core_height - 2.0) > 0.001:
        miss(f"core is {core_width / core_height:.4f}:1, not 2:1")
    if abs((die_urx - die_llx) / (die_ury - die_lly) - 2.0) > 0.001:
        miss(f"die is {(die_urx - die_llx) / (die_ury - die_lly):.4f}:1, not 2:1")

    # utilization
    unplaced = [name for name, component in components.items() if component.x is None]
    if unplaced:
        miss(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
    sram = settings["sram_cell"]
    cell_area = sum(lef[c.master].size[0] * lef[c.master].size[1]
                    for c in components.values() if c.master != sram)
    macro_area = sum(lef[c.master].size[0] * lef[c.master].size[1]
                     for c in components.values() if c.master == sram)
    utilization = (cell_area + macro_area) / core_area
    low = float(settings["utilization_min"])
    high = float(settings["utilization_max"])
    note(f"utilization {100 * utilization:.2f}% (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2)")
    if not low <= utilization <= high:
        miss(f"utilization {100 * utilization:.2f}% is outside {100 * low:.1f}% to {100 * high:.1f}%")

    # macros
    slots = dict(zip(tcl_words(settings["macro_slots"])[0::2], (tcl_words(value) for value in tcl_words(settings["macro_slots"])[1::2])))
    macro_width, macro_height = lef[sram].size
    keepout = float(settings["macro_keepout"])
    macros = {}
    for name, component in components.items():
        if component.master != sram:
            continue
        match = re.search(r"u_(dl|cv)([0-3])\.", name)
        if not match:
            miss(f"SRAM {name} has no role")
            continue
        macros[match.group(1) + match.group(2)] = (name, component)
    if sorted(macros) != sorted(slots):
        miss(f"SRAM roles {sorted(macros)} differ from the slots {sorted(slots)}")
    pair_y = {}
    if "pair_bands" in settings:
        pair_step = math.ceil(macro_height / row_height - 1e-6) * row_height
        y = core_lly
        for pair, band in enumerate(tcl_words(settings["pair_bands"])):
            y += int(band) * row_height
            pair_y[f"pair{pair}_low"] = y
            pair_y[f"pair{pair}_high"] = y + pair_step
            y += 2 * pair_step
    south_band = float(settings["south_band_fraction"]) * core_height
    north_band = float(settings["north_band_fraction"]) * core_height
    for role, (name, component) in sorted(macros.items()):
        column, position, orient = slots[role]
        actual = ORIENT_NAMES.get(component.orient, component.orient)
        if actual not in ("R0", "MX"):
            miss(f"{role} is {actual}, only R0 and MX are allowed")
        if actual != orient:
            miss(f"{role} is {actual}, its slot wants {orient}")
        if component.status not in ("FIXED", "FIRM"):
            miss(f"{role} is {component.status}, not fixed")
        x, y = component.x, component.y
        if column == "west" and abs(x - core_llx) > 0.001:
            miss(f"{role} at x {x:.2f} is not flush with the west core edge {core_llx:.2f}")
        if column == "east" and not 0 <= core_urx - (x + macro_width) < site_width:
            miss(f"{role} ends at x {x + macro_width:.2f}, not flush with the east core edge {core_urx:.2f}")
        if column not in ("west", "east") and abs(x - core_llx - float(column)) > site_width / 2:
            miss(f"{role} at x {x:.2f} is not {column} um from the west core edge {core_llx:.2f}")
        if abs(round((x - core_llx) / site_width) * site_width - (x - core_llx)) > 0.001:
            miss(f"{role} x {x:.2f} is off the site grid")
        if abs(round((y - core_lly) / row_height) * row_height - (y - core_lly)) > 0.001:
            miss(f"{role} y {y:.2f} is off the row grid")
        if position in pair_y and abs(y - pair_y[position]) > 0.001:
            miss(f"{role} at y {y:.2f} is not at the {pair_y[position]:.2f} that the bands give")
        if position == "south_low" and abs(y - core_lly - south_band) > 2 * row_height:
            miss(f"{role} leaves a south band of {y - core_lly:.1f} um, the plan wants {south_band:.1f}")
        if position == "north_high" and abs(core_ury - y - macro_height - north_band) > 2 * row_height:
            miss(f"{role} leaves a north band of {core_ury - y - macro_height:.1f} um, the plan wants {north_band:.1f}")
    pairs = {"dl0": "dl1", "dl2": "dl3", "cv0": "cv1", "cv2": "cv3"}
    for low, high in pairs.items():
        if low in macros and high in macros:
            below, above = macros[low][1], macros[high][1]
            gap = above.y - (below.y + macro_height)
            if below.x != above.x or not 0 <= gap < row_height:
                miss(f"{low} and {high} are not a back-to-back pair (gap {gap:.2f} um)")

    # pins of every strip face an open band
    boxes = [(c.x, c.y, c.x + macro_width, c.y + macro_height, role)
             for role, (_, c) in macros.items()]
    for x1, y1, x2, y2, role in boxes:
        facing_south = ORIENT_NAMES.get(macros[role][1].orient) == "R0"
        band = (y1 - 2 * keepout, y1) if facing_south else (y2, y2 + 2 * keepout)
        for ox1, oy1, ox2, oy2, other in boxes:
            if other != role and ox1 < x2 and ox2 > x1 and oy1 < band[1] and oy2 > band[0]:
                miss(f"pins of {role} face {other}")

    # keep-outs
    intrusions = 0
    for name, component in components.items():
        if component.master == sram or component.x is None:
            continue
        width, height = lef[component.master].size
        for x1, y1, x2, y2, role in boxes:
            if (component.x < x2 + keepout - 0.001 and component.x + width > x1 - keepout + 0.001
                    and component.y < y2 + keepout - 0.001 and component.y + height > y1 - keepout + 0.001):
                intrusions += 1
                if intrusions <= 5:
                    miss(f"{name} lies within {keepout} um of {role}")
    if intrusions > 5:
        miss(f"{intrusions} cells in all lie within the keep-outs")

    # read flip-flops in the band in front of their strip's pins
    band_depth = float(settings["read_flop_band"])
    for role, (name, component) in sorted(macros.items()):
        x1, y1 = component.x, component.y
        x2, y2 = x1 + macro_width, y1 + macro_height
        if ORIENT_NAMES.get(component.orient) == "R0":
            band = (y1 - keepout - band_depth, y1 - keepout)
        else:
            band = (y2 + keepout, y2 + keepout + band_depth)
        wrapper = name.rsplit(".", 1)[0]
        flops = {other: c for other, c in components.items()
                 if re.fullmatch(re.escape(wrapper) + r"\.rdata\[\d+\]\$_DFF_P_", other)}
        if len(flops) != 64:
            miss(f"{role} has {len(flops)} read flip-flops, expected 64")
        outside = [other for other, c in flops.items()
                   if c.x is None or not (x1 <= c.x and c.x + lef[c.master].size[0] <= x2
                                             and band[0] <= c.y and c.y + lef[c.master].size[1] <= band[1])]
        if outside:
            miss(f"{len(outside)} read flip-flops of {role} lie outside its pin band, first {outside[0]}")
        else:
            note(f"{role} read flip-flops within y {band[0]:.1f} to {band[1]:.1f} um")

    # pins
    order = []
    for group, patterns in zip(tcl_words(settings["pin_groups"])[0::2], tcl_words(settings["pin_groups"])[1::2]):
        for pattern in tcl_words(patterns):
            order.extend((group, name) for name in bus_names(pattern))
    signal_pins = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    listed = {name for _, name in order}
    for name in sorted(set(signal_pins) - listed):
        miss(f"pin {name} is not in the pin order")
    for name in sorted(listed - set(signal_pins)):
        miss(f"pin {name} of the pin order is not in the DEF")
    previous = None
    for group, name in order:
        pin = signal_pins.get(name)
        if not pin:
            continue
        if pin.box is None:
            miss(f"pin {name} is not placed")
            continue
        if abs(pin.box[1] - die_lly) > 0.001:
            miss(f"pin {name} is not on the south edge (lowest y {pin.box[1]:.2f})")
        for layer, *_ in pin.shapes:
            if layer not in SIGNAL_LAYERS:
                miss(f"pin {name} is on {layer}")
        if previous and pin.x <= previous[1]:
            miss(f"pin {name} at x {pin.x:.2f} is not east of {previous[0]} at {previous[1]:.2f}")
        previous = (name, pin.x)
    snapshot_end = float(settings["snapshot_end_fraction"]) * (die_urx - die_llx)
    lanes = [signal_pins[name].x for group, name in order if group.startswith("lanes") and name in signal_pins and signal_pins[name].box]
    tail = [signal_pins[name].x for group, name in order if group == "tail" and name in signal_pins and signal_pins[name].box]
    if lanes and (min(lanes) > core_llx + site_width or max(lanes) > snapshot_end + 10.0):
        miss(f"snapshot pins span {min(lanes):.1f} to {max(lanes):.1f} um, not the west corner to {snapshot_end:.1f} um")
    if tail and lanes and min(tail) <= max(lanes):
        miss("output, fabric and test pins do not follow the snapshot pins")

    # layers
    if settings["signal_layer_max"] != "Metal5" or settings["signal_layer_min"] not in SIGNAL_LAYERS:
        miss(f"signal layers are {settings['signal_layer_min']} to {settings['signal_layer_max']}")
    for name, net in design.nets.items():
        layers = net.layers()
        above = layers - set(SIGNAL_LAYERS) - {layer for layer in layers if layer.startswith("Via")}
        if above:
            miss(f"net {name} is routed on {' '.join(sorted(above))}")
    special_layers = {(wire.layer, wire.shape) for net in design.special_nets.values() for wire in net.wires()
                      if wire.width > 0 and wire.shape}
    for layer, shape in sorted(special_layers):
        if shape == "FOLLOWPIN" and layer == "Metal1":
            continue
        if layer not in GRID_LAYERS:
            miss(f"grid has {shape.lower()} shapes on {layer}")
    if re.search(r"\bTop(Metal2|Via2)\b", design.text):
        miss("the DEF holds TopMetal2 or TopVia2")

    # scan chains, traced through the nets
    pin_direction = {}
    for name, component in components.items():
        pin_direction[name] = {pin: lef_pin.direction for pin, lef_pin in lef[component.master].pins.items()}
    terminal_net = {}
    for net_name, net in design.nets.items():
        for terminal in net.terminals:
            terminal_net[terminal] = net_name

    def driver(net_name):
        for inst, pin in design.nets[net_name].terminals:
            if inst != "PIN" and pin_direction.get(inst, {}).get(pin) == "OUTPUT":
                return inst
        return None

    def clock_of(inst):
        net_name = terminal_net.get((inst, "CLK"))
        for _ in range(64):
            if net_name is None:
                return None
            for terminal_inst, pin in design.nets[net_name].terminals:
                if terminal_inst == "PIN" and pin in ("clk", "hclk"):
                    return pin
            source = driver(net_name)
            if source is None:
                return None
            net_name = terminal_net.get((source, "CLK")) or terminal_net.get((source, "A"))
        return None

    scan_flops = {name for name, component in components.items() if "SCD" in lef[component.master].pins}
    chain_count = int(settings["scan_chain_count"])
    sync_patterns = tcl_words(settings["scan_sync_patterns"])
    chains = []
    seen = set()
    for index in range(chain_count):
        start = terminal_net.get(("PIN", f"scan_in[{index}]"))
        members = []
        net_name = start
        while net_name is not None:
            loads = [inst for inst, pin in design.nets[net_name].terminals if pin == "SCD" and inst in scan_flops]
            if ("PIN", f"scan_out[{index}]") in design.nets[net_name].terminals and not loads:
                break
            if len(loads) != 1 or loads[0] in seen:
                members = None
                break
            seen.add(loads[0])
            members.append(loads[0])
            net_name = terminal_net.get((loads[0], "Q"))
        if not members:
            miss(f"scan chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        domains = {clock_of(member) for member in members}
        chains.append((index, members, domains))
        note(f"chain {index}: {len(members)} flops on {' '.join(sorted(str(d) for d in domains))}, ends at {members[-1]}")
        if len(domains) != 1 or None in domains:
            miss(f"scan chain {index} mixes clocks or has an unclocked flop: {sorted(str(d) for d in domains)}")
        if any(fnmatch.fnmatchcase(members[-1], pattern) for pattern in sync_patterns):
            miss(f"scan chain {index} ends on synchronizer flop {members[-1]}")
    missing = scan_flops - seen
    if missing:
        miss(f"{len(missing)} scan flops are in no chain, first {sorted(missing)[0]}")
    by_domain = {}
    for index, members, domains in chains:
        if len(domains) == 1:
            by_domain.setdefault(next(iter(domains)), []).append(len(members))
    for domain, lengths in by_domain.items():
        if max(lengths) - min(lengths) > 1:
            miss(f"{domain} chains are not balanced: {sorted(lengths)}")
    if len(by_domain) == 2 and len(chains) == chain_count:
        counts = {domain: sum(lengths) for domain, lengths in by_domain.items()}
        best = min(max(-(-counts["clk"] // (chain_count - h)), -(-counts["hclk"] // h))
                   - min(counts["clk"] // (chain_count - h), counts["hclk"] // h) for h in range(1, chain_count))
        lengths = [len(members) for _, members, _ in chains]
        if max(lengths) - min(lengths) > best:
            miss(f"chain lengths {sorted(lengths)} spread more than the best split of the domains ({best})")

    if args.chains:
        with open(args.chains) as handle:
            rows = [line.split(",") for line in handle.read().splitlines()[1:] if line]
        mapped = {}
        for row in rows:
            mapped.setdefault(int(row[0]), []).append(plain_name(row[2]))
        for index, members, _ in chains:
            if mapped.get(index) != members:
                miss(f"chain map differs from the DEF in chain {index}")

    # spares
    spare_masters = set(tcl_words(settings["spare_gates"])) | {settings["spare_flop"]}
    spare_area = sum(lef[c.master].size[0] * lef[c.master].size[1]
                     for name, c in components.items() if name.startswith("spare_") and c.master in spare_masters)
    note(f"spares {spare_area:.0f} um2, {100 * spare_area / cell_area:.2f}% of cell area")
    if spare_area < 0.02 * cell_area:
        miss(f"spares are {100 * spare_area / cell_area:.2f}% of cell area, under 2%")
    # spread: every tile of a 6 x 3 grid whose open area is a third or more holds a spare group
    columns, rows = 6, 3
    tile_width, tile_height = core_width / columns, core_height / rows
    for column in range(columns):
        for row in range(rows):
            tx1, ty1 = core_llx + column * tile_width, core_lly + row * tile_height
            tx2, ty2 = tx1 + tile_width, ty1 + tile_height
            covered = sum(max(0.0, min(tx2, x2) - max(tx1, x1)) * max(0.0, min(ty2, y2) - max(ty1, y1))
                          for x1, y1, x2, y2, _ in boxes)
            if covered > 2.0 / 3.0 * tile_width * tile_height:
                continue
            groups = [name for name, c in components.items() if name.startswith("spare_")
                      and c.master == settings["spare_flop"] and tx1 <= c.x < tx2 and ty1 <= c.y < ty2]
            if not groups:
                miss(f"no spare group in the open tile at ({tx1:.0f}, {ty1:.0f}) to ({tx2:.0f}, {ty2:.0f}) um")
    spare_flops = {name for name in components if name.startswith("spare_") and components[name].master == settings["spare_flop"]}
    if not spare_flops or spare_flops - seen:
        miss(f"{len(spare_flops - seen)} of {len(spare_flops)} spare flops are in no chain")
    if args.spares:
        with open(args.spares) as handle:
            mapped = {plain_name(line.split(",")[1]) for line in handle.read().splitlines()[1:] if line}
        spares_in_def = {name for name in components if name.startswith("spare_")}
        if mapped != spares_in_def:
            miss(f"spare map lists {len(mapped)} cells, the DEF holds {len(spares_in_def)}")

    if misses:
        print(f"check_floorplan: FAIL, {len(misses)} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
