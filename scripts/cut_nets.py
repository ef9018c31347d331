"""Nets that cross a cut line of a placed layout, against the free routing tracks on the line."""

import argparse
import os
import pathlib
import re
import sys


class CutError(Exception):
    pass


def kit_lefs():
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR") or pathlib.Path(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    technology = platform / "lef" / "asap7_tech_1x_201209.lef"
    cells = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    return technology, cells + [platform / "lef" / "fakeram7_128x64.lef"]


# LEF: layers, and the size, pins and obstructions of masters

class Layer:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.width = 0.0
        self.spacing = 0.0


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}
        self.obstructions = []


def read_technology(path):
    layers = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = layers.setdefault(words[1], Layer(words[1]))
            elif words[0] == "END" and words[1:] == [layer.name]:
                layer = None
            elif words[0] == "DIRECTION":
                layer.direction = words[1]
            elif words[0] == "WIDTH" and len(words) == 2 and not layer.width:
                layer.width = float(words[1])
            elif words[0] == "SPACING" and len(words) == 2 and not layer.spacing:
                layer.spacing = float(words[1])
    return layers


def read_masters(paths):
    """A pin's place is the centre of its first rectangle, relative to the master's origin."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        obstruction = False
        shape_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "CLASS":
                    master.block = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    obstruction = True
                elif words[0] == "LAYER":
                    shape_layer = words[1]
                elif words[0] == "RECT":
                    box = tuple(float(word) for word in words[1:5])
                    if obstruction:
                        master.obstructions.append((shape_layer, box))
                    elif pin is not None and pin not in master.pins:
                        master.pins[pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                elif words[0] == "END" and len(words) == 1:
                    obstruction = False
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:] == [master.name]:
                    master = None
    return masters


def place_point(master, x, y, origin_x, origin_y, orient):
    """A point of a master, placed at an origin in a DEF orientation. Blocks are never turned
    by 90 degrees in this design, so those orientations stop the count."""
    placed = {
        "N": (x, y), "FN": (master.width - x, y),
        "FS": (x, master.height - y), "S": (master.width - x, master.height - y),
    }
    if orient not in placed:
        raise CutError(f"{master.name} turned {orient}: not read")
    return placed[orient][0] + origin_x, placed[orient][1] + origin_y


# DEF: tracks, vias, components, ports, nets and the supply's stripes and vias

class Layout:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.tracks = {}
        self.vias = {}
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.supply = []


def points(words):
    """The ( x y ) groups of a statement, * standing for the previous value."""
    result = []
    last = [None, None]
    index = 0
    while index < len(words):
        if words[index] != "(":
            index += 1
            continue
        for axis in (0, 1):
            word = words[index + 1 + axis]
            last[axis] = last[axis] if word == "*" else int(word)
        result.append(tuple(last))
        index += 4
    return result


def via_shapes(words):
    """Metal rectangles of a via, relative to its origin, given as rectangles or by a via rule."""
    text = " ".join(words)
    shapes = [(layer, int(x0), int(y0), int(x1), int(y1)) for layer, x0, y0, x1, y1 in
              re.findall(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    rule = re.search(r"CUTSIZE (\d+) (\d+) .*LAYERS (\w+) \w+ (\w+) .*CUTSPACING (\d+) (\d+) .*"
                     r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", text)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        half_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / 2
        half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2
        for layer, enclosure_x, enclosure_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            shapes.append((layer, -half_x - int(enclosure_x), -half_y - int(enclosure_y),
                           half_x + int(enclosure_x), half_y + int(enclosure_y)))
    if not shapes:
        raise CutError(f"via {words[1]}: no shape read")
    return shapes


def statements(lines):
    """Statements of a DEF section as lists of words, up to its END line."""
    words = []
    for line in lines:
        if line.startswith("END ") and not words:
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    layout = Layout()
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                layout.die = points(words)
            elif words[0] == "TRACKS":
                start, count, step, layer = int(words[2]), int(words[4]), int(words[6]), words[8]
                layout.tracks.setdefault(layer, {})[words[1]] = (start, count, step)
            elif words[0] == "VIAS":
                for statement in statements(lines):
                    layout.vias[statement[1]] = via_shapes(statement)
            elif words[0] == "COMPONENTS":
                for statement in statements(lines):
                    read_component(layout, statement)
            elif words[0] == "PINS":
                for statement in statements(lines):
                    read_port(layout, statement)
            elif words[0] == "SPECIALNETS":
                for statement in statements(lines):
                    read_supply(layout, statement)
            elif words[0] == "NETS":
                for statement in statements(lines):
                    if "POWER" in statement or "GROUND" in statement:
                        continue
                    layout.nets[statement[1]] = [(statement[index + 1], statement[index + 2])
                                                 for index, word in enumerate(statement) if word == "("]
    if layout.die is None or not layout.nets or not layout.components:
        raise CutError(f"{path}: no die, components or nets")
    return layout


def read_component(layout, words):
    status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
    if status is None:
        raise CutError(f"component {words[1]} is not placed")
    at = words.index(status)
    layout.components[words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])


def read_port(layout, words):
    location = None
    shape = None
    for index, word in enumerate(words):
        if word == "LAYER" and shape is None:
            shape = points(words[index + 2:index + 10])
        elif word in ("PLACED", "FIXED"):
            location = (int(words[index + 2]), int(words[index + 3]))
    if "POWER" in words or "GROUND" in words:
        return
    if location is None or shape is None:
        raise CutError(f"port {words[1]} is not placed")
    (x0, y0), (x1, y1) = shape
    layout.ports[words[1]] = (location[0] + (x0 + x1) / 2, location[1] + (y0 + y1) / 2)


def read_supply(layout, words):
    """Stripes and vias of a supply net as (layer, x0, y0, x1, y1) in database units."""
    text = " ".join(words)
    for piece in re.split(r"\+ ROUTED | NEW ", text)[1:]:
        parts = piece.split()
        layer, width = parts[0], int(parts[1])
        ends = points(parts)
        if parts[-1] in layout.vias:
            x, y = ends[0]
            for via_layer, x0, y0, x1, y1 in layout.vias[parts[-1]]:
                layout.supply.append((via_layer, x + x0, y + y0, x + x1, y + y1))
        elif len(ends) == 2:
            (x0, y0), (x1, y1) = ends
            half = width // 2
            layout.supply.append((layer, min(x0, x1) - half, min(y0, y1) - half,
                                  max(x0, x1) + half, max(y0, y1) + half))
        else:
            raise CutError(f"supply shape not read: {piece[:80]}")


# Nets as the boxes of their pins

def net_boxes(layout, masters):
    """Each net's box of pin places in um: a cell pin at the cell's centre, a block pin at its
    own shape, a port at its shape."""
    boxes = {}
    for net, connections in layout.nets.items():
        xs = []
        ys = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in layout.ports:
                    raise CutError(f"net {net}: port {pin} not placed")
                x, y = (value / layout.dbu for value in layout.ports[pin])
            else:
                if instance not in layout.components:
                    raise CutError(f"net {net}: no component {instance}")
                master_name, origin_x, origin_y, orient = layout.components[instance]
                if master_name not in masters:
                    raise CutError(f"no LEF for {master_name}")
                master = masters[master_name]
                pin_x, pin_y = master.pins.get(pin, (master.width / 2, master.height / 2)) if master.block \
                    else (master.width / 2, master.height / 2)
                x, y = place_point(master, pin_x, pin_y, origin_x / layout.dbu, origin_y / layout.dbu, orient)
            xs.append(x)
            ys.append(y)
        if len(xs) > 1:
            boxes[net] = (min(xs), min(ys), max(xs), max(ys))
    return boxes


# Free tracks

def blockers(layout, masters):
    """Supply shapes and block obstructions by layer, in um."""
    shapes = {}
    for layer, x0, y0, x1, y1 in layout.supply:
        shapes.setdefault(layer, []).append(tuple(value / layout.dbu for value in (x0, y0, x1, y1)))
    for master_name, origin_x, origin_y, orient in layout.components.values():
        master = masters[master_name]
        if not master.block:
            continue
        for layer, (x0, y0, x1, y1) in master.obstructions:
            a = place_point(master, x0, y0, origin_x / layout.dbu, origin_y / layout.dbu, orient)
            b = place_point(master, x1, y1, origin_x / layout.dbu, origin_y / layout.dbu, orient)
            box = (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
            shapes.setdefault(layer, []).append(box)
    return shapes


def free_tracks(layout, shapes, layer, axis, position, low, high, reach):
    """Tracks of a layer across the line between low and high, and those that no shape comes
    closer to than the layer's spacing within reach of the line on either side."""
    direction = "Y" if axis == "x" else "X"
    if direction not in layout.tracks.get(layer.name, {}):
        raise CutError(f"no {direction} tracks on {layer.name}")
    start, count, step = layout.tracks[layer.name][direction]
    clearance = layer.width / 2 + layer.spacing
    near = []
    for x0, y0, x1, y1 in shapes.get(layer.name, []):
        along = (x0, x1) if axis == "x" else (y0, y1)
        across = (y0, y1) if axis == "x" else (x0, x1)
        near_line = along[0] <= position + reach and along[1] >= position - reach
        if near_line and across[1] >= low and across[0] <= high:
            near.append(across)
    total = 0
    free = 0
    for index in range(count):
        track = (start + index * step) / layout.dbu
        if low <= track <= high:
            total += 1
            free += not any(a - clearance < track < b + clearance for a, b in near)
    return total, free


# Counts on one line, piece by piece

def count_line(layout, boxes, shapes, layers, axis, position, pieces, reach):
    """A net crosses the line x = position (or y =) if its pins lie on both sides. Along the line
    it may cross anywhere within its box, so it is bound to a piece of the line if its box lies
    within that piece, and it reaches every piece that its box overlaps."""
    crossing = []
    for x0, y0, x1, y1 in boxes.values():
        low, high = (x0, x1) if axis == "x" else (y0, y1)
        if low < position < high:
            crossing.append((y0, y1) if axis == "x" else (x0, x1))
    print(f"line {axis} = {position:.3f} um: {len(crossing)} nets cross it")
    for name, low, high in pieces:
        bound = sum(1 for a, b in crossing if a >= low and b <= high)
        reaching = sum(1 for a, b in crossing if a <= high and b >= low)
        tracks = []
        for layer in layers:
            total, free = free_tracks(layout, shapes, layer, axis, position, low, high, reach)
            tracks.append(f"{layer.name} {free} of {total}")
        print(f"  {name:20} {low:8.3f} to {high:8.3f} um: {bound} nets bound to it, {reaching} reach it; "
              f"free tracks {', '.join(tracks)}")


def busiest(boxes, axis, low, high, step):
    """The line between low and high, in steps, that the most nets cross."""
    best = (0, None)
    position = low
    while position <= high:
        count = 0
        for x0, y0, x1, y1 in boxes.values():
            lower, upper = (x0, x1) if axis == "x" else (y0, y1)
            count += lower < position < upper
        if count > best[0]:
            best = (count, position)
        position += step
    return best


def parse_pieces(text):
    pieces = []
    for item in text.split(","):
        name, low, high = item.rsplit(":", 2)
        pieces.append((name, float(low), float(high)))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block besides the kit's")
    parser.add_argument("--layers", required=True, help="layers whose tracks cross the lines, e.g. M4,M6")
    parser.add_argument("--pieces", required=True,
                        help="pieces of the lines as NAME:LOW:HIGH,... in um along the line")
    parser.add_argument("--line", action="append", default=[], help="x=POSITION or y=POSITION in um")
    parser.add_argument("--busiest", help="AXIS:LOW:HIGH:STEP, the line that the most nets cross")
    parser.add_argument("--reach", type=float, default=1.0,
                        help="a track is free only if nothing blocks it this far (um) on either side")
    parser.add_argument("--pin", help="count only nets with a pin of INSTANCE:PIN (regular expressions), "
                                      "PIN:.* for the nets of ports")
    args = parser.parse_args()

    try:
        technology, kit = kit_lefs()
        layers = read_technology(technology)
        masters = read_masters(kit + [pathlib.Path(path) for path in args.lef])
        chosen = []
        for name in args.layers.split(","):
            if layers.get(name) is None or layers[name].direction is None:
                raise CutError(f"layer {name} is not a routing layer of the kit")
            chosen.append(layers[name])
        pieces = parse_pieces(args.pieces)
        lines = []
        for text in args.line:
            axis, position = text.split("=")
            lines.append((axis, float(position)))
        if not lines and not args.busiest:
            raise CutError("no line given (--line or --busiest)")

        layout = read_def(args.def_file)
        boxes = net_boxes(layout, masters)
        shapes = blockers(layout, masters)
        if args.pin:
            instance_pattern, pin_pattern = (re.compile(part) for part in args.pin.split(":", 1))
            boxes = {net: box for net, box in boxes.items()
                     if any(instance_pattern.fullmatch(instance) and pin_pattern.fullmatch(pin)
                            for instance, pin in layout.nets[net])}
            if not boxes:
                raise CutError(f"no net has a pin matching {args.pin}")

        if args.busiest:
            axis, low, high, step = args.busiest.split(":")
            count, position = busiest(boxes, axis, float(low), float(high), float(step))
            if position is None:
                raise CutError("no net crosses the swept range")
            print(f"busiest line: {axis} = {position:.3f} um, {count} nets")
            lines.append((axis, position))
        for axis, position in lines:
            if axis not in ("x", "y"):
                raise CutError(f"line {axis}={position}: the axis is x or y")
            count_line(layout, boxes, shapes, chosen, axis, position, pieces, args.reach)
    except (CutError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"cut_nets: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
