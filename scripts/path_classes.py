#!/usr/bin/env python3
"""Worst setup paths of a level grouped by path class, from scripts/worst_paths.tcl."""

import argparse
import csv
import re
import sys

# First match wins: (class, start pattern, end pattern), searched in the full pin names
CLASSES = [
    ("scan enable", r"^scan_en$", r"."),
    ("scan ports", r"^scan_in\[", r"."),
    ("scan ports", r".", r"^scan_out\["),
    ("core reset to the pin gates", r"^rst_core_n$", r"^(payload_ready|fec_valid)$"),
    ("resets", r"^rst_|reset_sync", r"."),
    ("clock-gate enables", r".", r"(gate|_icg|clkgate).*/(ENA|SE)$"),
    ("SRAM read through the crossbar", r"u_memory/", r"."),
    ("SRAM write and address", r".", r"u_memory/"),
    ("recursion stage D (compare, subtract, select)", r"stage_d_", r"stage_a_"),
    ("recursion stage C (window alignment)", r"stage_c_", r"stage_d_"),
    ("recursion stage A (index update)", r"stage_a_", r"stage_b_"),
    ("block assembly", r"u_block_assembly\.|g_lane.*finish", r"u_block_assembly\.|^result_"),
    ("dispatch to the far rows", r"u_dispatcher\.|dispatch_", r"u_partition_[0-7]/dispatch_|^dispatch_|dispatch_index_q|dispatch_valid_q"),
    ("credit return", r"credit_return", r"."),
    ("collector", r"u_collector\.|u_partition_[0-7]/result_", r"u_collector\.|result_hold"),
    ("payload buffer to gearbox", r"u_payload_buffer\.", r"u_gearbox\."),
    ("gearbox", r"u_gearbox\.", r"."),
    ("FEC buffer to the collector's hold", r"u_fec_buffer\.|^fec_ready$", r"u_collector\."),
    ("spine stations", r"u_spine_station|u_station", r"."),
    ("payload buffer", r"u_payload_buffer\.|^payload_", r"u_payload_buffer\.|^payload_"),
    ("collector to the FEC buffer and pins", r".", r"^fec_|u_fec_buffer\."),
    ("dispatcher", r"u_dispatcher\.", r"u_dispatcher\."),
    ("table port", r"u_table_port\.|table_", r"u_table_port\.|table_"),
    ("ports to registers", r"^[a-z_]+(\[\d+\])?$", r"."),
    ("registers to ports", r".", r"^[a-z_]+(\[\d+\])?$"),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", help="paths from scripts/worst_paths.tcl")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    with open(args.tsv, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or set(rows[0]) != {"slack", "startpoint", "endpoint"}:
        sys.exit(f"path classes: {args.tsv} holds no path table")

    groups = {}
    for row in rows:
        slack = float(row["slack"])
        name = classify(row["startpoint"], row["endpoint"])
        groups.setdefault(name, []).append((slack, row["startpoint"], row["endpoint"]))

    print(f"{args.title}: worst setup slack {min(float(row['slack']) for row in rows):.1f} ps, "
          f"{len(rows)} worst endpoints by class")
    print(f"{'class':48s} {'paths':>5s} {'worst ps':>9s}  worst path")
    for name, paths in sorted(groups.items(), key=lambda item: min(path[0] for path in item[1])):
        slack, start, end = min(paths)
        print(f"{name:48s} {len(paths):5d} {slack:9.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
