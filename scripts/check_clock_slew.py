#!/usr/bin/env python3
"""Clock-tree slew of the routed levels against the clock-path limit of their constraints."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from grade_settings import GradeError, read_settings  # noqa: E402

COLUMNS = ["level", "mode", "corner", "clock", "pin", "cell", "kind", "slew_ps"]
CLOCKS = {"ess_partition": {"clk_core"}, "ess_top": {"clk_core", "clk_fabric"}}
LIMIT_LINE = re.compile(r"^\s*set_max_transition\s+-clock_path\s+([0-9.]+|\$\w+)\s+\[all_clocks\]\s*$")


class CheckError(Exception):
    pass


def sdc_limit(files, settings):
    """The clock-path slew limit that the mode's constraint files set, in ps, given as a number
    or as a setting of the speed grade or the outline."""
    limits = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            raise CheckError(f"{name} is missing")
        for line in path.read_text().splitlines():
            if "set_max_transition" in line and "-clock_path" in line:
                match = LIMIT_LINE.match(line)
                if not match:
                    raise CheckError(f"{name}: cannot read '{line.strip()}'")
                value = match.group(1)
                if value.startswith("$"):
                    if not isinstance(settings.get(value[1:]), float):
                        raise CheckError(f"{name}: the grade and outline settings give no number {value[1:]}")
                    limits.append(settings[value[1:]])
                else:
                    limits.append(float(value))
    if not limits:
        raise CheckError(f"no set_max_transition -clock_path in {' '.join(files)}")
    return min(limits)


def read_session(path):
    """Rows of one session's table, which must end with its pin count."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise CheckError(f"{path}: no header")
    if len(lines) < 2 or not re.fullmatch(r"# end: \d+ pins", lines[-1]):
        raise CheckError(f"{path}: the table does not end, so the session stopped early")
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        row = dict(zip(COLUMNS, fields))
        try:
            row["slew_ps"] = float(row["slew_ps"])
        except ValueError:
            raise CheckError(f"{path}:{number}: no slew in '{line}'") from None
        rows.append(row)
    if int(lines[-1].split()[2]) != len(rows):
        raise CheckError(f"{path}: {len(rows)} rows for the {lines[-1][2:]} that the session counted")
    return rows


def check(sessions, sdc_dir, settings, limit_override):
    report = []
    faults = []
    for path in sessions:
        match = re.fullmatch(r"(ess_partition|ess_top)_(func|shift)_(slow|typical|fast)", path.stem)
        if not match:
            raise CheckError(f"{path}: the name gives no level, mode and corner")
        level, mode, corner = match.groups()
        files = [f"{sdc_dir}/{level}_{mode}.sdc"]
        limit = limit_override if limit_override is not None else sdc_limit(files, settings)
        rows = read_session(path)
        for row in rows:
            if (row["level"], row["mode"], row["corner"]) != (level, mode, corner):
                raise CheckError(f"{path}: a row of {row['level']} {row['mode']} {row['corner']}")
        clocks = {row["clock"] for row in rows}
        if clocks != CLOCKS[level]:
            raise CheckError(f"{path}: trees of {sorted(clocks)}, expected {sorted(CLOCKS[level])}")
        for clock in sorted(clocks):
            tree = [row for row in rows if row["clock"] == clock]
            worst = max(tree, key=lambda row: row["slew_ps"])
            over = [row for row in tree if row["slew_ps"] > limit]
            status = "FAIL" if over else "pass"
            report.append(f"{status}  {level} {mode} {corner} {clock}: {len(tree)} pins, worst "
                          f"{worst['slew_ps']:.1f} ps at {worst['pin']} ({worst['cell']}), limit {limit:g} ps")
            for row in over:
                faults.append(f"{level} {mode} {corner}: {row['pin']} ({row['cell']}, {row['kind']}) "
                              f"{row['slew_ps']:.1f} ps over {limit:g} ps")
        if level == "ess_top":
            pins = [row for row in rows if row["cell"] == "ess_partition"]
            if pins:
                worst = max(pins, key=lambda row: row["slew_ps"])
                report.append(f"      {level} {mode} {corner}: partition clock pins, worst "
                              f"{worst['slew_ps']:.1f} ps at {worst['pin']}")
    return report, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", type=Path, help="LEVEL_MODE_CORNER.tsv tables")
    parser.add_argument("--expect", type=int, required=True, help="number of sessions that must be given")
    parser.add_argument("--sdc-dir", default="constraints")
    parser.add_argument("--grade", type=Path, required=True, help="settings of the speed grade (constraints/grade_*.sdc)")
    parser.add_argument("--outline", type=Path, help="settings of the outline, read after the grade's where the "
                        "constraints read them (constraints/outline_square.sdc)")
    parser.add_argument("--limit-ps", type=float, help="replaces the constraints' limit, to see the check fail")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        if len(args.sessions) != args.expect:
            raise CheckError(f"{len(args.sessions)} sessions, expected {args.expect}")
        report, faults = check(args.sessions, args.sdc_dir, read_settings(args.grade, args.outline), args.limit_ps)
    except (CheckError, GradeError) as error:
        print(f"clock slew: FAIL: {error}")
        return 1

    lines = report + [f"over: {fault}" for fault in faults]
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"clock slew: {verdict}, {len(faults)} pins over the limit in {len(args.sessions)} sessions")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(report + [f"over: {fault}" for fault in faults[:20]] + lines[-1:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
