"""The spare check passes a small generated level laid out as its spare list and islands say,
and fails on each kind of fault."""

import importlib.util
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_spares.py"
sys.path.insert(0, str(ROOT / "scripts"))
spec = importlib.util.spec_from_file_location("check_spares", CHECK)
check_spares = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_spares)

# Library: kit names with made-up sizes in sites of 0.054 um, every cell one row of 0.27 um
SITE = 54
ROW = 270
CELLS = {
    "INVx1_ASAP7_75t_L": (3, {"A": "INPUT", "Y": "OUTPUT"}),
    "BUFx2_ASAP7_75t_L": (5, {"A": "INPUT", "Y": "OUTPUT"}),
    "NAND2x1_ASAP7_75t_L": (4, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "NAND2x2_ASAP7_75t_L": (5, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "NOR2x1_ASAP7_75t_L": (4, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "SDFHx1_ASAP7_75t_L": (23, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
    "TIELOx1_ASAP7_75t_L": (2, {"L": "OUTPUT"}),
    "ICGx1_ASAP7_75t_L": (16, {"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT", "GCLK": "OUTPUT"}),
    "TAPCELL_ASAP7_75t_L": (1, {}),
    "FILLER_ASAP7_75t_L": (1, {}),
}

PLAN = """\
# Islands of the generated level
distance 10.0
gap 2
mix INVx1_ASAP7_75t_L 1
mix NAND2x1_ASAP7_75t_L 1
mix SDFHx1_ASAP7_75t_L 1
mix TIELOx1_ASAP7_75t_L 1
clock clk_core pin:u_root_gate/GCLK
"""

# The islands, as an outline's settings give them
ISLANDS = """\
set partition_core_width 30.0
set partition_islands {
  i0 2.160 2.16 4.320 2.70 clk_core
  i1 20.142 2.16 22.302 2.70 clk_core
}
"""


def library():
    lines = ["VERSION 5.8 ;", "SITE core", "  SIZE 0.054 BY 0.27 ;", "END core"]
    for name, (sites, pins) in CELLS.items():
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {sites * SITE / 1000:g} BY {ROW / 1000:g} ;"]
        for pin, direction in list(pins.items()) + [("VDD", "INOUT"), ("VSS", "INOUT")]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
        lines.append(f"END {name}")
    return "\n".join(lines + ["END LIBRARY", ""])


class Case:
    """A level of eight spares in two islands, a root clock gate with one tree buffer and two flops."""

    def __init__(self):
        self.ports = {"clk": "input", "din": "input", "scan_in": "input", "scan_en": "input",
                      "dout": "output", "scan_out": "output"}
        self.cells = {}
        self.connections = {}
        self.assigns = [("dout", "n_inv")]
        self.add("u_root_gate", "ICGx1_ASAP7_75t_L", 100, 21, CLK="clk", ENA="din", SE="scan_en", GCLK="gclk")
        self.add("clkbuf_0", "BUFx2_ASAP7_75t_L", 120, 21, A="gclk", Y="clknet_0")
        self.add("u_core.state_q[0]", "SDFHx1_ASAP7_75t_L", 100, 16, CLK="clknet_0", D="din", SE="scan_en",
                 SI="scan_in", QN="q_a")
        self.add("u_core.state_q[1]", "SDFHx1_ASAP7_75t_L", 333, 16, CLK="clknet_0", D="q_a", SE="scan_en",
                 SI="q_a", QN="scan_out")
        self.add("u_inv", "INVx1_ASAP7_75t_L", 140, 16, A="q_a", Y="n_inv")
        self.add("TAP_0", "TAPCELL_ASAP7_75t_L", 0, 0)
        self.add("FILLER_0", "FILLER_ASAP7_75t_L", 43, 8)
        for island, x in (("i0", 40), ("i1", 373)):
            tie = f"spare_{island}_tie0"
            self.add(f"spare_{island}_00", "INVx1_ASAP7_75t_L", x, 8, status="FIXED", A=tie, Y=None)
            self.add(f"spare_{island}_01", "NAND2x1_ASAP7_75t_L", x + 5, 8, status="FIXED", A=tie, B=tie, Y=None)
            self.add(f"spare_{island}_02", "SDFHx1_ASAP7_75t_L", x, 9, status="FIXED", CLK="clknet_0", D=tie,
                     SE=tie, SI=tie, QN=None)
            self.add(f"spare_{island}_03", "TIELOx1_ASAP7_75t_L", x + 11, 8, status="FIXED", L=tie)
        self.chains = ["0 u_core.state_q\\[0\\]", "0 u_core.state_q\\[1\\]"]
        self.plan = PLAN
        self.islands = ISLANDS
        self.used = None

    def add(self, name, master, site, row, status="PLACED", **pins):
        self.cells[name] = [master, site * SITE, row * ROW, status]
        self.connections[name] = dict(pins)

    def remove(self, name):
        del self.cells[name]
        del self.connections[name]

    def nets(self):
        nets = {}
        for port in self.ports:
            nets.setdefault(port, []).append(("PIN", port))
        aliases = {net: port for port, net in self.assigns}
        for name, pins in self.connections.items():
            for pin, net in pins.items():
                if net is not None and not net.startswith("1'"):
                    nets.setdefault(aliases.get(net, net), []).append((name, pin))
        return nets

    def def_text(self):
        escape = lambda name: name.replace("[", "\\[").replace("]", "\\]")  # noqa: E731
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN block ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 30024 10260 ) ;"]
        lines += [f"ROW ROW_{r} core 0 {r * ROW} {'FS' if r % 2 else 'N'} DO 556 BY 1 STEP {SITE} 0 ;" for r in range(38)]
        lines.append(f"COMPONENTS {len(self.cells)} ;")
        for name, (master, x, y, status) in self.cells.items():
            placement = f"+ {status} ( {x} {y} ) N" if status else "+ UNPLACED"
            lines.append(f"    - {escape(name)} {master} {placement} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.ports)} ;"]
        for port, direction in self.ports.items():
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction.upper()} + USE SIGNAL ;")
        lines.append("END PINS")
        nets = self.nets()
        lines.append(f"NETS {len(nets)} ;")
        for net, members in nets.items():
            lines.append(f"    - {escape(net)} " + " ".join(f"( {escape(i)} {p} )" for i, p in members) + " + USE SIGNAL ;")
        return "\n".join(lines + ["END NETS", "END DESIGN", ""])

    def verilog_text(self):
        escape = lambda name: f"\\{name} " if "[" in name or "." in name else name  # noqa: E731
        wires = sorted({net for pins in self.connections.values() for net in pins.values()
                        if net is not None and not net.startswith("1'")} - set(self.ports))
        lines = [f"module block ({', '.join(self.ports)});"]
        lines += [f" {direction} {port};" for port, direction in self.ports.items()]
        lines += [f" wire {escape(wire)};" for wire in wires]
        for name, pins in self.connections.items():
            master = self.cells[name][0]
            if master.startswith(("TAPCELL", "FILLER")):
                continue
            connections = ", ".join(f".{pin}({escape(net) if net else ''})" for pin, net in pins.items())
            lines.append(f" {master} {escape(name)} ({connections});")
        lines += [f" assign {left} = {right};" for left, right in self.assigns]
        return "\n".join(lines + ["endmodule", ""])


def write(folder, case):
    (folder / "cells.lef").write_text(library())
    (folder / "spares.txt").write_text(case.plan)
    (folder / "outline.sdc").write_text(case.islands)
    (folder / "block.def").write_text(case.def_text())
    (folder / "block.v").write_text(case.verilog_text())
    (folder / "chains.txt").write_text("\n".join(case.chains) + "\n")
    if case.used is not None:
        (folder / "used_spares.txt").write_text("\n".join(case.used) + "\n")


def run(folder, *extra):
    command = [sys.executable, str(CHECK), "partition", "--no-kit", "--lef", str(folder / "cells.lef"),
               "--plan", str(folder / "spares.txt"), "--outline", str(folder / "outline.sdc"),
               "--def", str(folder / "block.def"), "--netlist", str(folder / "block.v"),
               "--chains", str(folder / "chains.txt"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def failed(output):
    return {line[6:24].strip() for line in output.splitlines() if line.startswith("FAIL")}


def check(tmp_path, edit=None):
    case = Case()
    if edit:
        edit(case)
    write(tmp_path, case)
    if case.used is not None:
        return run(tmp_path, "--used-spares", str(tmp_path / "used_spares.txt"))
    return run(tmp_path)


@pytest.fixture
def good(tmp_path):
    write(tmp_path, Case())
    return tmp_path


def test_level_as_planned_passes(good):
    code, output = run(good)
    assert code == 0, output
    assert "8 spares of 8 planned" in output
    assert "beside 5 design cells" in output
    assert "farthest u_root_gate 5.97 um from island i0" in output
    assert "2 flops of" in output


# Islands and names

def test_missing_island_fails(tmp_path):
    code, output = check(tmp_path, lambda case: [case.remove(f"spare_i1_{n:02d}") for n in range(4)])
    assert code == 1
    assert failed(output) == {"island mix", "spare names", "spare count"}
    assert "island i1 is missing" in output


def test_island_short_of_its_mix_fails(tmp_path):
    code, output = check(tmp_path, lambda case: case.remove("spare_i0_01"))
    assert code == 1
    assert "island i0 lacks 1 NAND2x1_ASAP7_75t_L" in output
    assert "spare_i0_01 (NAND2x1_ASAP7_75t_L) is missing" in output


def test_wrong_master_fails(tmp_path):
    def swap(case):
        case.cells["spare_i0_01"][0] = "NOR2x1_ASAP7_75t_L"

    code, output = check(tmp_path, swap)
    assert code == 1
    assert failed(output) == {"island mix", "spare names"}
    assert "has 1 NOR2x1_ASAP7_75t_L too many" in output


def test_extra_spare_fails(tmp_path):
    def extra(case):
        case.add("spare_i0_04", "INVx1_ASAP7_75t_L", 56, 8, status="FIXED", A="spare_i0_tie0", Y=None)
        case.add("spare_i9_00", "INVx1_ASAP7_75t_L", 300, 30, status="FIXED", A="spare_i0_tie0", Y=None)

    code, output = check(tmp_path, extra)
    assert code == 1
    assert {"island mix", "spare names", "spare count"} <= failed(output)
    assert "spare_i0_04 (INVx1_ASAP7_75t_L) is no cell of the plan" in output
    assert "spare_i9_00 (INVx1_ASAP7_75t_L) is no cell of the plan" in output


# Placement

def test_spare_not_fixed_fails(tmp_path):
    def loosen(case):
        case.cells["spare_i1_00"][3] = "PLACED"

    code, output = check(tmp_path, loosen)
    assert code == 1
    assert failed(output) == {"spare placement"}
    assert "spare_i1_00 is PLACED, not FIXED" in output


def test_spare_out_of_its_island_fails(tmp_path):
    def move(case):
        case.cells["spare_i0_02"][1] = 60 * SITE

    code, output = check(tmp_path, move)
    assert code == 1
    assert failed(output) == {"spare placement"}
    assert "spare_i0_02 at (3.240, 2.430) um leaves island i0" in output


def test_spares_too_close_fail(tmp_path):
    def crowd(case):
        case.cells["spare_i0_01"][1] = 44 * SITE

    code, output = check(tmp_path, crowd)
    assert code == 1
    assert failed(output) == {"spare spacing"}
    assert "spare_i0_00 and spare_i0_01 1 sites apart" in output


# Connections

def test_input_on_a_design_net_fails(tmp_path):
    def reconnect(case):
        case.connections["spare_i0_01"]["B"] = "q_a"

    code, output = check(tmp_path, reconnect)
    assert code == 1
    assert failed(output) == {"spare inputs"}
    assert "spare_i0_01/B on q_a, not a tie net of i0" in output


def test_open_or_constant_input_fails(tmp_path):
    def loosen(case):
        case.connections["spare_i0_00"]["A"] = None
        case.connections["spare_i1_00"]["A"] = "1'b0"

    code, output = check(tmp_path, loosen)
    assert code == 1
    assert failed(output) == {"spare inputs"}
    assert "spare_i0_00/A is open" in output
    assert "spare_i1_00/A on the constant 1'b0" in output


def test_input_on_another_islands_tie_fails(tmp_path):
    def reconnect(case):
        case.connections["spare_i0_00"]["A"] = "spare_i1_tie0"

    code, output = check(tmp_path, reconnect)
    assert code == 1
    assert failed(output) == {"spare inputs", "tie nets"}
    assert "spare_i1_tie0 reaches spare_i0_00/A" in output


@pytest.mark.parametrize("net, why", [
    ("spare_i0_tie0", "spare_i0_tie0 comes from spare_i0_03/L (TIELOx1_ASAP7_75t_L)"),
    ("gclk_lane", "gclk_lane comes from u_lane_gate/GCLK (ICGx1_ASAP7_75t_L)"),
    ("clk", "comes from the port clk"),
    ("clknet_inverted", "inverted"),
])
def test_clock_off_its_tree_fails(tmp_path, net, why):
    def reclock(case):
        case.add("u_lane_gate", "ICGx1_ASAP7_75t_L", 140, 21, CLK="clknet_0", ENA="din", SE="scan_en", GCLK="gclk_lane")
        case.add("clkinv_0", "INVx1_ASAP7_75t_L", 160, 21, A="clknet_0", Y="clknet_inverted")
        case.connections["spare_i0_02"]["CLK"] = net

    code, output = check(tmp_path, reclock)
    assert code == 1
    assert failed(output) == {"spare clocks"}
    assert f"spare_i0_02/CLK does not reach the clk_core source: {why}" in output


def test_clock_through_two_inverters_passes(tmp_path):
    def reclock(case):
        case.add("clkinv_0", "INVx1_ASAP7_75t_L", 160, 21, A="clknet_0", Y="clknet_inverted")
        case.add("clkinv_1", "INVx1_ASAP7_75t_L", 170, 21, A="clknet_inverted", Y="clknet_1")
        case.connections["spare_i1_02"]["CLK"] = "clknet_1"

    code, output = check(tmp_path, reclock)
    assert code == 0, output


def test_clock_from_a_port_passes(tmp_path):
    def port_source(case):
        case.plan = PLAN.replace("pin:u_root_gate/GCLK", "port:clk")
        case.add("clkbuf_port", "BUFx2_ASAP7_75t_L", 160, 21, A="clk", Y="clknet_port")
        case.connections["spare_i0_02"]["CLK"] = "clknet_port"
        case.connections["spare_i1_02"]["CLK"] = "clk"

    code, output = check(tmp_path, port_source)
    assert code == 0, output


def test_output_in_use_fails(tmp_path):
    def use(case):
        case.connections["spare_i1_01"]["Y"] = "n_fix"
        case.connections["u_core.state_q[1]"]["D"] = "n_fix"

    code, output = check(tmp_path, use)
    assert code == 1
    assert failed(output) == {"spare outputs"}
    assert "spare_i1_01/Y drives u_core.state_q[1]/D" in output


def test_tie_net_on_a_design_pin_fails(tmp_path):
    def tie(case):
        case.connections["u_core.state_q[1]"]["D"] = "spare_i0_tie0"

    code, output = check(tmp_path, tie)
    assert code == 1
    assert failed(output) == {"tie nets"}
    assert "spare_i0_tie0 reaches u_core.state_q[1]/D" in output


def test_spare_in_a_chain_fails(tmp_path):
    def thread(case):
        case.connections["spare_i0_02"]["SI"] = "q_a"
        case.connections["spare_i0_02"]["QN"] = "n_chain"
        case.connections["u_core.state_q[1]"]["SI"] = "n_chain"

    code, output = check(tmp_path, thread)
    assert code == 1
    assert failed(output) == {"spare inputs", "spare outputs", "spare scan"}
    assert "spare_i0_02/QN meets the chains at u_core.state_q[1]/SI" in output
    assert "spare_i0_02/SI meets the chains at u_core.state_q[0]/QN" in output


def test_spare_in_the_chain_list_fails(tmp_path):
    def list_it(case):
        case.chains.insert(1, "0 spare_i0_02")

    code, output = check(tmp_path, list_it)
    assert code == 1
    assert failed(output) == {"spare scan"}
    assert "spare_i0_02 is in the chain list" in output


def test_layout_and_netlist_disagree_fails(good):
    netlist = good / "block.v"
    text = netlist.read_text()
    netlist.write_text(text.replace(".B(spare_i1_tie0)", ".B(spare_i1_tie1)"))
    code, output = run(good)
    assert code == 1
    assert failed(output) == {"layout netlist", "tie nets"}
    assert "spare_i1_01/B on spare_i1_tie0 in the layout, spare_i1_tie1 in the netlist" in output


# Reach

def test_register_out_of_reach_fails(tmp_path):
    def move(case):
        case.cells["u_core.state_q[1]"][1:3] = [500 * SITE, 30 * ROW]

    code, output = check(tmp_path, move)
    assert code == 1
    assert failed(output) == {"register reach"}
    assert "the farthest u_core.state_q[1] 12.20 um from island i1 (at most 10)" in output


def test_clock_gate_counts_as_a_register(tmp_path):
    def move(case):
        case.cells["u_root_gate"][1] = 260 * SITE

    code, output = check(tmp_path, move)
    assert code == 1
    assert "the farthest u_root_gate" in output


# Inputs that cannot be read

def test_missing_netlist_fails(good):
    (good / "block.v").unlink()
    code, output = run(good)
    assert code == 1
    assert "FAIL  input" in output and "block.v not found" in output


def test_unread_netlist_line_fails(good):
    netlist = good / "block.v"
    netlist.write_text(netlist.read_text().replace(" assign dout = n_inv;", " assign dout = ~n_inv;"))
    code, output = run(good)
    assert code == 1
    assert "netlist unread" in output


def test_unread_plan_line_fails(good):
    plan = good / "spares.txt"
    plan.write_text(plan.read_text() + "island i2 1 2 3\n")
    code, output = run(good)
    assert code == 1
    assert "cannot read 'island i2 1 2 3'" in output


def test_island_line_in_the_spare_list_fails(good):
    # The islands stand in the outline's settings alone, as the layout's spare stage reads them
    plan = good / "spares.txt"
    plan.write_text(plan.read_text() + "island i2 12.0 2.16 14.16 2.70 clk_core\n")
    code, output = run(good)
    assert code == 1
    assert "spares.txt:9: cannot read 'island i2 12.0 2.16 14.16 2.70 clk_core'" in output


def test_unread_chain_line_fails(good):
    (good / "chains.txt").write_text("0 u_core.state_q\\[0\\] 1\n")
    code, output = run(good)
    assert code == 1
    assert "chains.txt:1: cannot read" in output



# A metal fix: spares named in the list of used spares are wired into the design, the
# rest stay as planned

USED = ["# spares of the fix",
        "spare_i0_01 NAND2x1_ASAP7_75t_L next state of the spare flop",
        "spare_i0_02 SDFHx1_ASAP7_75t_L new register, chain 0 after u_core.state_q\\[0\\]"]


def fix(case):
    """The NAND into the spare flop's D, the flop threaded between the two chain flops."""
    case.connections["spare_i0_01"].update(A="din", B="q_a", Y="n_fix")
    case.connections["spare_i0_02"].update(D="n_fix", SE="scan_en", SI="q_a", QN="n_chain")
    case.connections["u_core.state_q[1]"]["SI"] = "n_chain"
    case.chains.insert(1, "0 spare_i0_02")
    case.used = list(USED)


def fixed(*edits):
    def edit(case):
        fix(case)
        for extra in edits:
            extra(case)
    return edit


def test_fix_with_its_used_list_passes(tmp_path):
    code, output = check(tmp_path, fix)
    assert code == 0, output
    assert "2 of 8 spares used by" in output and ": spare_i0_01, spare_i0_02" in output
    assert "used ones in theirs: spare_i0_02" in output
    assert "8 spares of 8 planned" in output


def test_fix_without_its_used_list_fails(tmp_path):
    def unlisted(case):
        case.used = None

    code, output = check(tmp_path, fixed(unlisted))
    assert code == 1
    assert failed(output) == {"spare inputs", "spare outputs", "spare scan"}
    assert "spare_i0_02 is in the chain list" in output


def test_used_list_naming_a_design_cell_fails(tmp_path):
    def name_design_cell(case):
        case.used.append("u_core.state_q[0] SDFHx1_ASAP7_75t_L not a spare")

    code, output = check(tmp_path, fixed(name_design_cell))
    assert code == 1
    assert failed(output) == {"used spares"}
    assert "u_core.state_q[0] is no spare of the plan" in output


def test_used_list_naming_a_missing_spare_fails(tmp_path):
    def remove(case):
        case.remove("spare_i1_00")
        case.used.append("spare_i1_00 INVx1_ASAP7_75t_L gone from the layout")

    code, output = check(tmp_path, fixed(remove))
    assert code == 1
    assert {"used spares", "island mix", "spare names"} <= failed(output)
    assert "spare_i1_00 is not in the layout" in output


def test_used_list_with_the_wrong_master_fails(tmp_path):
    def relabel(case):
        case.used[1] = "spare_i0_01 NOR2x1_ASAP7_75t_L next state of the spare flop"

    code, output = check(tmp_path, fixed(relabel))
    assert code == 1
    assert failed(output) == {"used spares"}
    assert "spare_i0_01 is listed as NOR2x1_ASAP7_75t_L, planned NAND2x1_ASAP7_75t_L" in output


def test_used_spare_moved_out_of_its_island_fails(tmp_path):
    def move(case):
        case.cells["spare_i0_01"][1] = 90 * SITE

    code, output = check(tmp_path, fixed(move))
    assert code == 1
    assert failed(output) == {"spare placement"}
    assert "spare_i0_01 at (4.860, 2.160) um leaves island i0" in output


def test_used_spare_no_longer_fixed_fails(tmp_path):
    def loosen(case):
        case.cells["spare_i0_02"][3] = "PLACED"

    code, output = check(tmp_path, fixed(loosen))
    assert code == 1
    assert failed(output) == {"spare placement"}
    assert "spare_i0_02 is PLACED, not FIXED" in output


def test_used_spare_resized_fails(tmp_path):
    def resize(case):
        case.cells["spare_i0_01"][0] = "NAND2x2_ASAP7_75t_L"

    code, output = check(tmp_path, fixed(resize))
    assert code == 1
    assert {"island mix", "spare names"} <= failed(output)
    assert "spare_i0_01 is NAND2x2_ASAP7_75t_L, planned NAND2x1_ASAP7_75t_L" in output


def test_unlisted_spare_connected_fails(tmp_path):
    def use_another(case):
        case.connections["spare_i1_00"].update(A="q_a", Y="n_other")
        case.connections["u_inv"]["A"] = "n_other"

    code, output = check(tmp_path, fixed(use_another))
    assert code == 1
    assert failed(output) == {"spare inputs", "spare outputs"}
    assert "spare_i1_00/A on q_a, not a tie net of i1" in output
    assert "spare_i1_00/Y drives u_inv/A" in output


def test_spare_in_chain_list_but_not_used_list_fails(tmp_path):
    def drop_flop(case):
        case.used.pop()

    code, output = check(tmp_path, fixed(drop_flop))
    assert code == 1
    assert "spare scan" in failed(output)
    assert "spare_i0_02 is in the chain list, but not in the used list" in output


def test_used_flop_in_no_chain_fails(tmp_path):
    def unthread(case):
        case.chains.remove("0 spare_i0_02")

    code, output = check(tmp_path, fixed(unthread))
    assert code == 1
    assert failed(output) == {"spare scan"}
    assert "spare_i0_02 is used but in no chain of" in output


def test_used_spare_still_tied_off_fails(tmp_path):
    def list_idle(case):
        case.used.append("spare_i1_01 NAND2x1_ASAP7_75t_L listed, never wired")

    code, output = check(tmp_path, fixed(list_idle))
    assert code == 1
    assert failed(output) == {"used spares"}
    assert "spare_i1_01 is listed as used, but is still tied off and open" in output


def test_used_spare_with_an_open_input_fails(tmp_path):
    def open_input(case):
        case.connections["spare_i0_01"]["B"] = None

    code, output = check(tmp_path, fixed(open_input))
    assert code == 1
    assert failed(output) == {"spare inputs"}
    assert "spare_i0_01/B is open" in output


def test_used_spare_driving_its_tie_fails(tmp_path):
    def short(case):
        case.connections["spare_i0_01"]["Y"] = "spare_i0_tie0"
        case.connections["spare_i0_02"]["D"] = "spare_i0_tie0"

    code, output = check(tmp_path, fixed(short))
    assert code == 1
    assert failed(output) == {"tie nets"}
    assert "spare_i0_tie0 is also driven by spare_i0_01/Y" in output


def test_unread_used_list_line_fails(tmp_path):
    def garble(case):
        case.used.append("spare_i1_01")

    code, output = check(tmp_path, fixed(garble))
    assert code == 1
    assert "used_spares.txt:4: cannot read 'spare_i1_01'" in output


def test_used_list_naming_a_spare_twice_fails(tmp_path):
    def repeat(case):
        case.used.append(USED[1])

    code, output = check(tmp_path, fixed(repeat))
    assert code == 1
    assert "names spare_i0_01 twice" in output


def test_missing_used_list_fails(good):
    code, output = run(good, "--used-spares", str(good / "used_spares.txt"))
    assert code == 1
    assert "FAIL  input" in output and "used spares list" in output and "not found" in output


# Islands from the outline's settings

def islands_of(outline, level):
    return [(island.name, island.box, island.domain) for island in check_spares.read_islands(outline, level)]


@pytest.mark.parametrize("outline, level, count, first, fabric", [
    ("tall", "partition", 9, ("w0", (2.862, 19.44, 9.342, 20.52), "clk_core"), []),
    ("tall", "top", 13, ("t00", (119.718, 7.02, 124.038, 8.10), "clk_core"), ["t10", "t11"]),
    ("square", "partition", 10, ("w0", (2.862, 19.44, 9.342, 20.52), "clk_core"), []),
    ("square", "top", 11, ("t00", (174.528, 7.02, 178.848, 8.10), "clk_core"), ["t06", "t07"]),
])
def test_islands_of_each_outline(outline, level, count, first, fabric):
    settings = ROOT / "constraints" / f"outline_{outline}.sdc"
    islands = islands_of(settings, level)
    assert len(islands) == count
    assert islands[0] == first
    assert [name for name, _, domain in islands if domain == "clk_fabric"] == fabric
    # Every domain has its clock in the level's spare list
    plan = check_spares.read_plan(ROOT / "flow" / level / "spares.txt", check_spares.read_islands(settings, level))
    assert len(plan.islands) == count


def test_islands_move_with_the_settings(tmp_path):
    def move(case):
        case.islands = ISLANDS.replace("i1 20.142 2.16 22.302", "i1 24.142 2.16 26.302")

    code, output = check(tmp_path, move)
    assert code == 1
    assert failed(output) == {"spare placement"}
    assert "leaves island i1" in output


@pytest.mark.parametrize("islands, why", [
    (ISLANDS.replace(" clk_core\n}", "\n}"), "partition_islands has 11 words, not six to an island"),
    (ISLANDS.replace("i1 20.142 2.16", "i1 20.142 x2.16"), "outline.sdc:4: cannot read 'i1 20.142 x2.16"),
    (ISLANDS.replace("i1 20.142 2.16", "i1 20.142 y_low"),
     "partition_islands cannot read island 1 (['i1', '20.142', 'y_low'"),
    (ISLANDS.replace("i1 20.142 2.16", "i1 20.142 {2.16}"),
     "partition_islands cannot read island 1 (['i1', '20.142', ['2.16']"),
    (ISLANDS.replace("i1 20.142 2.16 22.302", "i1 22.302 2.16 20.142"), "partition_islands cannot read island 1"),
    (ISLANDS.replace("i1 20.142", "i0 20.142"), "partition_islands names island i0 twice"),
    (ISLANDS.replace("partition_islands", "top_islands"), "outline.sdc does not set partition_islands"),
    (ISLANDS.replace("set partition_core_width 30.0", "set partition_core_width 30.0 um"),
     "outline.sdc:1: cannot read"),
    (ISLANDS.replace("}\n", ""), "the list partition_islands is never closed"),
    (ISLANDS.replace("i1 20.142 2.16 22.302 2.70 clk_core", "i1 20.142 2.16 22.302 2.70 clk_fabric"),
     "island i1 is in clk_fabric, which has no clock line"),
])
def test_unread_islands_fail(tmp_path, islands, why):
    def edit(case):
        case.islands = islands

    code, output = check(tmp_path, edit)
    assert code == 1
    assert "FAIL  input" in output and why in output


def test_missing_outline_fails(good):
    environment = {name: value for name, value in os.environ.items() if name != "OUTLINE_SETTINGS"}
    command = [sys.executable, str(CHECK), "partition", "--no-kit", "--lef", str(good / "cells.lef"),
               "--plan", str(good / "spares.txt"), "--def", str(good / "block.def"),
               "--netlist", str(good / "block.v")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=environment)
    assert result.returncode == 1
    assert "no outline settings" in result.stdout
