#!/usr/bin/env python3
"""Scan chain description of a routed level, traced through its netlist."""

import argparse
import hashlib
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import ListError, read_chains  # noqa: E402
from netlist_reader import NetlistError, plain_name, read_netlist  # noqa: E402

DESIGNS = {"partition": "ess_partition", "top": "ess_top"}
PARTITION = DESIGNS["partition"]
PARTITION_CHAINS = 4
# The top's own chains are numbered by their scan port, 32 to 35, in its chain list.
TOP_CHAIN_PORT = 32

SCAN_FLOP = re.compile(r"^SDF([HL])x")
FLOP_EDGE = {"H": "rise", "L": "fall"}
LINK = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
SPARE = re.compile(r"^spare_")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE_STATEMENT = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
DEPTH = 64

# Pin levels in each phase. test_mode takes the top's resets past their synchronizers in both
# phases. The partition has no load on test_mode and is given the top's level.
SETTINGS = {"shift": {"scan_en": 1, "test_mode": 1}, "capture": {"scan_en": 0, "test_mode": 1}}

FORMAT = """\
# One chain line per chain, then its flops in shift order from scan-in to scan-out:
#   chain INDEX in SCAN_IN out SCAN_OUT clock PORT edge rise|fall length FLOPS first 0|1 parity 0|1
#     POSITION INVERSION INSTANCE
# The state of a flop is the value that it captured (the chain flops have QN only). "first"
# is the inversion from the scan-in port to the state of the first flop, the INVERSION of a
# flop line that to its own state, and "parity" that from the scan-in port to the scan-out
# port. A bit shifted in leaves scan-out LENGTH active edges later, inverted when parity is 1.
# Instances are named as the routed netlist writes them, and the netlist line gives that
# netlist's SHA-256. The shift and capture lines give the levels of scan_en and test_mode in
# each phase, with the resets held released while shifting.
"""

TOP_FORMAT = """\
# A chain that runs through a partition gives its instance and the chain's index in the
# partition's description instead of flop lines. Its first and parity include the top's own
# buffering, and its flops are those of that chain, inverted once more where first differs.
"""


class DescriptionError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.scan_in = None
        self.scan_out = None
        self.clock = None
        self.edge = None
        self.length = 0
        self.first = 0
        self.parity = 0
        self.instance = None
        self.partition_chain = None
        self.flops = []
        self.inversions = []


class Description:
    def __init__(self):
        self.design = None
        self.netlist = None
        self.partition_netlist = None
        self.settings = {}
        self.chains = {}


def netlist_hash(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()


def written_name(name):
    """An instance name as a Verilog netlist writes it, escaped unless it is a plain identifier."""
    return name if SIMPLE_NAME.match(name) else "\\" + name


def spellings(path):
    """Each instance name as the netlist spells it; the router escapes some names that need no escape."""
    text = pathlib.Path(path).read_text()
    return {plain_name(token): token for token in INSTANCE_STATEMENT.findall(text)}


# Reading a description

def read_description(path):
    description = Description()
    chain = None
    given = set()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] in given:
            raise DescriptionError(f"{where}: a second {words[0]} line")
        if words[0] in ("design", "netlist", "partition_netlist", *SETTINGS):
            given.add(words[0])
        try:
            if words[0] == "design" and len(words) == 2:
                description.design = words[1]
            elif words[0] in ("netlist", "partition_netlist") and len(words) == 3 and words[1] == "sha256":
                setattr(description, words[0], words[2])
            elif words[0] in SETTINGS and len(words) == 5:
                levels = dict(zip(words[1::2], map(int, words[2::2])))
                if set(levels) != set(SETTINGS[words[0]]) or not set(levels.values()) <= {0, 1}:
                    raise ValueError
                description.settings[words[0]] = levels
            elif words[0] == "chain":
                chain = read_chain_line(words, where)
                if chain.index in description.chains:
                    raise DescriptionError(f"{where}: chain {chain.index} is described twice")
                description.chains[chain.index] = chain
            elif words[0].isdigit() and len(words) == 3 and chain is not None and chain.instance is None:
                position, inversion = int(words[0]), int(words[1])
                if position != len(chain.flops) + 1 or inversion not in (0, 1):
                    raise ValueError
                chain.flops.append(plain_name(words[2]))
                chain.inversions.append(inversion)
            else:
                raise ValueError
        except ValueError:
            raise DescriptionError(f"{where}: cannot read '{line.strip()}'") from None

    missing = [name for name in ("design", "netlist") if getattr(description, name) is None]
    missing += [phase for phase in SETTINGS if phase not in description.settings]
    if missing:
        raise DescriptionError(f"{path}: no {', '.join(missing)} line")
    if not description.chains:
        raise DescriptionError(f"{path}: no chains")
    for chain in description.chains.values():
        if chain.instance is None and len(chain.flops) != chain.length:
            raise DescriptionError(f"{path}: chain {chain.index} has length {chain.length} "
                                   f"and {len(chain.flops)} flop lines")
        if chain.instance is None and chain.inversions[0] != chain.first:
            raise DescriptionError(f"{path}: chain {chain.index} has first {chain.first} "
                                   f"and its first flop inversion {chain.inversions[0]}")
    return description


def read_chain_line(words, where):
    """chain INDEX in PORT out PORT clock PORT edge EDGE length N first B parity B [instance NAME partition_chain K]"""
    if len(words) % 2 or len(words) < 16:
        raise ValueError
    fields = dict(zip(words[2::2], words[3::2]))
    keys = ["in", "out", "clock", "edge", "length", "first", "parity"]
    if list(fields) not in (keys, keys + ["instance", "partition_chain"]):
        raise ValueError
    chain = Chain(int(words[1]))
    chain.scan_in, chain.scan_out, chain.clock = fields["in"], fields["out"], fields["clock"]
    chain.edge = fields["edge"]
    chain.length, chain.first, chain.parity = int(fields["length"]), int(fields["first"]), int(fields["parity"])
    if chain.edge not in FLOP_EDGE.values() or chain.length < 1 or {chain.first, chain.parity} - {0, 1}:
        raise ValueError
    if not PORT_BIT.match(chain.scan_in) or not PORT_BIT.match(chain.scan_out):
        raise DescriptionError(f"{where}: chain {chain.index} names no scan_in or scan_out bit")
    if "instance" in fields:
        chain.instance, chain.partition_chain = fields["instance"], int(fields["partition_chain"])
    return chain


# Tracing the netlist

class TraceError(Exception):
    pass


class Tracer:
    """Walks nets back to their drivers through buffers and inverters, and clocks through clock gates."""

    def __init__(self, netlist, block_outputs=None):
        self.netlist = netlist
        self.block_outputs = block_outputs or {}
        self.clocks = {}

    def drives(self, instance, pin):
        if instance == "PIN":
            return self.netlist.ports.get(pin) == "input"
        master = self.netlist.instances[instance].master
        if master in self.block_outputs:
            return pin in self.block_outputs[master]
        if SRAM.match(master):
            return pin.startswith("rd_out")
        return pin in OUTPUT_PINS

    def driver(self, net, what):
        if net is None:
            raise TraceError(f"{what} is open or tied")
        drivers = [member for member in self.netlist.members(net) if self.drives(*member)]
        if len(drivers) != 1:
            raise TraceError(f"{what}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def walk(self, net, what, through_gates=False):
        """The first driver that is not a buffer or inverter, and whether the path inverts."""
        inverted = False
        for _ in range(DEPTH):
            instance, pin = self.driver(net, what)
            if instance == "PIN":
                return (instance, pin), inverted
            master = self.netlist.instances[instance].master
            if LINK.match(master):
                net = self.netlist.net_of(instance, "A")
            elif INVERTER.match(master):
                inverted = not inverted
                net = self.netlist.net_of(instance, "A")
            elif through_gates and CLOCK_GATE.match(master):
                net = self.netlist.net_of(instance, "CLK")
            else:
                return (instance, pin), inverted
        raise TraceError(f"{what}: more than {DEPTH} buffers")

    def clock(self, instance, pin, edge):
        """Clock port and active edge of a clock pin."""
        net = self.netlist.net_of(instance, pin)
        if net not in self.clocks:
            source, inverted = self.walk(net, f"clock of {instance}", through_gates=True)
            if source[0] != "PIN":
                raise TraceError(f"clock of {instance}: reaches {source[1]} of {source[0]}, not a port")
            self.clocks[net] = (source[1], inverted)
        port, inverted = self.clocks[net]
        return port, edge if not inverted else {"rise": "fall", "fall": "rise"}[edge]

    def enable_level(self, instance, pin):
        """Level of the scan_en port that puts the pin at 1."""
        source, inverted = self.walk(self.netlist.net_of(instance, pin), f"{pin} of {instance}")
        if source != ("PIN", "scan_en"):
            raise TraceError(f"{pin} of {instance} comes from {source[1]} of {source[0]}, not scan_en")
        return 0 if inverted else 1


def port_index(port, kind):
    match = PORT_BIT.match(port)
    if not match or match.group(1) != kind:
        raise TraceError(f"the chain ends at {port}, not a {kind} bit")
    return int(match.group(2))


def own_chain(tracer, out_port, source, out_inversion, shift_enable):
    """A chain of flops of this level, walked back from its scan-out port."""
    netlist = tracer.netlist
    flops, links = [], []
    instance, pin = source
    while instance != "PIN":
        master = netlist.instances[instance].master
        if not SCAN_FLOP.match(master) or pin != "QN":
            raise TraceError(f"{out_port}: the chain meets pin {pin} of {instance} ({master})")
        if instance in flops:
            raise TraceError(f"{out_port}: the chain passes {instance} twice")
        flops.append(instance)
        (instance, pin), inverted = tracer.walk(netlist.net_of(instance, "SI"), f"SI of {flops[-1]}")
        links.append(inverted)
    flops.reverse()
    links.reverse()

    chain = Chain(port_index(pin, "scan_in"))
    chain.scan_in, chain.scan_out = pin, out_port
    state = None
    for link in links:
        state = int(link) if state is None else state ^ 1 ^ int(link)
        chain.inversions.append(state)
    chain.flops, chain.length = flops, len(flops)
    chain.first, chain.parity = chain.inversions[0], state ^ 1 ^ int(out_inversion)

    clocks = set()
    for flop in flops:
        edge = FLOP_EDGE[SCAN_FLOP.match(netlist.instances[flop].master).group(1)]
        clocks.add(tracer.clock(flop, "CLK", edge))
        if tracer.enable_level(flop, "SE") != shift_enable:
            raise TraceError(f"SE of {flop} is at 1 with scan_en at {1 - shift_enable}")
    if len(clocks) != 1:
        raise TraceError(f"{out_port}: the chain's flops are clocked by {', '.join(map(' '.join, sorted(clocks)))}")
    chain.clock, chain.edge = clocks.pop()
    return chain


def partition_chain(tracer, out_port, source, out_inversion, partition, shift_enable):
    """A chain that runs through a partition instance, from the partition's description."""
    instance, pin = source
    inner = next((chain for chain in partition.chains.values() if chain.scan_out == pin), None)
    if inner is None:
        raise TraceError(f"{out_port}: {pin} of {instance} ends no chain of the partition's description")
    (port_instance, port), in_inversion = tracer.walk(tracer.netlist.net_of(instance, inner.scan_in),
                                                      f"{inner.scan_in} of {instance}")
    if port_instance != "PIN":
        raise TraceError(f"{inner.scan_in} of {instance} is driven by {port} of {port_instance}, not a port")
    chain = Chain(port_index(port, "scan_in"))
    chain.scan_in, chain.scan_out = port, out_port
    chain.length = inner.length
    chain.first = int(inner.first ^ in_inversion)
    chain.parity = int(inner.parity ^ in_inversion ^ out_inversion)
    chain.instance, chain.partition_chain = instance, inner.index
    chain.clock, chain.edge = tracer.clock(instance, inner.clock, inner.edge)
    if tracer.enable_level(instance, "scan_en") ^ partition.settings["shift"]["scan_en"] ^ 1 != shift_enable:
        raise TraceError(f"scan_en of {instance} is not at {partition.settings['shift']['scan_en']} in shift")
    return chain


def trace(netlist, partition=None, block_outputs=None):
    """Every chain of the level, by the index of its scan-in bit."""
    tracer = Tracer(netlist, block_outputs)
    shift_enable = SETTINGS["shift"]["scan_en"]
    chains = {}
    outs = sorted((port for port, direction in netlist.ports.items()
                   if direction == "output" and PORT_BIT.match(port)), key=lambda port: port_index(port, "scan_out"))
    if not outs:
        raise TraceError("the netlist has no scan_out port")
    for out_port in outs:
        source, inverted = tracer.walk(netlist.root(out_port), out_port)
        instance = source[0]
        if instance != "PIN" and partition is not None and netlist.instances[instance].master == PARTITION:
            chain = partition_chain(tracer, out_port, source, inverted, partition, shift_enable)
        else:
            chain = own_chain(tracer, out_port, source, inverted, shift_enable)
        if port_index(out_port, "scan_out") != chain.index:
            raise TraceError(f"{out_port} ends the chain that starts at {chain.scan_in}")
        chains[chain.index] = chain

    chained = {flop for chain in chains.values() for flop in chain.flops}
    loose = sorted(name for name, instance in netlist.instances.items()
                   if SCAN_FLOP.match(instance.master) and not SPARE.match(name) and name not in chained)
    if loose:
        raise TraceError(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")
    return chains


# Checks against the chain list and the partition's description

def compare_chain_list(chains, listed, path):
    """Differences between the traced chains of this level and the chain list."""
    problems = []
    own = {index: chain for index, chain in chains.items() if chain.instance is None}
    if sorted(listed) != sorted(own):
        problems.append(f"{path} lists chains {sorted(listed)}, the netlist has {sorted(own)}")
    for index in sorted(set(listed) & set(own)):
        names = [plain_name(name) for name in listed[index]]
        traced = own[index].flops
        if names == traced:
            continue
        position = next((i for i, (a, b) in enumerate(zip(names, traced)) if a != b), min(len(names), len(traced)))
        listed_name = names[position] if position < len(names) else "the end"
        traced_name = traced[position] if position < len(traced) else "the end"
        problems.append(f"chain {index} position {position + 1}: {traced_name} in the netlist, "
                        f"{listed_name} in {path} ({len(traced)} and {len(names)} flops)")
    return problems


def check_partition_places(chains, partition):
    """Bits 4p to 4p+3 must be the chains of u_partition_p, in the partition's own order."""
    problems = []
    for index, chain in sorted(chains.items()):
        if chain.instance is None:
            continue
        expected = (f"u_partition_{index // PARTITION_CHAINS}", index % PARTITION_CHAINS)
        if (chain.instance, chain.partition_chain) != expected:
            problems.append(f"scan bit {index} runs through chain {chain.partition_chain} of {chain.instance}, "
                            f"not chain {expected[1]} of {expected[0]}")
    places = {chain.instance for chain in chains.values() if chain.instance}
    for place in sorted(places):
        inner = sorted(chain.partition_chain for chain in chains.values() if chain.instance == place)
        if inner != sorted(partition.chains):
            problems.append(f"{place} has chains {inner} on the top's scan bits, not {sorted(partition.chains)}")
    return problems


# Writing

def write_description(path, design, chains, spelled, sources, netlist_digest, partition_digest=None):
    lines = [f"# Written by scripts/scan_description.py from {sources}", "#", *FORMAT.splitlines()]
    if partition_digest:
        lines += TOP_FORMAT.splitlines()
    lines += ["", f"design {design}", f"netlist sha256 {netlist_digest}"]
    if partition_digest:
        lines.append(f"partition_netlist sha256 {partition_digest}")
    for phase, levels in SETTINGS.items():
        lines.append(f"{phase} " + " ".join(f"{pin} {level}" for pin, level in levels.items()))
    for index, chain in sorted(chains.items()):
        if chain.flops or index == min(chains):
            lines.append("")
        lines += [f"chain {index} in {chain.scan_in} out {chain.scan_out} clock {chain.clock} edge {chain.edge} "
                  f"length {chain.length} first {chain.first} parity {chain.parity}"
                  + (f" instance {chain.instance} partition_chain {chain.partition_chain}" if chain.instance else "")]
        lines += [f"  {position} {inversion} {spelled[flop]}"
                  for position, (flop, inversion) in enumerate(zip(chain.flops, chain.inversions), 1)]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--chains", required=True, help="chain list of the level's last stitch")
    parser.add_argument("--partition-netlist", help="routed partition netlist (top)")
    parser.add_argument("--partition-description", help="the partition's scan description (top)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    inputs = [arguments.netlist, arguments.chains]
    if arguments.level == "top":
        if not arguments.partition_netlist or not arguments.partition_description:
            parser.error("the top needs --partition-netlist and --partition-description")
        inputs += [arguments.partition_netlist, arguments.partition_description]
    missing = [path for path in inputs if not pathlib.Path(path).exists()]
    if missing:
        print(f"FAIL  scan description  {', '.join(missing)} not found")
        return 1

    design = DESIGNS[arguments.level]
    netlist_name = pathlib.Path(arguments.netlist).name
    chains_name = pathlib.Path(arguments.chains).name
    sources = f"the routed netlist {netlist_name} of {design}, checked against its chain list {chains_name}"
    partition = None
    block_outputs = None
    partition_digest = None
    try:
        if arguments.level == "top":
            partition = read_description(arguments.partition_description)
            partition_digest = netlist_hash(arguments.partition_netlist)
            if partition.netlist != partition_digest:
                raise DescriptionError(f"{arguments.partition_description} describes another netlist than "
                                       f"{arguments.partition_netlist}")
            inner = read_netlist(arguments.partition_netlist, PARTITION)
            block_outputs = {PARTITION: {port for port, direction in inner.ports.items() if direction == "output"}}
            sources += f", and the partition's description {pathlib.Path(arguments.partition_description).name}"
        netlist = read_netlist(arguments.netlist, design)
        listed = read_chains(arguments.chains, TOP_CHAIN_PORT if arguments.level == "top" else 0)
        chains = trace(netlist, partition, block_outputs)
    except (DescriptionError, ListError, NetlistError, TraceError) as error:
        print(f"FAIL  scan description  {error}")
        return 1

    problems = compare_chain_list(chains, listed, chains_name)
    if partition is not None:
        problems += check_partition_places(chains, partition)
    if problems:
        extra = f" and {len(problems) - 4} more" if len(problems) > 4 else ""
        print(f"FAIL  scan description  {len(problems)}: " + "; ".join(problems[:4]) + extra)
        return 1

    spelled = spellings(arguments.netlist)
    unspelled = sorted(flop for chain in chains.values() for flop in chain.flops if flop not in spelled)
    if unspelled:
        print(f"FAIL  scan description  {len(unspelled)} chain flops not found as written in {arguments.netlist}, "
              f"such as {unspelled[0]}")
        return 1
    write_description(arguments.out, design, chains, spelled, sources, netlist_hash(arguments.netlist),
                      partition_digest)
    own = sum(chain.length for chain in chains.values() if chain.instance is None)
    print(f"PASS  scan description  {len(chains)} chains of {design}, {own} flops of its own traced from scan-out "
          f"to scan-in and equal to {chains_name}; written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
