#!/usr/bin/env python3
"""The registers that sign-off's session counted the top's port delays from, read from the
constraints as sign-off applied them (its effective.sdc of one mode and corner), as a table
of clock and reference pin that the hand-off's sessions name to the top's constraints."""

import argparse
import re
import sys

CLOCKS = ("clk_core", "clk_fabric")
DELAY = re.compile(r"^set_(?:input|output)_delay\s")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def references(path):
    """Clock to reference pin over every port delay of the file; one pin a clock."""
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not DELAY.match(line):
                continue
            clock = CLOCK.search(line)
            if not clock:
                raise ValueError(f"{path}:{number}: a port delay without a clock")
            pin = REFERENCE.search(line)
            if not pin:
                raise ValueError(f"{path}:{number}: a port delay of {clock.group(1)} without a reference pin")
            found.setdefault(clock.group(1), set()).add(pin.group(1))
    for clock in CLOCKS:
        if clock not in found:
            raise ValueError(f"{path}: no port delay counts from a register of {clock}")
        if len(found[clock]) > 1:
            raise ValueError(f"{path}: {clock} port delays count from {len(found[clock])} registers: "
                             f"{', '.join(sorted(found[clock]))}")
    return {clock: next(iter(found[clock])) for clock in CLOCKS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("effective_sdc", help="sign-off's effective.sdc of the top at one mode and corner")
    parser.add_argument("--out", required=True, help="table of clock and reference pin")
    arguments = parser.parse_args()
    try:
        found = references(arguments.effective_sdc)
    except (OSError, ValueError) as error:
        print(f"sign-off reference: {error}")
        return 1
    with open(arguments.out, "w") as stream:
        stream.write("clock\treference_pin\n")
        for clock in CLOCKS:
            stream.write(f"{clock}\t{found[clock]}\n")
    print(f"sign-off reference: {'; '.join(f'{clock} {pin}' for clock, pin in found.items())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
