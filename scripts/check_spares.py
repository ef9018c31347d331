#!/usr/bin/env python3
"""Holds the spare islands of a level's layout and netlist to the level's spare list and the
islands of the outline's settings."""

import argparse
import collections
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import ListError, Report, default_lefs, overlap, read_used_spares  # noqa: E402
from def_reader import place_boxes, read_def, read_lef  # noqa: E402
from grade_settings import GradeError, listing, read_settings  # noqa: E402
from netlist_reader import NetlistError, plain_name, read_netlist  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(\w+)_(\d\d)$")
TIE_NET = re.compile(r"^spare_(\w+)_tie(\d+)$")
TIE_MASTER = re.compile(r"^TIE")
BUFFER_MASTER = re.compile(r"^BUF")
INVERTER_MASTER = re.compile(r"^INV")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
TAP_MASTER = re.compile(r"^TAPCELL")
# Registers are the flops and the clock gates. A gate's enable is captured by its latch, so
# a fix to a gating term pays the same detour to an island as one into a flop's D pin.
REGISTER_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")
SCAN_PINS = {"SI", "SE", "QN"}
SCAN_PORT = re.compile(r"^scan_(in|out|en)\b")
CLOCK_PIN = "CLK"
# Deepest clock tree of either level, with room to spare
TRACE_DEPTH = 64
SHOWN = 4


class PlanError(Exception):
    pass


class Island:
    def __init__(self, name, box, domain):
        self.name = name
        self.box = box
        self.domain = domain

    def centre(self):
        return (self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2


class Plan:
    def __init__(self):
        self.distance = None
        self.gap = None
        self.mix = []
        self.clocks = {}
        self.islands = []

    def cells(self):
        """Index and master of every cell of an island, in the order of their names."""
        masters = [master for master, count in self.mix for _ in range(count)]
        return list(enumerate(masters))


def read_islands(outline, level):
    """The level's islands from the outline's settings: a flat list of name, box in um (lower left,
    upper right) and clock domain of each island."""
    name = f"{level}_islands"
    try:
        words = listing(read_settings(outline), name, outline)
    except GradeError as error:
        raise PlanError(str(error)) from None
    if not words or len(words) % 6:
        raise PlanError(f"{outline}: {name} has {len(words)} words, not six to an island")
    islands = []
    for start in range(0, len(words), 6):
        island, *box, domain = words[start:start + 6]
        try:
            box = tuple(float(word) for word in box) if isinstance(island, str) and isinstance(domain, str) else ()
        except (TypeError, ValueError):
            box = ()
        if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
            raise PlanError(f"{outline}: {name} cannot read island {start // 6} ({words[start:start + 6]})")
        if any(other.name == island for other in islands):
            raise PlanError(f"{outline}: {name} names island {island} twice")
        islands.append(Island(island, box, domain))
    return islands


def read_plan(path, islands):
    plan = Plan()
    plan.islands = islands
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            key = words[0]
            if key == "distance" and len(words) == 2:
                plan.distance = float(words[1])
            elif key == "gap" and len(words) == 2:
                plan.gap = int(words[1])
            elif key == "mix" and len(words) == 3 and int(words[2]) > 0:
                plan.mix.append((words[1], int(words[2])))
            elif key == "clock" and len(words) == 3 and re.match(r"^(pin:[^/]+/\S+|port:\S+)$", words[2]):
                kind, source = words[2].split(":", 1)
                plan.clocks[words[1]] = ("PIN", source) if kind == "port" else tuple(source.rsplit("/", 1))
            else:
                raise ValueError("unknown line")
        except ValueError:
            raise PlanError(f"{path}:{number}: cannot read '{line.strip()}'") from None
    if plan.distance is None or plan.gap is None or not plan.mix:
        raise PlanError(f"{path}: lacks its distance, gap or mix")
    for island in plan.islands:
        if island.domain not in plan.clocks:
            raise PlanError(f"{path}: island {island.name} is in {island.domain}, which has no clock line")
    return plan


def read_chain_names(path):
    names = set()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            raise PlanError(f"{path}:{number}: cannot read '{line.strip()}'")
        names.add(plain_name(words[1]))
    return names


def pin_name(instance, pin):
    return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"


def shown(problems):
    extra = f" and {len(problems) - SHOWN} more" if len(problems) > SHOWN else ""
    return f"{len(problems)}: " + "; ".join(problems[:SHOWN]) + extra


class Level:
    """The layout and the netlist of one level, with the spares sorted out of the design."""

    def __init__(self, design, netlist, macros, plan, used=None):
        self.design = design
        self.netlist = netlist
        self.macros = macros
        self.plan = plan
        self.used = used or {}
        self.components = {plain_name(name): component for name, component in design.components.items()}
        self.islands = {island.name: island for island in plan.islands}
        self.spares = {name: c for name, c in self.components.items() if name.startswith("spare_")}
        self.expected = {f"spare_{island.name}_{index:02d}": (island, master)
                         for island in plan.islands for index, master in plan.cells()}

    def dbu_box(self, island):
        return tuple(round(value * self.design.dbu) for value in island.box)

    def island_of(self, name):
        """The island that a spare's name places it in, whether or not its index is planned."""
        match = SPARE_NAME.match(name)
        return self.islands.get(match.group(1)) if match else None

    def drives(self, instance, pin):
        """Whether a member of a net drives it: a cell's output or an input port."""
        if instance == "PIN":
            return self.netlist.ports.get(pin) == "input"
        master = self.macros[self.netlist.instances[instance].master]
        direction = master.pin_directions.get(pin) or master.pin_directions.get(re.sub(r"\[\d+\]$", "", pin))
        return direction == "OUTPUT"

    def signal_pins(self, name):
        """Input and output pins of a spare's master, supplies left out."""
        master = self.macros[self.spares[name].master]
        return {pin: direction for pin, direction in master.pin_directions.items()
                if direction in ("INPUT", "OUTPUT")}

    def drivers(self, net):
        return [member for member in self.netlist.members(net) if self.drives(*member)]

    def unused(self):
        return sorted(name for name in self.spares if name not in self.used)


# Islands and names

def check_mix(report, level):
    plan = level.plan
    by_island = collections.defaultdict(collections.Counter)
    for name, component in level.spares.items():
        island = level.island_of(name)
        if island is not None:
            by_island[island.name][component.master] += 1
    wanted = collections.Counter()
    for master, count in plan.mix:
        wanted[master] += count
    problems = []
    for island in plan.islands:
        found = by_island.get(island.name, collections.Counter())
        if not found:
            problems.append(f"island {island.name} is missing")
            continue
        short = [f"{count} {master}" for master, count in sorted((wanted - found).items())]
        over = [f"{count} {master}" for master, count in sorted((found - wanted).items())]
        if short or over:
            problems.append(f"island {island.name} " + ", ".join(
                ([f"lacks {' '.join(short)}"] if short else []) + ([f"has {' '.join(over)} too many"] if over else [])))
    size = sum(count for _, count in plan.mix)
    report.check(not problems, "island mix",
                 f"{len(plan.islands)} islands of {size} cells each, every master counted" if not problems
                 else shown(problems))

    problems = []
    for name, component in sorted(level.spares.items()):
        entry = level.expected.get(name)
        if entry is None:
            problems.append(f"{name} ({component.master}) is no cell of the plan")
        elif component.master != entry[1]:
            problems.append(f"{name} is {component.master}, planned {entry[1]}")
    missing = sorted(set(level.expected) - set(level.spares))
    problems += [f"{name} ({level.expected[name][1]}) is missing" for name in missing]
    report.check(not problems, "spare names",
                 f"{len(level.spares)} spares, each named by its island and its index in the mix" if not problems
                 else shown(problems))


# Placement

def check_placement(report, level):
    problems = []
    for name, component in sorted(level.spares.items()):
        island = level.island_of(name)
        if island is None:
            continue
        if component.status != "FIXED":
            problems.append(f"{name} is {component.status or 'not placed'}, not FIXED")
        if component.box is None:
            continue
        x0, y0, x1, y1 = level.dbu_box(island)
        box = component.box
        if not (x0 <= box[0] and y0 <= box[1] and box[2] <= x1 and box[3] <= y1):
            problems.append(f"{name} at ({level.design.um(box[0]):.3f}, {level.design.um(box[1]):.3f}) um "
                            f"leaves island {island.name}")
    text = shown(problems) if problems else f"{len(level.spares)} spares fixed inside their islands"
    report.check(not problems and bool(level.spares), "spare placement", text)


def row_step(design, box):
    for row in design.rows:
        if row.box[1] == box[1] and row.box[0] <= box[0] < row.box[2]:
            return row.step
    return None


def check_spacing(report, level):
    plan = level.plan
    problems = []
    for island in plan.islands:
        area = level.dbu_box(island)
        inside = [(name, c) for name, c in level.components.items()
                  if c.box and overlap(c.box, area) and not FILL_MASTER.match(c.master)]
        rows = collections.defaultdict(list)
        for name, component in inside:
            rows[component.box[1]].append((component.box[0], component.box[2], name))
        for y, cells in rows.items():
            cells.sort()
            for (_, left_end, left), (right_start, _, right) in zip(cells, cells[1:]):
                if not (left in level.spares or right in level.spares):
                    continue
                step = row_step(level.design, level.components[left].box)
                if step is None:
                    problems.append(f"{left} is on no row")
                    continue
                sites = (right_start - left_end) / step
                if sites < plan.gap:
                    problems.append(f"{left} and {right} {sites:g} sites apart at y = {level.design.um(y):.3f} um")
    report.check(not problems, "spare spacing",
                 f"at least {plan.gap} empty sites beside every spare in its row" if not problems else shown(problems))


# Connections

def check_inputs(report, level):
    problems = []
    for name in sorted(level.spares):
        island = level.island_of(name)
        if island is None or name not in level.netlist.instances:
            continue
        instance = level.netlist.instances[name]
        for pin, direction in sorted(level.signal_pins(name).items()):
            if direction != "INPUT" or (pin == CLOCK_PIN and REGISTER_MASTER.match(instance.master)):
                continue
            net = instance.pins.get(pin)
            match = TIE_NET.match(net or "")
            if pin in instance.constants:
                problems.append(f"{name}/{pin} on the constant {instance.constants[pin]}")
            elif net is None:
                problems.append(f"{name}/{pin} is open")
            elif match and match.group(1) != island.name:
                problems.append(f"{name}/{pin} on {net}, not a tie net of {island.name}")
            elif not match and name not in level.used:
                problems.append(f"{name}/{pin} on {net}, not a tie net of {island.name}")
    text = "every input on a tie net of its own island"
    if level.used:
        text = "every input of an unused spare on a tie net of its own island, of a used one on a net"
    report.check(not problems, "spare inputs", text if not problems else shown(problems))


def trace_clock(level, net, source):
    """None if the net reaches the source through buffers and an even number of inverters, else why not."""
    inverted = False
    for _ in range(TRACE_DEPTH):
        if net is None:
            return "open"
        members = level.netlist.members(net)
        if source in members:
            return "inverted" if inverted else None
        drivers = level.drivers(net)
        if len(drivers) != 1:
            return f"{net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        if instance == "PIN":
            return f"comes from the port {pin}"
        master = level.netlist.instances[instance].master
        if INVERTER_MASTER.match(master):
            inverted = not inverted
        elif not BUFFER_MASTER.match(master):
            return f"{net} comes from {instance}/{pin} ({master})"
        net = level.netlist.net_of(instance, "A")
    return f"more than {TRACE_DEPTH} buffers"


def check_clocks(report, level):
    problems = []
    flops = 0
    for domain, (instance, pin) in level.plan.clocks.items():
        known = pin in level.netlist.ports if instance == "PIN" else level.netlist.net_of(instance, pin) is not None
        if not known:
            problems.append(f"the {domain} source {pin_name(instance, pin)} is not in the netlist")
    for name in sorted(level.spares):
        island = level.island_of(name)
        instance = level.netlist.instances.get(name)
        if island is None or instance is None or not REGISTER_MASTER.match(instance.master):
            continue
        flops += 1
        net = instance.pins.get(CLOCK_PIN)
        why = trace_clock(level, net, level.plan.clocks[island.domain])
        if CLOCK_PIN in instance.constants:
            why = f"on the constant {instance.constants[CLOCK_PIN]}"
        if why:
            problems.append(f"{name}/{CLOCK_PIN} does not reach the {island.domain} source: {why}")
    domains = ", ".join(sorted({island.domain for island in level.plan.islands}))
    report.check(not problems, "spare clocks",
                 f"{flops} spare flops on the trees of {domains}" if not problems else shown(problems))


def check_outputs(report, level):
    problems = []
    for name in level.unused():
        instance = level.netlist.instances.get(name)
        if level.island_of(name) is None or instance is None or TIE_MASTER.match(instance.master):
            continue
        for pin, direction in sorted(level.signal_pins(name).items()):
            net = instance.pins.get(pin)
            if direction != "OUTPUT" or net is None:
                continue
            others = [pin_name(i, p) for i, p in level.netlist.members(net) if (i, p) != (name, pin)]
            if others:
                problems.append(f"{name}/{pin} drives {', '.join(others[:2])}")
    text = f"every output of the {len(level.unused())} unused spares open" if level.used else "every output open"
    report.check(not problems, "spare outputs", text if not problems else shown(problems))


def check_ties(report, level):
    problems = []
    tie_nets = {}
    for name in level.unused():
        island = level.island_of(name)
        instance = level.netlist.instances.get(name)
        if island is None or instance is None or not TIE_MASTER.match(instance.master):
            continue
        for pin, direction in level.signal_pins(name).items():
            net = instance.pins.get(pin)
            match = TIE_NET.match(net or "")
            if direction != "OUTPUT":
                continue
            if not match or match.group(1) != island.name:
                problems.append(f"{name}/{pin} drives {net or 'no net'}, not a tie net of {island.name}")
            elif net in tie_nets:
                problems.append(f"{net} is driven by {tie_nets[net]} and {name}")
            else:
                tie_nets[net] = name

    loads = 0
    for net, members in sorted(level.netlist.nets.items()):
        match = TIE_NET.match(net)
        if not match:
            continue
        island = match.group(1)
        if net not in tie_nets:
            problems.append(f"{net} is driven by no tie cell of {island}")
        driver = tie_nets.get(net)
        others = [(i, p) for i, p in members if i != driver]
        strangers = [pin_name(i, p) for i, p in others
                     if i == "PIN" or level.island_of(i) is None or level.island_of(i).name != island]
        if strangers:
            problems.append(f"{net} reaches {', '.join(strangers[:3])}"
                            + (f" and {len(strangers) - 3} more" if len(strangers) > 3 else ""))
        # A used spare may keep inputs on its island's tie, never drive it
        fighting = [pin_name(i, p) for i, p in others if i in level.used and level.drives(i, p)]
        if fighting:
            problems.append(f"{net} is also driven by {', '.join(fighting[:3])}")
        loads += len(others)
    text = shown(problems) if problems else \
        f"{len(tie_nets)} tie nets, {loads} spare inputs on them and nothing else" if tie_nets else "no tie nets"
    report.check(not problems and bool(tie_nets), "tie nets", text)


def chain_contacts(level, net, depth=8):
    """Scan pins and ports that a net reaches, through buffers and inverters of the design."""
    found = []
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in level.netlist.members(current):
                if instance == "PIN":
                    if SCAN_PORT.match(pin):
                        found.append(f"port {pin}")
                    continue
                if instance in level.spares:
                    continue
                master = level.netlist.instances[instance].master
                if pin in SCAN_PINS and REGISTER_MASTER.match(master):
                    found.append(f"{instance}/{pin}")
                elif BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                    other = "Y" if pin == "A" else "A"
                    following.append(level.netlist.net_of(instance, other))
        frontier = following
    return found


def check_scan(report, level, chains_path):
    problems = []
    listed = set()
    unused = set(level.unused())
    if chains_path:
        listed = read_chain_names(chains_path)
        problems += [f"{name} is in the chain list" + (", but not in the used list" if level.used else "")
                     for name in sorted(listed & unused)]
    flops = 0
    for name in sorted(unused):
        instance = level.netlist.instances.get(name)
        if instance is None or not REGISTER_MASTER.match(instance.master):
            continue
        flops += 1
        for pin in sorted(SCAN_PINS):
            contacts = chain_contacts(level, instance.pins.get(pin))
            if contacts:
                problems.append(f"{name}/{pin} meets the chains at {', '.join(contacts[:2])}")

    # A used flop must join a chain, or the design loses full scan with it.
    threaded = []
    for name in sorted(level.used):
        instance = level.netlist.instances.get(name)
        if name not in level.spares or instance is None or not REGISTER_MASTER.match(instance.master):
            continue
        if chains_path and name not in listed:
            problems.append(f"{name} is used but in no chain of {chains_path}")
        elif not chains_path and not chain_contacts(level, instance.pins.get("SI")):
            problems.append(f"{name} is used but its SI meets no chain")
        else:
            threaded.append(name)
    source = f"{len(listed)} flops of {chains_path}" if chains_path else "no chain list given, so by nets alone"
    text = f"none of {flops} spare flops in a chain ({source})"
    if level.used:
        text = f"none of {flops} unused spare flops in a chain, used ones in theirs: {', '.join(threaded) or 'none'} " \
               f"({source})"
    report.check(not problems, "spare scan", text if not problems else shown(problems))


def check_used(report, level, used_path):
    problems = []
    for name, master in sorted(level.used.items()):
        entry = level.expected.get(name)
        if entry is None:
            problems.append(f"{name} is no spare of the plan")
            continue
        if master != entry[1]:
            problems.append(f"{name} is listed as {master}, planned {entry[1]}")
        if name not in level.spares:
            problems.append(f"{name} is not in the layout")
            continue
        instance = level.netlist.instances.get(name)
        if instance is None:
            continue
        pins = level.signal_pins(name)
        connected = False
        for pin, direction in pins.items():
            net = instance.pins.get(pin)
            if net is None or (pin == CLOCK_PIN and REGISTER_MASTER.match(instance.master)):
                continue
            if direction == "OUTPUT":
                connected |= len(level.netlist.members(net)) > 1 and not TIE_NET.match(net)
            else:
                connected |= not TIE_NET.match(net)
        if not connected:
            problems.append(f"{name} is listed as used, but is still tied off and open")
    names = ", ".join(sorted(level.used)) or "none"
    report.check(not problems, "used spares",
                 f"{len(level.used)} of {len(level.spares)} spares used by {used_path}: {names}" if not problems
                 else shown(problems))


def check_agreement(report, level, def_nets):
    problems = []
    netlist = level.netlist
    for name, component in sorted(level.spares.items()):
        instance = netlist.instances.get(name)
        if instance is None:
            problems.append(f"{name} is not in the netlist")
            continue
        if instance.master != component.master:
            problems.append(f"{name} is {component.master} in the layout, {instance.master} in the netlist")
            continue
        for pin in sorted(level.signal_pins(name)):
            in_layout = def_nets.get((name, pin))
            in_netlist = instance.pins.get(pin)
            if (netlist.root(in_layout) if in_layout else None) != in_netlist:
                problems.append(f"{name}/{pin} on {in_layout or 'no net'} in the layout, {in_netlist or 'no net'} "
                                f"in the netlist")
    extra = sorted(name for name in netlist.instances if name.startswith("spare_") and name not in level.spares)
    problems += [f"{name} is in the netlist alone" for name in extra]
    report.check(not problems, "layout netlist",
                 f"{len(level.spares)} spares on the same nets in both" if not problems else shown(problems))


# Reach and counts

def check_reach(report, level):
    dbu = level.design.dbu
    centres = [(island.name, *island.centre()) for island in level.plan.islands]
    farthest = (-1.0, None, None)
    registers = 0
    for name, component in level.components.items():
        if name in level.spares or not REGISTER_MASTER.match(component.master):
            continue
        if component.box is None:
            report.check(False, "register reach", f"{name} is not placed")
            return
        registers += 1
        x = (component.box[0] + component.box[2]) / 2 / dbu
        y = (component.box[1] + component.box[3]) / 2 / dbu
        distance, island = min((abs(x - cx) + abs(y - cy), island) for island, cx, cy in centres)
        if distance > farthest[0]:
            farthest = (distance, name, island)
    distance, name, island = farthest
    report.check(registers > 0 and distance <= level.plan.distance, "register reach",
                 f"{registers} flops and clock gates, the farthest {name} {distance:.2f} um from island {island} "
                 f"(at most {level.plan.distance:g})" if registers else "no registers placed")


def check_counts(report, level):
    spare_area = sum(level.macros[c.master].width * level.macros[c.master].height for c in level.spares.values())
    cells = 0
    area = 0.0
    for name, component in level.components.items():
        macro = level.macros[component.master]
        if name in level.spares or macro.block or FILL_MASTER.match(component.master) or TAP_MASTER.match(component.master):
            continue
        cells += 1
        area += macro.width * macro.height
    planned = len(level.expected)
    report.check(len(level.spares) == planned and cells > 0, "spare count",
                 f"{len(level.spares)} spares of {planned} planned, {spare_area:.2f} um2, beside {cells:,} design cells "
                 f"of {area:,.1f} um2 without taps and fill ({100 * len(level.spares) / max(cells, 1):.2f}% of the "
                 f"cells, {100 * spare_area / max(area, 1e-9):.2f}% of the area)")


def load(report, arguments):
    if not arguments.outline:
        report.check(False, "input", "no outline settings: give --outline, or run from make, which sets "
                     "OUTLINE_SETTINGS")
        return None
    inputs = [("plan", arguments.plan), ("outline settings", arguments.outline), ("DEF", arguments.def_file),
              ("netlist", arguments.netlist),
              ("chain list", arguments.chains), ("used spares list", arguments.used_spares)] + \
             [("LEF", path) for path in arguments.lef or []]
    for label, path in inputs:
        if path and not pathlib.Path(path).exists():
            report.check(False, "input", f"{label} {path} not found")
            return None
    try:
        plan = read_plan(arguments.plan, read_islands(arguments.outline, arguments.level))
        if arguments.chains:
            read_chain_names(arguments.chains)
        used = read_used_spares(arguments.used_spares) if arguments.used_spares else {}
    except (PlanError, ListError) as error:
        report.check(False, "input", str(error))
        return None

    macros, sites = read_lef(([] if arguments.no_kit else default_lefs()) + (arguments.lef or []))
    design = read_def(arguments.def_file, sites)
    missing = place_boxes(design, macros) | {c.master for c in design.components.values() if c.master not in macros}
    if missing:
        report.check(False, "input", f"no LEF for {', '.join(sorted(missing)[:5])}")
        return None
    try:
        netlist = read_netlist(arguments.netlist, design.name)
    except NetlistError as error:
        report.check(False, "input", f"netlist unread: {error}")
        return None
    unknown = sorted({i.master for i in netlist.instances.values() if i.master not in macros})
    if unknown:
        report.check(False, "input", f"no LEF for {', '.join(unknown[:5])} of the netlist")
        return None
    return Level(design, netlist, macros, plan, used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist written with the DEF")
    parser.add_argument("--chains", help="scan chain list of the flow (chain and flop on each line)")
    parser.add_argument("--plan", help="spare list: reach, gap, mix and clocks (default: flow/LEVEL/spares.txt)")
    parser.add_argument("--outline", default=os.environ.get("OUTLINE_SETTINGS"),
                        help="settings of the outline, whose LEVEL_islands list the islands "
                        "(constraints/outline_*.sdc; default: OUTLINE_SETTINGS of make)")
    parser.add_argument("--lef", action="append", help="LEF files beside the kit's cells and SRAM")
    parser.add_argument("--no-kit", action="store_true", help="read the --lef files alone")
    parser.add_argument("--used-spares", help="spares that a metal fix wired in, one instance and master a line "
                        "(default: none)")
    arguments = parser.parse_args()
    arguments.plan = arguments.plan or f"flow/{arguments.level}/spares.txt"

    report = Report()
    level = load(report, arguments)
    if level is not None:
        def_nets = {(plain_name(instance), pin): plain_name(net)
                    for net, connections in level.design.nets.items() for instance, pin in connections
                    if plain_name(instance).startswith("spare_")}
        if arguments.used_spares:
            check_used(report, level, arguments.used_spares)
        check_mix(report, level)
        check_placement(report, level)
        check_spacing(report, level)
        check_agreement(report, level, def_nets)
        check_inputs(report, level)
        check_clocks(report, level)
        check_outputs(report, level)
        check_ties(report, level)
        check_scan(report, level, arguments.chains)
        check_reach(report, level)
        check_counts(report, level)
    print(f"{arguments.level} spares in {arguments.def_file}: {report.lines - report.failures} of {report.lines} "
          f"checks passed")
    return 1 if report.failures or not report.lines else 0


if __name__ == "__main__":
    sys.exit(main())
