#!/usr/bin/env python3
"""Clock skew across the partition ports, from the arrivals of the flat sessions."""

import argparse
import csv
import pathlib
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from grade_settings import GradeError, read_settings, setting  # noqa: E402

# Shift runs at 100 MHz in every grade; the functional period is the grade's
SHIFT_PERIOD = 10000.0
PLACES = [f"u_partition_{index}" for index in range(8)]
PROCESS = {"slow": "SS", "fast": "FF"}
SIDES = ("partition", "spine", "clock_pin")


def allowance(period):
    # The sign-off's port-register skew for ASAP7: 5% of the period or 30 ps, whichever is less
    return min(0.05 * period, 30.0)


def read_arrivals(paths):
    rows = []
    for path in paths:
        with open(path, newline="") as stream:
            rows.extend(csv.DictReader(stream, delimiter="\t"))
    return rows


def means(rows):
    """Mean late arrival of each place and side, each register counted once however many ports it serves."""
    arrivals = {}
    for row in rows:
        key = (row["mode"], row["corner"], row["place"], row["side"])
        arrivals.setdefault(key, {})[row["register"]] = float(row["arrival_max_ps"])
    return {key: statistics.mean(values.values()) for key, values in arrivals.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", type=pathlib.Path, help="arrival TSV of each corner's flat session")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--allowance-ps", type=float, help="in place of the sign-off's allowance")
    parser.add_argument("--grade", type=pathlib.Path, required=True,
                        help="settings of the speed grade (constraints/grade_*.sdc)")
    parser.add_argument("--outline", type=pathlib.Path,
                        help="settings of the outline, read after the grade's where the constraints read them "
                        "(constraints/outline_square.sdc)")
    arguments = parser.parse_args()

    settings_files = [arguments.grade, arguments.outline]
    try:
        periods = {"func": setting(read_settings(*settings_files), "core_period", settings_files),
                   "shift": SHIFT_PERIOD}
    except GradeError as error:
        print(f"port skew: {error}")
        return 1

    missing = [str(path) for path in arguments.arrivals if not path.exists()]
    if missing:
        print(f"port skew: missing arrivals {', '.join(missing)}")
        return 1
    rows = read_arrivals(arguments.arrivals)
    table = means(rows)
    modes = sorted({row["mode"] for row in rows})
    if not modes:
        print("port skew: no arrivals")
        return 1

    lines = ["Clock arrival of clk_core at the partition port registers and the spine registers that launch or",
             "capture their ports, flat on both levels' extracted wires (ps, latest rising arrival)",
             "inside: from the partition clock pin to the mean of its port registers"]
    faults = []
    for mode in modes:
        if arguments.allowance_ps is not None:
            limit = arguments.allowance_ps
        elif mode in periods:
            limit = allowance(periods[mode])
        else:
            faults.append(f"{mode}: no period for this mode")
            continue
        lines.append("")
        lines.append(f"{mode}, allowance {limit:.0f} ps")
        lines.append(f"{'place':<15}{'corner':<8}{'partition':>10}{'spine':>8}{'difference':>12}"
                     f"{'clock pin':>11}{'inside':>8}")
        for place in PLACES:
            for corner in arguments.corners:
                process = PROCESS.get(corner, corner)
                values = [table.get((mode, corner, place, side)) for side in SIDES]
                if None in values:
                    lost = ", ".join(side for side, value in zip(SIDES, values) if value is None)
                    faults.append(f"{mode} {place} {process}: no {lost} arrivals")
                    continue
                partition, spine, pin = values
                difference = partition - spine
                lines.append(f"{place:<15}{process:<8}{partition:>10.1f}{spine:>8.1f}"
                             f"{difference:>+12.1f}{pin:>11.1f}{partition - pin:>8.1f}")
                if abs(difference) > limit:
                    faults.append(f"{mode} {place} {process}: {difference:+.1f} ps, beyond {limit:.0f} ps")

    lines.append("")
    if faults:
        lines.append(f"port skew: {len(faults)} faults")
        lines.extend(f"  {fault}" for fault in faults)
    else:
        lines.append("port skew: every place within the allowance")
    text = "\n".join(lines) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
