#!/usr/bin/env python3
"""Track budget of the horizontal cuts and band mouths of a floorplan, counted on the cells of a placed DEF."""

import argparse
import collections
import os
import re
import shlex
import sys
import time
from pathlib import Path

import numpy as np

from layout_files import Unreadable, read_def, read_lef, read_settings

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_LEF = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
CELL_LEF = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_COUNT = 8
ORIENTATIONS = ("N", "FS")
PIN_MARGIN = 0.5
TRACK_LAYERS = (("Metal2", "X"), ("Metal4", "X"), ("Metal3", "Y"), ("Metal5", "Y"))


class InputError(Exception):
    pass


def read_budget_settings(paths):
    values = {}
    for path in paths:
        values.update(read_settings(path))
    if "macro_keepout" not in values or "route_adjustments" not in values:
        raise InputError(f"no macro_keepout or route_adjustments in {', '.join(map(str, paths))}")
    words = values["route_adjustments"].split()
    try:
        adjustments = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
        keepout = float(values["macro_keepout"])
    except (ValueError, IndexError):
        raise InputError(f"cannot read macro_keepout or route_adjustments in {', '.join(map(str, paths))}")
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        if layer not in adjustments:
            raise InputError(f"route_adjustments has no entry for {layer}")
    return keepout, {layer: 1.0 - value for layer, value in adjustments.items()}


def core_and_pitches(design):
    if not design.rows:
        raise InputError(f"{design.path}: no ROW")
    row_y = sorted({row.y_dbu for row in design.rows})
    row_height = min(b - a for a, b in zip(row_y, row_y[1:])) / design.scale if len(row_y) > 1 else 0.0
    core = (min(row.x for row in design.rows), row_y[0] / design.scale,
            max(row.x_end for row in design.rows), row_y[-1] / design.scale + row_height)
    for key in TRACK_LAYERS:
        if key not in design.tracks:
            raise InputError(f"{design.path}: no TRACKS {key[1]} for {key[0]}")
    return core, design.tracks


def pin_centre(pin, macro, port):
    if not pin.rects:
        raise InputError(f"{macro}/{port} has no PORT shape in the LEF")
    rects = np.array([rect[1:] for rect in pin.rects])
    return ((rects[:, 0].min() + rects[:, 2].max()) / 2, (rects[:, 1].min() + rects[:, 3].max()) / 2)


def strip_label(name):
    match = re.search(r"u_(dl|cv)(\d+)", name)
    return (match.group(1) + match.group(2)).upper() if match else name


# strips, keep-out regions, columns, bands and pockets

def build_floorplan(design, core, sram, keepout):
    width, height = sram.size
    strips = []
    for name, component in design.components.items():
        if component.master != sram.name:
            continue
        if component.x is None:
            raise InputError(f"SRAM {name} is not placed")
        if component.orient not in ORIENTATIONS:
            raise InputError(f"SRAM {name} has orientation {component.orient}, not R0 (N) or MX (FS)")
        x, y = component.x, component.y
        strips.append({"name": name, "label": strip_label(name), "orient": component.orient,
                       "box": (x, y, x + width, y + height)})
    if len(strips) != SRAM_COUNT:
        raise InputError(f"the DEF places {len(strips)} instances of {sram.name}, not {SRAM_COUNT}")

    # merge the keep-outs of back-to-back strips
    boxes = []
    for strip in sorted(strips, key=lambda item: (item["box"][1], item["box"][0])):
        x0, y0, x1, y1 = strip["box"]
        grown = [max(x0 - keepout, core[0]), max(y0 - keepout, core[1]),
                 min(x1 + keepout, core[2]), min(y1 + keepout, core[3])]
        for box in boxes:
            bx0, by0, bx1, by1 = box["box"]
            if grown[0] < bx1 and bx0 < grown[2] and grown[1] < by1 and by0 < grown[3]:
                box["box"] = [min(bx0, grown[0]), min(by0, grown[1]), max(bx1, grown[2]), max(by1, grown[3])]
                box["strips"].append(strip)
                break
        else:
            boxes.append({"box": grown, "strips": [strip]})

    # group regions into columns by x span
    spans = []
    for box in sorted(boxes, key=lambda item: item["box"][0]):
        if spans and box["box"][0] < spans[-1]["x"][1]:
            spans[-1]["x"] = (spans[-1]["x"][0], max(spans[-1]["x"][1], box["box"][2]))
            spans[-1]["boxes"].append(box)
        else:
            spans.append({"x": (box["box"][0], box["box"][2]), "boxes": [box]})
    inner = [span for span in spans if span["x"][0] > core[0] + 1e-3 and span["x"][1] < core[2] - 1e-3]
    for span in spans:
        labels = ", ".join(strip["label"] for box in span["boxes"] for strip in box["strips"])
        if span["x"][0] <= core[0] + 1e-3 and span["x"][1] >= core[2] - 1e-3:
            raise InputError(f"the strips {labels} span the core width, so no route can pass them")
        if span["x"][0] <= core[0] + 1e-3:
            span["name"] = "west"
        elif span["x"][1] >= core[2] - 1e-3:
            span["name"] = "east"
        else:
            span["name"] = "middle" if len(inner) == 1 else f"middle {inner.index(span) + 1}"
        span["open"] = [side for side, closed in (("west", span["x"][0] <= core[0] + 1e-3),
                                                  ("east", span["x"][1] >= core[2] - 1e-3)) if not closed]

    regions = []
    for span in spans:
        for box in span["boxes"]:
            labels = "/".join(strip["label"] for strip in box["strips"])
            regions.append({"box": tuple(box["box"]), "column": span["name"], "label": labels,
                            "strips": box["strips"],
                            "edges": (min(s["box"][1] for s in box["strips"]),
                                      max(s["box"][3] for s in box["strips"]))})
    columns = {span["name"]: {"x": span["x"], "open": span["open"]} for span in spans}

    levels = []
    for region in sorted(regions, key=lambda item: item["box"][1]):
        if levels and region["box"][1] < levels[-1]["top"]:
            level = levels[-1]
            level["top"] = max(level["top"], region["box"][3])
            level["bottom"] = min(level["bottom"], region["box"][1])
            level["edges"] = (min(level["edges"][0], region["edges"][0]), max(level["edges"][1], region["edges"][1]))
        else:
            level = {"bottom": region["box"][1], "top": region["box"][3], "edges": region["edges"], "columns": {}}
            levels.append(level)
        if region["column"] in level["columns"]:
            raise InputError(f"two strip regions overlap in height in the {region['column']} column")
        level["columns"][region["column"]] = region

    bands = []
    for index in range(len(levels) + 1):
        lower = levels[index - 1] if index > 0 else None
        upper = levels[index] if index < len(levels) else None
        band = {
            "low": lower["top"] if lower else core[1],
            "high": upper["bottom"] if upper else core[3],
            "edge_low": lower["edges"][1] if lower else -np.inf,
            "edge_high": upper["edges"][0] if upper else np.inf,
        }
        below = "/".join(r["label"] for r in lower["columns"].values()) if lower else None
        above = "/".join(r["label"] for r in upper["columns"].values()) if upper else None
        band["name"] = f"under {above}" if not lower else f"over {below}" if not upper else f"{below} to {above}"

        # pockets of each column
        band["pockets"] = []
        for column, shape in columns.items():
            side_low = lower["columns"].get(column) if lower else "edge"
            side_high = upper["columns"].get(column) if upper else "edge"
            if not side_low or not side_high or (side_low == "edge" and side_high == "edge"):
                continue
            walls = [side for side in (side_low, side_high) if side != "edge"]
            span = (min(wall["box"][0] for wall in walls), max(wall["box"][2] for wall in walls))
            band["pockets"].append({"column": column, "span": span, "open": shape["open"]})

        band["jog"] = None
        if lower and upper and not set(lower["columns"]) & set(upper["columns"]):
            ends = sorted(list(lower["columns"].values()) + list(upper["columns"].values()),
                          key=lambda region: region["box"][0])
            band["jog"] = {"gap": (ends[0]["box"][2], ends[-1]["box"][0])}
        bands.append(band)
    return strips, regions, bands


# netlist as index arrays

def build_netlist(design, sram, cells):
    components = design.components
    fixed = []
    fixed_label = []
    fixed_driver = []
    pin_index = {}
    for name, pin in design.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.x is None:
            raise InputError(f"block pin {name} is not placed")
        pin_index[name] = len(fixed)
        fixed.append((pin.x, pin.y))
        fixed_label.append("port " + (name.split("_")[0] + "_" if "_" in name else name))
        fixed_driver.append((pin.direction or "INPUT") == "INPUT")

    cell_names = []
    cell_areas = []
    cell_index = {}
    sram_fixed = {}
    for name, component in components.items():
        if component.master == sram.name:
            x0, y0 = component.x, component.y
            height = sram.size[1]
            for port, pin in sram.pins.items():
                if pin.use not in ("SIGNAL", "CLOCK"):
                    continue
                px, py = pin_centre(pin, sram.name, port)
                y = y0 + py if component.orient == "N" else y0 + height - py
                sram_fixed[(name, port)] = len(fixed)
                fixed.append((x0 + px, y))
                fixed_label.append(name.split(".")[0])
                fixed_driver.append(pin.direction == "OUTPUT")
        else:
            if component.master not in cells:
                raise InputError(f"component {name} has master {component.master}, which neither LEF holds")
            cell_index[name] = len(cell_names)
            cell_names.append(name)
            width, height = cells[component.master].size or (0.0, 0.0)
            cell_areas.append(width * height)

    net_names = []
    pin_net = []
    pin_cell = []
    pin_fixed = []
    drivers = []
    for name, design_net in design.nets.items():
        if design_net.use in ("POWER", "GROUND"):
            continue
        net = len(net_names)
        net_names.append(name)
        driver = None
        for instance, port in design_net.terminals:
            if instance == "PIN":
                if port not in pin_index:
                    raise InputError(f"net {name} names block pin {port}, which the PINS section lacks")
                fixed_id = pin_index[port]
                pin_net.append(net)
                pin_cell.append(-1)
                pin_fixed.append(fixed_id)
                if fixed_driver[fixed_id]:
                    driver = ("fixed", fixed_id)
            elif (instance, port) in sram_fixed:
                fixed_id = sram_fixed[(instance, port)]
                pin_net.append(net)
                pin_cell.append(-1)
                pin_fixed.append(fixed_id)
                if fixed_driver[fixed_id]:
                    driver = ("fixed", fixed_id)
            elif instance in cell_index:
                pin_net.append(net)
                pin_cell.append(cell_index[instance])
                pin_fixed.append(-1)
                master = cells[components[instance].master]
                if port in master.pins and master.pins[port].direction == "OUTPUT" and driver is None:
                    driver = ("cell", cell_index[instance])
            else:
                raise InputError(f"net {name} names {instance}/{port}, "
                                 "which is neither a component nor an SRAM signal pin")
        drivers.append(driver)

    pin_net = np.array(pin_net, dtype=np.int64)
    pins_per_net = np.bincount(pin_net, minlength=len(net_names))
    return {
        "cell_names": cell_names,
        "cell_areas": np.array(cell_areas),
        "fixed": np.array(fixed, dtype=float).reshape(-1, 2),
        "fixed_label": fixed_label,
        "net_names": net_names,
        "pin_net": pin_net,
        "pin_cell": np.array(pin_cell, dtype=np.int64),
        "pin_fixed": np.array(pin_fixed, dtype=np.int64),
        "pins_per_net": pins_per_net,
        "drivers": drivers,
    }


# cell centres of the placement

def placed_positions(design, netlist, cells):
    positions = np.zeros((len(netlist["cell_names"]), 2))
    for index, name in enumerate(netlist["cell_names"]):
        component = design.components[name]
        if component.x is None:
            raise InputError(f"component {name} is not placed, and the budget needs a placed DEF")
        width, height = cells[component.master].size
        positions[index] = (component.x + width / 2, component.y + height / 2)
    return positions


# driver units

def cell_units(netlist, passes=30):
    names = netlist["cell_names"]
    unit = [None if re.fullmatch(r"_\d+_", name) else name.split(".")[0] for name in names]
    pin_net = netlist["pin_net"]
    pin_cell = netlist["pin_cell"]
    pin_fixed = netlist["pin_fixed"]
    small = netlist["pins_per_net"][pin_net] <= 64
    members = collections.defaultdict(list)
    for net, cell, fixed_id in zip(pin_net[small].tolist(), pin_cell[small].tolist(), pin_fixed[small].tolist()):
        members[net].append(("cell", cell) if cell >= 0 else ("fixed", fixed_id))
    cell_nets = collections.defaultdict(list)
    for net, entries in members.items():
        for kind, index in entries:
            if kind == "cell" and unit[index] is None:
                cell_nets[index].append(net)

    # unnamed cells take the most common unit of their neighbours
    for _ in range(passes):
        changes = {}
        for index, nets in cell_nets.items():
            if unit[index] is not None:
                continue
            votes = collections.Counter()
            for net in nets:
                for kind, other in members[net]:
                    label = unit[other] if kind == "cell" else netlist["fixed_label"][other]
                    if label and not label.startswith("port"):
                        votes[label] += 1
            if votes:
                changes[index] = votes.most_common(1)[0][0]
        if not changes:
            break
        for index, label in changes.items():
            unit[index] = label
    return [label or "unassigned" for label in unit]


def net_units(netlist, units):
    labels = []
    for driver in netlist["drivers"]:
        if driver is None:
            labels.append("undriven")
        elif driver[0] == "cell":
            labels.append(units[driver[1]])
        else:
            labels.append(netlist["fixed_label"][driver[1]])
    return labels


def net_stem(name):
    if re.fullmatch(r"_\d+_", name):
        return "(unnamed)"
    return re.sub(r"\\?\[\d+\\?\]", "[]", name)


# budget

def net_extent(pin_net, values, net_count):
    order = np.argsort(pin_net, kind="stable")
    sorted_net = pin_net[order]
    starts = np.flatnonzero(np.r_[True, sorted_net[1:] != sorted_net[:-1]])
    present = sorted_net[starts]
    low = np.full(net_count, np.inf)
    high = np.full(net_count, -np.inf)
    low[present] = np.minimum.reduceat(values[order], starts)
    high[present] = np.maximum.reduceat(values[order], starts)
    return low, high


def open_channels(core, regions, y):
    blocked = sorted((r["box"][0], r["box"][2]) for r in regions if r["box"][1] < y < r["box"][3])
    channels = []
    left = core[0]
    for x0, x1 in blocked:
        if x0 > left + 1e-3:
            channels.append((left, x0))
        left = max(left, x1)
    if core[2] > left + 1e-3:
        channels.append((left, core[2]))
    return channels


def channel_name(channel, channels, core):
    if len(channels) == 1:
        return "open"
    if abs(channel[0] - core[0]) < 1e-3:
        return "west"
    if abs(channel[1] - core[2]) < 1e-3:
        return "east"
    return f"x {channel[0]:.0f}"


def budget(core, pitches, netlist, positions, strips, regions, bands, usable):
    pin_net = netlist["pin_net"]
    pin_xy = np.where((netlist["pin_cell"] >= 0)[:, None], positions[netlist["pin_cell"].clip(0)],
                      netlist["fixed"][netlist["pin_fixed"].clip(0)])
    net_count = len(netlist["net_names"])
    low, high = net_extent(pin_net, pin_xy[:, 1], net_count)
    west, east = net_extent(pin_net, pin_xy[:, 0], net_count)
    centre = np.bincount(pin_net, pin_xy[:, 0], minlength=net_count) / np.maximum(netlist["pins_per_net"], 1)
    counted = netlist["pins_per_net"] >= 2

    def tracks(length, layer, axis):
        raw = int(np.floor(length / pitches[(layer, axis)] + 1e-9))
        return raw, int(np.floor(raw * usable[layer]))

    cuts = []
    for strip in strips:
        y = (strip["box"][1] + strip["box"][3]) / 2
        cuts.append({"name": f"{strip['label']} row", "y": y})
    for band in bands:
        cuts.append({"name": f"band {band['name']}", "y": (band["low"] + band["high"]) / 2})
    for cut in cuts:
        crossing = np.flatnonzero(counted & (low < cut["y"]) & (high > cut["y"]))
        channels = open_channels(core, regions, cut["y"])

        # A crossing net takes the channel that its pins reach or come nearest to. Where that leaves a tie,
        # as for a net that reaches both, it takes the channel nearest its pins' centre of gravity.
        detour = np.array([np.maximum(0.0, np.maximum(x0 - east[crossing], west[crossing] - x1))
                           for x0, x1 in channels]).reshape(len(channels), -1)
        distance = np.array([np.maximum(0.0, np.maximum(x0 - centre[crossing], centre[crossing] - x1))
                             for x0, x1 in channels]).reshape(len(channels), -1)
        distance[detour > detour.min(axis=0)] = np.inf
        choice = distance.argmin(axis=0)

        cut["channels"] = []
        for index, (x0, x1) in enumerate(channels):
            channel = {"name": channel_name((x0, x1), channels, core), "x": (x0, x1), "open": x1 - x0,
                       "nets": crossing[choice == index],
                       "metal2": tracks(x1 - x0, "Metal2", "X"), "metal4": tracks(x1 - x0, "Metal4", "X")}
            channel["usable"] = channel["metal2"][1] + channel["metal4"][1]
            channel["ratio"] = len(channel["nets"]) / max(channel["usable"], 1)
            cut["channels"].append(channel)
        cut["open"] = sum(channel["open"] for channel in cut["channels"])
        cut["nets"] = crossing
        cut["metal2"] = (sum(channel["metal2"][0] for channel in cut["channels"]),
                         sum(channel["metal2"][1] for channel in cut["channels"]))
        cut["metal4"] = (sum(channel["metal4"][0] for channel in cut["channels"]),
                         sum(channel["metal4"][1] for channel in cut["channels"]))
        cut["usable"] = cut["metal2"][1] + cut["metal4"][1]
        cut["ratio"] = len(crossing) / max(cut["usable"], 1)
    cuts.sort(key=lambda item: item["y"])

    # Widen each band by half a micron to take in the SRAM pins, which lie 0.13 um inside the strip edge that
    # faces the band. A net between a strip and its own band then stays in the band.
    mouths = []
    for band in bands:
        height = band["high"] - band["low"]
        in_band = (pin_xy[:, 1] >= band["edge_low"] - PIN_MARGIN) & (pin_xy[:, 1] <= band["edge_high"] + PIN_MARGIN)
        cell_band = (positions[:, 1] >= band["edge_low"]) & (positions[:, 1] <= band["edge_high"])
        for pocket in band["pockets"]:
            x0, x1 = pocket["span"]
            limit_west = x0 if "west" in pocket["open"] else -np.inf
            limit_east = x1 if "east" in pocket["open"] else np.inf
            inside = in_band & (pin_xy[:, 0] >= limit_west) & (pin_xy[:, 0] <= limit_east)
            has_inside = np.bincount(pin_net, inside, minlength=net_count) > 0
            has_west = np.bincount(pin_net, pin_xy[:, 0] < limit_west, minlength=net_count) > 0
            has_east = np.bincount(pin_net, pin_xy[:, 0] > limit_east, minlength=net_count) > 0
            has_outside = np.bincount(pin_net, ~inside, minlength=net_count) > 0
            leaving = counted & has_inside & has_outside

            # Nets whose outside pins all lie within the column's own span (other bands, other strips) leave
            # by the mouth nearer their pins' centre of gravity. Nets with pins beyond both lines are counted
            # at both mouths, because a tree through the band reaches both sides.
            if len(pocket["open"]) == 2:
                nearer_west = centre < (x0 + x1) / 2
                to_side = {"west": has_west | (leaving & ~has_west & ~has_east & nearer_west),
                           "east": has_east | (leaving & ~has_west & ~has_east & ~nearer_west)}
                both = np.flatnonzero(leaving & has_west & has_east)
            else:
                to_side = {pocket["open"][0]: leaving}
                both = np.array([], dtype=np.int64)

            cell_in = cell_band & (positions[:, 0] >= x0) & (positions[:, 0] <= x1)
            fill = netlist["cell_areas"][cell_in].sum() / ((x1 - x0) * height)
            for side in pocket["open"]:
                mouth = {"name": band["name"], "column": pocket["column"], "side": side,
                         "line": x0 if side == "west" else x1,
                         "cells": int(cell_in.sum()), "fill": fill,
                         "low": band["low"], "high": band["high"], "height": height,
                         "nets": np.flatnonzero(leaving & to_side[side]), "both": len(both),
                         "both_open": len(pocket["open"]) == 2,
                         "metal3": tracks(height, "Metal3", "Y"), "metal5": tracks(height, "Metal5", "Y")}
                mouth["usable"] = mouth["metal3"][1] + mouth["metal5"][1]
                mouth["ratio"] = len(mouth["nets"]) / max(mouth["usable"], 1)
                mouths.append(mouth)

    jogs = []
    for band in bands:
        if not band["jog"]:
            continue
        gap = band["jog"]["gap"]
        height = band["high"] - band["low"]
        spanning = np.flatnonzero(counted & (low < band["low"]) & (high > band["high"]))
        cell_in = (positions[:, 1] >= band["edge_low"]) & (positions[:, 1] <= band["edge_high"])
        jog = {"name": band["name"], "gap": gap, "low": band["low"], "high": band["high"], "height": height,
               "cells": int(cell_in.sum()),
               "fill": netlist["cell_areas"][cell_in].sum() / ((core[2] - core[0]) * height),
               "nets": spanning, "metal2": tracks(gap[1] - gap[0], "Metal2", "X"),
               "metal4": tracks(gap[1] - gap[0], "Metal4", "X"),
               "metal3": tracks(height, "Metal3", "Y"), "metal5": tracks(height, "Metal5", "Y")}
        jog["straight"] = jog["metal2"][1] + jog["metal4"][1]
        jog["excess"] = max(0, len(spanning) - jog["straight"])
        jog["band"] = jog["metal3"][1] + jog["metal5"][1]
        jogs.append(jog)
    return cuts, mouths, jogs


# reports

def text_report(name, cuts, mouths, jogs):
    lines = [f"horizontal cuts of the {name} arrangement (vertical tracks on Metal2 and Metal4)",
             f"{'cut':34s} {'y um':>7s} {'open um':>8s} {'nets':>6s} {'Metal2':>7s} {'Metal4':>7s} "
             f"{'usable':>7s} {'ratio':>6s}"]
    for cut in cuts:
        lines.append(f"{cut['name']:34s} {cut['y']:7.1f} {cut['open']:8.1f} {len(cut['nets']):6d} "
                     f"{cut['metal2'][0]:7d} {cut['metal4'][0]:7d} {cut['usable']:7d} {cut['ratio']:6.2f}")
        if len(cut["channels"]) > 1:
            for channel in cut["channels"]:
                label = f"  {channel['name']} channel x {channel['x'][0]:.1f}-{channel['x'][1]:.1f}"
                lines.append(f"{label:34s} {'':7s} {channel['open']:8.1f} {len(channel['nets']):6d} "
                             f"{channel['metal2'][0]:7d} {channel['metal4'][0]:7d} {channel['usable']:7d} "
                             f"{channel['ratio']:6.2f}")
    if any(len(cut["channels"]) > 1 for cut in cuts):
        lines += ["a net crossing a cut with two channels is given to the channel that its pins reach or come "
                  "nearest to,", "and where both tie, to the channel nearest its pins' centre of gravity."]
    lines += ["", f"band mouths of the {name} arrangement (horizontal tracks on Metal3 and Metal5)",
              f"{'band':34s} {'column':>6s} {'mouth':>5s} {'line x':>7s} {'y um':>13s} {'height':>7s} {'nets':>6s} "
              f"{'both':>5s} {'Metal3':>7s} {'Metal5':>7s} {'usable':>7s} {'ratio':>6s} {'cells':>6s} {'fill':>5s}"]
    for mouth in mouths:
        lines.append(f"{mouth['name']:34s} {mouth['column']:>6s} {mouth['side']:>5s} {mouth['line']:7.1f} "
                     f"{mouth['low']:6.1f}-{mouth['high']:6.1f} {mouth['height']:7.1f} {len(mouth['nets']):6d} "
                     f"{mouth['both']:5d} {mouth['metal3'][0]:7d} {mouth['metal5'][0]:7d} {mouth['usable']:7d} "
                     f"{mouth['ratio']:6.2f} {mouth['cells']:6d} {mouth['fill']:5.2f}")
    lines += ["a net counts at a mouth when it has a pin in the band, the SRAM pins on the band's own strip edges "
              "included,",
              "and a pin beyond the mouth's line. In a band open at both ends, a net with pins beyond both lines "
              "counts at",
              "both mouths (column both), and a net whose other pins all lie within the column's span counts at "
              "the mouth",
              "nearer its pins' centre of gravity."]
    for jog in jogs:
        lines += ["", f"jog through the band {jog['name']} ({jog['low']:.1f} to {jog['high']:.1f} um)",
                  f"  nets spanning the band              {len(jog['nets']):6d}",
                  f"  straight gap x {jog['gap'][0]:.1f} to {jog['gap'][1]:.1f} um: Metal2 {jog['metal2'][0]}, "
                  f"Metal4 {jog['metal4'][0]}, usable {jog['straight']}",
                  f"  nets left to jog                    {jog['excess']:6d}",
                  f"  band height {jog['height']:.1f} um: Metal3 {jog['metal3'][0]}, Metal5 {jog['metal5'][0]}, "
                  f"usable {jog['band']}",
                  f"  cells placed in the band            {jog['cells']:6d}, fill {jog['fill']:.2f}"]
    return "\n".join(lines)


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def rst_report(name, source, command, cuts, mouths, jogs):
    lines = [f".. generated by scripts/track_budget.py from {source} with", f"   {command}", ""]
    lines += rst_table(
        f"Horizontal cuts of the {name} arrangement",
        ["cut", "y (um)", "open width (um)", "nets", "Metal2 tracks", "Metal4 tracks", "usable tracks",
         "nets per usable track"],
        [[cut["name"], f"{cut['y']:.1f}", f"{cut['open']:.1f}", len(cut["nets"]), cut["metal2"][0], cut["metal4"][0],
          cut["usable"], f"{cut['ratio']:.2f}"] for cut in cuts])
    split = [cut for cut in cuts if len(cut["channels"]) > 1]
    if split:
        lines += rst_table(
            f"Channels beside the strips of the {name} arrangement",
            ["cut", "channel", "x (um)", "open width (um)", "nets", "usable tracks", "nets per usable track"],
            [[cut["name"], channel["name"], f"{channel['x'][0]:.1f} to {channel['x'][1]:.1f}",
              f"{channel['open']:.1f}", len(channel["nets"]), channel["usable"], f"{channel['ratio']:.2f}"]
             for cut in split for channel in cut["channels"]])
    lines += rst_table(
        f"Band mouths of the {name} arrangement",
        ["band", "column", "mouth", "mouth x (um)", "height (um)", "nets", "nets at both mouths", "Metal3 tracks",
         "Metal5 tracks", "usable tracks", "nets per usable track"],
        [[mouth["name"], mouth["column"], mouth["side"], f"{mouth['line']:.1f}", f"{mouth['height']:.1f}",
          len(mouth["nets"]), mouth["both"], mouth["metal3"][0], mouth["metal5"][0], mouth["usable"],
          f"{mouth['ratio']:.2f}"]
         for mouth in mouths])
    if any(mouth["both_open"] for mouth in mouths):
        lines += ["A net with pins beyond both lines of a band that opens at both ends is counted at both mouths. "
                  "A net whose other pins all lie within the column's span is counted at the mouth nearer its "
                  "pins' centre of gravity.", ""]
    if jogs:
        lines += rst_table(
            f"Jogs between the columns of the {name} arrangement",
            ["band", "nets spanning", "straight gap (um)", "usable Metal2 and Metal4 tracks", "nets left to jog",
             "height (um)", "usable Metal3 and Metal5 tracks"],
            [[jog["name"], len(jog["nets"]), f"{jog['gap'][1] - jog['gap'][0]:.1f}", jog["straight"], jog["excess"],
              f"{jog['height']:.1f}", jog["band"]] for jog in jogs])
    return "\n".join(lines)


def breakdown(title, nets, labels, stems, count=6):
    units = collections.Counter(labels[net] for net in nets)
    named = collections.Counter(stems[net] for net in nets)
    lines = [f"{title}: {len(nets)} nets"]
    lines.append("  by driver unit: " + ", ".join(f"{unit} {n}" for unit, n in units.most_common(count)))
    lines.append("  by net name:    " + ", ".join(f"{stem} {n}" for stem, n in named.most_common(count)))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sram-lef", default=SRAM_LEF)
    parser.add_argument("--cell-lef", default=CELL_LEF)
    parser.add_argument("--settings", action="append", default=None)
    parser.add_argument("--name", default="column")
    parser.add_argument("--rst")
    args = parser.parse_args()
    began = time.time()

    try:
        keepout, usable = read_budget_settings(args.settings or [ROOT / "flow" / "settings.tcl"])
        design = read_def(args.def_path, ("COMPONENTS", "PINS", "NETS"))
        core, pitches = core_and_pitches(design)
        srams = read_lef([args.sram_lef])
        sram_name = next(iter(srams))
        sram = srams[sram_name]
        if sram.size is None or not any(pin.rects for pin in sram.pins.values()):
            raise InputError(f"{args.sram_lef}: no SIZE or pin shapes for {sram_name}")
        cells = read_lef([args.cell_lef])
        strips, regions, bands = build_floorplan(design, core, sram, keepout)
        netlist = build_netlist(design, sram, cells)
        positions = placed_positions(design, netlist, cells)
    except (InputError, Unreadable) as error:
        print(f"track_budget: {error}")
        return 2

    cuts, mouths, jogs = budget(core, pitches, netlist, positions, strips, regions, bands, usable)
    units = cell_units(netlist)
    labels = net_units(netlist, units)
    stems = [net_stem(name) for name in netlist["net_names"]]

    print(f"track_budget: {args.name} arrangement, {args.def_path}")
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), "
          f"{len(strips)} SRAMs in {len(regions)} regions, keep-out {keepout:.1f} um")
    print("regions: " + ", ".join(f"{r['label']} {r['column']} x {r['box'][0]:.2f}-{r['box'][2]:.2f} "
                                   f"y {r['box'][1]:.2f}-{r['box'][3]:.2f}" for r in regions))
    columns = {}
    for region in regions:
        for strip in region["strips"]:
            span = columns.setdefault(region["column"], [strip["box"][0], strip["box"][2]])
            span[0], span[1] = min(span[0], strip["box"][0]), max(span[1], strip["box"][2])
    print("columns: " + ", ".join(f"{name}, strips at x {x0:.2f}-{x1:.2f} ({x0 - core[0]:.2f} um from the west core "
                                  f"edge, {core[2] - x1:.2f} um from the east)" for name, (x0, x1) in columns.items()))
    counted = int((netlist["pins_per_net"] >= 2).sum())
    print(f"nets: {len(netlist['net_names'])} signal nets, {counted} with two or more pins are counted")
    print("usable share of a track: " + ", ".join(f"{layer} {usable[layer]:.2f}"
                                                  for layer in ("Metal2", "Metal3", "Metal4", "Metal5")))
    print(f"cell positions: the DEF's placement of {len(netlist['cell_names'])} cells")
    print()
    print(text_report(args.name, cuts, mouths, jogs))
    print()
    for cut in sorted(cuts, key=lambda item: -item["ratio"])[:3]:
        print(breakdown(f"cut {cut['name']} at y {cut['y']:.1f}", cut["nets"], labels, stems))
        if len(cut["channels"]) > 1:
            for channel in cut["channels"]:
                text = breakdown(f"{channel['name']} channel", channel["nets"], labels, stems)
                print("\n".join("    " + line for line in text.splitlines()))
    for mouth in sorted(mouths, key=lambda item: -item["ratio"])[:3]:
        print(breakdown(f"{mouth['side']} mouth of band {mouth['name']}", mouth["nets"], labels, stems))
    for jog in jogs:
        print(breakdown(f"jog band {jog['name']}", jog["nets"], labels, stems))

    worst_cut = max(cuts, key=lambda item: item["ratio"])
    worst_channel, channel_cut = max(((channel, cut) for cut in cuts for channel in cut["channels"]),
                                     key=lambda item: item[0]["ratio"])
    print(f"worst cut: {worst_cut['name']}, {worst_cut['ratio']:.2f} nets per usable track; "
          f"worst channel: {worst_channel['name']} at {channel_cut['name']}, {worst_channel['ratio']:.2f}")
    if mouths:
        worst_mouth = max(mouths, key=lambda item: item["ratio"])
        print(f"worst mouth: {worst_mouth['side']} mouth of band {worst_mouth['name']}, "
              f"{worst_mouth['ratio']:.2f} nets per usable track")

    if args.rst:
        source = os.path.relpath(os.path.abspath(args.def_path), ROOT)
        if source.startswith(".."):
            source = args.def_path
        Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        command = " ".join(["python3", "scripts/track_budget.py"] + [shlex.quote(word) for word in sys.argv[1:]])
        Path(args.rst).write_text(rst_report(args.name, source, command, cuts, mouths, jogs) + "\n")
        print(f"wrote {args.rst}")
    print(f"run time {time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
