#!/usr/bin/env python3
"""Four-state run in which no control output may be unknown after reset, on the RTL or a netlist."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from grade_settings import GradeError, read_settings, setting  # noqa: E402
from simulation import ROOT, SRAM_MODEL, cell_models, simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--netlist", help="netlist of the level (for the top, with the partition as a box)")
    parser.add_argument("--partition-netlist", default="build/partition/7_place.v",
                        help="partition netlist that fills the top's boxes")
    parser.add_argument("--out", default="build/checks/xcheck")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--grade", type=pathlib.Path, required=True,
                        help="settings of the speed grade (constraints/grade_*.sdc), for the core period")
    parser.add_argument("--outline", type=pathlib.Path,
                        help="settings of the outline, read after the grade's where the constraints read them "
                        "(constraints/outline_square.sdc)")
    arguments = parser.parse_args()

    name = f"{arguments.level} {arguments.view}"
    settings_files = [arguments.grade, arguments.outline]
    try:
        period_ns = setting(read_settings(*settings_files), "core_period", settings_files) / 1000
    except GradeError as error:
        print(f"FAIL  xcheck {name:<18} {error}")
        return 1
    design = sorted((ROOT / "rtl").glob("*.sv"))
    if arguments.view == "netlist":
        design = [pathlib.Path(arguments.netlist or "")]
        if arguments.level == "top":
            design.append(pathlib.Path(arguments.partition_netlist))
        missing = [str(path) for path in design if not path.is_file()]
        if missing:
            print(f"FAIL  xcheck {name:<18} not built: {', '.join(missing)} missing")
            return 1

    out = pathlib.Path(arguments.out)
    bench = ROOT / "scripts" / f"xcheck_{arguments.level}_tb.sv"
    files = cell_models(out / "cells") + [SRAM_MODEL, *design, bench]
    log = out / f"{arguments.level}_{arguments.view}.log"
    code, text = simulate(f"xcheck_{arguments.level}_tb", files, log, [f"+period_ns={period_ns:g}"],
                          seed=arguments.seed)

    for line in text.splitlines():
        if line.startswith("xcheck:"):
            print(f"      {line}")
    passed = code == 0 and "XCHECK PASS" in text and "XCHECK FAIL" not in text
    source = "RTL" if arguments.view == "rtl" else ", ".join(str(path) for path in design)
    print(f"{'PASS' if passed else 'FAIL'}  xcheck {name:<18} {source} at {period_ns:g} ns; log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
