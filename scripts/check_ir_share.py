#!/usr/bin/env python3
"""Static IR drop of both levels against each level's share and the specification's limit per rail."""

import argparse
import json
import math
import pathlib
import sys

# The specification's static IR drop limit per rail, shared equally between the levels
RAIL_LIMIT_PCT = 3.0
SHARE_PCT = {"ess_partition": 1.5, "ess_top": 1.5}


def drop(path):
    """The level's worst static IR drop over its rails, from the sign-off report, or the reason it has none."""
    try:
        report = json.loads(path.read_text())
    except FileNotFoundError:
        return None, f"no report {path}"
    except json.JSONDecodeError as error:
        return None, f"{path} is not JSON: {error}"
    value = report.get("figures", {}).get("ir_drop_pct") if isinstance(report, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return None, f"{path} gives no ir_drop_pct figure"
    return float(value), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", type=pathlib.Path, required=True, help="sign-off report of ess_partition")
    parser.add_argument("--top", type=pathlib.Path, required=True, help="sign-off report of ess_top")
    arguments = parser.parse_args()

    faults = []
    drops = {}
    print(f"{'level':<16}{'drop':>8}{'share':>8}")
    for level, path in (("ess_partition", arguments.partition), ("ess_top", arguments.top)):
        value, fault = drop(path)
        if fault:
            faults.append(fault)
            print(f"{level:<16}{'-':>8}{SHARE_PCT[level]:>7.2f}%")
            continue
        drops[level] = value
        print(f"{level:<16}{value:>7.2f}%{SHARE_PCT[level]:>7.2f}%")
        if value > SHARE_PCT[level]:
            faults.append(f"{level} drops {value:.3f}%, over its {SHARE_PCT[level]}% share")

    # Each figure is the worse of the level's two rails, so their sum bounds the drop of
    # either rail from the top's supply pins to a partition's cells.
    if len(drops) == len(SHARE_PCT):
        total = sum(drops.values())
        print(f"{'sum':<16}{total:>7.2f}%{RAIL_LIMIT_PCT:>7.2f}%")
        if total > RAIL_LIMIT_PCT:
            faults.append(f"the levels drop {total:.3f}% together, over {RAIL_LIMIT_PCT}% per rail")

    if faults:
        print(f"ir share: {len(faults)} faults")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print("ir share: both levels within their shares and the rail limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
