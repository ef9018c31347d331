"""The table of sign-off's reference registers: one pin a clock from the constraints as
sign-off applied them, and a failure where a clock has none, two, or a delay has no pin."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "signoff_reference.py"
CORE = "set_input_delay 0.000000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {a.q[1]$_DFF_P_/CLK}] [get_ports {fec_ready}]\n"
CORE_OUT = "set_output_delay 0.555000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {a.q[1]$_DFF_P_/CLK}] [get_ports {fec_valid}]\n"
FABRIC = "set_input_delay 1.100000 -clock [get_clocks {clk_fabric}] -max -add_delay -reference_pin [get_pins {b.r_q$_DFFE_PP_/CLK}] [get_ports {hsel}]\n"
CLOCK = "create_clock -name clk_core -period 1.111 [get_ports {clk_core}]\n"


def run(tmp_path, text):
    sdc = tmp_path / "effective.sdc"
    sdc.write_text(text)
    out = tmp_path / "reference.tsv"
    result = subprocess.run([sys.executable, str(SCRIPT), str(sdc), "--out", str(out)], capture_output=True,
                            text=True)
    return result.returncode, result.stdout + result.stderr, out


def test_one_register_a_clock(tmp_path):
    code, output, out = run(tmp_path, CLOCK + CORE + CORE_OUT + FABRIC)
    assert code == 0, output
    assert out.read_text() == "clock\treference_pin\nclk_core\ta.q[1]$_DFF_P_/CLK\nclk_fabric\tb.r_q$_DFFE_PP_/CLK\n"


def test_a_clock_without_a_register_fails(tmp_path):
    code, output, out = run(tmp_path, CLOCK + CORE)
    assert code == 1
    assert "no port delay counts from a register of clk_fabric" in output
    assert not out.exists()


def test_two_registers_of_one_clock_fail(tmp_path):
    code, output, _ = run(tmp_path, CORE + CORE_OUT.replace("a.q[1]", "a.q[2]") + FABRIC)
    assert code == 1
    assert "clk_core port delays count from 2 registers" in output


def test_a_delay_without_a_reference_pin_fails(tmp_path):
    plain = "set_input_delay 0.0 -clock [get_clocks {clk_core}] -min [get_ports {payload_valid}]\n"
    code, output, _ = run(tmp_path, CORE + plain + FABRIC)
    assert code == 1
    assert "a port delay of clk_core without a reference pin" in output


def test_a_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.sdc"), "--out", str(tmp_path / "r.tsv")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "sign-off reference:" in result.stdout
