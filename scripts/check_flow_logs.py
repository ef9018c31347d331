#!/usr/bin/env python3
"""Reads the partition layout logs for the flow's own checks: constraints read without warnings, a legal
placement, every endpoint constrained and every supply pin connected."""

import argparse
import pathlib
import re
import sys

STAGES = ("floorplan", "grid", "pins", "scan_swap", "global_place", "spares", "stitch", "place")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)")
PLACEMENT = re.compile(r"\[(WARNING|ERROR) DPL-\d+\] .*(check failed|[Oo]verlap|outside|illegal|not legal)")
SUPPLY_CONNECTED = re.compile(r"\[INFO PSM-\d+\] All shapes on net (\S+) are connected")
SUPPLY_FAULT = re.compile(r"\[(WARNING|ERROR) PSM-\d+\]")
UNCONSTRAINED = re.compile(r"There (is|are) (\d+) unconstrained endpoints?")
SUPPLIES = ("VDD", "VSS")

# Lines that the stages print when their checks pass (flow/common/checks.tcl)
READ_CLEAN = re.compile(r"^check: \S+( \S+)* read with no warning")
MACROS_CLEAN = re.compile(r"^check: \d+ macros inside the core")
CONSTRAINED = re.compile(r"^check: no unconstrained endpoint")
SUPPLY_PINS = re.compile(r"^check: \d+ supply pins on VDD and VSS")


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

    def found(pattern, stage):
        return any(pattern.search(line) for line in lines.get(stage, []))

    missing = [stage for stage in STAGES if not (logs / f"{stage}.log").exists()]
    check(not missing, "stage logs", f"{len(STAGES) - len(missing)} of {len(STAGES)} in {logs}"
          + (f", missing {', '.join(missing)}" if missing else ""))
    lines = {stage: (logs / f"{stage}.log").read_text(errors="replace").splitlines()
             for stage in STAGES if stage not in missing}

    unmatched = [f"{stage}: {line.strip()}" for stage, text in lines.items() for line in text if UNMATCHED.search(line)]
    unread = [stage for stage in lines if not found(READ_CLEAN, stage)]
    check(not unmatched and not unread, "constraints",
          f"{len(unmatched)} match nothing, first {unmatched[0]}" if unmatched
          else f"no strict reading in {', '.join(unread)}" if unread
          else "read with no warning in every stage")

    placement = [line.strip() for line in lines.get("place", []) if PLACEMENT.search(line)]
    check(not placement and found(MACROS_CLEAN, "place"), "placement",
          placement[0] if placement else "legal, macros inside the core and on the grid" if found(MACROS_CLEAN, "place")
          else "no macro check in the place stage")

    grid = lines.get("grid", [])
    connected = {match.group(1) for line in grid for match in [SUPPLY_CONNECTED.search(line)] if match}
    faults = [line.strip() for line in grid if SUPPLY_FAULT.search(line)]
    pins = found(SUPPLY_PINS, "place")
    check(set(SUPPLIES) <= connected and not faults and pins, "supply",
          faults[0] if faults
          else f"no connectivity report for {', '.join(sorted(set(SUPPLIES) - connected))}" if not set(SUPPLIES) <= connected
          else "no supply pin check in the place stage" if not pins
          else f"{', '.join(SUPPLIES)} grids connected, every supply pin on them after placement")

    reports = [int(match.group(2)) for text in lines.values() for line in text
               for match in [UNCONSTRAINED.search(line)] if match]
    constrained = found(CONSTRAINED, "place")
    check(not any(reports) and constrained, "unconstrained",
          f"{sum(reports)} unconstrained endpoints reported" if any(reports)
          else "none in the place stage" if constrained else "no endpoint check in the place stage")

    print(f"flow logs: {'no fault found' if not failures else f'{failures} faults'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
