#!/usr/bin/env python3
"""Scan shift simulation of every chain of the placed partition netlist."""

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from simulation import ROOT, SRAM_MODEL, cell_models, simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/partition/7_place.v")
    parser.add_argument("--chains", default="build/partition/6_stitch.chains.txt")
    parser.add_argument("--out", default="build/checks/scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not pathlib.Path(path).exists():
            print(f"FAIL  scan shift  {path} not found: run the partition flow first")
            return 1

    lengths = collections.Counter(line.split()[0] for line in pathlib.Path(arguments.chains).read_text().splitlines()
                                  if line.strip())
    out = pathlib.Path(arguments.out)
    files = cell_models(out / "cells") + [SRAM_MODEL, pathlib.Path(arguments.netlist),
                                          ROOT / "scripts" / "scan_shift_tb.sv"]
    plusargs = [f"+length{chain}={count}" for chain, count in sorted(lengths.items())]
    code, log = simulate("scan_shift_tb", files, out / "scan_shift.log", plusargs, arguments.seed)

    for line in log.splitlines():
        if line.startswith("scan:"):
            print(f"      {line}")
    passed = code == 0 and "SCAN PASS" in log and "SCAN FAIL" not in log
    chains = ", ".join(f"{count}" for _, count in sorted(lengths.items()))
    print(f"{'PASS' if passed else 'FAIL'}  scan shift  {len(lengths)} chains of {chains} flops at 10 ns "
          f"({arguments.netlist}; log {out / 'scan_shift.log'})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
