"""Writes the guide of one hand-off folder from its files and the reports in its checks/ folder."""

import argparse
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
CASES = ("func", "shift", "scan_enable")
LEVELS = ("ess_partition", "ess_top")


class GuideError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise GuideError(f"{path} is missing")
    return path.read_text()


def summary_rows(text, name, width):
    """Rows of a summary table: level, case, corner and the rest, each line split on blanks."""
    rows = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= width and words[0] in LEVELS and words[1] in CASES and words[2].upper() in CORNERS:
            rows[(words[0], words[1], words[2].upper())] = words[3:]
    missing = [key for key in ((level, case, corner) for level in LEVELS for case in CASES for corner in CORNERS)
               if key not in rows]
    if missing:
        raise GuideError(f"{name} has no row for {' '.join(missing[0])} ({len(missing)} missing)")
    return rows


def power_figures(text, name):
    total = re.search(r"^\s+total\s+([0-9.]+)$", text, re.M)
    drops = re.findall(r"^\s+(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", text, re.M)
    run = re.search(r"sign-off run of configuration (\S+)", text)
    if not total or len(drops) != 2 or not run:
        raise GuideError(f"{name}: power, IR drop of both rails or the run not found")
    return float(total.group(1)), {rail: float(drop) for rail, drop, _, _ in drops}, run.group(1)


def die(lef, macro):
    match = re.search(rf"MACRO {macro}\b.*?\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef, re.S)
    if not match:
        raise GuideError(f"{macro}.lef has no SIZE")
    return match.group(1), match.group(2)


def liberty_names(platform, corner):
    names = sorted(path.name for flavour in ("LVT", "SLVT")
                   for path in (platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{flavour}_{corner}_nldm_2*.lib*"))
    if len(names) < 2:
        raise GuideError(f"no kit Liberty of corner {corner} in {platform}")
    return names


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


SIGNOFF_ROW = re.compile(r"^(ess_partition|ess_top)\s+(func|shift)\s+(SS|FF)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+(\S+)\s+"
                         r"\S+\s+\S+\s+\S+\s+\d+\s+(.+)$")


def signoff_rows(text):
    """The folder against sign-off's own report: (level, mode, corner) -> side -> figures and status."""
    rows = {}
    for line in text.splitlines():
        match = SIGNOFF_ROW.match(line)
        if match:
            level, mode, corner, side, theirs, ours, difference, status = match.groups()
            rows.setdefault((level, mode, corner), {})[side] = (theirs, ours, difference, status.strip())
    listed = re.findall(r"^listed miss, (\S+) (\S+): (.+)$", text, re.M)
    verdict = re.search(r"^\S+: (every figure matches|\d+ figures miss)$", text, re.M)
    if len(rows) != len(LEVELS) * 2 * 2 or any(len(sides) != 2 for sides in rows.values()) or not verdict:
        raise GuideError("signoff_summary.txt does not give both sides of every level, mode and corner")
    return {"rows": rows, "listed": listed, "verdict": verdict.group(1)}


def guide(folder, name, grade, outline, platform, commit):
    checks = folder / "checks"
    constraints = summary_rows(read(checks / "constraints" / "constraints_summary.txt"), "constraints_summary.txt", 7)
    models_text = read(checks / "models" / "models_summary.txt")
    models = summary_rows(models_text, "models_summary.txt", 6)
    models_listed = re.findall(r"^(ess_\w+)\s+(\w+)\s+(\w+)\s.*; listed: (\d+) figures up to ([-+0-9.]+) ps \((\w+): (\S+),",
                               models_text, re.M)
    scan = read(checks / "scan" / "scan_summary.txt")
    spares = read(checks / "spares" / "spares_summary.txt")
    notes = read(checks / "models" / "model_notes.txt")
    signoff = signoff_rows(read(checks / "signoff" / "signoff_summary.txt"))
    power = {level: power_figures(read(folder / level / f"{level}_power.txt"), f"{level}_power.txt")
             for level in LEVELS}
    sizes = {level: die(read(folder / level / f"{level}.lef"), level) for level in LEVELS}
    scan_lines = {level: re.search(rf"^{level}: (PASS|FAIL), (\d+) chains, (\d+) flops", scan, re.M) for level in LEVELS}
    if not all(scan_lines.values()):
        raise GuideError("scan_summary.txt has no result line for each level")
    spare_counts = {level: re.search(rf"^{level} spare list: (PASS|FAIL)", spares, re.M) for level in LEVELS}
    if not all(spare_counts.values()):
        raise GuideError("spares_summary.txt has no result line for each level")
    period = {"900": "1,111", "1200": "833"}[grade]
    wait = {"900": "2,222", "1200": "1,666"}[grade]

    title = f"Bugaboo-ESS hand-off, {name}"
    text = [title, "=" * len(title), ""]
    text += [
        f"This folder holds ``ess_top`` ({sizes['ess_top'][0]} x {sizes['ess_top'][1]} um) and the partition",
        f"``ess_partition`` ({sizes['ess_partition'][0]} x {sizes['ess_partition'][1]} um) that it instantiates eight",
        f"times, at {'1.2 GHz' if grade == '1200' else '900 MHz'} in the {outline} outline, as built from commit {commit}.",
        "With the ASAP7 kit's Liberty and the SRAM's (``fakeram7_128x64.lib``), a timer reads",
        "everything here and nothing else. Each file names what wrote it in its first line.",
        "",
        "Files",
        "-----",
        "",
        "Each level has the same set, named after the level (``ess_partition`` or ``ess_top``).",
        "",
    ]
    text.append(table(["file", "holds"], [
        ["LEVEL.v", "routed netlist (the top's holds the partitions as instances)"],
        ["LEVEL.spef", "extracted parasitics with the kit's via resistances, the file that sign-off timed; one for every corner"],
        ["LEVEL.def", "routed layout, from which a metal-only fix starts"],
        ["LEVEL.gds", "layout (the SRAM as an empty cell, the top with the partition's GDS as instances)"],
        ["LEVEL.lef", "abstract"],
        ["constraints/LEVEL_CASE_CORNER.sdc", "stand-alone constraints of one timing case and corner"],
        ["LEVEL_CORNER.lib", "functional model (func and scan_enable cases), corner ss, tt or ff"],
        ["LEVEL_shift_CORNER.lib", "shift model"],
        ["LEVEL_scan.txt", "scan chains: ports, clock, edge, length, parity and flops in order"],
        ["LEVEL_spares.tsv", "spare cells: type, place, island, clock and tie nets"],
        ["LEVEL_power.txt", "power at the full workload, static IR drop and the supply pins"],
        ["checks/", "the comparisons and checks that each view was held to"],
        ["budget/, flat/", "the partition's port budget and the flat timing of every port in all eight places, with the registers that the top's own ports count from (reference_*.tsv)"],
    ]))
    text += [
        "",
        "Every view of ``ess_top`` that times through a partition was made and checked with the",
        "partition's model of the same corner from ``ess_partition/``:",
        "",
    ]
    text.append(table(["view of ess_top", "partition model"], [
        ["constraints/ess_top_func_CORNER.sdc, ess_top_scan_enable_CORNER.sdc", "ess_partition_CORNER.lib"],
        ["constraints/ess_top_shift_CORNER.sdc", "ess_partition_shift_CORNER.lib"],
        ["ess_top_CORNER.lib", "ess_partition_CORNER.lib"],
        ["ess_top_shift_CORNER.lib", "ess_partition_shift_CORNER.lib"],
        ["the top's sign-off, in both of its modes", "ess_partition_CORNER.lib"],
    ]))
    text += [
        "",
        "Timing a level",
        "--------------",
        "",
        "A timer session reads one corner alone, since a timing view or a reference register of one",
        "corner must not meet the delays of another. In this order:",
        "",
        "1. The kit's LVT and SLVT Liberty of the corner and ``fakeram7_128x64.lib``. The SRAM has",
        "   a typical view only, which every corner reads and the constraint files derate by 10%.",
        "2. For ``ess_top``, the partition's model of the same corner from ``ess_partition/``: the",
        "   functional model in the func and scan_enable cases, the shift model in the shift case.",
        "3. The netlist, linked as the level's name.",
        "4. The SPEF.",
        "5. One constraint file, ``constraints/LEVEL_CASE_CORNER.sdc``. It sets every clock",
        "   propagated, and each port delay counts from the register that the block's own sign-off",
        "   took as its clock's mean arrival in that corner (``-reference_pin``).",
        "",
        "The kit's Liberty files, by corner:",
        "",
    ]
    for corner in CORNERS:
        text.append(f"* {corner}: " + ", ".join(f"``{name}``" for name in liberty_names(platform, corner)))
    text += [
        "",
        "A session of the top in the shift case at SS, for example, reads the SS Liberty, then",
        "``ess_partition/ess_partition_shift_ss.lib``, ``ess_top/ess_top.v`` (link ``ess_top``),",
        "``ess_top/ess_top.spef`` and ``ess_top/constraints/ess_top_shift_ss.sdc``.",
        "",
        "Timing cases",
        "------------",
        "",
    ]
    text.append(table(["case", "scan_en", "test_mode", "what it times"], [
        ["func", "0", "0", "functional operation, with the top's crossings and reset bounds"],
        ["shift", "1", "1", "scan shift at 10 ns, the tester driving the resets through the bypass"],
        ["scan_enable", "changes", "0", "scan_en between shift and capture into every enable tree"],
    ]))
    text += [
        "",
        "What the chip applies",
        "---------------------",
        "",
        "* The top's ``rst_core_n`` and ``rst_fabric_n`` are asserted asynchronously and released in",
        "  any order. Inside the block their way to the synchronizers is bound to one core period",
        f"  ({period} ps) with no hold check, which the top's files hold. Each must stay low for at",
        "  least 40 ns and for at least 36 ``clk_core`` and 18 ``clk_fabric`` cycles of running clock",
        "  (interface specification, section \"Resets\"). The top's models hold no clocked check at",
        "  these pins, and keep the delay arcs from ``rst_core_n`` through the gates beside the pins to",
        "  ``payload_ready`` and ``fec_valid``. The partition's ``rst_core_n`` is a synchronous input,",
        "  timed at its port budget like any other.",
        "* ``scan_en`` changes no sooner than one cycle of each clock after the last active edge of the",
        "  phase that it ends, and then stays stable for two cycles of each clock before the first edge",
        f"  of the next ({wait} ps of ``clk_core``, 4,444 ps of ``clk_fabric`` at the functional periods).",
        "  The top's scan_enable files state this as a two-cycle multicycle from ``scan_en`` with no hold",
        "  check. A model's ``scan_en`` arcs are single-cycle, so a session that times the top by its",
        "  model applies the same multicycle.",
        "* The exceptions that a Liberty cell cannot hold, per level and case, as the model",
        "  comparison read them from the constraints:",
        "",
    ]
    text += ["  " + line if line else "" for line in notes.splitlines() if not line.startswith("#")]
    text += [
        "",
        "How each view was held",
        "----------------------",
        "",
        "Every figure below comes from the build that wrote this folder (``make handoff``), and the",
        "reports in ``checks/`` hold every port.",
        "",
        "Stand-alone constraints. A session of the checkout (routed netlist, this SPEF, the checkout's",
        "constraints) against a session in an empty folder that reads only this folder and the",
        "kit's Liberty: worst setup and hold at every port, the port delays with their reference pins,",
        "and the worst internal setup and hold, each held to 1 ps. Largest difference in ps:",
        "",
    ]
    rows = []
    for level in LEVELS:
        for case in CASES:
            rows.append([level, case] + [constraints[(level, case, corner)][2] for corner in CORNERS]
                        + [constraints[(level, case, "SS")][0]])
    text.append(table(["level", "case", "SS", "TT", "FF", "ports"], rows))
    text += [
        "",
        "Against sign-off. Sign-off's own worst setup and hold slack of each level, mode and corner",
        "against this folder's session of the same case and corner, and sign-off's worst path timed",
        "stage by stage on the folder, each held to 1 ps; the SPEF here is byte for byte the one that",
        "sign-off extracted, apart from its date. In ps (sign-off / folder):",
        "",
    ]
    rows = []
    for (level, mode, corner), sides in sorted(signoff["rows"].items()):
        rows.append([level, mode, corner] + [f"{sides[side][0]} / {sides[side][1]}" for side in ("setup", "hold")]
                    + [sides["setup"][3] if sides["setup"][3] == sides["hold"][3]
                       else f"{sides['setup'][3]}, {sides['hold'][3]}"])
    text.append(table(["level", "mode", "corner", "setup", "hold", "status"], rows))
    for level, mode, reason in signoff["listed"]:
        text += ["", f"Listed miss, ``{level}`` in {mode} mode: {reason}."]
    text += [
        "",
        "Timing models. Each model against the routed level timed in its own case and corner on",
        "this SPEF (the top with the partition's model of the same case and corner): setup and hold",
        "at every input, clock to output, delay arcs and insertion delays, each held to 2 ps, in",
        "three conditions: no input slew and 10 fF, the constraints' driver (``BUFx4_ASAP7_75t_L``)",
        "on every input with 10 fF, and that driver with 30 fF on every output. TT is no sign-off",
        "corner, so TT is held to a TT session of the same kind. Largest difference over the three",
        "conditions, in ps (model minus layout):",
        "",
    ]
    rows = []
    for level in LEVELS:
        for case in CASES:
            rows.append([level, case] + [models[(level, case, corner)][2] for corner in CORNERS]
                        + [models[(level, case, "SS")][0]])
    text.append(table(["level", "case", "SS", "TT", "FF", "ports"], rows))
    if models_listed:
        largest = max(models_listed, key=lambda row: abs(float(row[4])))
        levels = sorted({row[0] for row in models_listed})
        text += [
            "",
            f"Listed beyond 2 ps, in {len(models_listed)} of the comparisons of {', '.join(f'``{level}``' for level in levels)}: "
            f"{sum(int(row[3]) for row in models_listed)} figures, the largest {largest[4]} ps ({largest[5]}: ``{largest[6]}``,",
            f"{largest[1]} case, {largest[2]}). These are the top's ``scan_in`` pins under the constraints' driver: each",
            "runs up to about 100 um of wire to its first cell, which a pin's one lumped capacitance does not hold,",
            "so the model's input is slower than the layout's (its hold slack larger). Time these pins on the",
            "netlist and SPEF where that matters.",
        ]
    text += [
        "",
        "Scan. The scan shift test of the routed netlists is driven from the descriptions and checks",
        "every flop's state: "
        + ", ".join(f"``{level}`` {match.group(1)} with {match.group(2)} chains and {int(match.group(3)):,} flops"
                    for level, match in scan_lines.items()) + ".",
        "",
        "Spares and DEF. The spare check runs on the shipped DEF, and the list holds exactly the",
        "spares it counts: " + ", ".join(f"``{level}`` {match.group(1)}" for level, match in spare_counts.items()) + ".",
        "",
        "Power. From the sign-off report of each level's configuration (estimates, since the SRAM's",
        "view is typical only):",
        "",
    ]
    text.append(table(["level", "configuration", "power (mW)", "IR drop VDD (%)", "IR drop VSS (%)"], [
        [level, run, f"{total:.2f}", f"{drops['VDD']:.3f}", f"{drops['VSS']:.3f}"]
        for level, (total, drops, run) in power.items()]))
    text.append("")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the hand-off folder of one build")
    parser.add_argument("--name", required=True, help="the folder's name, e.g. grade-900")
    parser.add_argument("--grade", required=True, choices=("900", "1200"))
    parser.add_argument("--outline", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = guide(pathlib.Path(args.folder), args.name, args.grade, args.outline, pathlib.Path(args.platform),
                     args.commit)
    except GuideError as error:
        print(f"handoff guide: {error}", file=sys.stderr)
        return 1
    pathlib.Path(args.out).write_text(f".. Written by scripts/handoff_guide.py from the folder's files and checks/\n\n{text}")
    print(f"handoff guide: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
