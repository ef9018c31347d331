"""Holds a block's abstract LEF to its routed DEF: outline, every pin as placed, the supply
pins and an obstruction on every layer that the block uses."""

import argparse
import re
import sys

from def_reader import transform

# Shapes of the abstract and the layout agree to within half a database unit of 1 nm.
TOLERANCE_UM = 0.0005


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []


def read_lef(path, macro_name):
    """Size, pins and obstructed layers of one macro."""
    size = None
    pins = {}
    obstructions = {}
    found = False
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                found = words[1] == macro_name
                continue
            if not found:
                continue
            if key == "END" and len(words) > 1 and words[1] == macro_name:
                found = False
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = Pin(words[1])
                pins[pin.name] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif key == "USE" and pin is not None:
                pin.use = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [float(word) for word in words[1:] if word != "MASK"]
                if len(values) != 4:
                    raise ValueError(f"{path}:{number}: unread rectangle: {line.strip()}")
                box = tuple(values)
                if section == "pin" and pin is not None:
                    pin.shapes.append((layer, *box))
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(box)
            elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin.name:
                pin = None
                section = None
            elif key == "END" and len(words) == 1 and section == "obs":
                section = None
    if size is None:
        raise ValueError(f"{path}: no macro {macro_name} with a size")
    return size, pins, obstructions


def read_def(path):
    """Die, pins with their shapes in um from the die's corner, and the routing layers in use."""
    units = 1000
    die = None
    pins = {}
    layers = set()
    section = None
    statement = []
    wiring = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|V\d+)\b")
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "PINS":
                statement.extend(words)
                if statement[-1] == ";":
                    read_pin(statement, pins)
                    statement = []
            else:
                layers.update(layer for layer in wiring.findall(line) if layer.startswith("M"))
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    scale = 1.0 / units
    for pin in pins.values():
        pin.shapes = [(layer, (x0 - die[0]) * scale, (y0 - die[1]) * scale, (x1 - die[0]) * scale,
                       (y1 - die[1]) * scale) for layer, x0, y0, x1, y1 in pin.shapes]
    size = ((die[2] - die[0]) * scale, (die[3] - die[1]) * scale)
    return size, pins, layers


def read_pin(words, pins):
    pin = Pin(words[1])
    pins[pin.name] = pin
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin.direction = words[index + 1]
        elif word == "USE":
            pin.use = words[index + 1]
        elif word == "PORT":
            shapes = []
        elif word == "LAYER":
            numbers = [int(value) for value in words[index + 2:index + 10] if value not in ("(", ")")]
            if len(numbers) != 4:
                raise ValueError(f"pin {pin.name}: unread shape {' '.join(words[index:index + 10])}")
            shapes.append((words[index + 1], *numbers))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            for layer, x0, y0, x1, y1 in shapes:
                corners = [transform(orient, cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            shapes = []
        index += 1


def same(box, other):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(box, other))


def check(arguments):
    faults = []
    lef_size, lef_pins, obstructions = read_lef(arguments.lef, arguments.macro)
    def_size, def_pins, used_layers = read_def(arguments.def_file)
    width, height = def_size

    # Outline
    if not same(lef_size, def_size):
        faults.append(f"size {lef_size[0]} x {lef_size[1]} um, the layout's die is {width} x {height} um")

    # Every pin of the layout, with its shapes as placed
    supplies = set(arguments.supply)
    for name, placed in sorted(def_pins.items()):
        pin = lef_pins.get(name)
        if pin is None:
            faults.append(f"pin {name} is missing")
            continue
        if (pin.direction, pin.use) != (placed.direction, placed.use):
            faults.append(f"pin {name} is {pin.direction} {pin.use}, in the layout {placed.direction} {placed.use}")
        for layer, *box in placed.shapes:
            if not any(shape[0] == layer and same(shape[1:], box) for shape in pin.shapes):
                faults.append(f"pin {name} lacks its {layer} shape at {' '.join(f'{v:g}' for v in box)}")
        if len(pin.shapes) != len(placed.shapes):
            faults.append(f"pin {name} has {len(pin.shapes)} shapes, in the layout {len(placed.shapes)}")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is not in the layout")

    # Signal pins on their layers and edges
    edges = {"south": lambda box: box[1] <= TOLERANCE_UM, "north": lambda box: box[3] >= height - TOLERANCE_UM,
             "west": lambda box: box[0] <= TOLERANCE_UM, "east": lambda box: box[2] >= width - TOLERANCE_UM}
    signals = [pin for name, pin in lef_pins.items() if name not in supplies]
    for pin in signals:
        for layer, *box in pin.shapes:
            if layer not in arguments.signal_layers:
                faults.append(f"pin {pin.name} is on {layer}, not on {'/'.join(arguments.signal_layers)}")
            if not any(edges[edge](box) for edge in arguments.edges):
                faults.append(f"pin {pin.name} is not on the {' or '.join(arguments.edges)} edge")

    # Supply pins: stripes on their layer, each along the die
    stripes = {}
    for name, use in zip(arguments.supply, ("POWER", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None:
            faults.append(f"supply pin {name} is missing")
            continue
        if pin.use != use:
            faults.append(f"supply pin {name} has USE {pin.use}, not {use}")
        if not pin.shapes:
            faults.append(f"supply pin {name} has no shape")
        for layer, x0, y0, x1, y1 in pin.shapes:
            if layer != arguments.supply_layer:
                faults.append(f"supply pin {name} has a shape on {layer}, not on {arguments.supply_layer}")
            elif max(x1 - x0, y1 - y0) < arguments.stripe_share * max(width, height):
                faults.append(f"supply pin {name} has a stripe of {max(x1 - x0, y1 - y0):g} um, less than "
                              f"{arguments.stripe_share:.0%} of the die")
        stripes[name] = len(pin.shapes)

    # Obstructions over the die on every layer in use
    for layer in sorted(used_layers | {shape[0] for pin in def_pins.values() for shape in pin.shapes}
                        | set(arguments.layers), key=lambda name: int(name[1:])):
        boxes = obstructions.get(layer, [])
        if not any(same(box, (0.0, 0.0, width, height)) for box in boxes):
            faults.append(f"no obstruction over the die on {layer}")

    if faults:
        for fault in faults:
            print(f"abstract: {fault}")
        print(f"abstract: {arguments.lef} FAILS with {len(faults)} faults")
        return 1
    supply_text = ", ".join(f"{name} {count}" for name, count in stripes.items())
    print(f"abstract: {arguments.lef} holds {len(signals)} signal pins on {'/'.join(arguments.signal_layers)} "
          f"at the {' and '.join(arguments.edges)} edges as placed, supply stripes on {arguments.supply_layer} "
          f"({supply_text}) and obstructions on {', '.join(sorted(obstructions, key=str))}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--edges", nargs="+", choices=["north", "south", "east", "west"], required=True)
    parser.add_argument("--supply", nargs=2, metavar=("POWER", "GROUND"), required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--stripe-share", type=float, default=0.95)
    parser.add_argument("--layers", nargs="*", default=[], help="layers obstructed besides those the DEF wires")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (OSError, ValueError, IndexError) as error:
        print(f"abstract: cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
