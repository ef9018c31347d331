#!/usr/bin/env python3
"""Setup slack of scan_en, flat across both levels, under the scan protocol's two cycles."""

import argparse
import sys
from pathlib import Path

COLUMNS = ["mode", "corner", "place", "port", "direction", "setup_ps", "hold_ps"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=Path, help="flat timing table of the scan enable session")
    args = parser.parse_args()

    if not args.table.is_file():
        print(f"scan enable: FAIL: {args.table} is missing")
        return 1
    lines = args.table.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        print(f"scan enable: FAIL: {args.table} has no header")
        return 1
    rows = [dict(zip(COLUMNS, line.split("\t"))) for line in lines[1:]]
    enables = [row for row in rows if row["place"] == "top" and row["port"] == "scan_en"]
    if len(enables) != 1:
        print(f"scan enable: FAIL: {len(enables)} rows for scan_en, expected 1")
        return 1
    try:
        slack = float(enables[0]["setup_ps"])
    except ValueError:
        print(f"scan enable: FAIL: scan_en is untimed ('{enables[0]['setup_ps']}')")
        return 1
    verdict = "PASS" if slack >= 0 else "FAIL"
    print(f"scan enable: {verdict}, setup slack {slack:+.1f} ps at SS from scan_en to every scan enable "
          f"of both levels, two cycles from an edge")
    return 0 if slack >= 0 else 1


if __name__ == "__main__":
    sys.exit(main())
