#!/usr/bin/env python3
"""Spare cells of a routed level as a list for metal-only fixes, and the check that the list and the
spare check agree on the hand-off DEF."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import ListError, default_lefs, read_used_spares  # noqa: E402
from check_spares import CLOCK_PIN, REGISTER_MASTER, SPARE_NAME, TIE_MASTER, PlanError, read_islands  # noqa: E402
from def_reader import read_def, read_lef  # noqa: E402
from netlist_reader import plain_name  # noqa: E402

CHECKOUT = pathlib.Path(__file__).resolve().parent.parent
COLUMNS = ["instance", "master", "island", "x_um", "y_um", "orientation", "clock", "clock_net", "input_nets",
           "tie_output", "used"]
COUNT_LINE = re.compile(r"^(PASS|FAIL)\s+spare count\s+(\d+) spares of (\d+) planned")
VERDICT_LINE = re.compile(r"spares in .*: (\d+) of (\d+) checks passed$")
SHOWN = 6


class SpareError(Exception):
    pass


def shown_path(path, roots):
    """A path as a reader of the hand-off can follow it: relative to the first root that holds it, else its name."""
    path = pathlib.Path(path).resolve()
    for root in roots:
        try:
            return str(path.relative_to(pathlib.Path(root).resolve()))
        except ValueError:
            continue
    return path.name


def spare_rows(design, macros, islands, used):
    """One row per spare of the DEF, in the islands' order and then by name."""
    order = {island.name: index for index, island in enumerate(islands)}
    domains = {island.name: island.domain for island in islands}
    nets = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            name = plain_name(instance)
            if name.startswith("spare_"):
                nets[(name, pin)] = plain_name(net)

    rows = []
    problems = []
    for raw, component in design.components.items():
        name = plain_name(raw)
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in domains:
            problems.append(f"{name} names no island of the outline")
            continue
        macro = macros.get(component.master)
        if macro is None:
            problems.append(f"{name}: no LEF for {component.master}")
            continue
        if component.x is None:
            problems.append(f"{name} is not placed")
            continue

        island = match.group(1)
        register = bool(REGISTER_MASTER.match(component.master))
        inputs = []
        outputs = []
        clock_net = "-"
        for pin, direction in sorted(macro.pin_directions.items()):
            net = nets.get((name, pin))
            if direction == "INPUT" and register and pin == CLOCK_PIN:
                if net is None:
                    problems.append(f"{name}/{pin} has no clock net")
                clock_net = net or "-"
            elif direction == "INPUT":
                if net is None:
                    problems.append(f"{name}/{pin} is open")
                inputs.append(f"{pin}={net or '-'}")
            elif direction == "OUTPUT" and net is not None:
                outputs.append(f"{pin}={net}")
        tie_output = ",".join(outputs) if TIE_MASTER.match(component.master) else "-"
        if TIE_MASTER.match(component.master) and not outputs:
            problems.append(f"{name} drives no net")

        rows.append({
            "instance": name,
            "master": component.master,
            "island": island,
            "x_um": f"{design.um(component.x):.3f}",
            "y_um": f"{design.um(component.y):.3f}",
            "orientation": component.orient,
            "clock": domains[island] if register else "-",
            "clock_net": clock_net,
            "input_nets": ",".join(inputs) or "-",
            "tie_output": tie_output,
            "used": "yes" if name in used else "no",
        })
    missing = sorted(set(used) - {row["instance"] for row in rows})
    problems += [f"{name} is listed as used but is no spare of the DEF" for name in missing]
    if not rows:
        problems.append("the DEF holds no spare cell")
    if problems:
        extra = f" and {len(problems) - SHOWN} more" if len(problems) > SHOWN else ""
        raise SpareError(f"{len(problems)} problems: " + "; ".join(problems[:SHOWN]) + extra)
    rows.sort(key=lambda row: (order[row["island"]], row["instance"]))
    return rows


def level_rows(arguments):
    """Spare rows of the DEF that the arguments name, with the design's name."""
    try:
        islands = read_islands(arguments.outline, arguments.level)
        used = read_used_spares(arguments.used_spares) if arguments.used_spares else {}
    except (PlanError, ListError) as error:
        raise SpareError(str(error)) from None
    macros, sites = read_lef(([] if arguments.no_kit else default_lefs()) + (arguments.lef or []))
    design = read_def(arguments.def_file, sites)
    if design.name is None:
        raise SpareError(f"{arguments.def_file} has no DESIGN line")
    return design.name, spare_rows(design, macros, islands, used)


def read_list(path):
    """Rows of a written spare list, by instance."""
    lines = pathlib.Path(path).read_text().splitlines()
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0].split("\t") != COLUMNS:
        raise SpareError(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(body[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SpareError(f"{path}: row {number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise SpareError(f"{path}: row {number} has no place ({row['x_um']}, {row['y_um']})") from None
        if row["instance"] in rows:
            raise SpareError(f"{path}: {row['instance']} is listed twice")
        rows[row["instance"]] = row
    return rows


def compare(listed, derived):
    """Differences between the shipped list and the rows derived from the DEF."""
    problems = [f"{name} ({row['master']}) is in the DEF, not in the list"
                for name, row in derived.items() if name not in listed]
    problems += [f"{name} is in the list, not in the DEF" for name in listed if name not in derived]
    for name in sorted(set(listed) & set(derived)):
        mine, theirs = listed[name], derived[name]
        for column in COLUMNS[1:]:
            if column in ("x_um", "y_um"):
                same = abs(float(mine[column]) - float(theirs[column])) < 0.0005
            else:
                same = mine[column] == theirs[column]
            if not same:
                problems.append(f"{name} {column} is {mine[column]} in the list, {theirs[column]} in the DEF")
    return problems


# Writing the list

def write(arguments):
    try:
        design, rows = level_rows(arguments)
    except (SpareError, OSError) as error:
        print(f"spare list: {error}")
        return 1

    roots = [pathlib.Path(arguments.out).parent.parent, CHECKOUT]
    used = shown_path(arguments.used_spares, roots) if arguments.used_spares else "none"
    header = (f"# Generated by scripts/spare_list.py from {shown_path(arguments.def_file, roots)} (routed DEF of "
              f"{design}) and {shown_path(arguments.outline, roots)}; used spares: {used}. Places are the DEF "
              f"placement points.")
    text = "\n".join([header, "\t".join(COLUMNS)] + ["\t".join(row[c] for c in COLUMNS) for row in rows]) + "\n"
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    partial.write_text(text)
    partial.replace(out)
    flops = sum(row["clock"] != "-" for row in rows)
    print(f"spare list: {len(rows)} spares ({flops} flops) of {design} in {len(set(r['island'] for r in rows))} "
          f"islands, {sum(r['used'] == 'yes' for r in rows)} used, written to {out}")
    return 0


# Holding the list to the spare check

def run_check(arguments, roots):
    """The project's spare check on the shipped DEF, its output with the machine's paths shown as the folder's."""
    command = [sys.executable, str(CHECKOUT / "scripts" / "check_spares.py"), arguments.level,
               "--def", arguments.def_file, "--netlist", arguments.netlist, "--outline", arguments.outline]
    for option, value in (("--chains", arguments.chains), ("--plan", arguments.plan),
                          ("--used-spares", arguments.used_spares)):
        if value:
            command += [option, value]
    command += [word for lef in arguments.lef or [] for word in ("--lef", lef)]
    if arguments.no_kit:
        command.append("--no-kit")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout,
                                cwd=CHECKOUT)
    except subprocess.TimeoutExpired:
        return None, [f"the spare check did not finish within {arguments.timeout} s"]
    output = result.stdout + result.stderr
    paths = [arguments.def_file, arguments.netlist, arguments.chains, arguments.plan, arguments.used_spares,
             arguments.outline] + list(arguments.lef or [])
    for path in sorted({p for p in paths if p}, key=len, reverse=True):
        for spelling in {path, str(pathlib.Path(path).resolve())}:
            output = output.replace(spelling, shown_path(path, roots))
    return result.returncode, output.rstrip().splitlines()


def check(arguments):
    summary = pathlib.Path(arguments.summary)
    roots = [summary.parent.parent, CHECKOUT]
    problems = []
    lines = []

    code, output = run_check(arguments, roots)
    counted = None
    verdict = None
    for line in output:
        match = COUNT_LINE.match(line)
        if match:
            counted = int(match.group(2))
        match = VERDICT_LINE.search(line)
        if match:
            verdict = (int(match.group(1)), int(match.group(2)))
    if code is None:
        problems += output
    elif code != 0:
        problems.append(f"the spare check failed (exit {code})")
    if counted is None:
        problems.append("the spare check gave no spare count")
    if verdict is None:
        problems.append("the spare check gave no verdict line")

    listed = derived = None
    try:
        listed = read_list(arguments.list)
        _, rows = level_rows(arguments)
        derived = {row["instance"]: row for row in rows}
    except (SpareError, OSError) as error:
        problems.append(str(error))
    if listed is not None and derived is not None:
        differences = compare(listed, derived)
        if differences:
            extra = f" and {len(differences) - SHOWN} more" if len(differences) > SHOWN else ""
            problems.append(f"list and DEF disagree ({len(differences)}): " + "; ".join(differences[:SHOWN]) + extra)
        if counted is not None and counted != len(listed):
            problems.append(f"the spare check counts {counted} spares, the list holds {len(listed)}")

    name = f"ess_{arguments.level}"
    lines.append(f"== {name}: {shown_path(arguments.list, roots)} against {shown_path(arguments.def_file, roots)}")
    lines.append("")
    lines.append("Spare check (scripts/check_spares.py) on the shipped DEF:")
    lines += [f"  {line}" for line in output] if output else ["  no output"]
    lines.append("")
    if listed is not None and derived is not None:
        flops = sum(row["clock"] != "-" for row in listed.values())
        used = sum(row["used"] == "yes" for row in listed.values())
        lines.append(f"  {'spares in the list':<28}{len(listed):>6}")
        lines.append(f"  {'spares in the DEF':<28}{len(derived):>6}")
        lines.append(f"  {'spares the check counts':<28}{counted if counted is not None else '-':>6}")
        lines.append(f"  {'flops in the list':<28}{flops:>6}")
        lines.append(f"  {'used spares in the list':<28}{used:>6}")
        lines.append("")
    if problems:
        lines.append(f"{name} spare list: FAIL")
        lines += [f"  {problem}" for problem in problems]
    else:
        lines.append(f"{name} spare list: PASS, every spare of the check in the list with its place, "
                     f"island, clock and nets as the DEF has them, and no other")
    lines.append("")

    summary.parent.mkdir(parents=True, exist_ok=True)
    if arguments.append:
        with summary.open("a") as handle:
            handle.write("\n".join(lines) + "\n")
    else:
        header = ("# Generated by scripts/spare_list.py check from the spare lists, the shipped DEFs and "
                  "scripts/check_spares.py")
        summary.write_text("\n".join([header, ""] + lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("write", "check"):
        sub = commands.add_parser(command)
        sub.add_argument("level", choices=["partition", "top"])
        sub.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
        sub.add_argument("--outline", default=os.environ.get("OUTLINE_SETTINGS"),
                         help="settings of the outline with the level's islands (default: OUTLINE_SETTINGS)")
        sub.add_argument("--lef", action="append", help="LEF files beside the kit's cells and SRAM")
        sub.add_argument("--no-kit", action="store_true", help="read the --lef files alone")
        sub.add_argument("--used-spares", help="spares that a metal fix wired in (default: none)")
        if command == "write":
            sub.add_argument("--out", required=True, help="spare list to write")
        else:
            sub.add_argument("--list", required=True, help="spare list written from the DEF")
            sub.add_argument("--netlist", required=True, help="netlist written with the DEF")
            sub.add_argument("--chains", help="scan chain list of the level")
            sub.add_argument("--plan", help="spare plan (default: the spare check's)")
            sub.add_argument("--summary", required=True, help="report to write")
            sub.add_argument("--append", action="store_true", help="add to the report instead of starting it")
            sub.add_argument("--timeout", type=int, default=600, help="seconds the spare check may take")
    arguments = parser.parse_args()
    if not arguments.outline:
        parser.error("no outline settings: give --outline, or run from make, which sets OUTLINE_SETTINGS")
    return write(arguments) if arguments.command == "write" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
