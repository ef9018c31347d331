"""Holds a timing model, timed as one cell in a wrapper, to the routed netlist timed on its
own parasitics under the same port constraints, figure by figure at every port, in each
condition of drivers and loads at the ports."""

import argparse
import csv
import fnmatch
import pathlib
import re
import sys

# Figures of a port, as scripts/model_timing.tcl names them: slack of each check at an input,
# arrival at an output from its clock or through the block from an input, and each clock's
# insertion delay. Path delays (set_max_delay, set_min_delay) bound paths that a Liberty cell
# cannot state; they are listed, and a model must hold no clocked check at such a pin.
CHECKS = {"setup", "hold", "recovery", "removal"}
ARRIVALS = {"output_max", "output_min", "delay_max", "delay_min"}
INSERTIONS = {f"insertion_{side}_{edge}" for side in ("min", "max") for edge in ("rise", "fall")}
BOUNDS = {"max_delay", "min_delay"}
LABELS = {"setup": "setup slack", "hold": "hold slack", "recovery": "recovery slack", "removal": "removal slack",
          "output_max": "clock to output, max", "output_min": "clock to output, min",
          "delay_max": "delay, max", "delay_min": "delay, min", "max_delay": "bound by set_max_delay",
          "min_delay": "bound by set_min_delay"}
HEADER = ["condition", "figure", "port", "related", "layout_ps", "model_ps", "difference_ps", "result"]
CONDITIONS = ["zero_slew", "driven", "driven_30fF"]


def read_figures(path):
    """Condition, its drivers and loads as the session held them, and the figures."""
    rows = {}
    with open(path, newline="") as stream:
        match = re.fullmatch(r"# condition ([A-Za-z][A-Za-z0-9_]*): (.+)\n", stream.readline())
        if not match:
            raise ValueError(f"{path}: no condition line")
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != ["figure", "port", "related", "value_ps"]:
            raise ValueError(f"{path}: not a table of port figures")
        for number, row in enumerate(reader, 3):
            if len(row) != 4 or row[0] not in CHECKS | ARRIVALS | INSERTIONS | BOUNDS:
                raise ValueError(f"{path}:{number}: unread line {row}")
            key = tuple(row[:3])
            if key in rows:
                raise ValueError(f"{path}:{number}: {key} given twice")
            rows[key] = float(row[3])
    if not rows:
        raise ValueError(f"{path}: no figures")
    return match.group(1), match.group(2), rows


def parse_listed(entries):
    """--listed CONDITION:PORT_PATTERN:BOUND_PS:REASON entries: misses that are listed with their cause,
    each allowed up to its bound and no further."""
    listed = []
    for entry in entries:
        parts = entry.split(":", 3)
        try:
            if len(parts) != 4 or not all(part.strip() for part in parts):
                raise ValueError
            listed.append((parts[0], parts[1], float(parts[2]), parts[3].strip()))
        except ValueError:
            raise ValueError(f"--listed '{entry}' is not CONDITION:PORT_PATTERN:BOUND_PS:REASON") from None
    return listed


def listed_for(listed, condition, port, difference):
    """The listed entry that holds a miss, if any."""
    for name, pattern, bound, reason in listed:
        if name == condition and fnmatch.fnmatchcase(port, pattern) and abs(difference) <= bound:
            return reason
    return None


def compare(layout, model, tolerance, condition=CONDITIONS[0], listed=()):
    """Rows of the report and the faults among them, for one condition."""
    rows = []
    faults = []
    for key in sorted(set(layout) | set(model), key=lambda key: (key[1], key[0], key[2])):
        figure, port, related = key
        label = f"{condition}: {port} {LABELS.get(figure, figure)}" + (f" against {related}" if related else "")
        if figure in BOUNDS:
            if key in model and related:
                faults.append(f"{label}: the model holds a check that the constraints bound by a path delay")
                rows.append([condition, *key, fmt(layout.get(key)), fmt(model[key]), "", "miss"])
            elif key in layout:
                rows.append([condition, *key, fmt(layout[key]), "", "", "bound"])
            continue
        if key not in model or key not in layout:
            side = "model" if key not in model else "layout"
            faults.append(f"{label}: the {side} has none")
            rows.append([condition, *key, fmt(layout.get(key)), fmt(model.get(key)), "", "miss"])
            continue
        difference = model[key] - layout[key]
        result = "ok" if abs(difference) <= tolerance else "miss"
        if result == "miss" and listed_for(listed, condition, port, difference):
            result = "listed"
        if result == "miss":
            faults.append(f"{label}: model {model[key]:.2f} ps, layout {layout[key]:.2f} ps, {difference:+.2f} ps")
        rows.append([condition, *key, fmt(layout[key]), fmt(model[key]), f"{difference:+.3f}", result])
    if not any(row[7] == "ok" for row in rows):
        faults.append(f"{condition}: no figure was compared")
    return rows, faults


def fmt(value):
    return "" if value is None else f"{value:.3f}"


def read_report(path):
    """Header line, each condition with its drivers and loads, in order, and the rows of a report."""
    with open(path, newline="") as stream:
        first = stream.readline()
        if not first.startswith("# scripts/compare_models.py"):
            raise ValueError(f"{path}: not a comparison report")
        conditions = {}
        line = stream.readline()
        while match := re.fullmatch(r"# condition ([A-Za-z][A-Za-z0-9_]*): (.+)\n", line):
            conditions[match.group(1)] = match.group(2)
            line = stream.readline()
        if line.rstrip("\n").split("\t") != HEADER:
            raise ValueError(f"{path}: no column line")
        rows = list(csv.reader(stream, delimiter="\t"))
    for row in rows:
        if len(row) != len(HEADER) or row[0] not in conditions or row[7] not in ("ok", "miss", "bound", "listed"):
            raise ValueError(f"{path}: unread line {row}")
    if not conditions:
        raise ValueError(f"{path}: no condition")
    return first, conditions, rows


def report_name(path):
    match = re.fullmatch(r"compare_(ess_partition|ess_top)_(func|scan_enable|shift)_(ss|tt|ff)\.tsv", path.name)
    if not match:
        raise ValueError(f"{path}: not named compare_LEVEL_CASE_CORNER.tsv")
    return match.groups()


def command_compare(arguments):
    names = [name for name, _, _ in arguments.condition]
    if len(set(names)) != len(names):
        print(f"model comparison: cannot compare: a condition given twice in {' '.join(names)}")
        return 1
    try:
        listed = parse_listed(arguments.listed)
    except ValueError as error:
        print(f"model comparison: cannot compare: {error}")
        return 1
    descriptions = {}
    rows = []
    faults = []
    first_keys = None
    for name, layout_path, model_path in arguments.condition:
        try:
            layout_name, layout_description, layout = read_figures(layout_path)
            model_name, model_description, model = read_figures(model_path)
        except (OSError, ValueError) as error:
            print(f"model comparison: cannot compare: {error}")
            return 1
        if layout_name != name or model_name != name:
            print(f"model comparison: cannot compare: condition {name} was timed as {layout_name} in the layout "
                  f"and as {model_name} in the model")
            return 1
        if layout_description != model_description:
            print(f"model comparison: cannot compare: condition {name} differs between the sessions: "
                  f"layout {layout_description}; model {model_description}")
            return 1
        descriptions[name] = layout_description
        condition_rows, condition_faults = compare(layout, model, arguments.tolerance_ps, name, listed)
        rows += condition_rows
        faults += condition_faults

        # Every condition times the same checks and arcs
        keys = {key for key in layout if key[0] not in BOUNDS}
        if first_keys is None:
            first_keys = keys
        for figure, port, related in sorted(first_keys - keys):
            faults.append(f"{name}: {port} {LABELS.get(figure, figure)}" + (f" against {related}" if related else "")
                          + f": the layout has none, though it has in {names[0]}")
        for figure, port, related in sorted(keys - first_keys):
            faults.append(f"{name}: {port} {LABELS.get(figure, figure)}" + (f" against {related}" if related else "")
                          + f": the layout has none in {names[0]}")

    with open(arguments.out, "w", newline="") as stream:
        stream.write(f"# scripts/compare_models.py: {arguments.title}\n")
        for name, description in descriptions.items():
            stream.write(f"# condition {name}: {description}\n")
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(HEADER)
        writer.writerows(rows)

    for name in names:
        compared = [row for row in rows if row[0] == name and row[6]]
        if compared:
            worst = max(compared, key=lambda row: abs(float(row[6])))
            print(f"model comparison: {arguments.title}, {name}: {len(compared)} figures, largest difference "
                  f"{worst[6]} ps ({worst[2]}, {LABELS.get(worst[1], worst[1])})")
    held = [row for row in rows if row[7] == "listed"]
    if held:
        worst = max(held, key=lambda row: abs(float(row[6])))
        print(f"model comparison: {len(held)} listed figures beyond {arguments.tolerance_ps} ps, each within its "
              f"listed bound, the largest {worst[6]} ps ({worst[0]}: {worst[2]}, {LABELS.get(worst[1], worst[1])})")
    for fault in faults:
        print(f"model comparison: {fault}")
    if faults:
        print(f"model comparison: {len(faults)} figures beyond {arguments.tolerance_ps} ps or missing")
        return 1
    return 0


def command_summary(arguments):
    conditions = arguments.conditions
    lines = [f"# scripts/compare_models.py summary: {arguments.title}", "",
             f"{'level':14s} {'case':12s} {'corner':6s} {'ports':>5s} {'figures':>7s} {'largest':>8s} "
             + " ".join(f"{name:>11s}" for name in conditions) + "  where"]
    failed = False
    descriptions = {}
    listed_total = []
    try:
        for path in map(pathlib.Path, arguments.reports):
            level, case, corner = report_name(path)
            _, found, rows = read_report(path)
            if list(found) != conditions:
                raise ValueError(f"{path}: conditions {' '.join(found)}, not {' '.join(conditions)}")
            for name, description in found.items():
                descriptions.setdefault((level, name), set()).add(description)
            compared = [row for row in rows if row[7] == "ok"]
            misses = [row for row in rows if row[7] == "miss"]
            if misses or {row[0] for row in compared} != set(conditions):
                failed = True
                by_condition = ", ".join(f"{name} {sum(row[0] == name for row in misses)}" for name in conditions)
                lines.append(f"{level:14s} {case:12s} {corner.upper():6s} {len(misses)} figures missed ({by_condition})")
                continue
            ports = {row[2] for row in compared if not row[1].startswith("insertion")}
            ports |= {row[3] for row in compared if row[1].startswith("delay")}
            worst = max(compared, key=lambda row: abs(float(row[6])))
            largest = [max(abs(float(row[6])) for row in compared if row[0] == name) for name in conditions]
            signed = [next(float(row[6]) for row in compared if row[0] == name and abs(float(row[6])) == value)
                      for name, value in zip(conditions, largest)]
            held = [row for row in rows if row[7] == "listed"]
            note = ""
            if held:
                worst_held = max(held, key=lambda row: abs(float(row[6])))
                note = (f"; listed: {len(held)} figures up to {float(worst_held[6]):+.2f} ps "
                        f"({worst_held[0]}: {worst_held[2]}, {LABELS.get(worst_held[1], worst_held[1])})")
                listed_total.append((level, len(held), float(worst_held[6])))
            lines.append(f"{level:14s} {case:12s} {corner.upper():6s} {len(ports):5d} {len(compared):7d} "
                         f"{float(worst[6]):+8.2f} " + " ".join(f"{value:+11.2f}" for value in signed)
                         + f"  {worst[0]}: {worst[2]}, {LABELS.get(worst[1], worst[1])}{note}")
    except (OSError, ValueError) as error:
        print(f"model summary: {error}")
        return 1
    lines += ["", "Differences are model minus layout, in ps: the largest over all conditions, then the largest in each.",
              "Every figure is held to 2 ps in every condition, but for the listed ones, each held to the bound that",
              "its listing gives. The conditions, as the sessions held them:"]
    for (level, name), texts in sorted(descriptions.items(), key=lambda item: (item[0][0], conditions.index(item[0][1]))):
        for description in sorted(texts):
            lines.append(f"  {level} {name}: {description}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def port_exceptions(path):
    """Exceptions and case settings at the ports, as the wrapper's constraints hold them."""
    kept = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith(("set_multicycle_path", "set_false_path", "set_max_delay", "set_min_delay",
                            "set_case_analysis")):
            kept.append(re.sub(r"\s+", " ", line))
    return kept


def command_notes(arguments):
    """What the chip applies with the models, by level and case, from the comparison runs."""
    lines = [f"# scripts/compare_models.py notes: {arguments.title}", "",
             "The models hold setup and hold at the inputs, clock to output at the outputs, the delay arcs",
             "through the block and each clock's insertion delay. A Liberty cell cannot hold the",
             "exceptions below, so the chip applies them itself, in the same case, with the model.",
             "The functional model serves the func and scan_enable cases, the shift model the shift case.",
             "ess_top links the partition model of the same corner and kind.", ""]
    try:
        for level in ("ess_partition", "ess_top"):
            lines.append(f"{level}")
            for case in ("func", "scan_enable", "shift"):
                runs = [pathlib.Path(arguments.work) / f"{level}_{case}_{corner}" for corner in arguments.corners]
                exceptions = port_exceptions(runs[0] / arguments.conditions[0] / "wrapper.sdc")
                lines.append(f"  {case}:")
                lines += [f"    {line}" for line in exceptions] or ["    no exception or case setting at the ports"]
                for corner, run in zip(arguments.corners, runs):
                    for condition in arguments.conditions:
                        if port_exceptions(run / condition / "wrapper.sdc") != exceptions:
                            raise ValueError(f"{run / condition}: port exceptions differ between corners or conditions")
                    report = pathlib.Path(arguments.reports) / f"compare_{level}_{case}_{corner}.tsv"
                    _, conditions, rows = read_report(report)
                    for row in rows:
                        if row[0] == next(iter(conditions)) and row[7] == "bound":
                            against = f"against {row[3]}" if row[3] else "to unclocked pins"
                            lines.append(f"    {corner.upper()}: {row[2]} {against}, {LABELS[row[1]]}, "
                                         f"worst slack {float(row[4]):.1f} ps in the layout, no check in the model")
            lines.append("")
    except (OSError, ValueError) as error:
        print(f"model notes: {error}")
        return 1
    lines += ["The reset pins of ess_top assert asynchronously into the reset synchronizers. Their model",
              "holds no setup, hold, recovery or removal check; the bound of one core period on the",
              "assertion (set_max_delay above) and the reset length are for the chip to apply. The",
              "delay arcs from rst_core_n through the pin gates to payload_ready and fec_valid stay.",
              "The two-cycle change of scan_en (set_multicycle_path 2 above, no hold check) applies",
              "at ess_top; the partition's scan_en keeps one clk_core cycle from the spine.",
              "The model writer keeps exceptions given with -from alone, so one with -to or -through",
              "(the crossings of ess_top) is left out of the model, which can only make it tighter;",
              "the comparison finds every port within 2 ps all the same."]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("compare", help="one model against its layout session")
    one.add_argument("--condition", nargs=3, action="append", required=True, metavar=("NAME", "LAYOUT", "MODEL"),
                     help="a condition and its figures of the routed netlist and of the model in its wrapper")
    one.add_argument("--title", required=True, help="level, case, corner and files, for the report's first line")
    one.add_argument("--tolerance-ps", type=float, default=2.0)
    one.add_argument("--listed", action="append", default=[],
                     help="CONDITION:PORT_PATTERN:BOUND_PS:REASON, a miss listed with its cause and held to its bound")
    one.add_argument("--out", required=True)
    summary = commands.add_parser("summary", help="largest difference of every comparison")
    summary.add_argument("--title", required=True)
    summary.add_argument("--out", required=True)
    summary.add_argument("--conditions", type=str.split, default=CONDITIONS, help="names in order, in one word list")
    summary.add_argument("reports", nargs="+")
    notes = commands.add_parser("notes", help="what the chip applies with the models")
    notes.add_argument("--title", required=True)
    notes.add_argument("--work", required=True, help="folder of the comparison sessions")
    notes.add_argument("--reports", required=True, help="folder of the comparison reports")
    notes.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    notes.add_argument("--conditions", type=str.split, default=CONDITIONS, help="names in order, in one word list")
    notes.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return {"compare": command_compare, "summary": command_summary, "notes": command_notes}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
