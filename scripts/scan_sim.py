#!/usr/bin/env python3
"""Scan shift simulation of every chain of the partition or the top netlist."""

import argparse
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import INVERTER_MASTER, LINK_MASTER, SPARE, ListError, read_chains, read_used_spares  # noqa: E402
from netlist_reader import NetlistError, plain_name, read_netlist  # noqa: E402
from scan_description import (PORT_BIT, SETTINGS, DescriptionError, netlist_hash, read_description,  # noqa: E402
                              written_name)
from simulation import ROOT, SRAM_MODEL, cell_models, simulate  # noqa: E402

PARTITIONS = 8
PARTITION_CHAINS = 4
TOP_CHAINS = (32, 33, 34, 35)
DESIGNS = {"partition": "ess_partition", "top": "ess_top"}
BENCHES = {"partition": "scan_shift_tb", "top": "scan_shift_top_tb"}
SCAN_MASTER = re.compile(r"^SDF")
PLACE = re.compile(r"^u_partition_(\d+)$")
FLOP_LINE = re.compile(r"scan: chain (\d+) position (\d+) ")
CHAIN_TOTALS = re.compile(r"scan: chain (\d+), \d+ flops, (\d+) bits compared, (\d+) mismatches, "
                          r"(\d+) flop states checked, (\d+) wrong")
SHOWN = 4


class ShiftError(Exception):
    pass


class ShiftChain:
    """A chain as the testbench drives it: its port bits, length, parity and flops with their inversions."""

    def __init__(self, index, scan_in, scan_out, parity, flops, inversions, clock="-", edge="-"):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.parity = parity
        self.flops = flops
        self.inversions = inversions
        self.clock = clock
        self.edge = edge
        self.place = None
        self.inner = None
        self.place_in = -1
        self.place_out = -1
        self.in_link = 0
        self.out_link = 0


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


# Chains from the stitch's chain lists, whose links the netlist holds without inversion

def listed_chain(index, flops):
    names = list(map(plain_name, flops))
    return ShiftChain(index, index, index, len(names) % 2, names, [position % 2 for position in range(len(names))])


def chains_from_lists(level, chains, inner_chains, chains_path, inner_path):
    if level == "partition":
        return [listed_chain(index, flops) for index, flops in sorted(chains.items())]
    if sorted(chains) != list(TOP_CHAINS):
        raise ShiftError(f"{chains_path} lists chains {sorted(chains)}, not {list(TOP_CHAINS)}")
    if sorted(inner_chains) != list(range(PARTITION_CHAINS)):
        raise ShiftError(f"{inner_path} lists chains {sorted(inner_chains)}, not 0 to {PARTITION_CHAINS - 1}")
    shifted = []
    for partition in range(PARTITIONS):
        for index, flops in sorted(inner_chains.items()):
            chain = listed_chain(partition * PARTITION_CHAINS + index, flops)
            chain.place, chain.inner, chain.place_in, chain.place_out = partition, index, index, index
            shifted.append(chain)
    return shifted + [listed_chain(index, flops) for index, flops in sorted(chains.items())]


# Chains from the scan descriptions

def port_bit(port):
    return int(PORT_BIT.match(port).group(2))


def chains_from_descriptions(level, description, partition):
    shifted = []
    for index, chain in sorted(description.chains.items()):
        shift = ShiftChain(index, port_bit(chain.scan_in), port_bit(chain.scan_out), chain.parity,
                           chain.flops, chain.inversions, chain.clock, chain.edge)
        if chain.instance is not None:
            if level != "top" or not PLACE.match(chain.instance):
                raise ShiftError(f"chain {index} runs through {chain.instance}, which is no partition place")
            inner = partition.chains.get(chain.partition_chain)
            if inner is None:
                raise ShiftError(f"chain {index}: the partition's description has no chain {chain.partition_chain}")
            if inner.length != chain.length:
                raise ShiftError(f"chain {index} has length {chain.length}, chain {inner.index} of the partition "
                                 f"{inner.length}")
            shift.place, shift.inner = int(PLACE.match(chain.instance).group(1)), inner.index
            shift.place_in, shift.place_out = port_bit(inner.scan_in), port_bit(inner.scan_out)
            shift.in_link = chain.first ^ inner.first
            shift.out_link = chain.parity ^ inner.parity ^ shift.in_link
            shift.flops = inner.flops
            shift.inversions = [inversion ^ inner.first ^ chain.first for inversion in inner.inversions]
        if shift.edge != "rise":
            raise ShiftError(f"chain {index} shifts on the {shift.edge} edge; the testbench shifts on rising edges")
        shifted.append(shift)
    return shifted


def description_problems(shifted, netlist, inner_netlist, width):
    """Flops that the netlists lack or that are no scan flops, and scan port bits that no chain uses."""
    problems = []
    if [chain.index for chain in shifted] != list(range(len(shifted))):
        problems.append(f"the chains are numbered {[chain.index for chain in shifted]}, not 0 to {len(shifted) - 1}")
    for chain in shifted:
        cells = netlist if chain.place is None else inner_netlist
        where = "" if chain.place is None else f" of u_partition_{chain.place}"
        for flop in chain.flops:
            instance = cells.instances.get(flop)
            if instance is None:
                problems.append(f"chain {chain.index}: {flop}{where} is not in the netlist")
            elif not SCAN_MASTER.match(instance.master):
                problems.append(f"chain {chain.index}: {flop}{where} is no scan flop")
        place = netlist.instances.get(f"u_partition_{chain.place}")
        if chain.place is not None and (place is None or place.master != DESIGNS["partition"]):
            problems.append(f"chain {chain.index}: no partition u_partition_{chain.place}")
    for kind in ("scan_in", "scan_out"):
        bits = sorted(getattr(chain, kind) for chain in shifted)
        if bits != list(range(width)):
            problems.append(f"the chains use {kind} bits {bits}, the netlist has {width}")
    return problems


# Testbench map: port bits, lengths, parities, inversions and a probe on every chain flop's QN

def write_map(path, bench, shifted, settings, source):
    longest = max(len(chain.flops) for chain in shifted)

    def array(values):
        return "'{" + ", ".join(map(str, values)) + "}"

    def inversion_word(chain):
        word = sum(inversion << position for position, inversion in enumerate(chain.inversions))
        return f"{longest}'h{word:x}"

    places = [-1 if chain.place is None else chain.place for chain in shifted]
    lines = [f"// Written by scripts/scan_sim.py from {source}",
             "module scan_chain_map;",
             "",
             f"  localparam int CHAINS = {len(shifted)};",
             f"  localparam int LONGEST = {longest};",
             f"  localparam bit SHIFT_SCAN_EN = {settings['scan_en']};",
             f"  localparam bit SHIFT_TEST_MODE = {settings['test_mode']};",
             f"  localparam int SCAN_IN [CHAINS] = {array(chain.scan_in for chain in shifted)};",
             f"  localparam int SCAN_OUT [CHAINS] = {array(chain.scan_out for chain in shifted)};",
             f"  localparam int LENGTH [CHAINS] = {array(len(chain.flops) for chain in shifted)};",
             f"  localparam bit PARITY [CHAINS] = {array(chain.parity for chain in shifted)};",
             f"  localparam int PLACE [CHAINS] = {array(places)};",
             f"  localparam int PLACE_IN [CHAINS] = {array(chain.place_in for chain in shifted)};",
             f"  localparam int PLACE_OUT [CHAINS] = {array(chain.place_out for chain in shifted)};",
             f"  localparam bit PLACE_IN_INVERSION [CHAINS] = {array(chain.in_link for chain in shifted)};",
             f"  localparam bit PLACE_OUT_INVERSION [CHAINS] = {array(chain.out_link for chain in shifted)};",
             f"  localparam logic [LONGEST-1:0] INVERSION [CHAINS] = {array(map(inversion_word, shifted))};",
             "",
             "  wire qn [CHAINS][LONGEST];"]
    for number, chain in enumerate(shifted):
        place = "" if chain.place is None else f"u_partition_{chain.place}."
        for position, flop in enumerate(chain.flops):
            # An escaped name ends at white space
            name = written_name(flop)
            name += " " if name.startswith("\\") else ""
            lines.append(f"  assign qn[{number}][{position}] = {bench}.dut.{place}{name}.QN;")
    lines += ["", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def write_report(path, design, source, netlists, shifted, counts, results):
    rows = [("chain", "scan in", "scan out", "clock", "edge", "length", "parity", "through",
             "bits compared", "mismatches", "flop states", "wrong")]
    for chain in shifted:
        compared, mismatches, checked, wrong = counts.get(chain.index, ("-",) * 4)
        through = "-" if chain.place is None else f"u_partition_{chain.place} chain {chain.inner}"
        rows.append((chain.index, f"scan_in[{chain.scan_in}]", f"scan_out[{chain.scan_out}]", chain.clock,
                     chain.edge, len(chain.flops), chain.parity, through, compared, mismatches, checked, wrong))
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    table = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    passed = all(result.passed for result in results)
    lines = [f"# Written by scripts/scan_sim.py: scan shift test of {design} from {source}", "",
             f"{design}: {'PASS' if passed else 'FAIL'}, {len(shifted)} chains, "
             f"{sum(len(chain.flops) for chain in shifted)} flops",
             *(f"{name} netlist {netlist.name} sha256 {netlist_hash(netlist)}" for name, netlist in netlists), "",
             *table, "",
             *(f"{'PASS' if result.passed else 'FAIL'}  {result.name}  {result.reported}" for result in results),
             "", "Both clocks shift together, so each chain's clock and edge come from the netlist trace alone, "
             "and the capture settings are not simulated."]
    path.write_text("\n".join(lines) + "\n")


class Result:
    """A check's verdict, printed with the paths of this run and reported without them."""

    def __init__(self, passed, name, text, reported=None):
        self.passed = verdict(passed, name, text)
        self.name = name
        self.reported = text if reported is None else reported


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("partition", "top"), default="partition")
    parser.add_argument("--netlist", default="build/partition/7_place.v")
    parser.add_argument("--chains", default="build/partition/6_stitch.chains.txt")
    parser.add_argument("--description", help="scan description of the level, which then replaces the chain lists")
    parser.add_argument("--partition-netlist", default="build/partition/final.v")
    parser.add_argument("--partition-chains", default="build/partition/8_cts.chains.txt")
    parser.add_argument("--partition-description", help="the partition's scan description (top, with --description)")
    parser.add_argument("--used-spares", help="spares that a metal fix wired in, one instance and master a line "
                        "(default: none)")
    parser.add_argument("--out", default="build/checks/scan_sim")
    parser.add_argument("--report", help="file for a table of the chains and the result")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    top = arguments.level == "top"
    described = arguments.description is not None
    if described:
        if top and not arguments.partition_description:
            parser.error("--description at the top needs --partition-description")
        inputs = [arguments.netlist, arguments.description]
        if top:
            inputs += [arguments.partition_netlist, arguments.partition_description]
    else:
        inputs = [arguments.netlist, arguments.chains]
        if top:
            inputs += [arguments.partition_netlist, arguments.partition_chains]
    for path in inputs + ([arguments.used_spares] if arguments.used_spares else []):
        if not pathlib.Path(path).exists():
            verdict(False, "scan shift", f"{path} not found: run the {arguments.level} flow first")
            return 1

    design = DESIGNS[arguments.level]
    try:
        used = read_used_spares(arguments.used_spares) if arguments.used_spares else {}
        netlist = read_netlist(arguments.netlist, design)
        if described:
            description = read_description(arguments.description)
            partition = read_description(arguments.partition_description) if top else None
            inner_netlist = read_netlist(arguments.partition_netlist, DESIGNS["partition"]) if top else None
            shifted = chains_from_descriptions(arguments.level, description, partition)
            settings = description.settings["shift"]
            source = pathlib.Path(arguments.description).name
            chains = {chain.index: chain.flops for chain in shifted if chain.place is None}
            inner_chains = {chain.index: chain.flops for chain in partition.chains.values()} if top else {}
            inner_source = arguments.partition_description
        else:
            chains = read_chains(arguments.chains)
            inner_chains = read_chains(arguments.partition_chains) if top else {}
            shifted = chains_from_lists(arguments.level, chains, inner_chains, arguments.chains,
                                        arguments.partition_chains)
            settings = SETTINGS["shift"]
            source = pathlib.Path(arguments.chains).name
            inner_source = arguments.partition_chains
    except (DescriptionError, ListError, NetlistError, ShiftError) as error:
        verdict(False, "scan shift", str(error))
        return 1

    # A description must be of these netlists and name their flops. A chain list is traced link
    # by link, which names the first link that the netlist lacks.
    results = []
    if described:
        problems = []
        if description.design != design or (top and partition.design != DESIGNS["partition"]):
            problems.append(f"{source} describes {description.design}, not {design}")
        if description.netlist != netlist_hash(arguments.netlist):
            problems.append(f"{source} describes another netlist than {arguments.netlist}")
        if top and (partition.netlist != netlist_hash(arguments.partition_netlist)
                    or description.partition_netlist != partition.netlist):
            problems.append(f"{arguments.partition_description} and {source} do not both describe "
                            f"{arguments.partition_netlist}")
        if not problems:
            width = sum(1 for port in netlist.ports if port.startswith("scan_in["))
            problems = description_problems(shifted, netlist, inner_netlist, width)
        found = f"{len(shifted)} chains, {sum(len(chain.flops) for chain in shifted)} flops of {source} in the netlist"
        results.append(Result(not problems, "scan descr", shown(problems) if problems else found))
        if problems:
            return finish(arguments, design, source, shifted, {}, results)
    else:
        broken = broken_links(netlist, chains)
        order = f"{sum(map(len, chains.values()))} flops of {arguments.chains} in the netlist's order"
        results.append(Result(not broken, "scan links", shown(broken) if broken else order))

    problems = spare_problems(netlist, chains, used, arguments.used_spares)
    problems += [f"{name} of {inner_source} is a spare" for flops in inner_chains.values()
                 for name in map(plain_name, flops) if SPARE.match(name)]
    if problems or arguments.used_spares:
        threaded = sorted(name for name in used if name in netlist.instances
                          and SCAN_MASTER.match(netlist.instances[name].master))
        taken = f"{len(used)} used by {arguments.used_spares}, flops on their chains: {', '.join(threaded) or 'none'}"
        results.append(Result(not problems, "scan spares", shown(problems) if problems else taken))

    # Simulation, with the partitions' netlist under the top's
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = BENCHES[arguments.level]
    netlists = [pathlib.Path(arguments.partition_netlist), pathlib.Path(arguments.netlist)] if top \
        else [pathlib.Path(arguments.netlist)]
    chain_map = out / f"scan_chain_map_{arguments.level}.sv"
    write_map(chain_map, bench, shifted, settings, source)
    log = out / f"scan_shift_{arguments.level}.log" if top else out / "scan_shift.log"
    files = cell_models(out / "cells") + [SRAM_MODEL, *netlists, chain_map, ROOT / "scripts" / f"{bench}.sv"]
    start = time.monotonic()
    code, output = simulate(bench, files, log, (), arguments.seed, arguments.timeout)
    seconds = time.monotonic() - start

    names = {(chain.index, position): flop for chain in shifted for position, flop in enumerate(chain.flops, 1)}
    counts = {}
    for line in output.splitlines():
        if not line.startswith("scan:"):
            continue
        flop = FLOP_LINE.match(line)
        print(f"      {line}" + (f" ({names.get((int(flop[1]), int(flop[2])), '?')})" if flop else ""))
        totals = CHAIN_TOTALS.match(line)
        if totals:
            counts[int(totals[1])] = tuple(int(value) for value in totals.groups()[1:])
    passed = code == 0 and "SCAN PASS" in output and "SCAN FAIL" not in output and len(counts) == len(shifted)
    sizes = sorted(len(chain.flops) for chain in shifted)
    if top:
        summary = f"{len(sizes)} chains of {sizes[0]} to {sizes[-1]} flops ({sum(sizes)} in all)"
    else:
        summary = f"{len(sizes)} chains of {', '.join(str(len(chain.flops)) for chain in shifted)} flops"
    summary += ", every flop's state checked"
    results.append(Result(passed, "scan shift", f"{summary}, at 10 ns in {seconds:.0f} s "
                          f"({', '.join(map(str, netlists))}; log {log})", f"{summary}, at 10 ns"))
    return finish(arguments, design, source, shifted, counts, results)


def finish(arguments, design, source, shifted, counts, results):
    print(f"{arguments.level} scan: {sum(result.passed for result in results)} of {len(results)} checks passed")
    if arguments.report:
        netlists = [(design, pathlib.Path(arguments.netlist))]
        if arguments.level == "top":
            netlists.insert(0, (DESIGNS["partition"], pathlib.Path(arguments.partition_netlist)))
        write_report(pathlib.Path(arguments.report), design, source, netlists, shifted, counts, results)
    return 0 if all(result.passed for result in results) else 1


if __name__ == "__main__":
    sys.exit(main())
