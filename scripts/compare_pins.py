#!/usr/bin/env python3
"""Compares the pins of one macro in two LEF files, shape by shape."""

import argparse
import pathlib
import sys

# Shapes compare in units of 0.1 nm, finer than any database unit of the kit
SCALE = 10000
# Pin statements that say nothing of the shape or direction
PIN_PROPERTIES = {"SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                  "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
                  "ANTENNAMAXCUTCAR", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "MUSTJOIN", "PROPERTY"}
SHOWN = 6


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []


def coordinates(words, path, number):
    if words and words[0] == "MASK":
        words = words[2:]
    try:
        return [round(float(word) * SCALE) for word in words]
    except ValueError:
        raise LefError(f"{path}:{number}: unread coordinates {' '.join(words)}") from None


def read_pins(path, macro_name):
    """Size and pins of one macro, each pin with its shapes as sorted tuples."""
    size = None
    pins = {}
    found = False
    inside = False
    pin = None
    port = False
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                inside = words[1] == macro_name
                found = found or inside
                continue
            if not inside:
                continue
            if key == "END" and words[1:] == [macro_name]:
                inside = False
            elif pin is None:
                if key == "SIZE":
                    size = (coordinates([words[1]], path, number)[0], coordinates([words[3]], path, number)[0])
                elif key == "PIN":
                    pin = Pin(words[1])
                    if pin.name in pins:
                        raise LefError(f"{path}:{number}: pin {pin.name} given twice")
                    pins[pin.name] = pin
            elif port:
                if key == "END" and len(words) == 1:
                    port = False
                    layer = None
                elif key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON") and layer is not None:
                    values = coordinates(words[1:], path, number)
                    if key == "RECT" and len(values) == 4:
                        values = [min(values[0], values[2]), min(values[1], values[3]),
                                  max(values[0], values[2]), max(values[1], values[3])]
                    elif key == "RECT" or len(values) % 2:
                        raise LefError(f"{path}:{number}: unread shape {line.strip()}")
                    pin.shapes.append((layer, key, *values))
                elif key == "VIA":
                    pin.shapes.append(("VIA", words[-1], *coordinates(words[1:-1], path, number)))
                elif key not in ("WIDTH", "CLASS"):
                    raise LefError(f"{path}:{number}: unread port statement {line.strip()}")
            elif key == "DIRECTION":
                pin.direction = words[1]
            elif key == "USE":
                pin.use = words[1]
            elif key == "PORT":
                port = True
            elif key == "END" and words[1:] == [pin.name]:
                pin.shapes.sort()
                pin = None
            elif key not in PIN_PROPERTIES:
                raise LefError(f"{path}:{number}: unread pin statement {line.strip()}")
    if not found:
        raise LefError(f"{path}: no macro {macro_name}")
    if pin is not None or port:
        raise LefError(f"{path}: pin {pin.name if pin else ''} of {macro_name} has no END")
    return size, pins


def shape_text(shape):
    layer, kind, *values = shape
    return f"{layer} {kind.lower() if kind in ('RECT', 'POLYGON') else kind} " + " ".join(f"{v / SCALE:g}" for v in values)


def differences(reference, new):
    found = []
    for name in sorted(set(reference) | set(new)):
        old_pin, new_pin = reference.get(name), new.get(name)
        if new_pin is None:
            found.append(("missing", f"pin {name} is missing"))
        elif old_pin is None:
            found.append(("extra", f"pin {name} is new"))
        elif (old_pin.direction, old_pin.use) != (new_pin.direction, new_pin.use):
            found.append(("changed", f"pin {name} is {new_pin.direction} {new_pin.use}, "
                                     f"was {old_pin.direction} {old_pin.use}"))
        elif old_pin.shapes != new_pin.shapes:
            gone = [s for s in old_pin.shapes if s not in new_pin.shapes]
            added = [s for s in new_pin.shapes if s not in old_pin.shapes]
            kind = "moved" if len(gone) == len(added) else "changed"
            found.append((kind, f"pin {name} {kind}: " + "; ".join(
                [f"was {shape_text(s)}" for s in gone[:2]] + [f"now {shape_text(s)}" for s in added[:2]])))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the reference build")
    parser.add_argument("new", help="LEF to hold to it")
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    for path in (arguments.reference, arguments.new):
        if not pathlib.Path(path).is_file():
            print(f"FAIL  pins  {arguments.macro}: {path} not found")
            return 1
    try:
        reference_size, reference = read_pins(arguments.reference, arguments.macro)
        new_size, new = read_pins(arguments.new, arguments.macro)
    except LefError as error:
        print(f"FAIL  pins  {arguments.macro}: {error}")
        return 1

    found = differences(reference, new)
    if reference_size != new_size:
        new_text, reference_text = (" x ".join(f"{v / SCALE:g}" for v in size or (0, 0)) for size in (new_size, reference_size))
        found.insert(0, ("outline", f"outline {new_text} um, was {reference_text} um"))
    for _, text in found[:SHOWN]:
        print(f"      {text}")
    if len(found) > SHOWN:
        print(f"      and {len(found) - SHOWN} more")

    shapes = sum(len(pin.shapes) for pin in reference.values())
    if not reference:
        print(f"FAIL  pins  {arguments.macro}: {arguments.reference} holds no pins")
        return 1
    if found:
        counts = {kind: sum(1 for k, _ in found if k == kind) for kind in ("missing", "extra", "moved", "changed")}
        summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
        print(f"FAIL  pins  {arguments.macro}: {len(found)} differences from {arguments.reference} "
              f"({summary}{', outline' if reference_size != new_size else ''})")
        return 1
    print(f"PASS  pins  {arguments.macro}: {len(reference)} pins and {shapes} shapes in {arguments.new} "
          f"as in {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
