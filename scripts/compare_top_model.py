"""Holds the top's timing model to the routed top's own timing at the payload, FEC and AHB
pins: setup and hold at the inputs, clock to output at the outputs."""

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


def model_figures(path, cell_name, clocks, load_ff, derate_late, derate_early):
    """Per port: setup and hold against its clock, or the clock to output at the load, derated."""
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
            pins.extend(group.find("pin"))
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": load_ff}
    figures = {}
    for pin in pins:
        name = pin.arguments[0]
        values = {}
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != clocks.get(name):
                continue
            kind = timing.attributes.get("timing_type")
            tables = {group.kind: Table(group, templates).at(point) for group in timing.groups}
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", default="ess_top")
    parser.add_argument("--timing", required=True, help="TSV of the flat session")
    parser.add_argument("--sdc", required=True, help="constraints that the model was written from")
    parser.add_argument("--ports", nargs="+", required=True, help="ports that the table shows")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--out", required=True, help="TSV of every port")
    arguments = parser.parse_args()

    try:
        late, early, load = sdc_settings(arguments.sdc)
        layout, interfaces, clocks = layout_figures(arguments.timing)
        model = model_figures(arguments.lib, arguments.cell, clocks, load, late, early)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"model check: cannot compare: {error}")
        return 1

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
    for port in arguments.ports:
        if port not in layout:
            faults.append(f"{port} is not in the layout's table")

    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t")
        writer.writerow(["interface", "port", "clock", "figure", "model_ps", "layout_ps", "difference_ps"])
        writer.writerows([*row[:4], f"{row[4]:.2f}", f"{row[5]:.2f}", f"{row[6]:.2f}"] for row in rows)

    shown = [row for port in arguments.ports for row in rows if row[1] == port]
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
    print(f"clock to output derated by {late} (max) and {early} (min) at {load:g} fF; no clock uncertainty")

    if faults:
        for fault in faults:
            print(f"model check: {fault}")
        print(f"model check: {len(faults)} figures beyond {arguments.tolerance_ps} ps or missing")
        return 1
    print(f"model check: every figure within {arguments.tolerance_ps} ps of the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
