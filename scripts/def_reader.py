"""Reads the parts of a DEF and of LEF libraries that the layout checks need."""

import gzip
import pathlib
import re

ROTATED = {"E", "W", "FE", "FW"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def transform(orient, x, y):
    """A point of a shape, relative to its origin, in the given DEF orientation."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def open_text(path):
    path = pathlib.Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pin_directions = {}


def read_lef(paths):
    """Masters and sites by name: size in um, whether a block, and pin directions."""
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif site is not None and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and words[:2] == ["END", site]:
                    site = None
                elif words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    macro.block = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pin_directions[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros, sites


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.box = None


class Pin:
    def __init__(self, name, net, special):
        self.name = name
        self.net = net
        self.special = special
        self.shapes = []
        self.location = None
        self.orient = "N"

    def boxes(self):
        """Absolute rectangles of the pin as (layer, x0, y0, x1, y1) in database units."""
        if self.location is None:
            return []
        px, py = self.location
        result = []
        for layer, x0, y0, x1, y1 in self.shapes:
            corners = [transform(self.orient, x, y) for x, y in ((x0, y0), (x1, y1))]
            xs = [px + x for x, _ in corners]
            ys = [py + y for _, y in corners]
            result.append((layer, min(xs), min(ys), max(xs), max(ys)))
        return result


class Row:
    def __init__(self, name, x, y, count, step, height):
        self.name = name
        self.step = step
        self.box = (x, y, x + count * step, y + height)


class Design:
    def __init__(self):
        self.name = None
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = {}
        self.wire_layers = set()

    def um(self, value):
        return value / self.dbu


def statements(lines):
    """Statements of a section, each as a list of words, up to its END line."""
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END ") and not words:
            return
        for word in stripped.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)


def numbers_after(words, index, count):
    """The count numbers that follow a '(' at or after index."""
    values = []
    while len(values) < count and index < len(words):
        word = words[index]
        if word not in ("(", ")"):
            values.append(int(float(word)) if word != "*" else None)
        index += 1
    return values, index


def read_def(path, sites=None):
    design = Design()
    row_lines = []
    with open_text(path) as source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                design.name = words[1]
            elif key == "UNITS":
                design.dbu = int(words[3])
            elif key == "DIEAREA":
                values = [int(w) for w in words if w.lstrip("-").isdigit()]
                xs = values[0::2]
                ys = values[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "ROW":
                row_lines.append(words)
            elif key == "COMPONENTS":
                for statement in statements(lines):
                    read_component(design, statement)
            elif key == "PINS":
                for statement in statements(lines):
                    read_pin(design, statement)
            elif key == "BLOCKAGES":
                for statement in statements(lines):
                    design.blockages.append(statement)
            elif key == "SPECIALNETS":
                for statement in statements(lines):
                    read_special_net(design, statement)
            elif key == "NETS":
                for statement in statements(lines):
                    read_net(design, statement)
    for words in row_lines:
        x, y = int(words[3]), int(words[4])
        count = int(words[words.index("DO") + 1]) if "DO" in words else 1
        step = int(words[words.index("STEP") + 1]) if "STEP" in words else 0
        width, height = (sites or {}).get(words[2], (0.0, 0.0))
        step = step or round(width * design.dbu)
        design.rows.append(Row(words[1], x, y, count, step, round(height * design.dbu)))
    return design


def read_component(design, words):
    if len(words) < 3 or words[0] != "-":
        return
    name, master = words[1], words[2]
    status, x, y, orient = None, None, None, "N"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM") and index + 1 < len(words) and words[index + 1] == "(":
            status = word
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
        elif word == "UNPLACED":
            status = word
    design.components[name] = Component(name, master, status, x, y, orient)


def read_pin(design, words):
    if len(words) < 2 or words[0] != "-":
        return
    name = words[1]
    net = words[words.index("NET") + 1] if "NET" in words else name
    pin = Pin(name, net, "SPECIAL" in words)
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            values, index = numbers_after(words, index + 2, 4)
            pin.shapes.append((layer, *values))
            continue
        if word in ("PLACED", "FIXED", "COVER") and index + 1 < len(words) and words[index + 1] == "(":
            pin.location = (int(words[index + 2]), int(words[index + 3]))
            pin.orient = words[index + 5]
            index += 6
            continue
        index += 1
    design.pins[name] = pin


ROUTING_KEYS = ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON")


def wiring_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ROUTING_KEYS and re.fullmatch(r"M\d+|Pad", words[index + 1]):
            layers.add(words[index + 1])
    return layers


def read_special_net(design, words):
    if len(words) < 2 or words[0] != "-":
        return
    design.special_layers.setdefault(words[1], set()).update(wiring_layers(words))


def read_net(design, words):
    if len(words) < 2 or words[0] != "-":
        return
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        index += words.index(")", index) - index + 1
    design.nets[name] = connections
    design.wire_layers.update(wiring_layers(words))


def place_boxes(design, macros):
    """Gives every placed component its box in database units; returns masters with no LEF."""
    missing = set()
    for component in design.components.values():
        if component.x is None:
            continue
        macro = macros.get(component.master)
        if macro is None:
            missing.add(component.master)
            continue
        width = round(macro.width * design.dbu)
        height = round(macro.height * design.dbu)
        if component.orient in ROTATED:
            width, height = height, width
        component.box = (component.x, component.y, component.x + width, component.y + height)
    return missing
