#!/usr/bin/env python3
"""Scan shift simulation of every chain of the partition or the top netlist."""

import argparse
import collections
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import INVERTER_MASTER, LINK_MASTER, SPARE, ListError, read_chains, read_used_spares  # noqa: E402
from netlist_reader import NetlistError, plain_name, read_netlist  # noqa: E402
from simulation import ROOT, SRAM_MODEL, cell_models, simulate  # noqa: E402

PARTITIONS = 8
PARTITION_CHAINS = 4
TOP_CHAINS = (32, 33, 34, 35)
DESIGNS = {"partition": "ess_partition", "top": "ess_top"}
SCAN_MASTER = re.compile(r"^SDF")
SHOWN = 4


def verdict(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<11} {text}")
    return passed


def shown(problems):
    extra = f" and {len(problems) - SHOWN} more" if len(problems) > SHOWN else ""
    return f"{len(problems)}: " + "; ".join(problems[:SHOWN]) + extra


def reaches(netlist, net, source, depth=16):
    """Whether the source pin drives the net, directly or through buffers and pairs of inverters."""
    inverted = False
    for _ in range(depth):
        members = netlist.members(net)
        if source in members:
            return not inverted
        drivers = [instance for instance, pin in members if pin == "Y" and instance in netlist.instances]
        if len(drivers) != 1:
            return False
        master = netlist.instances[drivers[0]].master
        if INVERTER_MASTER.match(master):
            inverted = not inverted
        elif not LINK_MASTER.match(master):
            return False
        net = netlist.net_of(drivers[0], "A")
    return False


def broken_links(netlist, chains):
    """Links of the chain list that the netlist lacks: each flop's SI must come from the QN before it."""
    broken = []
    for chain, flops in sorted(chains.items()):
        source = ("PIN", f"scan_in[{chain}]")
        for flop in map(plain_name, flops):
            if flop not in netlist.instances:
                broken.append(f"chain {chain}: {flop} is not in the netlist")
            elif not reaches(netlist, netlist.net_of(flop, "SI"), source):
                broken.append(f"chain {chain} at {flop}")
            source = (flop, "QN")
        if not reaches(netlist, netlist.root(f"scan_out[{chain}]"), source):
            broken.append(f"chain {chain} at scan_out[{chain}]")
    return broken


def spare_problems(netlist, chains, used, used_path):
    """Spares in the chain list that the used list leaves out, and used flops that join no chain."""
    listed = {plain_name(flop) for flops in chains.values() for flop in flops}
    where = f"the used list {used_path}" if used_path else "a used list (none given)"
    problems = [f"{name} is in a chain but not in {where}" for name in sorted(listed)
                if SPARE.match(name) and name not in used]
    for name in sorted(used):
        instance = netlist.instances.get(name)
        if not SPARE.match(name):
            problems.append(f"{name} is used but not a spare")
        elif instance is None:
            problems.append(f"{name} is used but not in the netlist")
        elif SCAN_MASTER.match(instance.master) and name not in listed:
            problems.append(f"{name} is a used flop in no chain")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("partition", "top"), default="partition")
    parser.add_argument("--netlist", default="build/partition/7_place.v")
    parser.add_argument("--chains", default="build/partition/6_stitch.chains.txt")
    parser.add_argument("--partition-netlist", default="build/partition/final.v")
    parser.add_argument("--partition-chains", default="build/partition/8_cts.chains.txt")
    parser.add_argument("--used-spares", help="spares that a metal fix wired in, one instance and master a line "
                        "(default: none)")
    parser.add_argument("--out", default="build/checks/scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    inputs = [arguments.netlist, arguments.chains]
    if arguments.level == "top":
        inputs += [arguments.partition_netlist, arguments.partition_chains]
    for path in inputs + ([arguments.used_spares] if arguments.used_spares else []):
        if not pathlib.Path(path).exists():
            verdict(False, "scan shift", f"{path} not found: run the {arguments.level} flow first")
            return 1
    try:
        chains = read_chains(arguments.chains)
        inner_chains = read_chains(arguments.partition_chains) if arguments.level == "top" else {}
        used = read_used_spares(arguments.used_spares) if arguments.used_spares else {}
        netlist = read_netlist(arguments.netlist, DESIGNS[arguments.level])
    except (ListError, NetlistError) as error:
        verdict(False, "scan shift", str(error))
        return 1

    # The shift sees only each chain's length, so the order is traced in the netlist first.
    results = []
    broken = broken_links(netlist, chains)
    order = f"{sum(map(len, chains.values()))} flops of {arguments.chains} in the netlist's order"
    results.append(verdict(not broken, "scan links", shown(broken) if broken else order))
    problems = spare_problems(netlist, chains, used, arguments.used_spares)
    problems += [f"{name} of {arguments.partition_chains} is a spare" for flops in inner_chains.values()
                 for name in map(plain_name, flops) if SPARE.match(name)]
    if problems or arguments.used_spares:
        threaded = sorted(name for name in used if name in netlist.instances
                          and SCAN_MASTER.match(netlist.instances[name].master))
        taken = f"{len(used)} used by {arguments.used_spares}, flops on their chains: {', '.join(threaded) or 'none'}"
        results.append(verdict(not problems, "scan spares", shown(problems) if problems else taken))

    # Chains by scan bit. At the top, bits 4p+3:4p reach partition p's own four chains.
    lengths = collections.Counter({chain: len(flops) for chain, flops in chains.items()})
    netlists = [pathlib.Path(arguments.netlist)]
    bench = "scan_shift_tb"
    if arguments.level == "top":
        own = lengths
        if sorted(own) != list(TOP_CHAINS):
            verdict(False, "scan shift", f"{arguments.chains} lists chains {sorted(own)}, not {list(TOP_CHAINS)}")
            return 1
        inner = collections.Counter({chain: len(flops) for chain, flops in inner_chains.items()})
        if sorted(inner) != list(range(PARTITION_CHAINS)):
            verdict(False, "scan shift", f"{arguments.partition_chains} lists chains {sorted(inner)}, "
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
    results.append(verdict(passed, "scan shift", f"{summary} at 10 ns in {seconds:.0f} s "
                        f"({', '.join(map(str, netlists))}; log {log})"))
    print(f"{arguments.level} scan: {sum(results)} of {len(results)} checks passed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
