#!/usr/bin/env python3

import argparse
import sys
from collections import Counter
from fractions import Fraction

DESCRIPTION = """\
Hold the hand-off of a revision of cwe to a reference revision, so that the revision drops into the
chip floorplan of the reference.

From the LEF abstracts it compares the macro's FOREIGN, CLASS, SIZE, ORIGIN, SYMMETRY and SITE, the
database units, the pin count and every pin's direction, use, shape and other statements, and the
layer and exact geometry of each of its ports. Antenna statements are not compared, because a
reroute changes them. From the routed DEFs it compares the database units, the DIEAREA and every
TopMetal1 shape of the special nets (wire segments by layer, width, end points in either order and
extensions, vias placed on TopMetal1 wires, and RECT and POLYGON shapes). VDD and VSS must both carry TopMetal1 shapes in both DEFs. Coordinates
are compared exactly in microns, so a move of one manufacturing grid step is a difference.

The DEFs are read line by line, and only the header, the die area and the special nets are kept.
A DEF that does not reach END DESIGN is taken as unreadable, so a file still being written fails.

One line is printed for each difference and a summary line starting with 'check_dropin:' at the
end. Exit status 0 when every compared item is equal, 1 on a difference, 2 when an input cannot be
read or holds no pins or no straps."""

STRAP_LAYER = "TopMetal1"
SUPPLY_NETS = ("VDD", "VSS")
OUTLINE_KEYS = ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE")
PORT_SHAPES = ("RECT", "POLYGON", "PATH", "VIA")
LINE_STATEMENTS = ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


def micron(text):
    try:
        return Fraction(text)
    except (ValueError, ZeroDivisionError):
        raise Unreadable(f"'{text}' is not a number") from None


def show(value):
    if isinstance(value, Fraction):
        for digits in range(10):
            scaled = value * 10 ** digits
            if scaled.denominator == 1:
                text = f"{abs(scaled.numerator):0{digits + 1}d}"
                sign = "-" if value < 0 else ""
                return sign + (text[:-digits] + "." + text[-digits:] if digits else text)
        return f"{float(value):.9g}"
    if isinstance(value, tuple):
        return "(" + " ".join(show(item) for item in value) + ")"
    return str(value)


def lef_statements(path):
    """Tokens of a LEF file grouped into statements, each ending at ';' or at the end of its line."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}") from None
    statements = []
    current = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for token in line.replace(";", " ; ").split():
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        if current and current[0] in LINE_STATEMENTS:
            statements.append(current)
            current = []
    if current:
        raise Unreadable(f"{path} ends inside a statement: {' '.join(current[:6])}")
    return statements


def read_lef(path, macro_name):
    statements = lef_statements(path)
    units = None
    macro = None
    index = 0
    while index < len(statements):
        words = statements[index]
        if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
            units = micron(words[2])
        if words[:2] == ["MACRO", macro_name]:
            macro, index = read_macro(statements, index + 1, macro_name, path)
            continue
        index += 1
    if macro is None:
        raise Unreadable(f"{path} holds no macro {macro_name}")
    if units is None:
        raise Unreadable(f"{path} gives no DATABASE MICRONS")
    macro["outline"]["UNITS"] = units
    macro["outline"].setdefault("ORIGIN", ("0", "0"))
    macro["outline"]["ORIGIN"] = tuple(micron(value) for value in macro["outline"]["ORIGIN"])
    if "SIZE" not in macro["outline"]:
        raise Unreadable(f"{path} gives no SIZE for {macro_name}")
    return macro


def read_macro(statements, index, macro_name, path):
    macro = {"outline": {}, "pins": {}}
    while index < len(statements):
        words = statements[index]
        if words == ["END", macro_name]:
            return macro, index + 1
        keyword = words[0]
        if keyword == "PIN":
            if len(words) != 2:
                raise Unreadable(f"{path}: cannot read '{' '.join(words)}'")
            name = words[1]
            if name in macro["pins"]:
                raise Unreadable(f"{path}: pin {name} is given twice")
            macro["pins"][name], index = read_pin(statements, index + 1, name, path)
            continue
        if keyword == "OBS":
            index = skip_block(statements, index + 1, path)
            continue
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"{path}: cannot read '{' '.join(words)}'")
            macro["outline"]["SIZE"] = (micron(words[1]), micron(words[3]))
        elif keyword == "FOREIGN":
            macro["outline"]["FOREIGN"] = tuple(micron(word) if word[0] in "-0123456789." else word
                                                for word in words[1:])
        elif keyword == "ORIGIN":
            macro["outline"]["ORIGIN"] = tuple(words[1:])
        elif keyword in OUTLINE_KEYS:
            macro["outline"][keyword] = tuple(words[1:])
        index += 1
    raise Unreadable(f"{path}: macro {macro_name} has no END")


def skip_block(statements, index, path):
    while index < len(statements):
        if statements[index] == ["END"]:
            return index + 1
        index += 1
    raise Unreadable(f"{path}: an OBS block has no END")


def read_pin(statements, index, name, path):
    pin = {"properties": {}, "ports": []}
    while index < len(statements):
        words = statements[index]
        if words == ["END", name]:
            if not pin["ports"]:
                raise Unreadable(f"{path}: pin {name} has no PORT")
            pin["ports"].sort()
            return pin, index + 1
        if words == ["PORT"]:
            port, index = read_port(statements, index + 1, name, path)
            pin["ports"].append(port)
            continue
        if words[0] == "END":
            raise Unreadable(f"{path}: pin {name} ends with '{' '.join(words)}'")
        if not words[0].startswith("ANTENNA"):
            key = words[0]
            if key in pin["properties"]:
                pin["properties"][key] += " ; " + " ".join(words[1:])
            else:
                pin["properties"][key] = " ".join(words[1:])
        index += 1
    raise Unreadable(f"{path}: pin {name} has no END")


def read_port(statements, index, name, path):
    """A port as a sorted tuple of (layer, shape) items, with exact coordinates."""
    shapes = []
    port_class = ""
    layer = None
    while index < len(statements):
        words = statements[index]
        if words == ["END"]:
            if not shapes:
                raise Unreadable(f"{path}: a port of pin {name} has no shape")
            return (port_class, tuple(sorted(shapes))), index + 1
        keyword = words[0]
        if keyword == "CLASS":
            port_class = " ".join(words[1:])
        elif keyword == "LAYER":
            layer = " ".join(words[1:])
        elif keyword == "WIDTH":
            layer = f"{layer} WIDTH {words[1]}"
        elif keyword in PORT_SHAPES:
            if layer is None and keyword != "VIA":
                raise Unreadable(f"{path}: a {keyword} of pin {name} has no LAYER")
            shapes.append((layer if keyword != "VIA" else "", shape_key(keyword, words[1:], path, name)))
        else:
            raise Unreadable(f"{path}: cannot read '{' '.join(words)}' in pin {name}")
        index += 1
    raise Unreadable(f"{path}: a port of pin {name} has no END")


def shape_key(keyword, words, path, name):
    words = [word for word in words if word not in ("(", ")")]
    flags = []
    while words and words[0] in ("MASK", "ITERATE"):
        flags.append(words.pop(0))
        if flags[-1] == "MASK":
            flags.append(words.pop(0))
    if keyword == "VIA":
        via = words.pop()
        numbers = tuple(micron(word) for word in words)
        return (keyword, " ".join(flags), via, numbers)
    numbers = [micron(word) for word in words]
    if keyword == "RECT":
        if len(numbers) != 4:
            raise Unreadable(f"{path}: cannot read a RECT of pin {name}")
        x1, y1, x2, y2 = numbers
        numbers = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    return (keyword, " ".join(flags), tuple(numbers))


def def_tokens(handle, needed):
    """Split lines of the DEF statements that the check reads, with the line number of each."""
    section = None
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in needed:
                if words[0] == "SPECIALNETS":
                    section = "SPECIALNETS"
                yield number, words
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                yield number, words
                return
        else:
            yield number, words
            if words[:2] == ["END", section]:
                section = None


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}") from None
    design = {"units": None, "die": None, "shapes": {}, "ended": False}
    with handle:
        lines = def_tokens(handle, ("UNITS", "DIEAREA", "SPECIALNETS"))
        for number, words in lines:
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or words[-1] != ";":
                    raise Unreadable(f"{path}:{number}: cannot read the UNITS line")
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                if design["units"] is None:
                    raise Unreadable(f"{path}:{number}: DIEAREA comes before UNITS")
                points = read_points(words[1:], path, number)
                design["die"] = tuple((Fraction(x, design["units"]), Fraction(y, design["units"])) for x, y in points)
            elif words[0] == "SPECIALNETS":
                if design["units"] is None:
                    raise Unreadable(f"{path}:{number}: SPECIALNETS comes before UNITS")
                read_special_nets(lines, design, path)
            elif words[:2] == ["END", "DESIGN"]:
                design["ended"] = True
    if not design["ended"]:
        raise Unreadable(f"{path} does not reach END DESIGN")
    if design["die"] is None:
        raise Unreadable(f"{path} has no DIEAREA")
    return design


def read_points(words, path, number):
    text = " ".join(words).replace("(", " ( ").replace(")", " ) ").split()
    if not text or text[-1] != ";":
        raise Unreadable(f"{path}:{number}: cannot read the DIEAREA line")
    points = []
    index = 0
    while text[index] == "(":
        try:
            points.append((int(text[index + 1]), int(text[index + 2])))
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: cannot read the DIEAREA line") from None
        if text[index + 3] != ")":
            raise Unreadable(f"{path}:{number}: cannot read the DIEAREA line")
        index += 4
    if text[index:] != [";"] or len(points) < 2:
        raise Unreadable(f"{path}:{number}: cannot read the DIEAREA line")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
    return points


def special_tokens(lines, path):
    for number, words in lines:
        if words[:2] == ["END", "SPECIALNETS"]:
            return
        for word in " ".join(words).replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split():
            yield number, word
    raise Unreadable(f"{path}: SPECIALNETS has no END")


def read_special_nets(lines, design, path):
    """TopMetal1 shapes of every special net, one Counter of shape keys a net."""
    units = design["units"]
    tokens = special_tokens(lines, path)
    pending = []

    def take():
        if pending:
            return pending.pop()
        try:
            return next(tokens)
        except StopIteration:
            raise Unreadable(f"{path}: SPECIALNETS ends inside a net") from None

    def point(number):
        values = []
        while True:
            _, word = take()
            if word == ")":
                break
            values.append(word)
        return values

    def coordinate(word, number):
        try:
            return Fraction(int(word), units)
        except ValueError:
            raise Unreadable(f"{path}:{number}: '{word}' is not a coordinate") from None

    def start_wire(number):
        _, layer = take()
        _, width = take()
        try:
            width = Fraction(int(width), units)
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read the width '{width}' of a {layer} wire") from None
        return {"layer": layer, "width": width, "points": [], "vias": 0, "line": number}

    def finish(net, wire):
        if wire is None or wire["layer"] != STRAP_LAYER:
            return
        points = wire["points"]
        if not points or (len(points) == 1 and not wire["vias"]):
            raise Unreadable(f"{path}:{wire['line']}: a {STRAP_LAYER} wire of {net} has no segment")
        for start, end in zip(points, points[1:]):
            design["shapes"][net][("WIRE", wire["width"], tuple(sorted((start, end))))] += 1

    while True:
        if pending:
            number, word = pending.pop()
        else:
            try:
                number, word = next(tokens)
            except StopIteration:
                return
        if word != "-":
            raise Unreadable(f"{path}:{number}: expected a special net, found '{word}'")
        _, net = take()
        shapes = design["shapes"].setdefault(net, Counter())
        wire = None
        while True:
            number, word = take()
            if word == ";":
                finish(net, wire)
                break
            if word == "(":
                values = point(number)
                if wire is None:
                    continue
                if len(values) not in (2, 3):
                    raise Unreadable(f"{path}:{number}: cannot read the point ( {' '.join(values)} )")
                if "*" in values[:2] and not wire["points"]:
                    raise Unreadable(f"{path}:{number}: a wire of {net} starts with '*'")
                last = wire["points"][-1] if wire["points"] else None
                x = last[0] if values[0] == "*" else coordinate(values[0], number)
                y = last[1] if values[1] == "*" else coordinate(values[1], number)
                extension = (1, coordinate(values[2], number)) if len(values) == 3 else (0, Fraction(0))
                wire["points"].append((x, y, extension))
            elif word == "NEW":
                finish(net, wire)
                wire = start_wire(number)
            elif word == "+":
                _, keyword = take()
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    finish(net, wire)
                    if keyword == "SHIELD":
                        take()
                    wire = start_wire(number)
                elif keyword in ("SHAPE", "STYLE", "MASK") and wire is not None:
                    take()
                elif keyword in ("RECT", "POLYGON"):
                    finish(net, wire)
                    wire = None
                    _, layer = take()
                    points = []
                    while True:
                        step_line, step = take()
                        if step == "(":
                            values = point(step_line)
                            if len(values) != 2:
                                raise Unreadable(f"{path}:{step_line}: cannot read a {keyword} point of {net}")
                            points.append((coordinate(values[0], step_line), coordinate(values[1], step_line)))
                        elif step == "MASK":
                            take()
                        else:
                            pending.append((step_line, step))
                            break
                    if len(points) < 2 or (keyword == "RECT" and len(points) != 2):
                        raise Unreadable(f"{path}:{number}: cannot read a {keyword} of {net}")
                    if layer == STRAP_LAYER:
                        if keyword == "RECT":
                            (x1, y1), (x2, y2) = points
                            points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
                        shapes[(keyword, "", tuple(points))] += 1
                else:
                    finish(net, wire)
                    wire = None
            elif wire is not None:
                if word == "MASK":
                    take()
                elif word == "DO":
                    for _ in range(5):
                        take()
                elif word in ORIENTS:
                    continue
                elif not wire["points"]:
                    raise Unreadable(f"{path}:{number}: a {wire['layer']} wire of {net} starts with '{word}'")
                else:
                    wire["vias"] += 1
                    if wire["layer"] == STRAP_LAYER:
                        x, y, _ = wire["points"][-1]
                        shapes[("VIA", word, ((x, y),))] += 1


def describe_shape(key):
    kind, detail, points = key
    if kind == "WIRE":
        text = " ".join(f"({show(x)} {show(y)}{' ' + show(extension[1]) if extension[0] else ''})"
                        for x, y, extension in points)
        return f"{STRAP_LAYER} width {show(detail)} {text}"
    place = " ".join(f"({show(x)} {show(y)})" for x, y in points)
    return f"{STRAP_LAYER} {kind} {detail + ' ' if detail else ''}{place}"


def describe_port(port):
    port_class, shapes = port
    text = "; ".join(f"{layer} {shape[0]} {show(shape[-1])}" if shape[0] != "VIA"
                     else f"VIA {shape[2]} {show(shape[3])}" for layer, shape in shapes)
    return f"[{port_class + ': ' if port_class else ''}{text}]"


def compare_lef(reference, revision, differences):
    for key in sorted(set(reference["outline"]) | set(revision["outline"])):
        before = reference["outline"].get(key)
        after = revision["outline"].get(key)
        if before != after:
            differences.append(f"outline {key}: reference {show(before)}, revision {show(after)}")
    before_pins, after_pins = reference["pins"], revision["pins"]
    if len(before_pins) != len(after_pins):
        differences.append(f"pin count: reference {len(before_pins)}, revision {len(after_pins)}")
    for name in sorted(set(before_pins) - set(after_pins)):
        differences.append(f"pin {name}: missing from the revision")
    for name in sorted(set(after_pins) - set(before_pins)):
        differences.append(f"pin {name}: not in the reference")
    for name in sorted(set(before_pins) & set(after_pins)):
        before, after = before_pins[name], after_pins[name]
        for key in sorted(set(before["properties"]) | set(after["properties"])):
            old = before["properties"].get(key)
            new = after["properties"].get(key)
            if old != new:
                differences.append(f"pin {name} {key}: reference {old}, revision {new}")
        if before["ports"] != after["ports"]:
            old = " ".join(describe_port(port) for port in before["ports"])
            new = " ".join(describe_port(port) for port in after["ports"])
            differences.append(f"pin {name} geometry: reference {old}, revision {new}")


def compare_def(reference, revision, differences):
    if reference["units"] != revision["units"]:
        differences.append(f"DEF units: reference {reference['units']}, revision {revision['units']}")
    if reference["die"] != revision["die"]:
        differences.append(f"DIEAREA: reference {show(reference['die'])}, revision {show(revision['die'])}")
    for net in sorted(set(reference["shapes"]) | set(revision["shapes"])):
        before = reference["shapes"].get(net, Counter())
        after = revision["shapes"].get(net, Counter())
        for key in sorted((before - after).elements(), key=describe_shape):
            differences.append(f"strap of {net} missing from the revision: {describe_shape(key)}")
        for key in sorted((after - before).elements(), key=describe_shape):
            differences.append(f"strap of {net} not in the reference: {describe_shape(key)}")


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference-lef", required=True, help="LEF abstract of the reference revision")
    parser.add_argument("--lef", required=True, help="LEF abstract of the revision")
    parser.add_argument("--reference-def", required=True, help="routed DEF of the reference revision")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the revision")
    parser.add_argument("--macro", default="cwe", help="macro name in both LEF files (default cwe)")
    args = parser.parse_args()

    try:
        lefs = [read_lef(path, args.macro) for path in (args.reference_lef, args.lef)]
        for path, lef in zip((args.reference_lef, args.lef), lefs):
            if not lef["pins"]:
                raise Unreadable(f"{path} holds no pins")
        defs = [read_def(path) for path in (args.reference_def, args.def_path)]
        for path, design in zip((args.reference_def, args.def_path), defs):
            for net in SUPPLY_NETS:
                if not design["shapes"].get(net):
                    raise Unreadable(f"{path} holds no {STRAP_LAYER} straps of {net}")
    except Unreadable as error:
        print(f"check_dropin: cannot read the inputs: {error}")
        return 2
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"check_dropin: cannot read the inputs: {type(error).__name__}: {error}")
        return 2

    differences = []
    compare_lef(*lefs, differences)
    compare_def(*defs, differences)
    for difference in differences:
        print(f"  {difference}")

    pins = len(lefs[0]["pins"])
    counts = {net: sum(defs[0]["shapes"][net].values()) for net in sorted(defs[0]["shapes"]) if defs[0]["shapes"][net]}
    straps = ", ".join(f"{net} {count}" for net, count in counts.items())
    compared = f"{pins} pins and {sum(counts.values())} {STRAP_LAYER} straps ({straps}) of the reference compared"
    if differences:
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"check_dropin: FAIL, {len(differences)} {noun}, {compared}")
        return 1
    print(f"check_dropin: PASS, {compared}, outline and die area equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
