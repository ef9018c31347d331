#!/usr/bin/env python3
"""Sign-off's worst setup and hold paths against the same paths timed on the hand-off folder."""

import argparse
import difflib
import itertools
import pathlib
import re
import sys

PATH_COLUMNS = ["section", "kind", "name", "edge", "cell", "fanout", "cap", "slew", "delay", "time"]
COMPARE_COLUMNS = ["level", "mode", "corner", "side", "section", "kind", "name", "edge", "signoff_delay",
                   "folder_delay", "delay_difference", "signoff_time", "folder_time", "time_difference", "status"]
SIDES = {"setup": "max", "hold": "min"}

# Sign-off writes its reports to 0.1 ps, so a stage is named as differing above that.
STAGE_TOLERANCE = 0.1

NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+"
                      r"\(([^()]+)\)$")
LABEL_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:([\^v])\s+)?(\S.*)$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
LABELS = [
    (re.compile(r"^clock \S+ \((rise|fall) edge\)$"), "clock_edge"),
    (re.compile(r"^clock source latency$"), "source_latency"),
    (re.compile(r"^clock network delay \((ideal|propagated)\)$"), "network_latency"),
    (re.compile(r"^(input|output) external delay$"), "external_delay"),
    (re.compile(r"^clock uncertainty$"), "uncertainty"),
    (re.compile(r"^clock reconvergence pessimism$"), "crpr"),
    (re.compile(r"^library (setup|hold|recovery|removal) time$"), "library"),
    (re.compile(r"^clock gating (setup|hold) time$"), "library"),
    (re.compile(r"^(max|min)_delay$"), "path_delay"),
]
CLOCK_KINDS = {"clock_edge", "source_latency", "network_latency", "pin"}


class Miss(Exception):
    pass


class Path:
    def __init__(self, startpoint):
        self.startpoint = startpoint
        self.endpoint = None
        self.group = None
        self.type = None
        self.rows = []
        self.worst = None
        self.timed = None

    @property
    def slack(self):
        return self.rows[-1]["time"] if self.rows else None

    def key(self):
        return [(row["section"], row["kind"], row["name"], row["edge"]) for row in self.rows]


def picoseconds(text):
    return None if text in ("", None) else float(text) * 1000.0


def parse_report(text, source):
    """Paths of a report_checks report in the full_clock_expanded format with slew, cap and fanout.

    Every line must be known. Times come back in ps."""
    paths = []
    path = None
    state = "none"
    continued = None
    warnings = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.rstrip()
        where = f"{source}:{number}"
        if not line:
            continue
        if re.match(r"^\[WARNING STA-\d+\]", line) or line.startswith("Warning: "):
            warnings.append(line)
            continue
        if continued:
            match = re.match(r"^\s+\((.+)\)$", line)
            continued = None
            if match:
                continue
        match = re.match(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$", line)
        if match:
            field, name, description = match.groups()
            if field == "Startpoint":
                if state != "none":
                    raise Miss(f"{where}: the path from {path.startpoint} has no slack")
                path = Path(name)
                state = "header"
            elif state != "header":
                raise Miss(f"{where}: endpoint before a startpoint")
            else:
                path.endpoint = name
            continued = description is None
            continue
        if state == "none":
            raise Miss(f"{where}: unparsed line outside a path: {line}")
        match = re.match(r"^Path (Group|Type): (.+)$", line)
        if match:
            setattr(path, match.group(1).lower(), match.group(2))
            continue
        if re.match(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", line):
            for field in ("endpoint", "group", "type"):
                if getattr(path, field) is None:
                    raise Miss(f"{where}: the path from {path.startpoint} has no {field}")
            state = "launch"
            continue
        if re.match(r"^-+$", line):
            continue
        if state == "header":
            raise Miss(f"{where}: unparsed line: {line}")

        row = dict.fromkeys(PATH_COLUMNS, "")
        match = PIN_LINE.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, name, cell = match.groups()
            row.update(kind="pin", fanout=fanout or "", cap=cap or "", slew=picoseconds(slew),
                       delay=picoseconds(delay), time=picoseconds(time), edge=edge, name=name, cell=cell)
        elif TOTAL_LINE.match(line):
            time, label = TOTAL_LINE.match(line).groups()
            kind = {"data arrival time": "arrival", "data required time": "required"}.get(label, "slack")
            row.update(kind=kind, name=label, time=picoseconds(time), delay=None, slew=None)
        elif LABEL_LINE.match(line):
            delay, time, edge, label = LABEL_LINE.match(line).groups()
            kind = next((known for pattern, known in LABELS if pattern.match(label)), None)
            if kind is None:
                raise Miss(f"{where}: unparsed line: {line}")
            row.update(kind=kind, name=label, edge=edge or "", delay=picoseconds(delay), time=picoseconds(time),
                       slew=None)
        else:
            raise Miss(f"{where}: unparsed line: {line}")

        # Sections as the folder's session writes them
        kind = row["kind"]
        if state == "launch":
            if kind == "arrival":
                raise Miss(f"{where}: arrival before any data")
            if kind == "external_delay":
                state = "data"
            row["section"] = state
            if kind == "pin" and row["name"].startswith(path.startpoint + "/"):
                state = "data"
        elif state == "data":
            row["section"] = "data"
            if kind == "arrival":
                state = "capture"
        elif state == "capture":
            if kind not in CLOCK_KINDS:
                state = "check"
            row["section"] = state
        else:
            row["section"] = "check"

        # The totals under the check repeat the required and arrival times
        if state == "check" and (kind == "arrival" or (kind == "required" and
                                                       any(old["kind"] == "required" for old in path.rows))):
            continue
        path.rows.append(row)
        if kind == "slack":
            if state != "check":
                raise Miss(f"{where}: slack before the check")
            paths.append(path)
            state = "none"
    if state != "none":
        raise Miss(f"{source}: the last path is cut off before its slack")
    if not paths:
        raise Miss(f"{source} holds no path")
    return paths, warnings


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Miss(f"{path} is missing")
    return path.read_text()


def signoff_worst_path(report):
    paths, warnings = parse_report(read_text(report), report)
    worst = paths[0]
    for path in paths[1:]:
        if path.slack < worst.slack:
            worst = path
    return worst, warnings


def signoff_worst_slacks(facts):
    """Sign-off's worst setup and hold slack of the design, from its own table (ns there)."""
    lines = read_text(facts).splitlines()
    if not lines or lines[-1] != "end":
        raise Miss(f"{facts} is cut off (no end record)")
    worst = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "worst":
            continue
        if len(fields) != 3 or fields[1] not in ("max", "min"):
            raise Miss(f"{facts}: unparsed worst record: {line}")
        try:
            worst[fields[1]] = float(fields[2]) * 1000.0
        except ValueError:
            raise Miss(f"{facts}: unparsed worst record: {line}") from None
    for side in ("max", "min"):
        if side not in worst:
            raise Miss(f"{facts} has no worst {side} slack")
    return worst


def read_folder_path(tsv):
    tsv = pathlib.Path(tsv)
    header = None
    path = None
    for number, line in enumerate(read_text(tsv).splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != PATH_COLUMNS:
                raise Miss(f"{tsv}:{number}: header {fields}, expected {PATH_COLUMNS}")
            header = fields
            continue
        if len(fields) != len(PATH_COLUMNS):
            raise Miss(f"{tsv}:{number}: unparsed line: {line}")
        row = dict(zip(PATH_COLUMNS, fields))
        if row["section"] == "path":
            if row["kind"] == "startpoint":
                path = Path(row["name"])
            elif path is None:
                raise Miss(f"{tsv}:{number}: {row['kind']} before the startpoint")
            elif row["kind"] in ("endpoint", "group", "type"):
                setattr(path, row["kind"], row["name"])
            elif row["kind"] == "timed" and row["name"] in ("yes", "unconstrained", "no arrival"):
                path.timed = row["name"]
            elif row["kind"] == "worst_slack":
                path.worst = number_of(row["time"], tsv, number)
            else:
                raise Miss(f"{tsv}:{number}: unparsed line: {line}")
            continue
        if path is None:
            raise Miss(f"{tsv}:{number}: stage before the startpoint")
        for field in ("slew", "delay", "time"):
            row[field] = number_of(row[field], tsv, number) if row[field] else None
        path.rows.append(row)
    if path is None:
        raise Miss(f"{tsv} holds no path")
    for field in ("endpoint", "group", "type", "worst", "timed"):
        if getattr(path, field) is None:
            raise Miss(f"{tsv} has no {field}")
    if path.timed == "yes" and (not path.rows or path.rows[-1]["kind"] != "slack"):
        raise Miss(f"{tsv} is cut off before the slack")
    if path.timed != "yes" and path.rows:
        raise Miss(f"{tsv} gives stages of a path that it did not time")
    return path


def number_of(text, source, line):
    try:
        return float(text)
    except ValueError:
        raise Miss(f"{source}:{line}: '{text}' is no number") from None


def latency(path, section):
    """Clock arrival at the last pin of a clock section, from the clock edge."""
    edge = next((row for row in path.rows if row["section"] == section and row["kind"] == "clock_edge"), None)
    pins = [row for row in path.rows if row["section"] == section and row["kind"] == "pin"]
    if edge is None or not pins:
        return None
    return pins[-1]["time"] - edge["time"]


def row_time(path, kind):
    return next((row["time"] for row in path.rows if row["kind"] == kind), None)


def difference(theirs, ours):
    if theirs is None or ours is None:
        return ""
    return f"{ours - theirs:+.3f}"


def shown(value):
    return "" if value is None else f"{value:.3f}"


def compare_side(args, side, signoff, worst, folder):
    """Rows of one path: the figures first, then every stage. Returns the rows and the misses."""
    label = [args.level, args.mode, args.corner, side]
    rows = []
    misses = []

    # Only the two slacks decide; the other figures point at the stages.
    def figure(kind, theirs, ours, deciding):
        change = difference(theirs, ours)
        status = "match"
        if change == "":
            status = "missing"
            misses.append(f"{side} {kind}: sign-off {shown(theirs)}, folder {shown(ours)}")
        elif deciding and abs(float(change)) > args.tolerance:
            status = "miss"
            misses.append(f"{side} {kind}: sign-off {theirs:+.2f} ps, folder {ours:+.2f} ps ({change} ps)")
        elif abs(float(change)) > STAGE_TOLERANCE:
            status = "differs"
        rows.append(label + ["figure", kind, "", "", "", "", "", shown(theirs), shown(ours), change, status])

    figure("worst_slack", worst, folder.worst, True)
    if folder.timed != "yes":
        status = "is unconstrained" if folder.timed == "unconstrained" else "has no arrival"
        misses.append(f"{side}: sign-off's path from {signoff.startpoint} to {signoff.endpoint} {status} "
                      f"in the folder")
        rows.append(label + ["figure", "path_slack", "", "", "", "", "", shown(signoff.slack), "", "",
                             f"miss: sign-off's path {status} in the folder"])
        return rows, misses
    figure("path_slack", signoff.slack, folder.slack, True)
    for kind, theirs, ours in (
            ("launch_latency", latency(signoff, "launch"), latency(folder, "launch")),
            ("capture_latency", latency(signoff, "capture"), latency(folder, "capture")),
            ("arrival", row_time(signoff, "arrival"), row_time(folder, "arrival")),
            ("required", row_time(signoff, "required"), row_time(folder, "required"))):
        if theirs is not None or ours is not None:
            figure(kind, theirs, ours, False)

    if (signoff.startpoint, signoff.endpoint) != (folder.startpoint, folder.endpoint):
        misses.append(f"{side}: sign-off's path runs {signoff.startpoint} to {signoff.endpoint}, "
                      f"the folder's {folder.startpoint} to {folder.endpoint}")
        rows.append(label + ["figure", "endpoints", f"{signoff.startpoint} {signoff.endpoint}", "", "", "", "",
                             "", "", "", "miss"])

    # Stages are paired by name. A clock path may take another branch, since sign-off picks
    # the reference register of a port delay afresh; the data path must be the same.
    matcher = difflib.SequenceMatcher(None, signoff.key(), folder.key(), autojunk=False)
    for operation, first, last, other_first, other_last in matcher.get_opcodes():
        if operation == "equal":
            pairs = zip(signoff.rows[first:last], folder.rows[other_first:other_last])
        else:
            pairs = [(row, None) for row in signoff.rows[first:last]] + \
                    [(None, row) for row in folder.rows[other_first:other_last]]
        for theirs, ours in pairs:
            row = theirs or ours
            if row["kind"] == "slack":
                continue
            status = "match"
            if theirs is None or ours is None:
                status = "only in the folder" if theirs is None else "only in sign-off"
                if row["section"] in ("data", "check"):
                    misses.append(f"{side}: {row['section']} {row['kind']} {row['name']} {row['edge']} {status}")
                    status = f"miss: {status}"
            delay_change = difference(theirs and theirs["delay"], ours and ours["delay"])
            time_change = difference(theirs and theirs["time"], ours and ours["time"])
            change = delay_change or time_change
            if status == "match" and change and abs(float(change)) > STAGE_TOLERANCE:
                status = "differs"
            rows.append(label + [row["section"], row["kind"], row["name"], row["edge"],
                                 shown(theirs and theirs["delay"]), shown(ours and ours["delay"]), delay_change,
                                 shown(theirs and theirs["time"]), shown(ours and ours["time"]), time_change,
                                 status])
    return rows, misses


def stage_differences(rows):
    stages = [row for row in rows if row[4] != "figure" and row[14] == "differs" and row[10]]
    return sorted(stages, key=lambda row: -abs(float(row[10])))


def compare(args):
    timing = pathlib.Path(args.signoff)
    worst = signoff_worst_slacks(timing / "sta.tsv")
    rows = []
    misses = []
    notes = []
    for side, delay in SIDES.items():
        signoff, warnings = signoff_worst_path(timing / f"{side}.rpt")
        notes += [f"sign-off's {side}.rpt: {warning}" for warning in warnings]
        if abs(signoff.slack - worst[delay]) > 0.05 + 1e-6:
            raise Miss(f"{timing / f'{side}.rpt'}: its worst path has {signoff.slack:.1f} ps, sign-off's table "
                       f"{worst[delay]:.3f} ps, so the report does not hold the worst path")
        folder = read_folder_path(getattr(args, side))
        side_rows, side_misses = compare_side(args, side, signoff, worst[delay], folder)
        rows += side_rows
        misses += side_misses

    out = pathlib.Path(args.out)
    with out.open("w") as table:
        table.write(f"# Generated by scripts/compare_signoff_timing.py from sign-off's "
                    f"{'/'.join(timing.resolve().parts[-4:])} and "
                    f"{pathlib.Path(args.setup).name}, {pathlib.Path(args.hold).name} (folder); ps\n")
        for note in notes:
            table.write(f"# {note}\n")
        table.write("\t".join(COMPARE_COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    for side in SIDES:
        figures = {row[5]: row for row in rows if row[3] == side and row[4] == "figure"}
        worst_row, path_row = figures["worst_slack"], figures["path_slack"]
        differing = stage_differences([row for row in rows if row[3] == side])
        print(f"{args.level} {args.mode} {args.corner} {side}: worst sign-off {worst_row[11]} folder "
              f"{worst_row[12]} ({worst_row[13]}), path sign-off {path_row[11]} folder {path_row[12]} "
              f"({path_row[13]}) ps, {len(differing)} stages differ")
        for row in differing[:8]:
            print(f"  {row[4]} {row[6]} {row[7]}: delay {row[8]} -> {row[9]} ({row[10]}) ps")
        for section in ("launch", "capture"):
            alone = [row for row in rows if row[3] == side and row[4] == section and row[14].startswith("only")]
            if alone:
                print(f"  {section} clock takes another branch: {len(alone)} stages on one side only, "
                      f"ending at {alone[-1][6]}")
    for miss in misses:
        print(f"  miss: {miss}")
    return 1 if misses else 0


def column(value, width, sign=""):
    return format(float(value), f">{sign}{width}.2f") if value else format("-", f">{width}")


def known_misses(entries):
    """--known LEVEL:MODE:REASON entries: misses that are listed with their cause."""
    known = {}
    for entry in entries:
        parts = entry.split(":", 2)
        if len(parts) != 3 or not all(part.strip() for part in parts):
            raise Miss(f"--known '{entry}' is not LEVEL:MODE:REASON")
        known[(parts[0], parts[1])] = parts[2].strip()
    return known


def summary(args):
    lines = []
    details = []
    total = 0
    known = known_misses(args.known)
    seen_known = set()
    missing_known = set()
    for path in args.reports:
        text = read_text(path)
        table = [line.split("\t") for line in text.splitlines() if line and not line.startswith("#")]
        if not table or table[0] != COMPARE_COLUMNS:
            raise Miss(f"{path} has no header {COMPARE_COLUMNS}")
        rows = table[1:]
        if any(len(row) != len(COMPARE_COLUMNS) for row in rows):
            raise Miss(f"{path}: unparsed line")
        for side in SIDES:
            side_rows = [row for row in rows if row[3] == side]
            figures = {row[5]: row for row in side_rows if row[4] == "figure"}
            if "worst_slack" not in figures or "path_slack" not in figures:
                raise Miss(f"{path} has no {side} slack")
            level, mode, corner = side_rows[0][:3]
            worst_row, path_row = figures["worst_slack"], figures["path_slack"]
            differing = stage_differences(side_rows)
            failed = [row for row in side_rows if row[14].startswith("miss")]
            if (level, mode) in known:
                # A listed miss stays listed only while it misses; once no side of it misses, the list
                # is stale (counted below).
                seen_known.add((level, mode))
                if failed:
                    missing_known.add((level, mode))
                status = "listed miss" if failed else "match (listed)"
            else:
                total += len(failed)
                status = "miss" if failed else "match"
            figures_shown = [column(value, width, sign) for row in (worst_row, path_row)
                             for value, width, sign in zip(row[11:14], (8, 8, 7), ("", "", "+"))]
            lines.append(f"{level:<14} {mode:<6} {corner:<6} {side:<6} {' '.join(figures_shown)} "
                         f"{len(differing):>6}  {status}")
            if failed:
                shifts = [f"{row[5].replace('_', ' ')} {row[13]}" for row in side_rows
                          if row[4] == "figure" and row[5] not in ("worst_slack", "path_slack") and row[13]]
                branches = [section for section in ("launch", "capture")
                            if any(row[4] == section and row[14].startswith("only") for row in side_rows)]
                said = [f"{', '.join(shifts)} ps"] if shifts else []
                said += [f"the {section} clock takes another branch" for section in branches]
                said += [row[14][len("miss: "):] for row in failed if row[14].startswith("miss: ")]
                details.append(f"{level} {mode} {corner} {side}: {'; '.join(said)}")
                for row in differing[:6]:
                    details.append(f"  {row[4]:<8} {row[6]} {row[7]} delay {row[8]} -> {row[9]} ({row[10]}) ps")

    for key in sorted(set(known) - seen_known):
        total += 1
        details.append(f"{key[0]} {key[1]}: listed as a miss, but no comparison of it was read")
    for key in sorted(seen_known - missing_known):
        total += 1
        details.append(f"{key[0]} {key[1]}: listed as a miss, but every figure of it matches")
    for key, reason in sorted(known.items()):
        details.append(f"listed miss, {key[0]} {key[1]}: {reason}")

    spef_lines = []
    for path in args.spef:
        text = read_text(path).splitlines()
        verdict = [line for line in text if line.startswith("verdict: ")]
        if len(verdict) != 1:
            raise Miss(f"{path} has no verdict")
        spef_lines.append(verdict[0][len("verdict: "):])
        if not verdict[0].endswith(" equal"):
            total += 1

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/compare_signoff_timing.py from {len(args.reports)} comparisons and "
                  f"{len(args.spef)} parasitics checks of {args.build}\n")
        out.write("Sign-off's worst setup and hold slack against the folder's own session, and sign-off's worst\n")
        out.write(f"path timed on the folder, each within {args.tolerance} ps; a stage differs above "
                  f"{STAGE_TOLERANCE} ps (ps).\n\n")
        out.write(f"{'level':<14} {'mode':<6} {'corner':<6} {'side':<6} {'signoff':>8} {'folder':>8} {'diff':>7} "
                  f"{'path':>8} {'folder':>8} {'diff':>7} {'stages':>6}  status\n")
        out.write("\n".join(lines) + "\n\n")
        if details:
            out.write("\n".join(details) + "\n\n")
        out.write("Parasitics:\n" + "\n".join(f"  {line}" for line in spef_lines) + "\n\n")
        verdict = "every figure matches" if total == 0 else f"{total} figures miss"
        out.write(f"{args.build}: {verdict}\n")
    print(pathlib.Path(args.out).read_text(), end="")
    return 1 if total else 0


def spef_lines(path):
    """Lines of a SPEF, without its *DATE line."""
    with open(path, "rb") as spef:
        for number, line in enumerate(spef, 1):
            if not line.startswith(b"*DATE"):
                yield number, line.rstrip(b"\r\n")


def spef_difference(first, second):
    """The first line at which two SPEF files differ apart from *DATE, or None."""
    for theirs, ours in itertools.zip_longest(spef_lines(first), spef_lines(second)):
        if theirs is None or ours is None or theirs[1] != ours[1]:
            where = theirs or ours
            return (f"line {where[0]}: {theirs[1].decode(errors='replace')[:120] if theirs else 'end of file'} | "
                    f"{ours[1].decode(errors='replace')[:120] if ours else 'end of file'}")
    return None


def spef(args):
    parasitics = pathlib.Path(args.parasitics)
    files = {corner: parasitics / f"{corner}.spef" for corner in ("SS", "TT", "FF")}
    files["folder"] = pathlib.Path(args.folder_spef)
    for name, path in files.items():
        if not path.is_file():
            raise Miss(f"{path} is missing")

    lines = [f"# Generated by scripts/compare_signoff_timing.py: {args.level}'s SPEF in the folder against "
             f"sign-off's parasitics of {args.configuration}, each apart from its *DATE line"]
    failed = False
    for corner in ("TT", "FF"):
        found = spef_difference(files["SS"], files[corner])
        if found:
            failed = True
            lines.append(f"sign-off's SS.spef and {corner}.spef differ at {found}; the folder would need one "
                         f"SPEF per corner")
        else:
            lines.append(f"sign-off's SS.spef and {corner}.spef are equal")
    found = spef_difference(files["SS"], files["folder"])
    if found:
        failed = True
        lines.append(f"{files['folder'].name} differs from sign-off's SS.spef at {found}")
    else:
        lines.append(f"{files['folder'].name} equals sign-off's SS.spef")
    verdict = "differ" if failed else "equal"
    lines.append(f"verdict: {args.level} ({args.configuration}) SPEF {verdict}")

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest slack difference in ps")
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("compare", help="one level, mode and corner")
    one.add_argument("--level", required=True)
    one.add_argument("--mode", required=True)
    one.add_argument("--corner", required=True)
    one.add_argument("--signoff", required=True, help="sign-off's timing folder of the mode and corner")
    one.add_argument("--setup", required=True, help="folder session TSV of the setup path")
    one.add_argument("--hold", required=True, help="folder session TSV of the hold path")
    one.add_argument("--out", required=True)

    every = commands.add_parser("summary", help="every comparison of a build")
    every.add_argument("--build", required=True)
    every.add_argument("--out", required=True)
    every.add_argument("--spef", nargs="*", default=[], help="parasitics checks")
    every.add_argument("--known", action="append", default=[],
                       help="LEVEL:MODE:REASON, a miss listed with its cause; it fails once it matches")
    every.add_argument("reports", nargs="+")

    parasitics = commands.add_parser("spef", help="the folder's SPEF of a level against sign-off's")
    parasitics.add_argument("--level", required=True)
    parasitics.add_argument("--configuration", required=True)
    parasitics.add_argument("--folder-spef", required=True)
    parasitics.add_argument("--parasitics", required=True, help="sign-off's parasitics folder")
    parasitics.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        return {"compare": compare, "summary": summary, "spef": spef}[args.command](args)
    except Miss as miss:
        print(f"signoff comparison: {miss}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
