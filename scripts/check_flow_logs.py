#!/usr/bin/env python3
"""Reads the partition layout logs for constraints that match nothing, illegal placement and open supplies."""

import argparse
import pathlib
import re
import sys

STAGES = ("floorplan", "grid", "pins", "scan_swap", "global_place", "stitch", "place")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)")
PLACEMENT = re.compile(r"\[(WARNING|ERROR) DPL-\d+\] .*(check failed|[Oo]verlap|outside|illegal|not legal)")
SUPPLY_CONNECTED = re.compile(r"\[INFO PSM-\d+\] All shapes on net (\S+) are connected")
SUPPLY_FAULT = re.compile(r"\[(WARNING|ERROR) PSM-\d+\]")
UNCONSTRAINED = re.compile(r"There (is|are) (\d+) unconstrained endpoints?")
SUPPLIES = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", default="build/partition/logs")
    arguments = parser.parse_args()
    logs = pathlib.Path(arguments.logs)

    failures = 0

    def check(passed, name, text):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {text}")

    missing = [stage for stage in STAGES if not (logs / f"{stage}.log").exists()]
    check(not missing, "stage logs", f"{len(STAGES) - len(missing)} of {len(STAGES)} in {logs}"
          + (f", missing {', '.join(missing)}" if missing else ""))
    lines = {stage: (logs / f"{stage}.log").read_text(errors="replace").splitlines()
             for stage in STAGES if stage not in missing}

    unmatched = [f"{stage}: {line.strip()}" for stage, text in lines.items() for line in text if UNMATCHED.search(line)]
    check(not unmatched, "constraints", "every constraint matches an object" if not unmatched
          else f"{len(unmatched)} match nothing, first {unmatched[0]}")

    placement = [line.strip() for line in lines.get("place", []) if PLACEMENT.search(line)]
    check("place" in lines and not placement, "placement",
          "legality check of cells and SRAMs passed" if not placement else placement[0])

    grid = lines.get("grid", [])
    connected = {match.group(1) for line in grid for match in [SUPPLY_CONNECTED.search(line)] if match}
    faults = [line.strip() for line in grid if SUPPLY_FAULT.search(line)]
    check(set(SUPPLIES) <= connected and not faults, "supply",
          f"{', '.join(SUPPLIES)} grids connected" if not faults and set(SUPPLIES) <= connected
          else (faults[0] if faults else f"no connectivity report for {', '.join(sorted(set(SUPPLIES) - connected))}"))

    reports = [(stage, match) for stage, text in lines.items() for line in text
               for match in [UNCONSTRAINED.search(line)] if match]
    if reports:
        count = sum(int(match.group(2)) for _, match in reports)
        check(count == 0, "unconstrained", f"{count} unconstrained endpoints reported")
    else:
        print("note  unconstrained  no stage reports unconstrained endpoints; the early sign-off check judges them")

    print(f"flow logs: {'no fault found' if not failures else f'{failures} faults'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
