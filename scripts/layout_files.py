"""Reading of the flow's settings and of the DEF and LEF files of a layout, for the layout scripts."""

import os
import re

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Unreadable(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "")


# settings

def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if index >= len(text):
                    raise Unreadable("unbalanced braces in settings")
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    """The plain 'set name value' statements of a settings file, outside any block."""
    settings = {}
    try:
        with open(path) as handle:
            lines = [line.rstrip("\\\n") for line in handle]
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    statement = ""
    for line in lines:
        statement += line + "\n"
        if statement.count("{") != statement.count("}"):
            continue
        words = tcl_words(statement.split("#")[0] if statement.lstrip().startswith("#") else statement)
        statement = ""
        if len(words) >= 3 and words[0] == "set":
            settings[words[1]] = words[2] if len(words) == 3 else " ".join(words[2:])
    return settings


def expand_path(value, settings):
    value = value.replace("$::env(PDK_ROOT)", os.environ.get("PDK_ROOT", "$PDK_ROOT"))
    for _ in range(4):
        value = re.sub(r"\$\{?(\w+)\}?", lambda match: settings.get(match.group(1), match.group(0)), value)
        value = value.replace("$::env(PDK_ROOT)", os.environ.get("PDK_ROOT", "$PDK_ROOT"))
    return value


# LEF

class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = None
        self.size = None
        self.pins = {}


def lef_numbers(words, count, path, number, what):
    values = [word for word in words if word != ";"]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        numbers = [float(value) for value in values]
    except ValueError:
        numbers = []
    if len(numbers) != count:
        raise Unreadable(f"{path}:{number}: cannot parse the {what}")
    return numbers


def read_lef(paths):
    """Class, size and pins of every macro in the LEF files, pin shapes from their PORT statements."""
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read the LEF {path}: {getattr(error, 'strerror', None) or error}")
        macro = pin = None
        block = layer = None
        found = 0
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]
            if block == "PROPERTYDEFINITIONS":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    block = None
                continue
            if macro is None:
                if keyword == "PROPERTYDEFINITIONS":
                    block = keyword
                elif keyword == "MACRO":
                    if len(words) != 2:
                        raise Unreadable(f"{path}:{number}: cannot parse '{line.strip()}'")
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                    found += 1
                continue
            if pin is None:
                if keyword == "CLASS" and block is None:
                    macro.macro_class = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Unreadable(f"{path}:{number}: cannot parse the SIZE of {macro.name}")
                    macro.size = tuple(lef_numbers([words[1], words[3]], 2, path, number, f"SIZE of {macro.name}"))
                elif keyword == "PIN" and len(words) == 2:
                    pin = macro.pins.setdefault(words[1], LefPin(words[1]))
                elif keyword == "OBS":
                    block = "OBS"
                elif keyword == "END" and block == "OBS" and len(words) == 1:
                    block = None
                elif keyword == "END" and len(words) == 2 and words[1] == macro.name:
                    macro = None
                continue
            if keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword == "PORT":
                block = "PORT"
                layer = None
            elif keyword == "LAYER" and block == "PORT":
                layer = words[1]
            elif keyword == "RECT" and block == "PORT":
                pin.rects.append((layer, *lef_numbers(words[1:], 4, path, number, f"RECT of {macro.name}/{pin.name}")))
            elif keyword == "END" and len(words) == 1:
                block = None
            elif keyword == "END" and len(words) == 2 and words[1] == pin.name:
                pin = None
        if macro is not None:
            raise Unreadable(f"{path}: macro {macro.name} has no END")
        if not found:
            raise Unreadable(f"{path}: no MACRO")
    return macros


# DEF

class Row:
    def __init__(self, name, site, x, y, orient, count_x, count_y, step_x, step_y, scale):
        self.name = name
        self.site = site
        self.orient = orient
        self.count = (count_x, count_y)
        self.x = x / scale
        self.y = y / scale
        self.x_end = (x + count_x * step_x) / scale
        self.step = step_x / scale
        self.y_dbu = y


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    def __init__(self, name, net):
        self.name = name
        self.net = net
        self.direction = None
        self.use = "SIGNAL"
        self.status = None
        self.x = self.y = None
        self.orient = None
        self.shapes = []
        self.box = None


class Wire:
    def __init__(self, layer, width=None):
        self.layer = layer
        self.width = width
        self.shape = None
        self.points = []
        self.vias = []
        self.rects = []


class Net:
    def __init__(self, design, name, terminals, options, offset, special):
        self.design = design
        self.name = name
        self.terminals = terminals
        self.options = options
        self.offset = offset
        self.special = special
        use = re.search(r"\+\s*USE\s+(\w+)", options)
        self.use = use.group(1) if use else "SIGNAL"
        self._wires = None

    def wires(self):
        if self._wires is None:
            self._wires = read_wires(self.design, self)
        return self._wires

    def layers(self):
        return set(WIRE_LAYER.findall(self.options))


class Design:
    def __init__(self, path):
        self.path = path
        self.text = ""
        self.scale = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def error(self, offset, message):
        return Unreadable(f"{self.path}:{self.line_of(offset)}: {message}")


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PLACEMENT_WORD = re.compile(r"\+\s*(PLACED|FIXED|COVER|FIRM)\b")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(\+.*)?$", re.S)
PIN = re.compile(r"^-\s+(\S+)\s+\+\s*NET\s+(\S+)(.*)$", re.S)
PIN_LAYER = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                       r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET = re.compile(r"^-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+(?:\s+\+\s*SYNTHESIZED)?\s*\))*)\s*(\+.*)?$", re.S)
CONNECTION = re.compile(r"\(\s*([^()\s]+)\s+([^()\s]+)")
TOKEN = re.compile(r"\(|\)|[^\s()]+")
WIRE_LAYER = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\S+)")


def turn(orient, x, y):
    """A point of a shape relative to its origin, turned by a DEF orientation."""
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x)}[orient]


def section_entries(design, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", design.text, re.M | re.S)
    if not match:
        raise Unreadable(f"{design.path}: no {name} section")
    start = match.start(2)
    entries = []
    for item in re.finditer(r"\s*([^;]*);", match.group(2)):
        statement = item.group(1).strip()
        offset = start + item.start(1)
        if not statement:
            continue
        if not statement.startswith("-"):
            raise design.error(offset, f"cannot parse the {name} entry '{' '.join(statement.split())[:80]}'")
        entries.append((statement, offset))
    rest = match.group(2)[match.group(2).rfind(";") + 1:]
    if rest.strip():
        raise design.error(start + match.group(2).rfind(";") + 1, f"the {name} section ends inside an entry")
    if len(entries) != int(match.group(1)):
        raise Unreadable(f"{design.path}: the {name} section announces {match.group(1)} entries "
                         f"and holds {len(entries)}")
    return entries


def parse_error(design, name, statement, offset):
    return design.error(offset, f"cannot parse the {name} entry '{' '.join(statement.split())[:80]}'")


def placement(design, section, statement, offset, text):
    """The placement in an entry's options, None for an unplaced entry; one that does not read fails."""
    place = PLACEMENT.search(text)
    if place and place.group(4) in ORIENTATIONS:
        return place
    if place or PLACEMENT_WORD.search(text):
        raise parse_error(design, section, statement, offset)
    return None


def read_components(design):
    scale = design.scale
    for statement, offset in section_entries(design, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match:
            raise parse_error(design, "COMPONENTS", statement, offset)
        options = match.group(3) or ""
        place = placement(design, "COMPONENTS", statement, offset, options)
        name = plain_name(match.group(1))
        if place:
            design.components[name] = Component(name, match.group(2), place.group(1), int(place.group(2)) / scale,
                                                int(place.group(3)) / scale, place.group(4))
        else:
            status = re.search(r"\+\s*UNPLACED\b", options)
            design.components[name] = Component(name, match.group(2), "UNPLACED" if status else None,
                                                None, None, None)


def read_pins(design):
    scale = design.scale
    for statement, offset in section_entries(design, "PINS"):
        match = PIN.match(statement)
        if not match:
            raise parse_error(design, "PINS", statement, offset)
        name = plain_name(match.group(1))
        pin = Pin(name, plain_name(match.group(2)))
        options = match.group(3)
        use = re.search(r"\+\s*USE\s+(\w+)", options)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", options)
        pin.use = use.group(1) if use else "SIGNAL"
        pin.direction = direction.group(1) if direction else None

        # each port has its own placement and shapes, and a pin without PORT is one port
        for port in re.split(r"\+\s*PORT\b", options):
            place = placement(design, "PINS", statement, offset, port)
            if not place:
                continue
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            if pin.status is None:
                pin.status, pin.x, pin.y, pin.orient = place.group(1), x / scale, y / scale, orient
            shapes = PIN_LAYER.findall(port)
            if len(shapes) != len(re.findall(r"\+\s*LAYER\b", port)):
                raise parse_error(design, "PINS", statement, offset)
            for layer, *corners in shapes:
                x1, y1 = turn(orient, int(corners[0]), int(corners[1]))
                x2, y2 = turn(orient, int(corners[2]), int(corners[3]))
                pin.shapes.append((layer, (x + min(x1, x2)) / scale, (y + min(y1, y2)) / scale,
                                   (x + max(x1, x2)) / scale, (y + max(y1, y2)) / scale))
        if pin.shapes:
            pin.box = (min(shape[1] for shape in pin.shapes), min(shape[2] for shape in pin.shapes),
                       max(shape[3] for shape in pin.shapes), max(shape[4] for shape in pin.shapes))
        design.pins[name] = pin


def read_nets(design, section):
    nets = design.nets if section == "NETS" else design.special_nets
    for statement, offset in section_entries(design, section):
        match = NET.match(statement)
        if not match:
            raise parse_error(design, section, statement, offset)
        terminals = [(plain_name(instance), plain_name(pin)) for instance, pin in CONNECTION.findall(match.group(2))]
        name = plain_name(match.group(1))
        options_offset = offset + (match.start(3) if match.group(3) else 0)
        nets[name] = Net(design, name, terminals, match.group(3) or "", options_offset, section == "SPECIALNETS")


def read_wires(design, net):
    """Wires of a net: layer, width of a special wire, shape, points (um, '*' resolved), vias and rects."""
    scale = design.scale
    tokens = TOKEN.findall(net.options)
    wires = []
    wire = None
    index = 0

    def fail(text):
        return design.error(net.offset, f"cannot parse the routing of net {net.name}: {text}")

    def group(start):
        if start >= len(tokens) or tokens[start] != "(":
            raise fail(f"expected '(' after '{tokens[start - 1]}'")
        end = start + 1
        while end < len(tokens) and tokens[end] != ")":
            end += 1
        if end == len(tokens):
            raise fail("a point has no ')'")
        return tokens[start + 1:end], end + 1

    def start_wire(start):
        if start >= len(tokens):
            raise fail("a wire has no layer")
        layer = tokens[start]
        width = None
        start += 1
        if net.special:
            try:
                width = int(tokens[start]) / scale
            except (IndexError, ValueError):
                raise fail(f"no width for a {layer} wire")
            start += 1
        wires.append(Wire(layer, width))
        return wires[-1], start

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            index += 2
            if keyword in WIRE_STARTS:
                wire, index = start_wire(index)
            elif keyword == "SHAPE" and wire is not None:
                wire.shape = tokens[index]
                index += 1
            elif keyword in ("STYLE", "MASK") and wire is not None:
                index += 1
            else:
                # options that are not wires end the wire and are skipped to the next '+'
                wire = None
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
        elif wire is None:
            raise fail(f"unexpected '{token}'")
        elif token == "NEW":
            wire, index = start_wire(index + 1)
        elif token == "(":
            values, index = group(index)
            if len(values) not in (2, 3):
                raise fail(f"cannot read the point ( {' '.join(values)} )")
            last = wire.points[-1] if wire.points else None
            try:
                x = last[0] if values[0] == "*" and last else int(values[0]) / scale
                y = last[1] if values[1] == "*" and last else int(values[1]) / scale
            except ValueError:
                raise fail(f"cannot read the point ( {' '.join(values)} )")
            wire.points.append((x, y))
        elif token == "RECT":
            values, index = group(index + 1)
            try:
                wire.rects.append(tuple(int(value) / scale for value in values))
            except ValueError:
                values = []
            if len(values) != 4 or not wire.points:
                raise fail("cannot read a RECT")
        elif token == "VIRTUAL":
            values, index = group(index + 1)
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "DO":
            index += 7
        elif token in ORIENTATIONS:
            index += 1
        elif not wire.points:
            raise fail(f"a {wire.layer} wire starts with '{token}'")
        else:
            wire.vias.append((token, wire.points[-1]))
            index += 1
    return wires


def read_def(path, sections=SECTIONS):
    """Header, rows and tracks of a DEF and the sections asked for. Every section asked for must be
    there and complete, and the file must reach END DESIGN, so that a file cut short does not read."""
    design = Design(path)
    try:
        with open(path) as handle:
            design.text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read the DEF {path}: {getattr(error, 'strerror', None) or error}")
    text = design.text
    if not re.search(r"(?:^|\n)\s*END\s+DESIGN\s*$", text[-1000:]):
        raise Unreadable(f"{path} does not reach END DESIGN")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS or no DIEAREA")
    design.scale = scale = float(units.group(1))
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) < 2 or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", die.group(1)).strip():
        raise design.error(die.start(), "cannot parse the DIEAREA")
    xs = [int(x) for x, _ in points]
    ys = [int(y) for _, y in points]
    design.die = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)

    row = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
                     r"\s*(?:\+[^;]*)?;")
    for match in re.finditer(r"^\s*ROW\s[^;]*;", text, re.M):
        fields = row.match(match.group(0).strip())
        if not fields:
            raise design.error(match.start(), f"cannot parse '{' '.join(match.group(0).split())[:80]}'")
        name, site, x, y, orient, count_x, count_y, step_x, step_y = fields.groups()
        design.rows.append(Row(name, site, int(x), int(y), orient, int(count_x), int(count_y), int(step_x), int(step_y),
                               scale))
    for axis, step, layer in re.findall(r"^\s*TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)",
                                        text, re.M):
        design.tracks[(layer, axis)] = int(step) / scale

    if "COMPONENTS" in sections:
        read_components(design)
    if "PINS" in sections:
        read_pins(design)
    if "NETS" in sections:
        read_nets(design, "NETS")
    if "SPECIALNETS" in sections:
        read_nets(design, "SPECIALNETS")
    return design
