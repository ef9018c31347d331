"""Scan shift simulation of the routed top fails on a cut link or a wrong chain list, and passes a
spare flop threaded into a chain only with the list of used spares."""

import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
TOP = pathlib.Path(os.environ.get("CHECK_TOP_DIR", BUILD / "top"))
PARTITION = pathlib.Path(os.environ.get("CHECK_PARTITION_DIR", BUILD / "partition"))


# Routed views, copied so that a running flow cannot change them under the test

@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    sources = {"top.v": TOP / "final.v", "top.chains.txt": TOP / "8_cts.chains.txt",
               "partition.v": PARTITION / "final.v", "partition.chains.txt": PARTITION / "8_cts.chains.txt"}
    missing = [str(path) for path in sources.values() if not path.exists()]
    if missing:
        pytest.skip(f"{', '.join(missing)} not built: run the partition and top flows")
    folder = tmp_path_factory.mktemp("routed")
    for name, source in sources.items():
        shutil.copy(source, folder / name)
    return folder


def shift(routed, out, used=None, **views):
    paths = {name: routed / name for name in ("top.v", "top.chains.txt", "partition.v", "partition.chains.txt")}
    paths.update(views)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_sim.py"), "--level", "top",
                             "--netlist", paths["top.v"], "--chains", paths["top.chains.txt"],
                             "--partition-netlist", paths["partition.v"],
                             "--partition-chains", paths["partition.chains.txt"], "--out", out,
                             *(["--used-spares", used] if used else [])],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def mismatched(output):
    return {int(chain) for chain, count in re.findall(r"chain (\d+), \d+ flops, \d+ bits compared, (\d+) mismatches",
                                                      output) if int(count) > 0}


def cut_scan_input(netlist, chains, chain, target):
    """A copy of the netlist with the scan input of the chain's 700th flop left open."""
    flop = [line.split()[1] for line in chains.read_text().splitlines() if line.startswith(f"{chain} ")][700]
    text = netlist.read_text()
    start = text.index(f"\\{flop.replace(chr(92), '')} ")
    end = text.index(");", start)
    cell = re.sub(r"\.SI\([^)]*\)", ".SI()", text[start:end])
    assert cell != text[start:end]
    target.write_text(text[:start] + cell + text[end:])
    return target


def test_top_shift_passes(routed, tmp_path):
    code, output = shift(routed, tmp_path)
    assert code == 0, output
    assert len(re.findall(r"bits compared, 0 mismatches", output)) == 36
    assert "0 cycles with a partition pin off its scan bit" in output


def test_top_shift_fails_on_cut_top_link(routed, tmp_path):
    cut = cut_scan_input(routed / "top.v", routed / "top.chains.txt", 33, tmp_path / "cut.v")
    code, output = shift(routed, tmp_path, **{"top.v": cut})
    assert code != 0
    assert mismatched(output) == {33}


def test_top_shift_fails_on_cut_partition_link(routed, tmp_path):
    cut = cut_scan_input(routed / "partition.v", routed / "partition.chains.txt", 2, tmp_path / "cut.v")
    code, output = shift(routed, tmp_path, **{"partition.v": cut})
    assert code != 0
    assert mismatched(output) == {4 * partition + 2 for partition in range(8)}


def test_top_shift_fails_on_swapped_partitions(routed, tmp_path):
    text = (routed / "top.v").read_text()
    swapped = tmp_path / "swapped.v"
    swapped.write_text(text.replace(" u_partition_0 (", " u_partition_swap (").replace(" u_partition_1 (", " u_partition_0 (")
                       .replace(" u_partition_swap (", " u_partition_1 ("))
    code, output = shift(routed, tmp_path, **{"top.v": swapped})
    assert code != 0
    assert mismatched(output) == set()
    assert set(map(int, re.findall(r"chain (\d+) cycle \d+: not on scan bit", output))) == set(range(8))


def test_top_shift_fails_on_short_chain_list(routed, tmp_path):
    lines = (routed / "top.chains.txt").read_text().splitlines()
    last = max(index for index, line in enumerate(lines) if line.startswith("35 "))
    short = tmp_path / "short.chains.txt"
    short.write_text("\n".join(lines[:last] + lines[last + 1:]) + "\n")
    code, output = shift(routed, tmp_path, **{"top.chains.txt": short})
    assert code != 0
    assert mismatched(output) == {35}
    assert f"chain 35, {sum(line.startswith('35 ') for line in lines) - 1} flops" in output


def test_top_shift_fails_without_netlist(routed, tmp_path):
    code, output = shift(routed, tmp_path, **{"top.v": tmp_path / "missing.v"})
    assert code != 0
    assert "not found" in output


# A fix threads a spare flop into chain 35 as the metal fix of release 1.2 did (spare_t11_12
# after read_hi_q[8] in the top of release 1.1): the spare's SI on a chain flop's QN, its SE
# on that flop's enable, and the next flop's SI on the spare's QN. The chain grows by one
# flop and one inversion. The flops are taken from the routed top's own chain: the first
# pair joined by a plain wire whose first flop shares its clock net with a spare flop.


def cell_span(text, name):
    start = text.index(f" {name} (" if name.startswith("spare_") else f"\\{name} ")
    return start, text.index(");", start) + 2


def pin_net(text, name, pin):
    start, end = cell_span(text, name)
    return re.search(rf"\.{pin}\(([^)]*)\)", text[start:end]).group(1)


def set_pin(text, name, pin, net):
    start, end = cell_span(text, name)
    cell = text[start:end]
    changed = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({net})", cell)
    if changed == cell:
        changed = cell[:-2] + f",\n    .{pin}({net}));"
    return text[:start] + changed + text[end:]


def spare_flops(text):
    return re.findall(r"\bSDFHx\d+_ASAP7_75t_\w+ (spare_\w+) \(", text)


def thread_site(text, lines):
    chain = [line.split()[1].replace("\\", "") for line in lines if line.startswith("35 ")]
    spares = {}
    for spare in spare_flops(text):
        spares.setdefault(pin_net(text, spare, "CLK"), spare)
    for before, after in zip(chain, chain[1:]):
        if pin_net(text, after, "SI") == pin_net(text, before, "QN") and pin_net(text, before, "CLK") in spares:
            return spares[pin_net(text, before, "CLK")], before, after
    pytest.fail("no pair of chain 35 joined by a plain wire shares its clock net with a spare flop")


@pytest.fixture(scope="module")
def site(routed):
    return thread_site((routed / "top.v").read_text(), (routed / "top.chains.txt").read_text().splitlines())


@pytest.fixture(scope="module")
def threaded(routed, site):
    spare, before, after = site
    text = (routed / "top.v").read_text()
    link = pin_net(text, before, "QN")
    assert pin_net(text, after, "SI") == link and re.fullmatch(r"spare_\w+_tie0", pin_net(text, spare, "SI"))
    text = set_pin(text, spare, "SI", link)
    text = set_pin(text, spare, "SE", pin_net(text, before, "SE"))
    text = set_pin(text, spare, "QN", "spare_scan_link")
    text = set_pin(text, after, "SI", "spare_scan_link")
    text = text.replace(" wire ", " wire spare_scan_link;\n wire ", 1)
    (routed / "threaded.v").write_text(text)

    lines = (routed / "top.chains.txt").read_text().splitlines()
    position = next(index for index, line in enumerate(lines) if line.replace("\\", "") == f"35 {before}")
    (routed / "threaded.chains.txt").write_text("\n".join(lines[:position + 1] + [f"35 {spare}"]
                                                          + lines[position + 1:]) + "\n")
    (routed / "late.chains.txt").write_text("\n".join(lines[:position + 2] + [f"35 {spare}"]
                                                      + lines[position + 2:]) + "\n")
    (routed / "used_spares.txt").write_text(f"# spares of the fix\n{spare} SDFHx1_ASAP7_75t_L chain 35 after "
                                            f"{before}\n")
    return routed


def test_threaded_spare_with_its_lists_passes(threaded, site, tmp_path):
    spare = site[0]
    lines = (threaded / "threaded.chains.txt").read_text().splitlines()
    code, output = shift(threaded, tmp_path, threaded / "used_spares.txt",
                         **{"top.v": threaded / "threaded.v", "top.chains.txt": threaded / "threaded.chains.txt"})
    assert code == 0, output
    assert f"chain 35, {sum(line.startswith('35 ') for line in lines)} flops" in output
    assert len(re.findall(r"bits compared, 0 mismatches", output)) == 36
    assert f"flops on their chains: {spare}" in output


def test_threaded_spare_with_the_old_chain_list_fails(threaded, site, tmp_path):
    spare, before, after = site
    code, output = shift(threaded, tmp_path, **{"top.v": threaded / "threaded.v"})
    assert code != 0
    assert mismatched(output) == {35}
    assert f"chain 35 at {after}" in output


def test_threaded_spare_without_used_list_fails(threaded, site, tmp_path):
    spare, before, after = site
    code, output = shift(threaded, tmp_path,
                         **{"top.v": threaded / "threaded.v", "top.chains.txt": threaded / "threaded.chains.txt"})
    assert code != 0
    assert mismatched(output) == set()
    assert f"{spare} is in a chain but not in a used list" in output


def test_threaded_spare_listed_one_flop_late_fails(threaded, site, tmp_path):
    spare, before, after = site
    code, output = shift(threaded, tmp_path, threaded / "used_spares.txt",
                         **{"top.v": threaded / "threaded.v", "top.chains.txt": threaded / "late.chains.txt"})
    assert code != 0
    assert mismatched(output) == set()
    assert f"FAIL  scan links  3: chain 35 at {after}" in output


def test_used_flop_in_no_chain_fails(threaded, site, tmp_path):
    spare, before, after = site
    code, output = shift(threaded, tmp_path, threaded / "used_spares.txt")
    assert code != 0
    assert f"{spare} is a used flop in no chain" in output


def test_missing_used_list_fails(threaded, tmp_path):
    code, output = shift(threaded, tmp_path, tmp_path / "none.txt")
    assert code != 0
    assert "none.txt not found" in output
