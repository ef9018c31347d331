"""The port skew check fails on skew beyond the allowance and on missing arrivals."""

import os
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_port_skew.py"
FLAT = pathlib.Path(os.environ.get("FLAT_DIR", ROOT / "build" / "flat"))
GRADE_900 = ROOT / "constraints" / "grade_900.sdc"
GRADE_1200 = ROOT / "constraints" / "grade_1200.sdc"
HEADER = "mode\tcorner\tplace\tside\tport\tregister\tarrival_max_ps\tarrival_min_ps\n"


def arrivals(folder, shift=None):
    """Arrival tables of both corners, 2 ps apart on the two sides; shift moves one place's spine registers."""
    paths = []
    for corner, base in (("slow", 450.0), ("fast", 275.0)):
        rows = [HEADER]
        for index in range(8):
            place = f"u_partition_{index}"
            offset = shift[1] if shift and (place, corner) == shift[0] else 0.0
            rows.append(f"func\t{corner}\t{place}\tclock_pin\tclk_core\t-\t{base - 220.0}\t{base - 230.0}\n")
            for bit in range(2):
                rows.append(f"func\t{corner}\t{place}\tpartition\tdispatch_index[{bit}]\t{place}/index_q[{bit}]"
                            f"\t{base + 1.0}\t{base - 20.0}\n")
                rows.append(f"func\t{corner}\t{place}\tspine\tdispatch_index[{bit}]\tindex_west_q[{bit}]"
                            f"\t{base - 1.0 + offset}\t{base - 21.0 + offset}\n")
        path = folder / f"func_{corner}_flat.clock.tsv"
        path.write_text("".join(rows))
        paths.append(path)
    return paths


def check(folder, paths, *options, grade=GRADE_900):
    result = subprocess.run([sys.executable, str(CHECK), "--out", str(folder / "port_skew.txt"), "--grade", str(grade),
                             *options, *map(str, paths)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_small_skew_passes(tmp_path):
    code, output = check(tmp_path, arrivals(tmp_path))
    assert code == 0, output
    assert "u_partition_7  FF           276.0   274.0        +2.0       55.0   221.0" in output
    assert "every place within the allowance" in (tmp_path / "port_skew.txt").read_text()


def test_late_spine_fails(tmp_path):
    code, output = check(tmp_path, arrivals(tmp_path, shift=(("u_partition_5", "fast"), 33.0)))
    assert code != 0
    assert "func u_partition_5 FF: -31.0 ps, beyond 30 ps" in output
    assert output.count("beyond") == 1


def test_skew_at_the_allowance_passes(tmp_path):
    code, output = check(tmp_path, arrivals(tmp_path, shift=(("u_partition_0", "slow"), 32.0)))
    assert code == 0, output


def test_tighter_allowance_fails(tmp_path):
    code, output = check(tmp_path, arrivals(tmp_path), "--allowance-ps", "1")
    assert code != 0
    assert output.count("beyond 1 ps") == 16


def test_missing_corner_fails(tmp_path):
    paths = arrivals(tmp_path)
    paths[1].unlink()
    code, output = check(tmp_path, paths)
    assert code != 0
    assert "missing arrivals" in output


def test_place_without_spine_registers_fails(tmp_path):
    paths = arrivals(tmp_path)
    lines = paths[0].read_text().splitlines(keepends=True)
    paths[0].write_text("".join(line for line in lines if not ("u_partition_3\tspine" in line)))
    code, output = check(tmp_path, paths)
    assert code != 0
    assert "func u_partition_3 SS: no spine arrivals" in output


def test_empty_table_fails(tmp_path):
    path = tmp_path / "func_slow_flat.clock.tsv"
    path.write_text(HEADER)
    code, output = check(tmp_path, [path])
    assert code != 0


def test_1200_grade_keeps_30_ps(tmp_path):
    # 5% of 833 ps is 41.7 ps, so the 30 ps bound still holds
    code, output = check(tmp_path, arrivals(tmp_path, shift=(("u_partition_0", "slow"), 32.0)), grade=GRADE_1200)
    assert code == 0, output
    assert "func, allowance 30 ps" in output
    code, output = check(tmp_path, arrivals(tmp_path, shift=(("u_partition_2", "fast"), 33.0)), grade=GRADE_1200)
    assert code != 0
    assert "func u_partition_2 FF: -31.0 ps, beyond 30 ps" in output


def test_allowance_follows_the_grade_period(tmp_path):
    grade = tmp_path / "grade.sdc"
    grade.write_text(GRADE_900.read_text().replace("set core_period 1111", "set core_period 500"))
    code, output = check(tmp_path, arrivals(tmp_path, shift=(("u_partition_4", "slow"), 28.0)), grade=grade)
    assert code != 0
    assert "func, allowance 25 ps" in output
    assert "func u_partition_4 SS: -26.0 ps, beyond 25 ps" in output


def test_grade_without_a_period_fails(tmp_path):
    grade = tmp_path / "grade.sdc"
    grade.write_text(GRADE_900.read_text().replace("set core_period 1111\n", ""))
    code, output = check(tmp_path, arrivals(tmp_path), grade=grade)
    assert code != 0
    assert "does not set core_period" in output


def test_edited_flat_arrivals_fail(tmp_path):
    """The arrivals of the last flat run, with one place's spine registers 40 ps later."""
    sources = [FLAT / f"func_{corner}_flat.clock.tsv" for corner in ("slow", "fast")]
    if not all(path.exists() for path in sources):
        pytest.skip(f"no flat arrivals in {FLAT}: run make port-skew")
    paths = [shutil.copy(path, tmp_path / path.name) for path in sources]
    code, output = check(tmp_path, paths)
    assert code == 0, output

    rows = []
    for line in pathlib.Path(paths[0]).read_text().splitlines(keepends=True):
        fields = line.rstrip("\n").split("\t")
        if fields[2:4] == ["u_partition_6", "spine"]:
            fields[6] = f"{float(fields[6]) + 40.0:.1f}"
        rows.append("\t".join(fields) + "\n")
    pathlib.Path(paths[0]).write_text("".join(rows))
    code, output = check(tmp_path, paths)
    assert code != 0
    assert "func u_partition_6 SS:" in output and output.count("beyond 30 ps") == 1


def test_square_outline_keeps_the_grade_period(tmp_path):
    code, output = check(tmp_path, arrivals(tmp_path), "--outline", str(ROOT / "constraints" / "outline_square.sdc"))
    assert code == 0, output
    assert "func, allowance 30 ps" in output


def test_unreadable_outline_fails(tmp_path):
    outline = tmp_path / "outline.sdc"
    outline.write_text("set top_islands {\n  t00 1 2 3 4 clk_core\n")
    code, output = check(tmp_path, arrivals(tmp_path), "--outline", str(outline))
    assert code != 0
    assert "outline.sdc:1: the list top_islands is never closed" in output
