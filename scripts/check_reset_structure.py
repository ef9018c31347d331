#!/usr/bin/env python3
"""Reset structure of the RTL: which registers take an asynchronously asserted reset.

A reset synchronizer's output falls at any time in a cycle, with its pin. A register that
reads it at an edge near that fall may take the old or the new value, and two registers that
read it may take different ones. Where such registers hold state that outlives the reset,
the block leaves the reset inconsistent (a request raised with operands never loaded, say).
So only the registers listed below may read an asynchronously asserted reset: each is a
reset register itself, whose value the reset sets and holds, and every other register reads
the reset through one of them, at one edge.

The check reads the design file's RTL with Yosys (read_slang), flattened, and follows every
asynchronously asserted signal forward through logic: the outputs of registers with an
asynchronous clear or load (the synchronizers' stages) and the reset pins themselves (which
the synchronizers pass straight on in test mode). Every register, memory port or cell
instance that such a signal reaches, other than a synchronizer stage, must be listed, and
every listed name must be reached. A finding, an unreadable netlist or a name that matches
nothing fails.

    check_reset_structure.py [--design design.json] [--rtl-dir DIR] [--out report.txt]
"""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Registers that may read an asynchronously asserted reset, and why
ALLOWED = {
    "u_ahb_slave.reset_q":
        "the fabric reset's register: it alone reads the synchronizer's output, and every other "
        "slave register reads it, so all of them see an assertion at one edge",
    "u_ahb_slave.core_reset_delayed_q":
        "the core reset's first register in clk_fabric, ahead of core_in_reset_q, which the slave "
        "logic reads",
    "u_spine_reset.head_n_q":
        "the core reset's head register beside its synchronizer",
    "u_spine_reset.row_n_q":
        "the row resets: each is cleared at the edge after the assertion and held through the "
        "minimum reset, and the release comes only through the head register",
    "u_spine_reset.unit_q":
        "the unit resets, cleared as the rows are; every core unit reads them",
    "u_payload_buffer.ready_q":
        "payload_ready's register: the pin is gated by the same reset, so no word is taken at the "
        "assertion edge whatever the register takes",
    "u_payload_buffer.started_q":
        "cleared by the reset and held through the minimum reset; the buffer it qualifies is "
        "emptied by the same reset",
    "u_payload_buffer.main_valid_q":
        "the buffer's valid bits: cleared by the reset and held through the minimum reset, so "
        "no word held at the assertion edge outlives it",
    "u_payload_buffer.skid_valid_q":
        "as main_valid_q",
}

# Cell types
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sr", "$dlatch", "$adlatch",
               "$dlatchsr"}
SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$ff"}
MEMORY = {"$memwr", "$memwr_v2", "$memrd", "$memrd_v2", "$meminit", "$meminit_v2", "$mem", "$mem_v2"}
CLOCK_PINS = {"CLK"}


class CheckError(Exception):
    pass


def design_files(design_path, rtl_dir):
    design = json.loads(Path(design_path).read_text())
    files = []
    for name in design["files"]:
        path = Path(name)
        if rtl_dir is not None and path.parts[0] == "rtl":
            path = Path(rtl_dir) / Path(*path.parts[1:])
        elif not path.is_absolute():
            path = ROOT / path
        if not path.is_file():
            raise CheckError(f"design file {path} is missing")
        files.append(path)
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets") or []]
    return design["top"], files, resets


def read_netlist(top, files, workdir):
    """The RTL flattened, as Yosys's JSON. Cell models are read as boxes."""
    models = [ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv", ROOT / "tb/models/fakeram7_128x64.sv"]
    for model in models:
        if not model.is_file():
            raise CheckError(f"cell model {model} is missing")
    netlist = Path(workdir) / "netlist.json"
    script = "; ".join([
        "read_verilog -sv -lib " + " ".join(map(str, models)),
        f"read_slang --top {top} --compat vcs --ignore-assertions " + " ".join(map(str, files)),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ])
    env = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=env)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError("Yosys failed to read the RTL:\n" + (result.stdout + result.stderr)[-3000:])
    return json.loads(netlist.read_text())


def name_rank(label):
    base = re.sub(r"\[\d+\]$", "", label)
    return (base.endswith("_q"), base.count("."), -len(base), base)


def register_name(net_names, bits):
    """The named net on a cell's output bits, without bit indexes."""
    names = set()
    for bit in bits:
        if isinstance(bit, int) and bit in net_names:
            names.add(re.sub(r"\[\d+\]$", "", net_names[bit]))
    return sorted(names)


def findings(netlist, top, resets):
    if top not in netlist["modules"]:
        raise CheckError(f"the netlist has no module {top}")
    module = netlist["modules"][top]
    boxes = {name for name, mod in netlist["modules"].items() if name != top}

    # One visible name a bit: the register's own, which by the RTL's naming ends in _q, else
    # the deepest in the hierarchy
    net_names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            if bit not in net_names or name_rank(label) > name_rank(net_names[bit]):
                net_names[bit] = label

    readers = {}
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port, "input") != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((cell_name, port))

    # Sources: the reset pins and the outputs of registers with an asynchronous clear or load
    sources = set()
    for pin in resets:
        if pin not in module["ports"]:
            raise CheckError(f"reset pin {pin} is not a port of {top}")
        sources.update(bit for bit in module["ports"][pin]["bits"] if isinstance(bit, int))
    synchronizers = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] in ASYNC_FLOPS:
            names = register_name(net_names, cell["connections"].get("Q", []))
            synchronizers += names
            if not all(re.search(r"(^|\.)sync_stage\d$", name) for name in names) or not names:
                raise CheckError(f"register {names or cell_name} has an asynchronous control but is not a "
                                 "synchronizer stage (sync_stageN)")
            sources.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    if not synchronizers:
        raise CheckError("the netlist has no synchronizer stage")

    # Forward through logic to registers, memories and instances
    reached = {}
    seen = set(sources)
    frontier = list(sources)
    while frontier:
        bit = frontier.pop()
        for cell_name, port in readers.get(bit, []):
            cell = module["cells"][cell_name]
            kind = cell["type"]
            if kind in ASYNC_FLOPS:
                continue
            if kind in SYNC_FLOPS:
                if port in CLOCK_PINS:
                    raise CheckError(f"a reset reaches the clock of {cell_name}")
                names = register_name(net_names, cell["connections"].get("Q", [])) or [cell_name]
                for name in names:
                    reached.setdefault(name, set()).add(port)
                continue
            if kind in MEMORY or kind in boxes or not kind.startswith("$"):
                reached.setdefault(f"{cell_name} ({kind})", set()).add(port)
                continue
            for out_port, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for out_bit in cell["connections"][out_port]:
                    if isinstance(out_bit, int) and out_bit not in seen:
                        seen.add(out_bit)
                        frontier.append(out_bit)
    return sorted(set(synchronizers)), reached


def judge(reached):
    unlisted = {name: ports for name, ports in reached.items()
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern in ALLOWED)}
    unmatched = [pattern for pattern in ALLOWED
                 if not any(fnmatch.fnmatchcase(name, pattern) for name in reached)]
    return unlisted, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--rtl-dir", help="read the design's rtl/ files from this folder instead")
    parser.add_argument("--out", help="write the report here as well")
    args = parser.parse_args()

    lines = []
    try:
        top, files, resets = design_files(args.design, args.rtl_dir)
        with tempfile.TemporaryDirectory() as workdir:
            netlist = read_netlist(top, files, workdir)
        synchronizers, reached = findings(netlist, top, resets)
        unlisted, unmatched = judge(reached)
    except (CheckError, KeyError, ValueError) as error:
        print(f"FAIL  reset structure: {error}")
        return 1

    lines.append(f"Reset structure of {top}: resets {', '.join(resets)}, synchronizer stages "
                 f"{', '.join(synchronizers)}")
    lines.append("Registers that read an asynchronously asserted reset:")
    for name in sorted(reached):
        listed = name not in unlisted
        lines.append(f"  {'listed  ' if listed else 'UNLISTED'} {name} ({', '.join(sorted(reached[name]))})")
    for pattern in unmatched:
        lines.append(f"  UNMATCHED {pattern}: listed but reached by no asynchronously asserted reset")
    ok = not unlisted and not unmatched
    lines.append(("PASS" if ok else "FAIL") + f"  reset structure: {len(reached)} registers read an asynchronously "
                 f"asserted reset, {len(unlisted)} unlisted, {len(unmatched)} listed names unmatched")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
