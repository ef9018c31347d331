#!/usr/bin/env python3
"""Scan shift simulation of every chain of the partition or the top netlist."""

import argparse
import collections
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from simulation import ROOT, SRAM_MODEL, cell_models, simulate  # noqa: E402

PARTITIONS = 8
PARTITION_CHAINS = 4
TOP_CHAINS = (32, 33, 34, 35)


def chain_lengths(path):
    lines = pathlib.Path(path).read_text().splitlines()
    return collections.Counter(int(line.split()[0]) for line in lines if line.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("partition", "top"), default="partition")
    parser.add_argument("--netlist", default="build/partition/7_place.v")
    parser.add_argument("--chains", default="build/partition/6_stitch.chains.txt")
    parser.add_argument("--partition-netlist", default="build/partition/final.v")
    parser.add_argument("--partition-chains", default="build/partition/8_cts.chains.txt")
    parser.add_argument("--out", default="build/checks/scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    inputs = [arguments.netlist, arguments.chains]
    if arguments.level == "top":
        inputs += [arguments.partition_netlist, arguments.partition_chains]
    for path in inputs:
        if not pathlib.Path(path).exists():
            print(f"FAIL  scan shift  {path} not found: run the {arguments.level} flow first")
            return 1

    # Chains by scan bit. At the top, bits 4p+3:4p reach partition p's own four chains.
    lengths = chain_lengths(arguments.chains)
    netlists = [pathlib.Path(arguments.netlist)]
    bench = "scan_shift_tb"
    if arguments.level == "top":
        own = lengths
        if sorted(own) != list(TOP_CHAINS):
            print(f"FAIL  scan shift  {arguments.chains} lists chains {sorted(own)}, not {list(TOP_CHAINS)}")
            return 1
        inner = chain_lengths(arguments.partition_chains)
        if sorted(inner) != list(range(PARTITION_CHAINS)):
            print(f"FAIL  scan shift  {arguments.partition_chains} lists chains {sorted(inner)}, "
                  f"not 0 to {PARTITION_CHAINS - 1}")
            return 1
        lengths = collections.Counter({partition * PARTITION_CHAINS + chain: inner[chain]
                                       for partition in range(PARTITIONS) for chain in range(PARTITION_CHAINS)})
        lengths.update(own)
        netlists.insert(0, pathlib.Path(arguments.partition_netlist))
        bench = "scan_shift_top_tb"

    out = pathlib.Path(arguments.out)
    log = out / f"scan_shift_{arguments.level}.log" if arguments.level == "top" else out / "scan_shift.log"
    files = cell_models(out / "cells") + [SRAM_MODEL, *netlists, ROOT / "scripts" / f"{bench}.sv"]
    plusargs = [f"+length{chain}={count}" for chain, count in sorted(lengths.items())]
    start = time.monotonic()
    code, text = simulate(bench, files, log, plusargs, arguments.seed, arguments.timeout)
    seconds = time.monotonic() - start

    for line in text.splitlines():
        if line.startswith("scan:"):
            print(f"      {line}")
    passed = code == 0 and "SCAN PASS" in text and "SCAN FAIL" not in text
    if arguments.level == "top":
        sizes = sorted(set(lengths.values()))
        summary = f"{len(lengths)} chains of {sizes[0]} to {sizes[-1]} flops ({sum(lengths.values())} in all)"
    else:
        summary = f"{len(lengths)} chains of {', '.join(str(count) for _, count in sorted(lengths.items()))} flops"
    print(f"{'PASS' if passed else 'FAIL'}  scan shift  {summary} at 10 ns in {seconds:.0f} s "
          f"({', '.join(map(str, netlists))}; log {log})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
