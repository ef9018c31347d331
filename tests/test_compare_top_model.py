"""The model check fails where an early figure of the FF model, or one of its least delays,
is more than 2 ps off the layout's, and where either side lacks one."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "compare_top_model.py"
CASES = ROOT / "tests" / "cases"
LIB = (CASES / "top_model_block.lib").read_text()
PORTS = (CASES / "top_model_ports.tsv").read_text()
ARCS = (CASES / "top_model_arcs.tsv").read_text()


def check(tmp_path, ports=PORTS, arcs=ARCS, figures="min", lib=LIB, sdc=CASES / "top_model.sdc"):
    (tmp_path / "ports.tsv").write_text(ports)
    (tmp_path / "block.lib").write_text(lib)
    command = [sys.executable, str(CHECK), "--lib", str(tmp_path / "block.lib"), "--cell", "block",
               "--corner", "FF", "--timing", str(tmp_path / "ports.tsv"), "--figures", figures,
               "--sdc", str(sdc), "--ports", "din[0]", "dout", "--out", str(tmp_path / "out.tsv")]
    if arcs is not None:
        (tmp_path / "arcs.tsv").write_text(arcs)
        command += ["--arcs", str(tmp_path / "arcs.tsv")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_model_passes(tmp_path):
    code, output = check(tmp_path)
    assert code == 0, output
    assert "largest difference at FF: +0.45 ps (dout, clock to output, min)" in output
    assert "model check: every figure within 2.0 ps of the layout" in output


def test_pins_outside_the_table_are_named(tmp_path):
    code, output = check(tmp_path)
    assert code == 0, output
    assert "not compared: the model's early figures at 1 pin outside the table (test_out)" in output


def test_hold_off_fails(tmp_path):
    code, output = check(tmp_path, ports=PORTS.replace("\t-31.40", "\t-33.40"))
    assert code == 1
    assert "din[0] hold: model 31.0 ps, layout 33.4 ps, -2.4 ps" in output


def test_early_clock_to_output_off_fails(tmp_path):
    code, output = check(tmp_path, ports=PORTS.replace("\t171.50", "\t174.50"))
    assert code == 1
    assert "dout clock to output, min: model 171.9 ps, layout 174.5 ps, -2.6 ps" in output


def test_least_delay_off_fails(tmp_path):
    code, output = check(tmp_path, arcs=ARCS.replace("145.60", "142.60"))
    assert code == 1
    assert "dout delay, min from rst: model 145.3 ps, layout 142.6 ps, +2.8 ps" in output


def test_clock_insertion_off_fails(tmp_path):
    code, output = check(tmp_path, arcs=ARCS.replace("98.80", "101.90"))
    assert code == 1
    assert "clk clock tree, min fall: model 98.8 ps, layout 101.9 ps, -3.1 ps" in output


def test_least_delay_missing_in_layout_fails(tmp_path):
    code, output = check(tmp_path, arcs="".join(line for line in ARCS.splitlines(True) if not line.startswith("dout")))
    assert code == 1
    assert "dout delay, min from rst: the layout has none" in output


def test_least_delay_missing_in_model_fails(tmp_path):
    code, output = check(tmp_path, arcs=ARCS + "dout\tdin[0]\tdelay_min\t120.00\n")
    assert code == 1
    assert "dout delay, min from din[0]: the model has none" in output


def test_unread_early_group_fails(tmp_path):
    lib = LIB.replace("timing_type : hold_rising;", "timing_type : hold_falling;")
    code, output = check(tmp_path, lib=lib)
    assert code == 1
    assert "din[0]: the model's early hold_falling group has no counterpart here" in output


def test_late_figure_counts_only_with_all_figures(tmp_path):
    ports = PORTS.replace("\t978.00", "\t968.00")
    code, output = check(tmp_path, ports=ports)
    assert code == 0, output
    code, output = check(tmp_path, ports=ports, figures="all")
    assert code == 1
    assert "din[0] setup: model 22.0 ps, layout 32.0 ps, -10.0 ps" in output


def test_early_figures_without_least_delays_fail(tmp_path):
    code, output = check(tmp_path, arcs=None)
    assert code == 1
    assert "model check: cannot compare" in output


def test_least_delays_without_clocks_fail(tmp_path):
    code, output = check(tmp_path, arcs="".join(line for line in ARCS.splitlines(True) if not line.startswith("clk")))
    assert code == 1
    assert "no clock insertion delay" in output


def test_view_constraints_with_the_grade_settings(tmp_path):
    # A view's constraints are the grade's settings followed by the level's own files, which
    # use them as variables
    grade = (ROOT / "constraints" / "grade_1200.sdc").read_text()
    block = (CASES / "top_model.sdc").read_text().replace("-period 1000", "-period $core_period")
    (tmp_path / "view.sdc").write_text(grade + block)
    code, output = check(tmp_path, sdc=tmp_path / "view.sdc")
    assert code == 0, output
    assert "largest difference at FF: +0.45 ps (dout, clock to output, min)" in output


def test_derate_through_a_variable_fails(tmp_path):
    block = (CASES / "top_model.sdc").read_text().replace("-early 0.95 -cell_delay", "-early $early -cell_delay")
    (tmp_path / "view.sdc").write_text("set early 0.95\n" + block)
    code, output = check(tmp_path, sdc=tmp_path / "view.sdc")
    assert code == 1
    assert "no cell derate or output load" in output


def test_output_pin_capacitance_counts_into_the_load(tmp_path):
    # A timer adds an output pin's own capacitance to the load on its net, so the tables are
    # read at 10 + 3 fF here: clock to output, min, 184 x 0.95 = 174.8 ps and the least delay
    # from rst 156 x 0.95 = 148.2 ps. Read at 10 fF alone they would be 171.9 and 145.3 ps.
    lib = LIB.replace('pin("dout") {\n      direction : output;',
                      'pin("dout") {\n      direction : output;\n      capacitance : 3.0;')
    assert lib != LIB
    ports = PORTS.replace("\t171.50", "\t174.80")
    arcs = ARCS.replace("145.60", "148.20")
    code, output = check(tmp_path, lib=lib, ports=ports, arcs=arcs)
    assert code == 0, output
    code, output = check(tmp_path, lib=lib)
    assert code == 1
    assert "dout clock to output, min: model 174.8 ps, layout 171.5 ps, +3.3 ps" in output
    assert "dout delay, min from rst: model 148.2 ps, layout 145.6 ps, +2.6 ps" in output
