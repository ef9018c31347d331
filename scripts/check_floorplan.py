#!/usr/bin/env python3
"""Holds a placed DEF, the layout flow's settings and the outline's settings to the plan's
floorplan and scan targets."""

import argparse
import glob
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from def_reader import ORIENT_NAMES, ROTATED, read_def, read_lef, place_boxes  # noqa: E402
from grade_settings import GradeError, read_settings, setting, word  # noqa: E402
from netlist_reader import plain_name  # noqa: E402

# Partition targets
UTILIZATION = 0.53
# The floorplan sizes the core to 53.0% from the synthesized cells, their scan twins and
# an estimate of the taps. Placement then adds port and repair buffers, and the clock tree
# and hold repair add about as much again (0.8 and 0.7 points on the first partition).
# Two points either way (about 240 um2, some 2,000 small buffers) takes that growth and
# still catches an outline that was sized from a stale netlist.
UTILIZATION_TOLERANCE = 0.02
PARTITION_PIN_LAYERS = {"M4", "M6"}
PARTITION_SIGNAL_TOP = 6
PARTITION_SUPPLY_PIN_LAYERS = {"M6"}
SRAM_MASTER = "fakeram7_128x64"
SRAMS_PER_COLUMN = 4
# Banks of each row, west to east, with their orientation (DEF names: FN is MY, FS is MX,
# S is R180). The north row faces its pins in pairs across two pin gaps, and the south row
# is the north row flipped upside down.
ROW_BANKS = {"north": [(0, "FN"), (1, "N"), (2, "FN"), (3, "N")],
             "south": [(7, "S"), (6, "FS"), (5, "S"), (4, "FS")]}
BANK_INDEX = re.compile(r"bank\D*?(\d+)")
# The SRAM pins sit on M4 tracks, 0.048 um apart, when the macro's origin is on that grid. A
# macro flipped upside down has them half a pitch off, so its origin goes half a pitch off.
M4_PITCH_UM = 0.048
FLIPPED = {"S", "FS"}
CHAIN_COUNT = 4
CHAIN_LIMIT = 1500
# Chains are cut from one ordered list into equal counts, so they differ by one flop at
# most; more than a few means the split went wrong.
CHAIN_SPREAD = 4
SYNCHRONIZER = re.compile(r"sync_stage")
SCAN_MASTER = re.compile(r"^SDF")
# Spare flops belong to no chain until a fix threads one in and names it in its list of
# used spares.
SPARE = re.compile(r"^spare_")
LINK_MASTER = re.compile(r"^(BUF|HB)")
INVERTER_MASTER = re.compile(r"^INV")

# Top targets
PARTITION_MASTER = "ess_partition"
TOP_ROWS = 4
TOP_CHANNEL_MAX_UM = 12.0
TOP_PIN_LAYERS = {"M5", "M7"}
TOP_SIGNAL_TOP = 7
TOP_SUPPLY_TOP = 9
TOP_SUPPLY_PIN_LAYERS = {"M9"}
TOP_CORE_CHAINS = 3
TOP_CHAIN_COUNT = 4
# The top's own chains use scan_in[35:32]; the chain list may number them 0 to 3 or by port.
TOP_CHAIN_PORT = 32


class Report:
    def __init__(self):
        self.failures = 0
        self.lines = 0

    def check(self, passed, name, text):
        self.lines += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {text}")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_setting(path, pattern):
    """The first group of the pattern in a flow script, or None."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError:
        return None
    match = re.search(pattern, text, re.MULTILINE)
    return match.group(1) if match else None


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
        os.path.join(platform, "lef", f"{SRAM_MASTER}.lef")]


# Flow settings

def check_partition_settings(report, flow):
    floorplan = flow / "partition" / "floorplan.tcl"
    setup = flow / "common" / "setup.tcl"
    scan = flow / "partition" / "scan_chains.tcl"
    pins = flow / "partition" / "pins.tcl"

    utilization = read_setting(floorplan, r"^\s*set utilization\s+([0-9.]+)")
    report.check(utilization is not None and abs(float(utilization) - UTILIZATION) < 1e-6,
                 "setting utilization", f"{floorplan}: {utilization} (target {UTILIZATION})")

    halo = read_setting(setup, r"^\s*set sram_halo\s+([0-9.]+)")
    report.check(halo is not None and float(halo) > 0, "setting halo",
                 f"{setup}: SRAM halo {halo} um")

    layers = read_setting(setup, r"set_routing_layers\s+-signal\s+(M\d+-M\d+)")
    top = layer_number(layers.split("-")[1]) if layers else 99
    report.check(top <= PARTITION_SIGNAL_TOP, "setting layers",
                 f"{setup}: signals on {layers} (M1 to M{PARTITION_SIGNAL_TOP} allowed)")

    count = read_setting(scan, r"^\s*set chain_count\s+(\d+)")
    limit = read_setting(scan, r"^\s*set chain_limit\s+(\d+)")
    report.check(count == str(CHAIN_COUNT) and limit is not None and int(limit) <= CHAIN_LIMIT,
                 "setting chains", f"{scan}: {count} chains of at most {limit} flops "
                 f"(target {CHAIN_COUNT}, at most {CHAIN_LIMIT})")

    pin_layers = read_setting(pins, r"-hor_layers\s+\{([^}]*)\}")
    excluded = set(re.findall(r"-exclude\s+(\w+):\*", pathlib.Path(pins).read_text())) if pins.exists() else set()
    layers_ok = pin_layers is not None and set(pin_layers.split()) <= PARTITION_PIN_LAYERS
    report.check(layers_ok and {"top", "bottom", "right"} <= excluded, "setting pins",
                 f"{pins}: layers {pin_layers}, edges excluded {sorted(excluded)}")

    return float(halo) if halo else 0.0


def check_top_settings(report, flow, outline):
    setup = flow / "top" / "setup.tcl"

    layers = read_setting(setup, r"set_routing_layers\s+-signal\s+(M\d+-M\d+)")
    top = layer_number(layers.split("-")[1]) if layers else 99
    report.check(top <= TOP_SIGNAL_TOP, "setting layers",
                 f"{setup}: signals on {layers} (M1 to M{TOP_SIGNAL_TOP} allowed)")

    settings, path = outline
    try:
        channel = setting(settings, "top_channel_width", path)
    except GradeError as error:
        report.check(False, "setting channels", str(error))
        return
    report.check(channel <= TOP_CHANNEL_MAX_UM, "setting channels",
                 f"{path}: channel {channel:g} um (at most {TOP_CHANNEL_MAX_UM:g})")


def read_outline(report, path):
    """The outline's settings and their file, or None after a failed check."""
    if not path:
        report.check(False, "outline", "no outline settings: give --outline, or run from make, which sets "
                     "OUTLINE_SETTINGS")
        return None
    try:
        return read_settings(path), path
    except GradeError as error:
        report.check(False, "outline", str(error))
        return None


# Layout

def core_box(design):
    boxes = [row.box for row in design.rows]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_utilization(report, design, macros, core):
    cells = taps = blocks = 0.0
    for component in design.components.values():
        macro = macros[component.master]
        area = macro.width * macro.height
        if macro.block:
            blocks += area
        elif component.master.startswith("TAPCELL"):
            taps += area
        elif not re.match(r"^(FILLER|DECAP)", component.master):
            cells += area
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    utilization = (cells + taps + blocks) / core_area
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9, "utilization",
                 f"{100 * utilization:.1f}% (cells {cells:.1f}, taps {taps:.1f}, macros {blocks:.1f} um2 "
                 f"over core {core_area:.1f} um2; target {100 * UTILIZATION:.0f}% within "
                 f"{100 * UTILIZATION_TOLERANCE:.0f} points)")


def check_halos(report, design, srams, halo_um):
    halo = round(halo_um * design.dbu)
    problems = []
    for sram in srams:
        x0, y0, x1, y1 = sram.box
        keep_out = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        rows = [row.name for row in design.rows if overlap(row.box, keep_out)]
        cells = [c.name for c in design.components.values()
                 if c.box and c is not sram and overlap(c.box, keep_out)]
        if rows or cells:
            problems.append(f"{sram.name}: {len(rows)} rows and {len(cells)} cells within the halo "
                            f"({', '.join((rows + cells)[:3])})")
    report.check(halo > 0 and not problems, "sram halos",
                 f"{len(srams)} SRAMs, no row or cell within {halo_um:g} um of any" if halo > 0 and not problems
                 else "; ".join(problems) or "no halo set")


def check_partition_pins(report, design):
    die = design.die
    signal = [pin for pin in design.pins.values() if not pin.special]
    problems = []
    layers = {}
    for pin in signal:
        boxes = pin.boxes()
        if not boxes:
            problems.append(f"{pin.name} not placed")
            continue
        for layer, x0, y0, x1, y1 in boxes:
            layers[layer] = layers.get(layer, 0) + 1
            if x0 != die[0]:
                edge = "east" if x1 == die[2] else "north" if y1 == die[3] else "south" if y0 == die[1] else "inside"
                problems.append(f"{pin.name} on the {edge} edge")
            if layer not in PARTITION_PIN_LAYERS:
                problems.append(f"{pin.name} on {layer}")
    by_layer = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
    report.check(bool(signal) and not problems, "pins",
                 f"{len(signal)} signal pins on the west edge ({by_layer})" if not problems
                 else f"{len(problems)} pins off target: {', '.join(problems[:5])}")


def check_sram_orientation(report, design, srams, core):
    middle = (core[0] + core[2]) / 2
    west = [s for s in srams if (s.box[0] + s.box[2]) / 2 < middle]
    east = [s for s in srams if (s.box[0] + s.box[2]) / 2 >= middle]
    problems = [f"{s.name} {ORIENT_NAMES.get(s.orient, s.orient)}" for s in srams if s.orient in ROTATED]
    problems += [f"{s.name} {ORIENT_NAMES.get(s.orient, s.orient)} in the west column" for s in west if s.orient != "FN"]
    problems += [f"{s.name} {ORIENT_NAMES.get(s.orient, s.orient)} in the east column" for s in east if s.orient != "N"]
    if len(west) != SRAMS_PER_COLUMN or len(east) != SRAMS_PER_COLUMN:
        problems.append(f"{len(west)} SRAMs west and {len(east)} east")
    report.check(not problems, "sram orientation",
                 f"{len(west)} MY in the west column, {len(east)} R0 in the east, none rotated" if not problems
                 else "; ".join(problems))


def bank_of(sram):
    match = BANK_INDEX.search(sram.name)
    return int(match.group(1)) if match else None


def orient_names(orients):
    return ", ".join(ORIENT_NAMES.get(orient, orient) for orient in orients)


def check_sram_rows(report, srams, core):
    middle = (core[1] + core[3]) / 2
    rows = {side: sorted((s for s in srams if ((s.box[1] + s.box[3]) / 2 >= middle) == (side == "north")),
                         key=lambda s: (s.box[0], s.box[1])) for side in ROW_BANKS}
    problems = [f"{s.name} {ORIENT_NAMES.get(s.orient, s.orient)}" for s in srams if s.orient in ROTATED]
    for side, planned in ROW_BANKS.items():
        placed = [(bank_of(s), s.orient) for s in rows[side]]
        if placed != planned:
            problems.append(f"{side} row west to east "
                            + (", ".join(f"bank {bank} {ORIENT_NAMES.get(orient, orient)}" for bank, orient in placed)
                               or "empty")
                            + f", planned banks {' '.join(str(bank) for bank, _ in planned)} as "
                            + orient_names(orient for _, orient in planned))
    text = "; ".join(f"{side} row west to east banks {' '.join(str(bank) for bank, _ in planned)} as "
                     f"{orient_names(orient for _, orient in planned)}" for side, planned in ROW_BANKS.items())
    report.check(not problems, "sram rows", f"{text}; none rotated" if not problems else "; ".join(problems))


def check_bank_pitch(report, design, srams):
    """Every bank on the M4 pitch, so that its pins land on the tracks."""
    pitch = round(M4_PITCH_UM * design.dbu)
    problems = []
    flipped = 0
    for sram in srams:
        orient = ORIENT_NAMES.get(sram.orient, sram.orient)
        if sram.orient in ROTATED:
            problems.append(f"{sram.name} {orient} has its pins across the M4 tracks")
            continue
        offset = pitch // 2 if sram.orient in FLIPPED else 0
        flipped += sram.orient in FLIPPED
        error = (sram.y - offset) % pitch
        if error:
            problems.append(f"{sram.name} {orient} at y = {design.um(sram.y):.3f} um, "
                            f"{design.um(min(error, pitch - error)):.3f} um off "
                            + ("the half-pitch offset" if offset else "the grid"))
    text = f"{len(srams)} banks with their pins on M4 tracks: {len(srams) - flipped} on the {M4_PITCH_UM:g} um grid"
    if flipped:
        text += f", {flipped} flipped upside down {M4_PITCH_UM / 2:g} um off it"
    report.check(bool(srams) and not problems, "sram pitch",
                 text if srams and not problems else "; ".join(problems) or "no banks")


class ListError(Exception):
    pass


def read_used_spares(path):
    """Master of each spare that a fix wired in, by name. A line holds the instance, its master and a note."""
    used = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2:
            raise ListError(f"{path}:{number}: cannot read '{line.strip()}'")
        name = plain_name(words[0])
        if name in used:
            raise ListError(f"{path}:{number}: names {name} twice")
        used[name] = words[1]
    return used


def read_chains(path, first_port=0):
    """Flops of each chain in shift order, by the index of the chain's scan port."""
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            raise ListError(f"{path}:{number}: cannot read '{line.strip()}'")
        chain = int(words[0])
        chains.setdefault(chain if chain >= first_port else chain + first_port, []).append(words[1])
    return chains


def pin_nets(design):
    nets = {}
    for net, connections in design.nets.items():
        for connection in connections:
            nets[connection] = net
    return nets


def reaches(design, nets, net, source, depth=16):
    """Whether the net is driven by the source pin, directly or through buffers and pairs of inverters."""
    inverted = False
    for _ in range(depth):
        if net is None:
            return False
        connections = design.nets.get(net, [])
        if source in connections:
            return not inverted
        drivers = [c for c, pin in connections if pin == "Y" and c in design.components]
        if len(drivers) != 1:
            return False
        master = design.components[drivers[0]].master
        if INVERTER_MASTER.match(master):
            inverted = not inverted
        elif not LINK_MASTER.match(master):
            return False
        net = nets.get((drivers[0], "A"))
    return False


def check_used_spares(report, design, used, used_path):
    """Every used spare placed and named as a spare; returns the used spares that are scan flops."""
    components = {plain_name(name): component for name, component in design.components.items()}
    problems = [f"{name} is not a spare" for name in used if not SPARE.match(name)]
    problems += [f"{name} is not in the layout" for name in used if name not in components]
    problems += [f"{name} is {components[name].master}, listed as {master}" for name, master in used.items()
                 if name in components and components[name].master != master]
    flops = {name for name in used if name in components and SCAN_MASTER.match(components[name].master)}
    report.check(not problems, "used spares",
                 f"{len(used)} in {used_path}, {len(flops)} of them scan flops ({', '.join(sorted(flops)) or 'none'})"
                 if not problems else f"{len(problems)}: " + "; ".join(problems[:4]))
    return flops


def check_chains(report, design, chains_path, count, limit, balanced, first_port=0, used_flops=None):
    try:
        chains = read_chains(chains_path, first_port)
    except ListError as error:
        report.check(False, "scan chain count", str(error))
        return
    lengths = {chain: len(flops) for chain, flops in sorted(chains.items())}
    figures = ", ".join(str(n) for n in lengths.values())
    ports = list(range(first_port, first_port + count))
    report.check(sorted(chains) == ports, "scan chain count",
                 f"{len(chains)} chains in {chains_path} (target {count})")

    longest = max(lengths.values(), default=0)
    report.check(0 < longest <= limit, "scan chain length", f"{figures} flops (at most {limit})")

    spread_lengths = [lengths[c] for c in balanced if c in lengths]
    spread = max(spread_lengths, default=0) - min(spread_lengths, default=0)
    report.check(len(spread_lengths) == len(balanced) and spread <= CHAIN_SPREAD, "scan chain balance",
                 f"chains {', '.join(map(str, balanced))} differ by {spread} flops (at most {CHAIN_SPREAD})")

    # A spare flop that a fix took is a scan flop of its chain; every other spare stays out.
    listed = [flop for flops in chains.values() for flop in flops]
    used_flops = used_flops or set()
    scan_flops = {c.name for c in design.components.values() if SCAN_MASTER.match(c.master)
                  and (not SPARE.match(c.name) or plain_name(c.name) in used_flops)}
    spares = [f for f in listed if SPARE.match(f) and plain_name(f) not in used_flops]
    unknown = [f for f in listed if f not in scan_flops]
    repeated = len(listed) - len(set(listed))
    unlisted = scan_flops - set(listed)
    synchronizers = [f for f in listed if SYNCHRONIZER.search(f)]
    report.check(not (unknown or repeated or unlisted or synchronizers or spares), "scan chain flops",
                 f"{len(listed)} listed, {len(scan_flops)} scan flops placed, {len(unknown)} unknown, "
                 f"{repeated} repeated, {len(unlisted)} in no chain, {len(synchronizers)} synchronizer stages, "
                 f"{len(spares)} spares" + (f" outside the {len(used_flops)} used" if used_flops else ""))

    # Links: the scan input reads the flop before, through buffers at most
    nets = pin_nets(design)
    broken = []
    for chain, flops in sorted(chains.items()):
        source = ("PIN", f"scan_in[{chain}]")
        for flop in flops:
            if not reaches(design, nets, nets.get((flop, "SI")), source):
                broken.append(f"chain {chain} at {flop}")
            source = (flop, "QN")
        if not reaches(design, nets, nets.get(("PIN", f"scan_out[{chain}]")), source):
            broken.append(f"chain {chain} at scan_out[{chain}]")
    report.check(not broken and bool(listed), "scan chain links",
                 f"every link of {len(chains)} chains found in the nets" if not broken
                 else f"{len(broken)} broken: {', '.join(broken[:4])}")


def check_layers(report, design, pin_layers, signal_top, supply_pin_layers, supply_top):
    problems = []
    for pin in design.pins.values():
        for layer, *_ in pin.boxes() or [(s[0],) for s in pin.shapes]:
            allowed = supply_pin_layers if pin.special else pin_layers
            if layer not in allowed:
                problems.append(f"pin {pin.name} on {layer}")
    for net, layers in design.special_layers.items():
        high = [layer for layer in layers if layer_number(layer) > supply_top]
        if high:
            problems.append(f"supply {net} on {', '.join(sorted(high))}")
    high = sorted(layer for layer in design.wire_layers if layer_number(layer) > signal_top)
    if high:
        problems.append(f"signal wires on {', '.join(high)}")
    supply = sorted({layer for layers in design.special_layers.values() for layer in layers}, key=layer_number)
    signal = sorted(design.wire_layers, key=layer_number)
    report.check(not problems, "routing layers",
                 f"signals M1 to M{signal_top} ({', '.join(signal) or 'not routed yet'}), "
                 f"grid on {', '.join(supply) or 'none'}" if not problems else "; ".join(problems[:5]))


def load(report, def_path, lef_paths):
    macros, sites = read_lef(lef_paths)
    design = read_def(def_path, sites)
    missing = place_boxes(design, macros)
    for component in design.components.values():
        if component.master not in macros:
            missing.add(component.master)
    if missing:
        report.check(False, "libraries", f"no LEF for {', '.join(sorted(missing)[:5])}")
        return None, None
    if not design.rows:
        report.check(False, "rows", f"{def_path} has no rows")
        return None, None
    return design, macros


def check_partition(arguments, report):
    flow = pathlib.Path(arguments.flow)
    halo = check_partition_settings(report, flow)
    outline = read_outline(report, arguments.outline)
    arrangement = None
    if outline:
        try:
            arrangement = word(outline[0], "partition_arrangement", outline[1], ("columns", "rows"))
            report.check(True, "setting banks", f"{outline[1]}: SRAMs in {arrangement}")
        except GradeError as error:
            report.check(False, "setting banks", str(error))
    for path in (arguments.def_file, arguments.chains):
        if not path or not pathlib.Path(path).exists():
            report.check(False, "input", f"{path or 'chains file'} not found: run the partition flow first")
            return
    design, macros = load(report, arguments.def_file, arguments.lef or default_lefs())
    if design is None:
        return
    core = core_box(design)
    srams = [c for c in design.components.values() if c.master == SRAM_MASTER]
    check_utilization(report, design, macros, core)
    check_halos(report, design, srams, halo)
    check_partition_pins(report, design)
    if arrangement == "rows":
        check_sram_rows(report, srams, core)
    elif arrangement == "columns":
        check_sram_orientation(report, design, srams, core)
    check_bank_pitch(report, design, srams)
    check_chains(report, design, arguments.chains, CHAIN_COUNT, CHAIN_LIMIT, list(range(CHAIN_COUNT)))
    check_layers(report, design, PARTITION_PIN_LAYERS, PARTITION_SIGNAL_TOP,
                 PARTITION_SUPPLY_PIN_LAYERS, PARTITION_SIGNAL_TOP)


def check_top_partitions(report, design, partitions):
    # Rows by the partitions' south edges, row 0 the northernmost
    by_y = {}
    for partition in partitions:
        by_y.setdefault(partition.box[1], []).append(partition)
    rows = [by_y[y] for y in sorted(by_y, reverse=True)]
    problems = []
    if len(partitions) != 2 * TOP_ROWS or len(rows) != TOP_ROWS or any(len(row) != 2 for row in rows):
        problems.append(f"{len(partitions)} partitions in rows of {[len(row) for row in rows]}")
    for number, row in enumerate(rows):
        row.sort(key=lambda p: p.box[0])
        for side, partition in zip(("west", "east"), row):
            orient = ORIENT_NAMES.get(partition.orient, partition.orient)
            wanted = "FN" if side == "west" else "N"
            if partition.orient != wanted:
                problems.append(f"{partition.name} {orient} on the {side} side")
            index = re.search(r"(\d+)\D*$", partition.name)
            if index and len(row) == 2:
                p = int(index.group(1))
                if p // 2 != number or (p % 2 == 0) != (side == "west"):
                    problems.append(f"{partition.name} in row {number} {side}")
    report.check(not problems, "partition rows",
                 f"{len(rows)} rows of two, west column MY, east column R0" if not problems
                 else "; ".join(problems[:4]))

    channels = []
    for upper, lower in zip(rows, rows[1:]):
        channels.append(design.um(min(p.box[1] for p in upper) - max(p.box[3] for p in lower)))
    report.check(len(channels) == TOP_ROWS - 1 and all(0 <= c <= TOP_CHANNEL_MAX_UM for c in channels),
                 "channels", f"{', '.join(f'{c:.2f}' for c in channels)} um (at most {TOP_CHANNEL_MAX_UM:g})")


def check_top_pins(report, design):
    die = design.die
    problems = []
    signal = [pin for pin in design.pins.values() if not pin.special]
    for pin in signal:
        boxes = pin.boxes()
        if not boxes:
            problems.append(f"{pin.name} not placed")
        for layer, x0, y0, x1, y1 in boxes:
            if y1 != die[3] and y0 != die[1]:
                problems.append(f"{pin.name} off the north and south edges")
            if layer not in TOP_PIN_LAYERS:
                problems.append(f"{pin.name} on {layer}")
    report.check(bool(signal) and not problems, "pins",
                 f"{len(signal)} signal pins on the north and south edges, on M5 and M7" if not problems
                 else f"{len(problems)} off target: {', '.join(problems[:5])}")


def check_top(arguments, report):
    outline = read_outline(report, arguments.outline)
    aspect_range = None
    if outline:
        check_top_settings(report, pathlib.Path(arguments.flow), outline)
        try:
            aspect_range = tuple(setting(outline[0], name, outline[1]) for name in ("top_aspect_min", "top_aspect_max"))
        except GradeError as error:
            report.check(False, "aspect", str(error))
    if not arguments.def_file or not pathlib.Path(arguments.def_file).exists():
        report.check(False, "top", f"not built: no placed DEF of the top at {arguments.def_file}")
        return
    lefs = (arguments.lef or []) + default_lefs()
    design, _ = load(report, arguments.def_file, lefs)
    if design is None:
        return
    partitions = [c for c in design.components.values() if c.master == PARTITION_MASTER]
    check_top_partitions(report, design, partitions)
    width = design.um(design.die[2] - design.die[0])
    height = design.um(design.die[3] - design.die[1])
    aspect = height / width
    if aspect_range:
        low, high = aspect_range
        report.check(low <= aspect <= high, "aspect",
                     f"{width:.1f} x {height:.1f} um, height over width {aspect:.2f} ({low:g} to {high:g})")
    check_top_pins(report, design)
    used_flops = set()
    if arguments.used_spares:
        if not pathlib.Path(arguments.used_spares).exists():
            report.check(False, "used spares", f"list {arguments.used_spares} not found")
            return
        try:
            used = read_used_spares(arguments.used_spares)
        except ListError as error:
            report.check(False, "used spares", str(error))
            return
        used_flops = check_used_spares(report, design, used, arguments.used_spares)
    if arguments.chains and pathlib.Path(arguments.chains).exists():
        check_chains(report, design, arguments.chains, TOP_CHAIN_COUNT, CHAIN_LIMIT,
                     list(range(TOP_CHAIN_PORT, TOP_CHAIN_PORT + TOP_CORE_CHAINS)), TOP_CHAIN_PORT, used_flops)
    else:
        report.check(False, "scan chains", f"no chains file of the top ({arguments.chains})")
    check_layers(report, design, TOP_PIN_LAYERS, TOP_SIGNAL_TOP, TOP_SUPPLY_PIN_LAYERS, TOP_SUPPLY_TOP)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--chains", help="scan chain list of the flow (chain and flop on each line)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's cells and SRAM)")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--outline", default=os.environ.get("OUTLINE_SETTINGS"),
                        help="settings of the outline (constraints/outline_*.sdc; default: OUTLINE_SETTINGS of make)")
    parser.add_argument("--used-spares", help="spares that a metal fix wired in, one instance and master a line "
                        "(top only; default: none)")
    arguments = parser.parse_args()

    if arguments.used_spares and arguments.level != "top":
        parser.error("--used-spares applies to the top alone")

    report = Report()
    if arguments.level == "partition":
        check_partition(arguments, report)
    else:
        check_top(arguments, report)
    print(f"{arguments.level} floorplan: {report.lines - report.failures} of {report.lines} checks passed")
    return 1 if report.failures or not report.lines else 0


if __name__ == "__main__":
    sys.exit(main())
