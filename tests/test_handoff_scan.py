"""Scan descriptions traced from small constructed netlists, and the shift test that they drive."""

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases" / "handoff_scan"
PARTITION = CASES / "ess_partition.v"
TOP = CASES / "ess_top.v"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def describe_partition(out, netlist=PARTITION, chains=CASES / "ess_partition.chains.txt"):
    return run("scan_description.py", "partition", "--netlist", netlist, "--chains", chains, "--out", out)


def shift_partition(description, out, netlist=PARTITION):
    return run("scan_sim.py", "--netlist", netlist, "--description", description, "--out", out,
               "--report", out / "report.txt")


def counts(output):
    """Scan-out mismatches and wrong flop states of each chain."""
    return {int(chain): (int(mismatches), int(wrong)) for chain, mismatches, wrong in
            re.findall(r"chain (\d+), \d+ flops, \d+ bits compared, (\d+) mismatches, \d+ flop states checked, "
                       r"(\d+) wrong", output)}


def failing(output):
    return {chain for chain, (mismatches, wrong) in counts(output).items() if mismatches or wrong}


def edited(source, target, edit):
    text = source.read_text()
    changed = edit(text)
    assert changed != text
    target.write_text(changed)
    return target


@pytest.fixture(scope="module")
def description(tmp_path_factory):
    folder = tmp_path_factory.mktemp("partition")
    code, output = describe_partition(folder / "ess_partition_scan.txt")
    assert code == 0, output
    return folder / "ess_partition_scan.txt"


# Tracing the partition

def test_description_follows_the_netlist(description):
    text = description.read_text()
    assert text.startswith("# Written by scripts/scan_description.py from the routed netlist ess_partition.v")
    chains = re.findall(r"^chain (\d+) in (\S+) out (\S+) clock (\S+) edge (\S+) length (\d+) first (\d) parity (\d)$",
                        text, re.M)
    assert chains == [("0", "scan_in[0]", "scan_out[0]", "clk_core", "rise", "3", "0", "1"),
                      ("1", "scan_in[1]", "scan_out[1]", "clk_core", "rise", "4", "0", "1"),
                      ("2", "scan_in[2]", "scan_out[2]", "clk_core", "rise", "2", "0", "0"),
                      ("3", "scan_in[3]", "scan_out[3]", "clk_core", "rise", "5", "0", "0")]
    assert "\n  3 1 \\u_core.count_q[2]$_DFFE_PP_\n" in text
    assert "\n  1 0 valid_q\n" in text
    assert "spare_a0_1" not in text
    netlist = PARTITION.read_text()
    for name in re.findall(r"^  \d+ \d (\S+)$", text, re.M):
        assert re.search(re.escape(name) + r"[ (]", netlist), name


def test_shift_from_the_description_passes(description, tmp_path):
    code, output = shift_partition(description, tmp_path)
    assert code == 0, output
    assert counts(output) == {chain: (0, 0) for chain in range(4)}
    report = (tmp_path / "report.txt").read_text()
    assert "ess_partition: PASS, 4 chains, 14 flops" in report
    assert str(tmp_path) not in report


def test_chain_list_out_of_order_fails(tmp_path):
    chains = edited(CASES / "ess_partition.chains.txt", tmp_path / "swapped.chains.txt",
                    lambda text: text.replace("1 u_core.count_q\\[1\\]$_DFFE_PP_\n1 u_core.count_q\\[2\\]$_DFFE_PP_",
                                              "1 u_core.count_q\\[2\\]$_DFFE_PP_\n1 u_core.count_q\\[1\\]$_DFFE_PP_"))
    code, output = describe_partition(tmp_path / "scan.txt", chains=chains)
    assert code != 0
    assert "chain 1 position 2: u_core.count_q[1]$_DFFE_PP_ in the netlist, u_core.count_q[2]$_DFFE_PP_ in " \
           "swapped.chains.txt" in output
    assert not (tmp_path / "scan.txt").exists()


def test_cut_link_fails(tmp_path):
    netlist = edited(PARTITION, tmp_path / "cut.v", lambda text: text.replace(".SI(link_3_2_held)", ".SI()"))
    code, output = describe_partition(tmp_path / "scan.txt", netlist=netlist)
    assert code != 0
    assert "SI of u_lane.index_q[2]$_DFF_P_ is open or tied" in output


def test_flop_on_no_chain_fails(tmp_path):
    netlist = edited(PARTITION, tmp_path / "loose.v",
                     lambda text: text.replace(" spare_a0_1 (", " \\u_core.loose_q$_DFF_P_  ("))
    code, output = describe_partition(tmp_path / "scan.txt", netlist=netlist)
    assert code != 0
    assert "1 scan flops are on no chain, such as u_core.loose_q$_DFF_P_" in output


# Wrong descriptions of a good netlist

def test_swapped_flops_fail(description, tmp_path):
    wrong = edited(description, tmp_path / "swapped.txt",
                   lambda text: text.replace("  2 1 \\u_lane.index_q[1]$_DFF_P_\n  3 0 \\u_lane.index_q[2]$_DFF_P_",
                                             "  2 1 \\u_lane.index_q[2]$_DFF_P_\n  3 0 \\u_lane.index_q[1]$_DFF_P_"))
    code, output = shift_partition(wrong, tmp_path)
    assert code != 0
    assert failing(output) == {3}
    assert counts(output)[3][0] == 0
    assert re.search(r"chain 3 position 2 cycle \d+: QN \d, expected \d \(u_lane\.index_q\[2\]\$_DFF_P_\)", output)
    assert "FAIL" in (tmp_path / "report.txt").read_text()


def test_wrong_parity_fails(description, tmp_path):
    wrong = edited(description, tmp_path / "parity.txt",
                   lambda text: text.replace("length 4 first 0 parity 1", "length 4 first 0 parity 0"))
    code, output = shift_partition(wrong, tmp_path)
    assert code != 0
    assert failing(output) == {1}
    assert counts(output)[1][1] == 0


def test_wrong_length_fails(description, tmp_path):
    wrong = edited(description, tmp_path / "short.txt",
                   lambda text: text.replace("length 5 first 0 parity 0", "length 4 first 0 parity 0")
                   .replace("  5 0 \\u_lane.index_q[4]$_DFF_P_\n", ""))
    code, output = shift_partition(wrong, tmp_path)
    assert code != 0
    assert failing(output) == {3}


def test_length_unlike_its_flop_lines_fails(description, tmp_path):
    wrong = edited(description, tmp_path / "length.txt",
                   lambda text: text.replace("length 5 first 0 parity 0", "length 6 first 0 parity 0"))
    code, output = shift_partition(wrong, tmp_path)
    assert code != 0
    assert "chain 3 has length 6 and 5 flop lines" in output


def test_wrong_shift_setting_fails(description, tmp_path):
    wrong = edited(description, tmp_path / "setting.txt",
                   lambda text: text.replace("shift scan_en 1 test_mode 1", "shift scan_en 0 test_mode 1"))
    code, output = shift_partition(wrong, tmp_path)
    assert code != 0
    assert failing(output) == {0, 1, 2, 3}


def test_description_of_another_netlist_fails(description, tmp_path):
    netlist = edited(PARTITION, tmp_path / "other.v", lambda text: text.replace("// Partition", "// A partition"))
    code, output = shift_partition(description, tmp_path, netlist=netlist)
    assert code != 0
    assert "describes another netlist than" in output


def test_unreadable_line_fails(description, tmp_path):
    wrong = edited(description, tmp_path / "unread.txt",
                   lambda text: text.replace("  1 0 valid_q", "  1 0 valid_q extra"))
    code, output = shift_partition(wrong, tmp_path)
    assert code != 0
    assert "cannot read '1 0 valid_q extra'" in output


# The top, with its chains through the partitions

@pytest.fixture(scope="module")
def top_description(tmp_path_factory, description):
    folder = tmp_path_factory.mktemp("top")
    code, output = run("scan_description.py", "top", "--netlist", TOP, "--chains", CASES / "ess_top.chains.txt",
                       "--partition-netlist", PARTITION, "--partition-description", description,
                       "--out", folder / "ess_top_scan.txt")
    assert code == 0, output
    return folder / "ess_top_scan.txt"


def shift_top(description, top_description, out):
    return run("scan_sim.py", "--level", "top", "--netlist", TOP, "--description", top_description,
               "--partition-netlist", PARTITION, "--partition-description", description, "--out", out)


def test_top_description_lists_partitions_by_instance(top_description):
    text = top_description.read_text()
    assert "chain 7 in scan_in[7] out scan_out[7] clock clk_core edge rise length 5 first 0 parity 0 " \
           "instance u_partition_1 partition_chain 3\n" in text
    assert "chain 5 in scan_in[5] out scan_out[5] clock clk_core edge rise length 4 first 1 parity 0 " \
           "instance u_partition_1 partition_chain 1\n" in text
    assert "chain 35 in scan_in[35] out scan_out[35] clock clk_fabric edge rise length 2 first 0 parity 0\n" in text


def test_top_shift_passes(description, top_description, tmp_path):
    code, output = shift_top(description, top_description, tmp_path)
    assert code == 0, output
    assert counts(output) == {chain: (0, 0) for chain in range(36)}


def test_top_partitions_swapped_fail(description, top_description, tmp_path):
    wrong = edited(top_description, tmp_path / "places.txt",
                   lambda text: text.replace("instance u_partition_2 ", "instance u_partition_swap ")
                   .replace("instance u_partition_3 ", "instance u_partition_2 ")
                   .replace("instance u_partition_swap ", "instance u_partition_3 "))
    code, output = shift_top(description, wrong, tmp_path)
    assert code != 0
    assert failing(output) == set(range(8, 16))
    assert "chain 8 cycle 0: not on scan bit 0 of u_partition_3" in output
