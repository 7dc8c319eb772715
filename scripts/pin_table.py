#!/usr/bin/env python3
import argparse
import shlex
import sys

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "OUTPUT TRISTATE": "out", "FEEDTHRU": "feedthrough"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "ANALOG"}
SIDE_ORDER = ["south", "east", "north", "west"]


class LefError(Exception):
    pass


def statements(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text


def read_lef(path):
    errors = []
    macro = None
    pins = []
    state = "top"
    pin = None
    layer = None

    for number, text in statements(path):
        where = f"{path}:{number}"
        if text.count(";") > 1 or (";" in text and not text.endswith(";")):
            raise LefError(f"{where}: more than one statement on a line {text!r}")
        words = text.rstrip(";").split()
        key = words[0]

        try:
            if state == "top":
                if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                    continue
                if key == "UNITS":
                    state = "units"
                elif key == "MACRO":
                    if macro is not None:
                        raise LefError(f"{where}: a second MACRO {words[1]}, the table takes one block")
                    macro = {"name": words[1], "size": None, "origin": (0.0, 0.0)}
                    state = "macro"
                elif key == "END" and words[1:] == ["LIBRARY"]:
                    state = "done"
                else:
                    raise LefError(f"{where}: unknown statement {text!r}")

            elif state == "units":
                if key == "END":
                    state = "top"
                elif key != "DATABASE":
                    raise LefError(f"{where}: unknown statement in UNITS {text!r}")

            elif state == "macro":
                if key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                    continue
                if key == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise LefError(f"{where}: SIZE without width BY height")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin = {"name": words[1], "line": number, "direction": None, "use": "SIGNAL", "shapes": []}
                    state = "pin"
                elif key == "OBS":
                    state = "obs"
                elif key == "END" and words[1:] == [macro["name"]]:
                    state = "top"
                else:
                    raise LefError(f"{where}: unknown statement in MACRO {text!r}")

            elif state == "pin":
                if key == "DIRECTION":
                    direction = " ".join(words[1:])
                    if direction not in DIRECTIONS:
                        errors.append(f"{where}: pin {pin['name']} has an unknown DIRECTION {direction}")
                    pin["direction"] = direction
                elif key == "USE":
                    if words[1] not in USES:
                        errors.append(f"{where}: pin {pin['name']} has an unknown USE {words[1]}")
                    pin["use"] = words[1]
                elif key in ("SHAPE", "MUSTJOIN") or key.startswith("ANTENNA"):
                    continue
                elif key == "PORT":
                    layer = None
                    state = "port"
                elif key == "END":
                    if words[1:] != [pin["name"]]:
                        raise LefError(f"{where}: END {' '.join(words[1:])} inside pin {pin['name']}")
                    if pin["direction"] is None:
                        errors.append(f"{path}:{pin['line']}: pin {pin['name']} has no DIRECTION")
                    if not pin["shapes"]:
                        errors.append(f"{path}:{pin['line']}: pin {pin['name']} has no PORT with a RECT")
                    pins.append(pin)
                    state = "macro"
                else:
                    raise LefError(f"{where}: unknown statement in pin {pin['name']} {text!r}")

            elif state == "port":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    values = words[1:]
                    if values and values[0] == "MASK":
                        values = values[2:]
                    if len(values) != 4 or layer is None:
                        raise LefError(f"{where}: pin {pin['name']} has a RECT that is not four numbers on a layer")
                    x1, y1, x2, y2 = (float(value) for value in values)
                    pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif key == "END":
                    state = "pin"
                else:
                    raise LefError(f"{where}: pin {pin['name']} has a port shape that the table cannot place {text!r}")

            elif state == "obs":
                if key == "END":
                    state = "macro"
                elif key not in ("LAYER", "RECT", "POLYGON", "VIA"):
                    raise LefError(f"{where}: unknown statement in OBS {text!r}")

            else:
                raise LefError(f"{where}: text after END LIBRARY")

        except (ValueError, IndexError):
            raise LefError(f"{where}: cannot read {text!r}")

    if state not in ("top", "done"):
        raise LefError(f"{path}: the file ends inside a {state.upper()} block")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if macro["size"] is None:
        raise LefError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {macro['name']} has no pins")
    return macro, pins, errors


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    sides = []
    if y1 <= 0.0:
        sides.append("south")
    if y2 >= height:
        sides.append("north")
    if x1 <= 0.0:
        sides.append("west")
    if x2 >= width:
        sides.append("east")
    return sides


def place_signal_pins(macro, pins, path):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    placed = []
    errors = []

    for pin in pins:
        if pin["use"] in ("POWER", "GROUND") or pin["direction"] not in DIRECTIONS or not pin["shapes"]:
            continue
        edge_shapes = []
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            shape = (layer, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)
            sides = edge_of(shape, width, height)
            if sides:
                edge_shapes.append((shape, sides))
        if not edge_shapes:
            errors.append(f"{path}:{pin['line']}: pin {pin['name']} has no shape on the block's edge")
            continue
        if len(edge_shapes) > 1 or len(edge_shapes[0][1]) > 1:
            errors.append(f"{path}:{pin['line']}: pin {pin['name']} reaches the edge more than once")
            continue
        (layer, x1, y1, x2, y2), (side,) = edge_shapes[0]
        placed.append({"name": pin["name"], "direction": DIRECTIONS[pin["direction"]], "side": side,
                       "layer": layer, "x": (x1 + x2) / 2, "y": (y1 + y2) / 2})

    # order along each side: west to east on south and north, south to north on east and west
    for side in SIDE_ORDER:
        along = "x" if side in ("south", "north") else "y"
        on_side = sorted((pin for pin in placed if pin["side"] == side), key=lambda pin: (pin[along], pin["name"]))
        for order, pin in enumerate(on_side, 1):
            pin["order"] = order
    placed.sort(key=lambda pin: (SIDE_ORDER.index(pin["side"]), pin["order"]))
    return placed, errors


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        shapes = pin["shapes"]
        # shapes that lie inside a larger one on the same layer are stubs of a strap
        straps = sorted({shape for shape in shapes
                         if not any(other != shape and other[0] == shape[0] and other[1] <= shape[1]
                                    and other[2] <= shape[2] and other[3] >= shape[3] and other[4] >= shape[4]
                                    for other in shapes)}, key=lambda shape: (shape[1], shape[2]))
        layers = " ".join(sorted({shape[0] for shape in straps}))
        widths = {round(shape[3] - shape[1], 3) for shape in straps}
        centres = [(shape[1] + shape[3]) / 2 for shape in straps]
        gaps = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
        vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in straps)
        if vertical and len(widths) == 1 and len(gaps) <= 1:
            geometry = (number(widths.pop()), number(centres[0]), number(gaps.pop()) if gaps else "")
        else:
            geometry = ("varies", "", "")
        rows.append((pin["name"], pin["use"].lower(), layers, len(straps)) + geometry)
    return rows


def number(value):
    return f"{value:.2f}"


def write_table(output, command, macro, placed, supplies):
    width, height = macro["size"]
    counts = {side: sum(1 for pin in placed if pin["side"] == side) for side in SIDE_ORDER}
    sides = ", ".join(f"{count} on the {side} edge" for side, count in counts.items() if count)
    lines = [
        ".. This file is generated by scripts/pin_table.py from the block's LEF abstract. Do not edit it;",
        f"   write it again with: {command}",
        "",
        f"The abstract of ``{macro['name']}`` is {number(width)} x {number(height)} um, with the origin at its",
        f"south-west corner. It has {len(placed)} signal pins, {sides}. Coordinates are the centre of each pin",
        "shape in um, and the order counts along the edge from west to east (south and north) or from south to",
        "north (east and west).",
        "",
        ".. csv-table:: Signal pins",
        "   :header: name, direction, side, layer, x (um), y (um), order",
        "",
    ]
    for pin in placed:
        lines.append(f"   ``{pin['name']}``, {pin['direction']}, {pin['side']}, {pin['layer']}, "
                     f"{number(pin['x'])}, {number(pin['y'])}, {pin['order']}")
    if supplies:
        lines += [
            "",
            ".. csv-table:: Supply pins (vertical straps over the whole height)",
            "   :header: name, use, layer, straps, width (um), first x (um), pitch (um)",
            "",
        ]
        for name, use, layers, straps, width, first, pitch in supplies:
            lines.append(f"   ``{name}``, {use}, {layers}, {straps}, {width}, {first}, {pitch}")
    output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the pin table of a block's LEF abstract as reStructuredText")
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("-o", "--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        macro, pins, errors = read_lef(arguments.lef)
    except LefError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"pin_table: cannot read {arguments.lef}: {error.strerror}", file=sys.stderr)
        return 1
    placed, place_errors = place_signal_pins(macro, pins, arguments.lef)
    errors += place_errors
    if errors:
        for error in errors:
            print(f"pin_table: {error}", file=sys.stderr)
        print(f"pin_table: FAIL, {len(errors)} errors, {arguments.output} not written", file=sys.stderr)
        return 1

    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/pin_table.py", arguments.lef,
                                                        "-o", arguments.output])
    with open(arguments.output, "w") as output:
        write_table(output, command, macro, placed, supply_rows(pins))
    print(f"pin_table: {len(placed)} signal pins of {macro['name']} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
