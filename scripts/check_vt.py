#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or placed DEF, against the specification's limit."""

import argparse
import collections
import gzip
import pathlib
import re
import sys

SLVT_LIMIT = 0.28
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_netlist(text):
    # Instances as "MASTER name (" or "MASTER #(...) name (" at the start of a statement
    for match in re.finditer(r"(?:^|;)\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(",
                             text, re.MULTILINE | re.DOTALL):
        yield match.group(1)


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if section:
        for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.MULTILINE):
            yield match.group(1)


def count(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as source:
        text = source.read()
    masters = masters_of_def(text) if re.search(r"^DESIGN\s", text, re.MULTILINE) else masters_of_netlist(text)
    flavours = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=pathlib.Path, help="gate-level Verilog or DEF")
    arguments = parser.parse_args()

    failures = 0
    for path in arguments.files:
        if not path.exists():
            print(f"FAIL  slvt  {path}: not found")
            failures += 1
            continue
        flavours = count(path)
        cells = sum(flavours.values())
        if not cells:
            print(f"FAIL  slvt  {path}: no cells of the kit found")
            failures += 1
            continue
        share = flavours["SL"] / cells
        passed = share <= SLVT_LIMIT
        failures += not passed
        mix = ", ".join(f"{name} {flavours[key]}" for key, name in
                        (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"), ("SRAM", "SRAM")) if flavours[key])
        print(f"{'PASS' if passed else 'FAIL'}  slvt  {path}: {flavours['SL']} of {cells} cells "
              f"({100 * share:.1f}%, at most {100 * SLVT_LIMIT:.0f}%); {mix}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
