import subprocess
import sys

SCRIPT = "scripts/path_classes.py"


def run(tmp_path, text):
    table = tmp_path / "paths.tsv"
    table.write_text(text)
    return subprocess.run([sys.executable, SCRIPT, str(table), "--title", "t"], capture_output=True, text=True)


def test_classes(tmp_path):
    result = run(tmp_path, "slack\tstartpoint\tendpoint\n"
                 "-12.5\tscan_en\tu_partition_1/scan_en\n"
                 "40.0\tg_lane[2].u_lane.stage_d_window[0]$_DFF_P_/QN\tg_lane[2].u_lane.stage_a_energy[2]$_DFF_P_/D\n")
    assert result.returncode == 0
    assert "worst setup slack -12.5 ps" in result.stdout
    assert "scan enable" in result.stdout and "recursion stage D" in result.stdout


def test_no_table(tmp_path):
    assert run(tmp_path, "").returncode != 0
    assert run(tmp_path, "slack\tpath\n1.0\tx\n").returncode != 0
