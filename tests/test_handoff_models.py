"""The model comparison fails where a model is more than 2 ps off its layout at any port in
any condition of drivers and loads, lacks a figure, holds a check at a pin that the
constraints bound by a path delay, or was timed under other drivers and loads than its layout."""

import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff_models"
COMPARE = ROOT / "scripts" / "compare_models.py"
LAYOUT = (CASES / "layout.tsv").read_text()
MODEL = (CASES / "model.tsv").read_text()
CONDITIONS = ("zero_slew", "driven", "driven_30fF")


def make_variables(*names):
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("GRADE", "OUTLINE", "BUILD", "MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    show = "show-variables: ; @:$(foreach name," + " ".join(names) + ",$(info $(name)=$($(name))))"
    result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", show, "show-variables"], cwd=ROOT,
                            env=environment, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    return [values[name].strip() for name in names]


def as_condition(text, name, description=None):
    """Figures of a session, restated as timed in another condition."""
    first, rest = text.split("\n", 1)
    _, old_description = re.fullmatch(r"# condition (\w+): (.+)", first).groups()
    return f"# condition {name}: {description or old_description}\n{rest}"


def compare_conditions(folder, pairs, name="compare_ess_top_func_ss.tsv"):
    """Comparison of (condition, layout text, model text) triples."""
    arguments = []
    for condition, layout, model in pairs:
        (folder / f"layout_{condition}.tsv").write_text(layout)
        (folder / f"model_{condition}.tsv").write_text(model)
        arguments += ["--condition", condition, str(folder / f"layout_{condition}.tsv"),
                      str(folder / f"model_{condition}.tsv")]
    result = subprocess.run([sys.executable, str(COMPARE), "compare", *arguments, "--title", "block",
                             "--out", str(folder / name)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def compare(folder, layout=LAYOUT, model=MODEL, name="compare_ess_top_func_ss.tsv"):
    return compare_conditions(folder, [("zero_slew", layout, model)], name)


def every_condition(layout=LAYOUT, model=MODEL):
    return [(condition, as_condition(layout, condition), as_condition(model, condition)) for condition in CONDITIONS]


def summary(folder, *reports, conditions=CONDITIONS):
    result = subprocess.run([sys.executable, str(COMPARE), "summary", "--title", "block",
                             "--out", str(folder / "summary.txt"), "--conditions", " ".join(conditions),
                             *map(str, reports)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_constructed_figures_pass(tmp_path):
    code, output = compare(tmp_path)
    assert code == 0, output
    assert "block, zero_slew: 7 figures, largest difference -0.073 ps (dout, clock to output, min)" in output
    report = (tmp_path / "compare_ess_top_func_ss.tsv").read_text()
    assert ("# condition zero_slew: inputs 3 (clk among them): 3 no driving cell or transition; "
            "outputs 2: 2 set_load -pin_load 5.0000\n") in report
    assert "zero_slew\tmax_delay\trst_n\tclk\t612.400\t\t\tbound" in report


def test_figure_off_by_3_ps_fails(tmp_path):
    code, output = compare(tmp_path, model=MODEL.replace("93.335", "96.335"))
    assert code == 1
    assert "zero_slew: dout clock to output, max against clk: model 96.33 ps, layout 93.34 ps, +3.00 ps" in output


def test_missing_figure_fails(tmp_path):
    code, output = compare(tmp_path, model=MODEL.replace("hold\tdin\tclk\t8.290\n", ""))
    assert code == 1
    assert "zero_slew: din hold slack against clk: the model has none" in output


def test_check_at_a_bound_pin_fails(tmp_path):
    code, output = compare(tmp_path, model=MODEL.replace("max_delay\trst_n\t\t", "max_delay\trst_n\tclk\t"))
    assert code == 1
    assert "rst_n bound by set_max_delay against clk: the model holds a check" in output


def test_unread_line_fails(tmp_path):
    code, output = compare(tmp_path, layout=LAYOUT.replace("hold\tdin", "slack\tdin"))
    assert code == 1
    assert "cannot compare" in output and "unread line" in output


def test_figures_without_a_condition_fail(tmp_path):
    code, output = compare(tmp_path, model=MODEL.split("\n", 1)[1])
    assert code == 1
    assert "cannot compare" in output and "no condition line" in output


def test_sessions_under_other_drivers_fail(tmp_path):
    driven = ("inputs 3 (clk among them): 3 set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y}; "
              "outputs 2: 2 set_load -pin_load 5.0000")
    code, output = compare_conditions(tmp_path, [
        ("driven", as_condition(LAYOUT, "driven", driven), as_condition(MODEL, "driven"))])
    assert code == 1
    assert "condition driven differs between the sessions" in output


def test_condition_timed_as_another_fails(tmp_path):
    code, output = compare_conditions(tmp_path, [("driven", as_condition(LAYOUT, "driven"), MODEL)])
    assert code == 1
    assert "condition driven was timed as driven in the layout and as zero_slew in the model" in output


def test_figure_that_one_condition_lacks_fails(tmp_path):
    pairs = every_condition()
    short = [(condition, layout.replace("hold\tdin\tclk\t8.290\n", ""), model.replace("hold\tdin\tclk\t8.290\n", ""))
             if condition == "driven_30fF" else (condition, layout, model) for condition, layout, model in pairs]
    code, output = compare_conditions(tmp_path, short)
    assert code == 1
    assert "driven_30fF: din hold slack against clk: the layout has none, though it has in zero_slew" in output


def test_summary_fails_on_a_miss(tmp_path):
    code, output = compare_conditions(tmp_path, every_condition(), name="compare_ess_top_func_ss.tsv")
    assert code == 0, output
    good = tmp_path / "compare_ess_top_func_ss.tsv"
    code, output = summary(tmp_path, good)
    assert code == 0, output
    assert re.search(r"ess_top\s+func\s+SS\s+4\s+21\s+-0\.07\s+-0\.07\s+-0\.07\s+-0\.07\s+zero_slew: dout", output)
    assert "ess_top driven: inputs 3 (clk among them): 3 no driving cell or transition" in output

    failed_folder = tmp_path / "failed"
    failed_folder.mkdir()
    pairs = [(condition, layout, model.replace("93.335", "96.335") if condition == "driven" else model)
             for condition, layout, model in every_condition()]
    code, _ = compare_conditions(failed_folder, pairs, name="compare_ess_top_func_tt.tsv")
    assert code == 1
    code, output = summary(tmp_path, good, failed_folder / "compare_ess_top_func_tt.tsv")
    assert code == 1
    assert "1 figures missed (zero_slew 0, driven 1, driven_30fF 0)" in output


def test_summary_fails_on_a_report_without_every_condition(tmp_path):
    code, _ = compare(tmp_path)
    assert code == 0
    code, output = summary(tmp_path, tmp_path / "compare_ess_top_func_ss.tsv")
    assert code == 1
    assert "conditions zero_slew, not zero_slew driven driven_30fF" in output


def test_summary_fails_on_a_missing_report(tmp_path):
    code, output = summary(tmp_path, tmp_path / "compare_ess_top_shift_ff.tsv")
    assert code == 1
    assert "No such file" in output


def kit_libraries():
    platform = make_variables("PLATFORM_DIR")[0]
    return " ".join(str(path) for kind in ("SEQ", "INVBUF", "SIMPLE")
                    for path in sorted(pathlib.Path(platform, "lib", "NLDM").glob(
                        f"asap7sc7p5t_{kind}_LVT_SS_nldm_2*.lib*")))


def timed_block(folder, model_lib, conditions=CONDITIONS):
    """The block's netlist and its model, each in its own session in every condition, and
    their comparison."""
    layout_run, platform = make_variables("layout_run", "PLATFORM_DIR")
    libraries = kit_libraries()
    settings = {"zero_slew": dict(MODEL_DRIVER_SDC="", MODEL_LOAD_FF=""),
                "driven": dict(MODEL_DRIVER_SDC=str(CASES / "driver.sdc"), MODEL_LOAD_FF=""),
                "driven_30fF": dict(MODEL_DRIVER_SDC=str(CASES / "driver.sdc"), MODEL_LOAD_FF="30")}
    pairs = []
    for condition in conditions:
        run = folder / condition
        run.mkdir(exist_ok=True)
        common = dict(os.environ, PLATFORM_DIR=platform, THREADS="1", MODEL_LEVEL="block", MODEL_OUT_DIR=str(run),
                      MODEL_CONDITION=condition, **settings[condition])
        sessions = [
            dict(MODEL_SIDE="layout", MODEL_LIBS=libraries, MODEL_NETLIST=str(CASES / "block.v"), MODEL_SPEF="",
                 MODEL_SDC=str(CASES / "block.sdc"), MODEL_TSV=str(run / "layout.tsv")),
            dict(MODEL_SIDE="model", MODEL_LIBS=f"{model_lib} {libraries}", MODEL_TSV=str(run / "model.tsv")),
        ]
        for session in sessions:
            result = subprocess.run([*layout_run.split(), "scripts/model_timing.tcl"], cwd=ROOT,
                                    env=dict(common, **session), capture_output=True, text=True, timeout=120)
            assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
        pairs.append((condition, (run / "layout.tsv").read_text(), (run / "model.tsv").read_text()))
    return compare_conditions(folder, pairs)


def block_model(folder):
    layout_run = make_variables("layout_run")[0]
    model = folder / "block_ss.lib"
    result = subprocess.run([*layout_run.split(), str(CASES / "write_model.tcl")], cwd=ROOT,
                            env=dict(os.environ, MODEL_LIBS=kit_libraries(), VIEW=str(model)),
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    return model


def shift_setup(text, pin, shift_ps):
    """The model with every setup figure of one pin later by shift_ps."""
    start = text.index(f'pin("{pin}")')
    group = text.index("timing_type : setup_rising;", start)
    end = text.index("\n      }\n", group)

    def later(match):
        return '"' + ",".join(f"{float(value) + shift_ps:g}" for value in match.group(1).split(",")) + '"'

    return text[:group] + re.sub(r'"([-0-9.,]+)"', later, text[group:end]) + text[end:]


def late_rise_table(text, pin, change):
    """The model with the late cell_rise table of one output pin's clock arc, its rows of
    values given to change(row index, values)."""
    start = text.index(f'pin("{pin}")')
    arc = text.index("timing_type : rising_edge;", text.index("timing_type : rising_edge;", start) + 1)
    table = text.index("cell_rise(", arc)
    end = text.index("}", table)
    rows = re.findall(r'"([-0-9.,]+)"', text[table:end])
    body = text[table:end]
    for index, row in enumerate(rows):
        values = [float(value) for value in row.split(",")]
        body = body.replace(f'"{row}"', '"' + ",".join(f"{value:g}" for value in change(index, values)) + '"', 1)
    return text[:table] + body + text[end:]


def test_model_of_the_block_passes(tmp_path):
    code, output = timed_block(tmp_path, block_model(tmp_path))
    assert code == 0, output
    for condition in CONDITIONS:
        assert f"model comparison: block, {condition}: 12 figures" in output
    report = (tmp_path / "compare_ess_top_func_ss.tsv").read_text()
    assert re.search(r"# condition driven_30fF: inputs 3 \(clk among them\): 3 set_driving_cell "
                     r"-lib_cell BUFx4_ASAP7_75t_L .*; "
                     r"outputs 2: 2 set_load -pin_load 30.0000\n", report)


def test_model_with_a_setup_arc_3_ps_late_fails(tmp_path):
    model = block_model(tmp_path)
    shifted = tmp_path / "shifted.lib"
    shifted.write_text(shift_setup(model.read_text(), "din", 3.0))
    code, output = timed_block(tmp_path, shifted, conditions=("zero_slew",))
    assert code == 1
    assert re.search(r"zero_slew: din setup slack against clk: model [\d.]+ ps, layout [\d.]+ ps, -(2\.99|3\.0\d) ps",
                     output), output


def test_table_off_beyond_its_first_slew_fails_when_driven(tmp_path):
    model = block_model(tmp_path)
    scaled = tmp_path / "scaled.lib"
    scaled.write_text(late_rise_table(model.read_text(), "dout",
                                      lambda index, values: values if index == 0 else [1.2 * value for value in values]))
    code, output = timed_block(tmp_path, scaled)
    assert code == 1
    assert "zero_slew: dout" not in output, output
    assert re.search(r"driven: dout clock to output, max against clk: model [\d.]+ ps, layout [\d.]+ ps, \+\d", output)


def test_table_clipped_above_23_fF_fails_at_30_fF(tmp_path):
    model = block_model(tmp_path)
    clipped = tmp_path / "clipped.lib"
    clipped.write_text(late_rise_table(model.read_text(), "dout", lambda index, values: values[:-1] + values[-2:-1]))
    code, output = timed_block(tmp_path, clipped)
    assert code == 1
    assert "zero_slew: dout" not in output and "driven: dout" not in output, output
    assert re.search(r"driven_30fF: dout clock to output, max against clk: model [\d.]+ ps, layout [\d.]+ ps, -\d",
                     output)


def compare_listed(folder, model, *listed):
    (folder / "layout_zero_slew.tsv").write_text(LAYOUT)
    (folder / "model_zero_slew.tsv").write_text(model)
    arguments = ["--condition", "zero_slew", str(folder / "layout_zero_slew.tsv"), str(folder / "model_zero_slew.tsv")]
    for entry in listed:
        arguments += ["--listed", entry]
    result = subprocess.run([sys.executable, str(COMPARE), "compare", *arguments, "--title", "block",
                             "--out", str(folder / "compare_ess_top_func_ss.tsv")], capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_listed_miss_is_held_to_its_bound(tmp_path):
    late = MODEL.replace("93.335", "96.335")
    code, output = compare_listed(tmp_path, late, "zero_slew:do*:4:a cause")
    assert code == 0, output
    assert "1 listed figures beyond 2.0 ps, each within its listed bound" in output
    assert "\tlisted" in (tmp_path / "compare_ess_top_func_ss.tsv").read_text()
    code, summary_output = summary(tmp_path, tmp_path / "compare_ess_top_func_ss.tsv", conditions=["zero_slew"])
    assert "; listed: 1 figures up to +3.00 ps (zero_slew: dout, clock to output, max)" in summary_output

    code, output = compare_listed(tmp_path, late, "zero_slew:do*:2.5:a cause")
    assert code == 1
    assert "dout clock to output, max against clk: model 96.33 ps" in output
    code, output = compare_listed(tmp_path, late, "driven:do*:4:a cause")
    assert code == 1
    code, output = compare_listed(tmp_path, late, "zero_slew:din*:4:a cause")
    assert code == 1
    code, output = compare_listed(tmp_path, late, "zero_slew:do*:a cause")
    assert code == 1 and "is not CONDITION:PORT_PATTERN:BOUND_PS:REASON" in output
