#!/usr/bin/env python3
"""Power note of a level for the hand-off: power at the full workload and static IR drop from the level's
sign-off report, and the supply pins of its abstract."""

import argparse
import hashlib
import json
import math
import pathlib
import re
import sys

TOTAL_ITEM = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$")
DROP_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
SUPPLY_NOTE = re.compile(r"(\w+) over its (\d+) pin shapes on (\w+)")
RAIL_LOG = {
    "supply_v": re.compile(r"^Supply voltage\s*:\s*(\S+) V"),
    "worst_v": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V"),
    "power_w": re.compile(r"^Total power\s*:\s*(\S+) W"),
}
POWER_GROUPS = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw"), ("pads", "pad_power_mw")]
MACROS = {"ess_partition": "the eight SRAM banks", "ess_top": "the eight partitions, each at its own sign-off figure"}
SRAM_MASTERS = {"fakeram7_128x64"}
PARTITION_MASTER = "ess_partition"
# The macro group must equal what its instances sum to in the same report
MACRO_TOLERANCE = 0.01
# The rail logs print three significant figures
LOG_TOLERANCE = 0.006


class NoteError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise NoteError(f"the report gives no {name} figure")
    return float(value)


def check_of(report, name):
    entry = report.get("checks", {}).get(name)
    if not isinstance(entry, dict) or not isinstance(entry.get("items"), list):
        raise NoteError(f"the report has no {name} check")
    if entry.get("status") != "pass":
        raise NoteError(f"the report's {name} check is {entry.get('status')}, not pass")
    return entry


def item_text(entry, name, check):
    for item in entry["items"]:
        if isinstance(item, dict) and item.get("name") == name and isinstance(item.get("text"), str):
            return item["text"]
    raise NoteError(f"the {check} check has no {name} item")


def read_rail_log(path):
    values = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise NoteError(f"rail log {path.name}: {error.strerror}") from None
    for line in lines:
        for key, pattern in RAIL_LOG.items():
            match = pattern.match(line.strip())
            if match and key not in values:
                try:
                    values[key] = float(match.group(1))
                except ValueError:
                    raise NoteError(f"{path.name}: cannot read '{line.strip()}'") from None
    missing = sorted(set(RAIL_LOG) - set(values))
    if missing:
        raise NoteError(f"{path.name} gives no {', '.join(missing)}")
    return values


def read_supply_pins(path, level):
    """Supply pins of the level's macro in an abstract: use, direction, layers and shape count of each."""
    pins = {}
    macro = None
    pin = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
        elif macro != level:
            continue
        elif words[0] == "PIN" and len(words) > 1:
            pin = {"name": words[1], "use": None, "direction": None, "layers": set(), "shapes": 0}
        elif pin is None:
            if words[:2] == ["END", level]:
                macro = None
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "LAYER":
            pin["layers"].add(words[1])
        elif words[0] in ("RECT", "POLYGON"):
            pin["shapes"] += 1
        elif words[:2] == ["END", pin["name"]]:
            if pin["use"] in ("POWER", "GROUND"):
                pins[pin["name"]] = pin
            pin = None
    if not pins:
        raise NoteError(f"{pathlib.Path(path).name} has no supply pin of {level}")
    for name, entry in pins.items():
        if not entry["shapes"] or not entry["layers"]:
            raise NoteError(f"{pathlib.Path(path).name}: supply pin {name} has no shape")
    return pins


def read_instances(folder):
    """Rows of the power check's instance table (power/instances.tsv): instance, cell and total in W."""
    path = folder / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise NoteError(f"power/instances.tsv: {error.strerror}") from None
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise NoteError("power/instances.tsv does not open with its header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        try:
            if len(words) != 6:
                raise ValueError
            rows.append((words[0], words[1], float(words[5])))
        except ValueError:
            raise NoteError(f"power/instances.tsv line {number}: cannot read '{line}'") from None
    return rows


def macro_sum(arguments, folder, group_mw):
    """The macro group against its instances: the SRAM banks' own rows in a partition's report, and in a
    top's report each partition at the power of the partition's own sign-off report."""
    rows = read_instances(folder)
    if arguments.level == "ess_partition":
        members = [(name, total * 1000) for name, cell, total in rows if cell in SRAM_MASTERS]
        source = "the SRAM instances of the same report's instance table"
    else:
        if not arguments.partition_report:
            raise NoteError("the top's macro group needs the partition's sign-off report (--partition-report)")
        partition = json.loads((pathlib.Path(arguments.partition_report) / "report.json").read_text())
        if partition.get("top") != PARTITION_MASTER:
            raise NoteError(f"--partition-report is of {partition.get('top')}, not of {PARTITION_MASTER}")
        each = figure(partition, "power_mw")
        members = [(name, each) for name, cell, total in rows if cell == PARTITION_MASTER]
        source = f"the partition instances of the instance table, each at {each:.3f} mW ({partition.get('name')}/report.json)"
    if not members:
        raise NoteError("the instance table holds no macro instance")
    summed = sum(value for _, value in members)
    if abs(group_mw - summed) > MACRO_TOLERANCE * summed:
        raise NoteError(f"the macro group holds {group_mw:.3f} mW, its {len(members)} instances sum to {summed:.3f} mW "
                        f"({source}); they differ by more than {MACRO_TOLERANCE:.0%}")
    return {"count": len(members), "summed": summed, "source": source}


def gather(arguments):
    folder = pathlib.Path(arguments.report)
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        raise NoteError(f"no sign-off report {arguments.configuration}/report.json ({error.strerror})") from None
    except json.JSONDecodeError as error:
        raise NoteError(f"{arguments.configuration}/report.json is not JSON: {error}") from None
    if not isinstance(report, dict):
        raise NoteError(f"{arguments.configuration}/report.json holds no report")
    if report.get("name") != arguments.configuration or report.get("top") != arguments.level:
        raise NoteError(f"the report is of {report.get('name')} ({report.get('top')}), not of "
                        f"{arguments.configuration} ({arguments.level})")

    # Layout of the run
    layouts = {key: value for key, value in report.get("inputs", {}).items() if key.endswith("/final.def")}
    if len(layouts) != 1:
        raise NoteError(f"the report names {len(layouts)} routed DEFs among its inputs, not one")
    (layout, layout_sha), = layouts.items()
    shipped_sha = sha256(arguments.def_file)
    if layout_sha != shipped_sha:
        raise NoteError(f"the sign-off run read {layout} ({layout_sha[:12]}), which is not the shipped DEF "
                        f"({shipped_sha[:12]})")

    # Power
    power = check_of(report, "power")
    total = figure(report, "power_mw")
    text = item_text(power, "total", "power")
    match = TOTAL_ITEM.match(text)
    if not match:
        raise NoteError(f"cannot read the power total '{text}'")
    if abs(float(match.group(1)) - total) > 0.005 * total:
        raise NoteError(f"the power total reads {match.group(1)} mW, the figure {total:.3f} mW")
    run = {"test": match.group(2), "mode": match.group(3), "corner": match.group(4)}
    groups = [(label, figure(report, key)) for label, key in POWER_GROUPS]

    # Static IR drop, rail by rail
    drop = check_of(report, "ir")
    supplies = {}
    for note in drop.get("notes", []):
        for name, count, layer in SUPPLY_NOTE.findall(note if isinstance(note, str) else ""):
            supplies[name] = (int(count), layer)
    rails = []
    for item in drop["items"]:
        name = item.get("name", "") if isinstance(item, dict) else ""
        if not name.startswith("drop/"):
            continue
        net = name.split("/", 1)[1]
        match = DROP_ITEM.match(item.get("text", ""))
        if not match:
            raise NoteError(f"cannot read the drop of {net}: '{item.get('text')}'")
        log = read_rail_log(folder / "ir" / f"{net}.log")
        millivolts = float(match.group(3))
        if abs(log["worst_v"] * 1000 - millivolts) > LOG_TOLERANCE * max(millivolts, 1.0):
            raise NoteError(f"ir/{net}.log gives {log['worst_v'] * 1000:.2f} mV, the ir check {millivolts} mV")
        if abs(log["power_w"] * 1000 - total) > LOG_TOLERANCE * total:
            raise NoteError(f"ir/{net}.log solves {log['power_w'] * 1000:.1f} mW, the power check {total:.2f} mW")
        rails.append({"net": net, "percent": float(match.group(1)), "limit": float(match.group(2)),
                      "millivolts": millivolts, "where": f"{match.group(4)} ({match.group(5)}, {match.group(6)})",
                      "supply": log["supply_v"]})
    if not rails:
        raise NoteError("the ir check gives no rail")
    worst = figure(report, "ir_drop_pct")
    worst_mv = figure(report, "ir_drop_mv")
    if abs(max(rail["percent"] for rail in rails) - worst) > 0.001:
        raise NoteError(f"ir_drop_pct is {worst}, the worst rail {max(r['percent'] for r in rails)}")

    # Supply pins of the abstract, as the IR run fed them
    pins = read_supply_pins(arguments.lef, arguments.level)
    for rail in rails:
        pin = pins.get(rail["net"])
        if pin is None:
            raise NoteError(f"the abstract has no supply pin {rail['net']}")
        fed = supplies.get(rail["net"])
        if fed is None:
            raise NoteError(f"the ir check does not say where {rail['net']} is fed")
        if fed != (pin["shapes"], ",".join(sorted(pin["layers"]))):
            raise NoteError(f"{rail['net']} was fed over {fed[0]} shapes on {fed[1]}, the abstract has "
                            f"{pin['shapes']} on {','.join(sorted(pin['layers']))}")

    macros = macro_sum(arguments, folder, dict(groups)["macros"])

    return {
        "macros": macros, "report": report, "report_sha": sha256(path), "layout": layout, "layout_sha": layout_sha, "total": total,
        "run": run, "groups": groups, "workload_ns": figure(report, "workload_ns"),
        "rails": rails, "worst": worst, "worst_mv": worst_mv, "pins": pins,
    }


def write_note(arguments, facts):
    report = facts["report"]
    level = arguments.level
    configuration = arguments.configuration
    run = facts["run"]
    lef = pathlib.Path(arguments.lef).name
    supply = facts["rails"][0]["supply"]
    verdict = f"verdict {report.get('verdict')}" + (", release run" if report.get("release") else "")
    lines = [
        f"# Generated by scripts/power_note.py from the sign-off report of {configuration} (report.json and ir/) "
        f"and {lef}",
        "",
        f"Power and static IR drop of {level}",
        "",
        f"Every figure comes from the sign-off run of configuration {configuration} "
        f"(signoff/{configuration}.toml, sign-off command {report.get('version')}, {verdict}), whose report is",
        f"{configuration}/report.json (sha256 {facts['report_sha']}).",
        f"That run read the routed layout {facts['layout']}, which is byte for byte the shipped {level}.def",
        f"(sha256 {facts['layout_sha']}).",
        "",
        "The SRAM banks (fakeram7_128x64) have a typical view only, so power and IR drop are estimates.",
        "",
        "Power at the full workload",
        "",
        f"The run {run['test']} is the testbench's sustained workload, {facts['workload_ns']:,.0f} ns of simulated "
        f"time, in mode {run['mode']} at corner {run['corner']}.",
        "It is the power check of the report (figure power_mw).",
        "",
        f"  {'group':<16}{'mW':>10}",
        f"  {'total':<16}{facts['total']:>10.3f}",
    ]
    lines += [f"  {label:<16}{value:>10.3f}" for label, value in facts["groups"]]
    lines += [
        "",
        f"The macros are {MACROS.get(level, 'the hard macros')}. Their {facts['macros']['count']} instances sum to "
        f"{facts['macros']['summed']:.3f} mW,",
        f"{facts['macros']['source']}; the macro group equals that within {MACRO_TOLERANCE:.0%}.",
        "",
        "Static IR drop",
        "",
        f"Static analysis with ideal supplies at the pins, at {supply:.2f} V, from the ir check of the report "
        f"(figures ir_drop_pct and ir_drop_mv)",
        "and the rail logs ir/<rail>.log.",
        "",
        f"  {'rail':<6}{'drop %':>9}{'mV':>8}{'limit %':>9}  worst at",
    ]
    for rail in facts["rails"]:
        lines.append(f"  {rail['net']:<6}{rail['percent']:>9.3f}{rail['millivolts']:>8.2f}{rail['limit']:>9.2f}  "
                     f"{rail['where']}")
    lines += [
        f"  {'level':<6}{facts['worst']:>9.3f}{facts['worst_mv']:>8.2f}",
        "",
        f"Supply pins of the abstract ({lef})",
        "",
        f"  {'pin':<6}{'use':<8}{'direction':<11}{'layer':<7}{'shapes':>7}",
    ]
    lines += [f"  {pin['name']:<6}{pin['use']:<8}{pin['direction'] or '-':<11}{','.join(sorted(pin['layers'])):<7}"
              f"{pin['shapes']:>7}" for pin in facts["pins"].values()]
    lines += ["", "The IR run fed each rail over these same shapes."]
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["ess_partition", "ess_top"])
    parser.add_argument("--configuration", required=True, help="sign-off configuration of the level and build")
    parser.add_argument("--report", required=True, help="sign-off report folder of the configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF shipped with the note")
    parser.add_argument("--lef", required=True, help="abstract shipped with the note")
    parser.add_argument("--partition-report", help="sign-off report folder of the build's partition (top only)")
    parser.add_argument("--out", required=True, help="note to write")
    arguments = parser.parse_args()

    try:
        facts = gather(arguments)
    except (NoteError, OSError, json.JSONDecodeError) as error:
        print(f"power note of {arguments.level} ({arguments.configuration}): FAIL, {error}")
        return 1
    write_note(arguments, facts)
    rails = ", ".join(f"{rail['net']} {rail['percent']:.3f}%" for rail in facts["rails"])
    print(f"power note of {arguments.level} ({arguments.configuration}): {facts['total']:.2f} mW, IR drop {rails}, "
          f"{len(facts['pins'])} supply pins; written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
