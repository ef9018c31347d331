"""Holds the top's timing model to the routed top's own timing at the payload, FEC and AHB
pins: setup and hold at the inputs, clock to output at the outputs. With --figures min only
the early figures count, and the model's least delays between pins and its clocks' least
insertion delays are held to those of the layout too."""

import argparse
import bisect
import csv
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unread Liberty text at offset {position}")
            return
        position = match.end()
        comment, string, mark, _, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


def parse_liberty(path):
    """The library as nested groups, each with its simple and complex attributes."""
    with open(path) as stream:
        items = list(tokens(stream.read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(items):
        name = items[index]
        if name == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(items) and items[index + 1] == ":":
            stack[-1].attributes[name] = items[index + 2]
            index += 4 if index + 3 < len(items) and items[index + 3] == ";" else 3
        elif index + 1 < len(items) and items[index + 1] == "(":
            end = items.index(")", index)
            arguments = [item for item in items[index + 2:end] if item != ","]
            if end + 1 < len(items) and items[end + 1] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(name, []).append(arguments)
                index = end + 2 if end + 1 < len(items) and items[end + 1] == ";" else end + 1
        else:
            raise ValueError(f"{path}: unread Liberty statement at '{name}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


class Table:
    """A lookup table with its axes by variable name, read at one point by linear interpolation."""

    def __init__(self, group, templates):
        variables, indices = templates.get(group.arguments[0], ({}, {}))
        for key, entries in group.attributes.items():
            if key.startswith("index_"):
                indices = dict(indices)
                indices[int(key[6:])] = [float(value) for value in entries[0][0].split(",")]
        rows = [[float(value) for value in row.split(",")] for row in group.attributes["values"][0]]
        self.variables = [variables.get(number) for number in sorted(indices)]
        self.axes = [indices[number] for number in sorted(indices)]
        self.rows = rows if len(self.axes) == 2 else [rows[0]] if rows else []

    def at(self, point):
        if not self.axes:
            return self.rows[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.axes) == 1:
            return self.line(self.axes[0], self.rows[0], coordinates[0])
        first, second = self.axes
        row_values = [self.line(second, row, coordinates[1]) for row in self.rows]
        return self.line(first, row_values, coordinates[0])

    @staticmethod
    def line(axis, values, point):
        if len(axis) == 1:
            return values[0]
        index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
        share = (point - axis[index]) / (axis[index + 1] - axis[index])
        return values[index] + share * (values[index + 1] - values[index])


def model_pins(path, cell_name):
    """The cell's pins, bus bits included, and the library's table templates."""
    library = parse_liberty(path).groups[0]
    templates = {}
    for group in library.find("lu_table_template"):
        variables = {int(key[9:]): value for key, value in group.attributes.items() if key.startswith("variable_")}
        indices = {int(key[6:]): [float(value) for value in entries[0][0].split(",")]
                   for key, entries in group.attributes.items() if key.startswith("index_")}
        templates[group.arguments[0]] = (variables, indices)
    cells = [cell for cell in library.find("cell") if cell.arguments[0] == cell_name]
    if not cells:
        raise ValueError(f"{path}: no cell {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            for pin in group.find("pin"):
                if "direction" in group.attributes:
                    pin.attributes.setdefault("direction", group.attributes["direction"])
                pins.append(pin)
    return pins, templates


def table_point(load_ff):
    """Zero slew at every input and the constraints' load at the outputs."""
    return {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
            "total_output_net_capacitance": load_ff}


def pin_tables(pin, timing, templates, load_ff):
    """Each table of a timing group read at zero slew. A timer that times the model counts the
    output pin's own capacitance into the net that it drives, so an output's table is read at
    the constraints' load plus that capacitance, of the table's edge (rise or fall)."""
    values = {}
    for group in timing.groups:
        edge = "fall" if "fall" in group.kind else "rise"
        own = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", "0"))
        if pin.attributes.get("direction") != "output":
            own = "0"
        values[group.kind] = Table(group, templates).at(table_point(load_ff + float(own)))
    return values


def model_figures(pins, templates, clocks, load_ff, derate_late, derate_early):
    """Per port: setup and hold against its clock, or the clock to output at the load, derated."""
    figures = {}
    for pin in pins:
        name = pin.arguments[0]
        values = {}
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != clocks.get(name):
                continue
            kind = timing.attributes.get("timing_type")
            tables = pin_tables(pin, timing, templates, load_ff)
            if kind in ("setup_rising", "hold_rising"):
                constraints = [tables[key] for key in ("rise_constraint", "fall_constraint") if key in tables]
                values[kind.split("_")[0]] = max(constraints)
            elif kind == "rising_edge":
                delays = [tables[key] for key in ("cell_rise", "cell_fall") if key in tables]
                if "sdf_cond" in timing.attributes:
                    values["output_min"] = min(delays) * derate_early
                else:
                    values["output_max"] = max(delays) * derate_late
        figures[name] = values
    return figures


def model_arcs(pins, templates, load_ff, derate_early):
    """Least delays of the model that no port check or clock to output covers: from pin to pin
    and from each clock pin to its registers, each derated. The kinds of every other early
    group are returned apart, by pin."""
    arcs = {}
    others = {}
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            tables = pin_tables(pin, timing, templates, load_ff)
            if kind == "min_clock_tree_path":
                for edge in ("rise", "fall"):
                    arcs[(name, "", f"clock_tree_min_{edge}")] = tables[f"cell_{edge}"] * derate_early
            elif kind in ("combinational", "combinational_rise", "combinational_fall") and "sdf_cond" in timing.attributes:
                delays = [tables[key] for key in ("cell_rise", "cell_fall") if key in tables]
                key = (name, related, "delay_min")
                arcs[key] = min([min(delays) * derate_early] + ([arcs[key]] if key in arcs else []))
            elif kind.startswith(("hold_", "removal_")) or "sdf_cond" in timing.attributes:
                others.setdefault(name, set()).add(kind)
    return arcs, others


def layout_arcs(path):
    """The same least delays from the flat session."""
    arcs = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            arcs[(row["pin"], row["related_pin"], row["figure"])] = float(row["delay_ps"])
    if not any(figure.startswith("clock_tree_min") for _, _, figure in arcs):
        raise ValueError(f"{path}: no clock insertion delay")
    return arcs


def layout_figures(path):
    """Per port: the same figures from the flat session's slack at zero port delay."""
    figures = {}
    interfaces = {}
    clocks = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = row["port"]
            period = float(row["period_ps"])
            values = {}
            if row["setup_slack_ps"] and row["hold_slack_ps"]:
                setup, hold = float(row["setup_slack_ps"]), float(row["hold_slack_ps"])
                if row["direction"] == "input":
                    values = {"setup": period - setup, "hold": -hold}
                else:
                    values = {"output_max": period - setup, "output_min": hold}
            elif row["setup_slack_ps"] or row["hold_slack_ps"]:
                raise ValueError(f"{path}: {name} has only one of its slacks")
            figures[name] = values
            interfaces[name] = row["interface"]
            clocks[name] = row["clock"]
    if not figures:
        raise ValueError(f"{path}: no ports")
    return figures, interfaces, clocks


def sdc_settings(path):
    """Late and early cell derate and the output load of the constraints."""
    text = open(path).read()
    late = re.search(r"^set_timing_derate\s+-late\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)
    early = re.search(r"^set_timing_derate\s+-early\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)
    load = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    if not (late and early and load):
        raise ValueError(f"{path}: no cell derate or output load")
    return float(late.group(1)), float(early.group(1)), float(load.group(1))


FIGURES = (("setup", "setup"), ("hold", "hold"), ("output_max", "clock to output, max"),
           ("output_min", "clock to output, min"))
EARLY_FIGURES = ("hold", "output_min")
ARC_LABELS = {"delay_min": "delay, min", "clock_tree_min_rise": "clock tree, min rise",
              "clock_tree_min_fall": "clock tree, min fall"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", default="ess_top")
    parser.add_argument("--corner", default="", help="name of the corner in the summary")
    parser.add_argument("--timing", required=True, help="TSV of the flat session")
    parser.add_argument("--figures", choices=("all", "min"), default="all",
                        help="all figures at the ports, or the early ones and the least delays of --arcs")
    parser.add_argument("--arcs", help="TSV of the flat session's least delays, needed with --figures min")
    parser.add_argument("--sdc", required=True, help="constraints that the model was written from")
    parser.add_argument("--ports", nargs="+", required=True, help="ports that the table shows")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--out", required=True, help="TSV of every port")
    arguments = parser.parse_args()
    early_only = arguments.figures == "min"

    try:
        if early_only and not arguments.arcs:
            raise ValueError("--figures min needs the layout's least delays (--arcs)")
        late, early, load = sdc_settings(arguments.sdc)
        layout, interfaces, clocks = layout_figures(arguments.timing)
        pins, templates = model_pins(arguments.lib, arguments.cell)
        model = model_figures(pins, templates, clocks, load, late, early)
        if early_only:
            model_arc, model_other = model_arcs(pins, templates, load, early)
            layout_arc = layout_arcs(arguments.arcs)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"model check: cannot compare: {error}")
        return 1

    if early_only:
        model = {port: {key: value for key, value in figures.items() if key in EARLY_FIGURES}
                 for port, figures in model.items()}
        layout = {port: {key: value for key, value in figures.items() if key in EARLY_FIGURES}
                  for port, figures in layout.items()}

    faults = []
    rows = []
    for port in layout:
        if port not in model:
            faults.append(f"{port} is not in the model")
            continue
        if set(model[port]) != set(layout[port]):
            faults.append(f"{port}: the model gives {sorted(model[port]) or 'nothing'}, "
                          f"the layout {sorted(layout[port]) or 'nothing'}")
            continue
        for key, label in FIGURES:
            if key in layout[port]:
                difference = model[port][key] - layout[port][key]
                rows.append((interfaces[port], port, clocks[port], label, model[port][key], layout[port][key],
                             difference))
                if abs(difference) > arguments.tolerance_ps:
                    faults.append(f"{port} {label}: model {model[port][key]:.1f} ps, layout "
                                  f"{layout[port][key]:.1f} ps, {difference:+.1f} ps")

    # Least delays from pin to pin go under the interface of their output, clock insertion
    # delays under their own
    unchecked = []
    if early_only:
        for key in sorted(set(model_arc) | set(layout_arc)):
            pin, related, figure = key
            label = ARC_LABELS.get(figure, figure) + (f" from {related}" if related else "")
            if key not in layout_arc:
                faults.append(f"{pin} {label}: the layout has none")
                continue
            if key not in model_arc:
                faults.append(f"{pin} {label}: the model has none")
                continue
            difference = model_arc[key] - layout_arc[key]
            interface = "clock" if figure.startswith("clock_tree") else interfaces.get(pin, "other")
            rows.append((interface, pin, related or pin, ARC_LABELS.get(figure, figure), model_arc[key],
                         layout_arc[key], difference))
            if abs(difference) > arguments.tolerance_ps:
                faults.append(f"{pin} {label}: model {model_arc[key]:.1f} ps, layout {layout_arc[key]:.1f} ps, "
                              f"{difference:+.1f} ps")
        unchecked = sorted(pin for pin in model_other if pin not in layout)
        for pin in sorted(set(model_other) & set(layout)):
            for kind in sorted(model_other[pin] - {"hold_rising", "rising_edge"}):
                faults.append(f"{pin}: the model's early {kind} group has no counterpart here")
    for port in arguments.ports:
        if port not in layout:
            faults.append(f"{port} is not in the layout's table")
    if not rows:
        faults.append("no figure was compared")

    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t")
        writer.writerow(["interface", "port", "clock", "figure", "model_ps", "layout_ps", "difference_ps"])
        writer.writerows([*row[:4], f"{row[4]:.2f}", f"{row[5]:.2f}", f"{row[6]:.2f}"] for row in rows)

    shown = [row for port in arguments.ports for row in rows if row[1] == port and row[0] != "clock"]
    shown += [row for row in rows if row[0] == "clock"]
    print(f"{'interface':10s} {'port':18s} {'clock':11s} {'figure':22s} {'model':>8s} {'layout':>8s} {'diff':>6s}")
    for interface, port, clock, label, model_value, layout_value, difference in shown:
        print(f"{interface:10s} {port:18s} {clock:11s} {label:22s} {model_value:8.1f} {layout_value:8.1f} "
              f"{difference:+6.1f}")
    print()
    for interface in dict.fromkeys(row[0] for row in rows):
        group = [row for row in rows if row[0] == interface]
        worst = max(group, key=lambda row: abs(row[6]))
        print(f"{interface}: {len({row[1] for row in group})} ports, {len(group)} figures, largest difference "
              f"{worst[6]:+.2f} ps ({worst[1]}, {worst[3]})")
    if rows:
        worst = max(rows, key=lambda row: abs(row[6]))
        corner = f" at {arguments.corner}" if arguments.corner else ""
        print(f"largest difference{corner}: {worst[6]:+.2f} ps ({worst[1]}, {worst[3]})")
    if early_only:
        print(f"early figures only, derated by {early} at {load:g} fF; no clock uncertainty")
        if unchecked:
            print(f"not compared: the model's early figures at {len(unchecked)} "
                  f"pin{'s' if len(unchecked) > 1 else ''} outside the table ({summary(unchecked)})")
    else:
        print(f"clock to output derated by {late} (max) and {early} (min) at {load:g} fF; no clock uncertainty")

    if faults:
        for fault in faults:
            print(f"model check: {fault}")
        print(f"model check: {len(faults)} figures beyond {arguments.tolerance_ps} ps or missing")
        return 1
    print(f"model check: every figure within {arguments.tolerance_ps} ps of the layout")
    return 0


def summary(pins):
    """Bus bits as one name with their count, such as scan_in[*] (36)."""
    buses = {}
    for pin in pins:
        buses.setdefault(re.sub(r"\[\d+\]$", "[*]", pin), []).append(pin)
    return ", ".join(name if len(bits) == 1 else f"{name} ({len(bits)})" for name, bits in buses.items())


if __name__ == "__main__":
    sys.exit(main())
