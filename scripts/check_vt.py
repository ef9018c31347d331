#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, or in the routed layout that a sign-off configuration
reads, against the specification's limit."""

import argparse
import collections
import gzip
import pathlib
import re
import sys
import tomllib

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


def stage_of(path):
    """The flow stage that wrote a netlist or DEF, from its name (7_place.v, final.def)."""
    if path.parent.name == "synth":
        return "synthesis"
    return "final, routed" if path.stem == "final" else path.stem


def signoff_layout(configuration):
    """The routed DEF that a sign-off configuration reads, or the reason there is none."""
    try:
        files = tomllib.loads(configuration.read_text()).get("files", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        return None, f"{configuration} unread: {error}"
    if not isinstance(files.get("def"), str):
        return None, f"{configuration} names no routed DEF in [files]"
    return pathlib.Path(files["def"]), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", type=pathlib.Path, help="gate-level Verilog or DEF")
    parser.add_argument("--signoff", action="append", type=pathlib.Path, default=[],
                        help="a sign-off configuration (signoff/NAME.toml), whose routed DEF is counted")
    arguments = parser.parse_args()
    if not arguments.files and not arguments.signoff:
        parser.error("give netlists, DEF files or sign-off configurations")

    failures = 0
    inputs = [(path, "") for path in arguments.files]
    for configuration in arguments.signoff:
        path, fault = signoff_layout(configuration)
        if fault:
            print(f"FAIL  slvt  {fault}")
            failures += 1
        else:
            inputs.append((path, f", which {configuration} reads"))
    for path, reader in inputs:
        source = f"scripts/check_vt.py on {path}, stage {stage_of(path)}{reader}"
        if not path.exists():
            print(f"FAIL  slvt  {source}: not found")
            failures += 1
            continue
        flavours = count(path)
        cells = sum(flavours.values())
        if not cells:
            print(f"FAIL  slvt  {source}: no cells of the kit found")
            failures += 1
            continue
        share = flavours["SL"] / cells
        passed = share <= SLVT_LIMIT
        failures += not passed
        mix = ", ".join(f"{name} {flavours[key]}" for key, name in
                        (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"), ("SRAM", "SRAM")) if flavours[key])
        print(f"{'PASS' if passed else 'FAIL'}  slvt  {source}: {flavours['SL']} of {cells} cells "
              f"({100 * share:.1f}%, at most {100 * SLVT_LIMIT:.0f}%); {mix}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
