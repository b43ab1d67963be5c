# DEF, LEF and flow settings reader

import fnmatch
import os
import re

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Sections whose header carries no count and no semicolon
BARE_HEADERS = {"PROPERTYDEFINITIONS", "HISTORY"}


class DefError(Exception):
    pass


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = None
        self.y = None
        self.orient = None


class Row:
    def __init__(self, site, x, y, orient, columns, rows, step_x, step_y):
        self.site = site
        self.x = x
        self.y = y
        self.orient = orient
        self.columns = columns
        self.rows = rows
        self.step_x = step_x
        self.step_y = step_y

    def box(self, site_width, site_height):
        if self.orient in ("E", "W", "FE", "FW"):
            site_width, site_height = site_height, site_width
        width = (self.columns - 1) * self.step_x + site_width
        height = (self.rows - 1) * self.step_y + site_height
        return (self.x, self.y, self.x + width, self.y + height)


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = []


# Pin shapes turned by the port's orientation, about its placed point
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class PinPort:
    def __init__(self):
        self.shapes = []
        self.origin = None
        self.orient = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    def placed_shapes(self):
        """Return (layer, box) of each shape of the placed ports, in DEF units"""
        shapes = []
        for port in self.ports:
            if port.origin is None:
                continue
            turn = TURNS[port.orient]
            for layer, (x0, y0, x1, y1) in port.shapes:
                corners = (turn(x0, y0), turn(x1, y1))
                xs = [port.origin[0] + x for x, _ in corners]
                ys = [port.origin[1] + y for _, y in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        return shapes


def read_settings(path):
    """Return the flow's `set name value` lines as lists of words"""
    if not os.path.isfile(path):
        raise DefError(f"settings file {path} not found")
    values = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not found:
            continue
        value = found.group(2)
        if value.startswith("{") and value.endswith("}"):
            values[found.group(1)] = value[1:-1].split()
        else:
            values[found.group(1)] = [value]
    return values


def setting(values, name):
    if name not in values:
        raise DefError(f"flow settings have no {name}")
    return values[name]


def cell_flavour(master):
    """Return (base name, flavour) of an ASAP7 standard cell, or None"""
    found = CELL_NAME.match(master)
    if not found:
        return None
    return found.group(1), FLAVOURS[found.group(2)]


def matches_any(master, patterns):
    """Match a master against settings patterns, whatever its flavour"""
    parts = cell_flavour(master)
    base = parts[0] if parts else master
    for pattern in patterns:
        pattern_base = re.sub(r"_ASAP7_75t_\w+$", "", pattern)
        if fnmatch.fnmatchcase(base, pattern_base):
            return True
    return False


def statements(lines):
    """Yield the words of each DEF statement; END lines and bare headers stand alone"""
    words = []
    for line in lines:
        tokens = line.split()
        if not words and tokens[:1] == ["END"] and len(tokens) <= 2:
            yield tokens
            continue
        if not words and len(tokens) == 1 and tokens[0] in BARE_HEADERS:
            yield tokens
            continue
        for token in tokens:
            if token == ";":
                yield words
                words = []
            elif token.endswith(";"):
                words.append(token[:-1])
                yield words
                words = []
            else:
                words.append(token)
    if words:
        yield words


def parse_component(words):
    if len(words) < 3 or words[0] != "-":
        raise DefError("unparsed component statement: " + " ".join(words[:8]))
    component = Component(words[1], words[2])
    for index, word in enumerate(words):
        if word != "+" or index + 1 >= len(words):
            continue
        status = words[index + 1]
        if status not in ("PLACED", "FIXED", "COVER", "FIRM"):
            continue
        try:
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise ValueError
            component.x = int(words[index + 3])
            component.y = int(words[index + 4])
            component.orient = words[index + 6]
        except (IndexError, ValueError):
            raise DefError(f"unparsed placement of {component.name}")
        component.status = status
    return component


def parse_row(words):
    """ROW name site x y orient DO columns BY rows STEP dx dy"""
    try:
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if "DO" in words:
            at = words.index("DO")
            columns, rows = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = int(words[at + 1]), int(words[at + 2])
        return Row(words[2], int(words[3]), int(words[4]), words[5], columns, rows, step_x, step_y)
    except (IndexError, ValueError):
        raise DefError("unparsed ROW statement: " + " ".join(words))


def parse_units(words):
    try:
        return int(words[3])
    except (IndexError, ValueError):
        raise DefError("unparsed UNITS statement")


def parse_die_area(words):
    numbers = [int(w) for w in words[1:] if re.fullmatch(r"-?\d+", w)]
    if len(numbers) != 4:
        raise DefError("DIEAREA is not a rectangle of two points")
    return (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
            max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))


def read_def(path):
    """Read the header, rows and components of a DEF; stop at the end of COMPONENTS"""
    if not os.path.isfile(path):
        raise DefError(f"DEF {path} not found")
    layout = Layout()
    declared = None
    in_components = False
    finished = False
    with open(path, errors="replace") as lines:
        for words in statements(lines):
            if not words:
                continue
            if in_components:
                if words == ["END", "COMPONENTS"]:
                    finished = True
                    break
                layout.components.append(parse_component(words))
            elif words[0] == "UNITS":
                layout.units = parse_units(words)
            elif words[0] == "DIEAREA":
                layout.die = parse_die_area(words)
            elif words[0] == "ROW":
                layout.rows.append(parse_row(words))
            elif words[0] == "COMPONENTS":
                try:
                    declared = int(words[1])
                except (IndexError, ValueError):
                    raise DefError("unparsed COMPONENTS count")
                in_components = True
    if layout.units is None:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    if layout.die is None:
        raise DefError("no DIEAREA statement")
    if declared is None:
        raise DefError("no COMPONENTS section")
    if not finished:
        raise DefError("COMPONENTS section has no END, the file is cut short")
    if len(layout.components) != declared:
        raise DefError(f"COMPONENTS declares {declared} but lists {len(layout.components)}")
    return layout


def points(words):
    """Return the ( x y ) points among the words"""
    found = []
    for index, word in enumerate(words):
        if word == "(":
            found.append((int(words[index + 1]), int(words[index + 2])))
    return found


def parse_pin(words):
    """- name + NET net ... [+ PORT] + LAYER layer pt pt ... + PLACED pt orient"""
    if len(words) < 2 or words[0] != "-":
        raise DefError("unparsed pin statement: " + " ".join(words[:8]))
    pin = Pin(words[1])

    # Split the statement at its plus signs
    groups = []
    for word in words[2:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)

    port = None
    for group in groups:
        if not group:
            continue
        key = group[0]
        try:
            if key == "NET":
                pin.net = group[1]
            elif key == "DIRECTION":
                pin.direction = group[1]
            elif key == "USE":
                pin.use = group[1]
            elif key == "PORT":
                port = PinPort()
                pin.ports.append(port)
            elif key in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
                if port is None:
                    port = PinPort()
                    pin.ports.append(port)
                corners = points(group)
                if key in ("PLACED", "FIXED", "COVER"):
                    port.origin = corners[0]
                    port.orient = group[group.index(")") + 1]
                    if port.orient not in TURNS:
                        raise ValueError
                elif len(corners) >= 2:
                    xs = [x for x, _ in corners]
                    ys = [y for _, y in corners]
                    port.shapes.append((group[1], (min(xs), min(ys), max(xs), max(ys))))
                else:
                    raise ValueError
        except (IndexError, ValueError):
            raise DefError(f"unparsed {key} of pin {pin.name}: " + " ".join(group[:12]))
    return pin


def read_pins(path):
    """Read the units, the die and the PINS section of a DEF; stop at the end of PINS"""
    if not os.path.isfile(path):
        raise DefError(f"DEF {path} not found")
    layout = Layout()
    layout.pins = []
    declared = None
    finished = False
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout.units = parse_units(words)
            elif words[0] == "DIEAREA":
                layout.die = parse_die_area(words)
            elif words[0] == "PINS":
                try:
                    declared = int(words[1])
                except (IndexError, ValueError):
                    raise DefError("unparsed PINS count")
                break

        # Read on from the same place, statement by statement
        for words in statements(lines):
            if not words:
                continue
            if words == ["END", "PINS"]:
                finished = True
                break
            layout.pins.append(parse_pin(words))
    if layout.units is None:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    if layout.die is None:
        raise DefError("no DIEAREA statement")
    if declared is None:
        raise DefError("no PINS section")
    if not finished:
        raise DefError("PINS section has no END, the file is cut short")
    if len(layout.pins) != declared:
        raise DefError(f"PINS declares {declared} but lists {len(layout.pins)}")
    return layout


def read_lef(paths):
    """Return ({macro: (width, height, class)}, {site: (width, height)}) in um"""
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"LEF {path} not found")
        name = None
        kind = None
        is_site = False
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name = words[1]
                kind = None
                is_site = words[0] == "SITE"
            elif name and words[0] == "CLASS":
                kind = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise DefError(f"unparsed SIZE of {name} in {path}")
                if is_site:
                    sites[name] = size
                else:
                    macros[name] = size + (kind,)
            elif name and words == ["END", name]:
                name = None
    return macros, sites


def read_placement_blockages(path):
    """Return the hard placement blockages of a DEF as boxes; soft and partial ones are skipped"""
    boxes = []
    in_blockages = False
    finished = False
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not in_blockages:
                if words[0] == "BLOCKAGES":
                    in_blockages = True
                continue
            if words[:2] == ["END", "BLOCKAGES"]:
                finished = True
                break
            if words[:2] != ["-", "PLACEMENT"]:
                continue
            if "SOFT" in words or "PARTIAL" in words:
                continue
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            if "RECT" not in words or len(numbers) != 4:
                raise DefError("unparsed placement blockage: " + " ".join(words[:12]))
            boxes.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                          max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
    if in_blockages and not finished:
        raise DefError("BLOCKAGES section has no END, the file is cut short")
    return boxes

