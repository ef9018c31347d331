#!/usr/bin/env python3
"""Summary of the flat timing sessions by port group and place, with the revised partition budget,
and the slack of every partition port in each place."""

import argparse
import csv
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from grade_settings import GradeError, read_settings, setting  # noqa: E402

MODES = ("func", "shift")
# Functional outside budget in force at each port group: the setting of that name, from the
# grade or from the outline where it has a budget set of its own
GRADE_BUDGETS = {"dispatch": "budget_dispatch", "credit_return": "budget_credit_return", "result": "budget_result",
                 "result_hold": "budget_result_hold", "table_in": "budget_table_in", "table_out": "budget_table_out",
                 "status_idle": "budget_status_idle", "rst_core_n": "budget_reset", "scan_in": "budget_scan_in",
                 "scan_out": "budget_scan_out"}
# Shift runs at 100 MHz in every grade: 3 ns outside at the spine ports, as
# ess_partition_shift.sdc sets them, and the grade's revised budgets at the scan ports
SHIFT_BUDGET = 3000.0
GRADE_SHIFT_BUDGETS = {"scan_in": "budget_shift_scan_in", "scan_out": "budget_shift_scan_out"}
# The spine's share at the dispatch and credit ports, which no revision lowers: the grade's
# budget there (65% of the period, 722 ps, at 900 MHz)
FLOOR_GROUPS = ("dispatch", "credit_return")
# Setup slack that each side of a port must keep in the worst place
MARGIN = 30.0
PLACES = [f"u_partition_{index}" for index in range(8)]

PARTITION_GROUPS = [
    ("dispatch", r"dispatch_(valid|index\[\d+\])"),
    ("credit_return", r"credit_return"),
    ("result", r"result_(valid|data\[\d+\])"),
    ("result_hold", r"result_hold"),
    ("table_in", r"table_(write|read|address\[\d+\]|write_data\[\d+\])"),
    ("table_out", r"table_read_(valid|data\[\d+\])"),
    ("status_idle", r"status_idle"),
    ("rst_core_n", r"rst_core_n"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
]
TOP_GROUPS = [
    ("payload", r"payload_\w+(\[\d+\])?"),
    ("fec", r"fec_\w+(\[\d+\])?"),
    ("ahb", r"h[a-z]+(\[\d+\])?"),
]


def group_of(port, groups):
    for name, pattern in groups:
        if re.fullmatch(pattern, port):
            return name
    return None


def read_sessions(paths):
    rows = []
    for path in paths:
        with open(path, newline="") as stream:
            rows.extend(csv.DictReader(stream, delimiter="\t"))
    return rows


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def number(text):
    return float(text) if text not in ("", None) else None


def cell(value):
    return "-" if value is None else f"{value:.0f}"


def budget_plan(grade, outline=None):
    """Outside budget in force of every mode and port group, and the floors, from the grade's settings
    and then the outline's, which override them."""
    files = [grade, outline]
    settings = read_settings(*files)
    in_force = {("func", group): setting(settings, name, files) for group, name in GRADE_BUDGETS.items()}
    in_force.update({("shift", group): setting(settings, GRADE_SHIFT_BUDGETS[group], files)
                     if group in GRADE_SHIFT_BUDGETS else SHIFT_BUDGET for group in GRADE_BUDGETS})
    floors = {("func", group): in_force[("func", group)] for group in FLOOR_GROUPS}
    return in_force, floors


def revise(plan, mode, group, flat, alone):
    """Outside budget of one port group from the worst place's flat setup slack and the partition's own slack
    there. The split stays while both sides keep the margin, and otherwise moves just far enough for the short
    side to keep it."""
    in_force, floors = plan
    budget = in_force[(mode, group)]
    if flat is None or alone is None:
        return budget, "untimed, kept"
    outside, inside = flat - alone, alone
    used = f"spine keeps {outside:.0f} ps, inside {inside:.0f} ps"
    if outside >= MARGIN and inside >= MARGIN:
        return budget, f"{used}: kept"
    if flat < 2 * MARGIN:
        side = "spine" if outside < MARGIN else "partition"
        return budget, f"{used}: no split keeps {MARGIN:.0f} ps on both, the {side} layout must gain"
    if outside < MARGIN:
        return math.ceil((budget + MARGIN - outside) / 5) * 5, f"{used}: the spine gets its margin"
    revised = math.floor((budget - (MARGIN - inside)) / 5) * 5
    floor = floors.get((mode, group), 0.0)
    if revised < floor:
        return floor, f"{used}: held at the specification's {floor:.0f} ps, the partition layout must gain"
    return revised, f"{used}: the partition gets its margin"


def port_order(port):
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", port)
    return match.group(1), int(match.group(2) or -1)


def port_table(rows, source, header):
    """Setup at SS and hold at SS and FF of every partition port bit in each place and alone, by
    mode, side and port group, each group led by its worst port in each place."""
    by_port = {}
    for row in rows:
        if row["place"] == "top":
            continue
        group = group_of(row["port"], PARTITION_GROUPS)
        if group is None:
            continue
        key = (row["mode"], group, row["port"], row["place"])
        setup, hold = by_port.get(key, (None, None))
        if row["corner"] == "slow":
            setup = worst([setup, number(row["setup_ps"])])
        hold = worst([hold, number(row["hold_ps"])])
        by_port[key] = (setup, hold)

    places = PLACES + ["alone"]
    lines = [f"# Generated by scripts/flat_report.py from the flat sessions in {source}",
             "Flat slack of every partition port in each of the eight places and in the partition alone (ps),",
             "setup at SS and hold the worse of SS and FF, each port group led by its worst port in each place"]
    lines += header
    modes = sorted({mode for mode, *_ in by_port}, key=MODES.index)
    for mode in modes:
        for side, index in (("setup", 0), ("hold", 1)):
            lines.append("")
            lines.append(f"{mode} {side}")
            lines.append(f"{'port':<24}" + "".join(f"{'p' + place[-1] if place != 'alone' else place:>7}"
                                                for place in places) + f"{'worst':>7}")
            for group, _ in PARTITION_GROUPS:
                ports = sorted({port for m, g, port, _ in by_port if (m, g) == (mode, group)}, key=port_order)
                if not ports:
                    continue
                values = {port: [by_port.get((mode, group, port, place), (None, None))[index] for place in places]
                          for port in ports}
                leading = [worst(values[port][column] for port in ports) for column in range(len(places))]
                label = f"{group} ({len(ports)} ports)"
                lines.append(f"{label:<24}" + "".join(f"{cell(value):>7}" for value in leading)
                             + f"{cell(worst(leading[:8])):>7}")
                for port in ports:
                    lines.append(f"{'  ' + port:<24}" + "".join(f"{cell(value):>7}" for value in values[port])
                                 + f"{cell(worst(values[port][:8])):>7}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", type=pathlib.Path, help="TSV of each mode, corner and place")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--grade", type=pathlib.Path, required=True,
                        help="settings of the speed grade (constraints/grade_*.sdc)")
    parser.add_argument("--outline", type=pathlib.Path,
                        help="settings of the outline, read after the grade's where the constraints read them "
                        "(constraints/outline_square.sdc)")
    arguments = parser.parse_args()

    try:
        plan = budget_plan(arguments.grade, arguments.outline)
    except GradeError as error:
        print(f"flat timing: {error}")
        return 1

    missing = [str(path) for path in arguments.sessions if not path.exists()]
    if missing:
        print(f"flat timing: missing sessions {', '.join(missing)}")
        return 1
    rows = read_sessions(arguments.sessions)
    modes = sorted({row["mode"] for row in rows}, key=MODES.index)

    with open(arguments.out / "flat_timing.tsv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)

    # Worst setup at the slow corner and worst hold at either corner, by mode, group and place
    table = {}
    for row in rows:
        groups = TOP_GROUPS if row["place"] == "top" else PARTITION_GROUPS
        group = group_of(row["port"], groups)
        if group is None:
            continue
        key = (row["mode"], group, row["place"])
        setup, hold = table.get(key, (None, None))
        if row["corner"] == "slow":
            setup = worst([setup, number(row["setup_ps"])])
        hold = worst([hold, number(row["hold_ps"])])
        table[key] = (setup, hold)

    lines = []
    development = arguments.top_spef == "none"
    lines.append("Flat timing of ess_top with eight ess_partition instances (ps), from scripts/flat_report.py")
    settings_files = [str(path) for path in (arguments.grade, arguments.outline) if path]
    header = [f"top netlist {arguments.top_netlist}, top parasitics "
              + ("none: a development run, whose figures are not for the budget record" if development
                 else arguments.top_spef),
              "budgets in force from " + " and ".join(settings_files)]
    lines += header
    lines.append("setup at SS, hold the worst of SS and FF; 'alone' is the partition under its own constraints")
    misses = []
    for mode in modes:
        places = PLACES + ["alone"]
        for side, index in (("setup", 0), ("hold", 1)):
            lines.append("")
            lines.append(f"{mode} {side}")
            lines.append(f"{'port group':<14}" + "".join(f"{'p' + place[-1] if place != 'alone' else place:>7}"
                                                     for place in places) + f"{'worst':>7}")
            for group, _ in PARTITION_GROUPS:
                values = [table.get((mode, group, place), (None, None))[index] for place in places]
                if all(value is None for value in values):
                    continue
                lines.append(f"{group:<14}" + "".join(f"{cell(value):>7}" for value in values)
                             + f"{cell(worst(values[:8])):>7}")
                misses += [(mode, side, group, place, value) for place, value in zip(places, values)
                           if value is not None and value < 0]
        lines.append("")
        lines.append(f"{mode} top ports{'setup':>9}{'hold':>7}   budgets from the top's own reference registers")
        for group, _ in TOP_GROUPS:
            setup, hold = table.get((mode, group, "top"), (None, None))
            lines.append(f"{group:<14}{cell(setup):>10}{cell(hold):>7}")
            misses += [(mode, side, group, "top", value) for side, value in (("setup", setup), ("hold", hold))
                       if value is not None and value < 0]

    lines.append("")
    lines.append("outside budget in force and by the rule, one set for all eight places (hold stays 0 ps outside)")
    for mode in modes:
        for group, _ in PARTITION_GROUPS:
            flat = worst(table.get((mode, group, place), (None, None))[0] for place in PLACES)
            alone = table.get((mode, group, "alone"), (None, None))[0]
            budget, reason = revise(plan, mode, group, flat, alone)
            in_force = plan[0][(mode, group)]
            lines.append(f"{mode:<6}{group:<14}{in_force:>6.0f} -> {budget:>5.0f}  {reason}")

    lines.append("")
    lines.append(f"flat timing: {len(misses)} port groups miss" if misses else "flat timing: every port meets")
    for mode, side, group, place, value in misses[:20]:
        lines.append(f"  {mode} {side} {group} {place}: {value:.1f} ps")

    text = "\n".join(lines) + "\n"
    (arguments.out / "summary.txt").write_text(text)
    source = ", ".join(sorted({str(path.parent) for path in arguments.sessions}))
    (arguments.out / "ports.txt").write_text(port_table(rows, source, header))
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
