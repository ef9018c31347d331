"""The project's own layout checks fail on bad inputs."""

import os
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases"
PARTITION = pathlib.Path(os.environ.get("CHECK_PARTITION_DIR", ROOT / "build" / "partition"))
SQUARE_PARTITION = pathlib.Path(os.environ.get("CHECK_SQUARE_PARTITION_DIR", ROOT / "build" / "square" / "partition"))
GRADE_900 = ROOT / "constraints" / "grade_900.sdc"
GRADE_1200 = ROOT / "constraints" / "grade_1200.sdc"
TALL = ROOT / "constraints" / "outline_tall.sdc"
SQUARE = ROOT / "constraints" / "outline_square.sdc"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def failed_checks(output):
    return {line.split()[1] for line in output.splitlines() if line.startswith("FAIL")}


# Placed partition, copied so that a running flow cannot change it under the test

@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    def_file = PARTITION / "7_place.def"
    chains = PARTITION / "6_stitch.chains.txt"
    if not def_file.exists() or not chains.exists():
        pytest.skip(f"{def_file} not built: run make partition")
    folder = tmp_path_factory.mktemp("placed")
    shutil.copy(def_file, folder / "good.def")
    shutil.copy(chains, folder / "good.chains.txt")
    return folder


def check_partition(def_file, chains, outline=TALL):
    return run("check_floorplan.py", "partition", "--def", def_file, "--chains", chains, "--outline", outline)


def edited(folder, name, source, edit):
    text = (folder / source).read_text()
    changed = edit(text)
    assert changed != text, "the edit changed nothing"
    (folder / name).write_text(changed)
    return folder / name


def test_partition_passes(placed):
    code, output = check_partition(placed / "good.def", placed / "good.chains.txt")
    assert code == 0, output


def test_pin_on_east_edge(placed):
    text = (placed / "good.def").read_text()
    die_x = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))

    def move(text):
        return re.sub(r"(- credit_return .*?\+ PLACED \( )(\d+)( \d+ \))",
                      lambda m: f"{m.group(1)}{die_x - int(m.group(2))}{m.group(3)}", text, count=1, flags=re.DOTALL)

    code, output = check_partition(edited(placed, "east_pin.def", "good.def", move), placed / "good.chains.txt")
    assert code != 0
    assert failed_checks(output) == {"pins"}
    assert "credit_return on the east edge" in output


def test_pin_on_wrong_layer(placed):
    def relayer(text):
        return re.sub(r"(- status_idle .*?\+ LAYER )M\d", r"\1M5", text, count=1, flags=re.DOTALL)

    code, output = check_partition(edited(placed, "m5_pin.def", "good.def", relayer), placed / "good.chains.txt")
    assert code != 0
    assert {"pins", "routing"} <= failed_checks(output)


def test_rotated_sram(placed):
    def rotate(text):
        return re.sub(r"(g_bank\\\[0\\\]\.u_bank\.u_memory fakeram7_128x64 \+ FIXED \( \d+ \d+ \) )FN", r"\1FE",
                      text, count=1)

    code, output = check_partition(edited(placed, "rotated.def", "good.def", rotate), placed / "good.chains.txt")
    assert code != 0
    assert "sram" in failed_checks(output)
    assert "MY90" in output


def test_east_sram_mirrored(placed):
    def mirror(text):
        return re.sub(r"(g_bank\\\[5\\\]\.u_bank\.u_memory fakeram7_128x64 \+ FIXED \( \d+ \d+ \) )N ", r"\1FN ",
                      text, count=1)

    code, output = check_partition(edited(placed, "mirrored.def", "good.def", mirror), placed / "good.chains.txt")
    assert code != 0
    assert "MY in the east column" in output


def test_cell_in_halo(placed):
    text = (placed / "good.def").read_text()
    x, y = re.search(r"g_bank\\\[6\\\]\.u_bank\.u_memory fakeram7_128x64 \+ FIXED \( (\d+) (\d+) \)", text).groups()

    def intrude(text):
        return re.sub(r"(- \S+ INVx1_ASAP7_75t_L \+ PLACED \( )\d+ \d+( \))", rf"\g<1>{int(x) - 500} {y}\2", text,
                      count=1)

    code, output = check_partition(edited(placed, "halo.def", "good.def", intrude), placed / "good.chains.txt")
    assert code != 0
    assert failed_checks(output) == {"sram"}
    assert "within the halo" in output


def test_core_too_large(placed):
    def widen(text):
        return text.replace("ROW ROW_1_1 ", "ROW ROW_extra asap7sc7p5t 1080 1350 N DO 3000 BY 1 STEP 54 0 ;\nROW ROW_1_1 ", 1)

    code, output = check_partition(edited(placed, "wide.def", "good.def", widen), placed / "good.chains.txt")
    assert code != 0
    assert "utilization" in failed_checks(output)


def test_chain_dropped(placed):
    def drop(text):
        return "".join(line + "\n" for line in text.splitlines() if not line.startswith("3 "))

    code, output = check_partition(placed / "good.def", edited(placed, "dropped.chains.txt", "good.chains.txt", drop))
    assert code != 0
    assert "3 chains" in output
    assert "in no chain" in output


def test_chain_order_differs_from_nets(placed):
    def swap(text):
        lines = text.splitlines()
        lines[10], lines[11] = lines[11], lines[10]
        return "\n".join(lines) + "\n"

    code, output = check_partition(placed / "good.def", edited(placed, "swapped.chains.txt", "good.chains.txt", swap))
    assert code != 0
    assert failed_checks(output) == {"scan"}
    assert "broken" in output


def test_synchronizer_in_chain(placed):
    def rename(text):
        first = text.split()[1]
        return text.replace(first, first.replace("u_", "u_sync_stage1_", 1))

    chains = edited(placed, "sync.chains.txt", "good.chains.txt", rename)
    first = (placed / "good.chains.txt").read_text().split()[1]
    renamed = chains.read_text().split()[1]
    def_file = edited(placed, "sync.def", "good.def", lambda text: text.replace(f"- {first} ", f"- {renamed} ", 1)
                      .replace(f"( {first} ", f"( {renamed} "))
    code, output = check_partition(def_file, chains)
    assert code != 0
    assert "1 synchronizer stages" in output


def test_missing_def(tmp_path):
    code, output = check_partition(tmp_path / "none.def", tmp_path / "none.chains.txt")
    assert code != 0
    assert "not found" in output


def test_partition_without_outline_settings_fails(placed):
    code, output = run("check_floorplan.py", "partition", "--def", placed / "good.def", "--chains",
                       placed / "good.chains.txt")
    assert code != 0
    assert failed_checks(output) == {"outline"}


def test_bank_arrangement_of_another_outline_fails(placed):
    code, output = check_partition(placed / "good.def", placed / "good.chains.txt", SQUARE)
    assert code != 0
    assert failed_checks(output) == {"sram"}
    assert "north row west to east bank" in output and "planned banks 0 1 2 3 as MY, R0, MY, R0" in output


# The square outline's placed partition: two rows of four banks, the south row flipped
# upside down and half an M4 pitch off the grid

@pytest.fixture(scope="module")
def square(tmp_path_factory):
    def_file = SQUARE_PARTITION / "7_place.def"
    chains = SQUARE_PARTITION / "6_stitch.chains.txt"
    if not def_file.exists() or not chains.exists():
        pytest.skip(f"{def_file} not built: run make partition OUTLINE=square")
    folder = tmp_path_factory.mktemp("square")
    shutil.copy(def_file, folder / "good.def")
    shutil.copy(chains, folder / "good.chains.txt")
    return folder


def square_bank(bank, edit):
    """An edit of one bank's placement line: edit(x, y, orient) gives the new x, y and orient."""
    pattern = rf"(g_bank\\\[{bank}\\\]\.u_bank\.u_memory fakeram7_128x64 \+ FIXED \( )(\d+) (\d+)( \) )(\w+)"

    def change(text):
        def place(match):
            x, y, orient = edit(int(match.group(2)), int(match.group(3)), match.group(5))
            return f"{match.group(1)}{x} {y}{match.group(4)}{orient}"
        return re.sub(pattern, place, text, count=1)
    return change


def test_square_partition_passes(square):
    code, output = check_partition(square / "good.def", square / "good.chains.txt", SQUARE)
    assert code == 0, output
    assert "north row west to east banks 0 1 2 3 as MY, R0, MY, R0" in output
    assert "4 on the 0.048 um grid, 4 flipped upside down 0.024 um off it" in output


def test_square_bank_off_the_pitch(square):
    moved = edited(square, "off_pitch.def", "good.def", square_bank(1, lambda x, y, orient: (x, y + 12, orient)))
    code, output = check_partition(moved, square / "good.chains.txt", SQUARE)
    assert code != 0
    assert failed_checks(output) == {"sram"}
    assert re.search(r"FAIL  sram pitch .*g_bank\\\[1\\\]\.u_bank\.u_memory R0 at y = 56\.412 um, "
                     r"0\.012 um off the grid", output)


def test_square_flipped_bank_on_the_grid(square):
    moved = edited(square, "flipped_on_grid.def", "good.def", square_bank(6, lambda x, y, orient: (x, y - 24, orient)))
    code, output = check_partition(moved, square / "good.chains.txt", SQUARE)
    assert code != 0
    assert "MX at y = 1.056 um, 0.024 um off the half-pitch offset" in output


def test_square_rotated_bank(square):
    rotated = edited(square, "rotated.def", "good.def", square_bank(1, lambda x, y, orient: (x, y, "E")))
    code, output = check_partition(rotated, square / "good.chains.txt", SQUARE)
    assert code != 0
    assert {"sram"} <= failed_checks(output)
    assert re.search(r"FAIL  sram rows .*u_memory R270", output)
    assert "R270 has its pins across the M4 tracks" in output


def test_square_banks_out_of_order(square):
    text = (square / "good.def").read_text()
    places = {bank: re.search(rf"g_bank\\\[{bank}\\\]\.u_bank\.u_memory fakeram7_128x64 \+ FIXED \( (\d+) (\d+) \)",
                              text).groups() for bank in (1, 3)}

    def swap(text):
        for bank, other in ((1, 3), (3, 1)):
            text = square_bank(bank, lambda x, y, orient: (*places[other], orient))(text)
        return text

    code, output = check_partition(edited(square, "swapped.def", "good.def", swap), square / "good.chains.txt", SQUARE)
    assert code != 0
    assert "north row west to east bank 0 MY, bank 3 R0, bank 2 MY, bank 1 R0" in output


# Top: until its placed DEF exists the check fails; a small top of eight outlines shows
# the row, mirror and channel rules.

TALL_PARTITION = (112212, 120420)
SQUARE_PARTITION_SIZE = (158544, 79110)


def partition_lef(size):
    return (f"VERSION 5.8 ;\nMACRO ess_partition\n  CLASS BLOCK ;\n  SIZE {size[0] / 1000:g} BY {size[1] / 1000:g} ;\n"
            "END ess_partition\nEND LIBRARY\n")


def small_top(channel=2.646, west="FN", east="N", swap=False, flop="u_spine_flop", partition=TALL_PARTITION,
              strip=15000):
    width, height = partition
    spine = 36288
    die_x = 2 * width + spine
    rows = []
    y = strip
    for row in (3, 2, 1, 0):
        rows.append((row, y))
        y += height + round(channel * 1000)
    die_y = y - round(channel * 1000) + strip
    lines = ["VERSION 5.8 ;", "DESIGN ess_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {die_x} {die_y} ) ;",
             f"ROW ROW_0 asap7sc7p5t 0 540 N DO {die_x // 54} BY 1 STEP 54 0 ;",
             "COMPONENTS 12 ;"]
    for chain in range(4):
        lines.append(f"    - {flop}_{chain} SDFHx1_ASAP7_75t_L + PLACED ( {width + 1080} {strip + 540 * chain} ) N ;")
    for row, y in rows:
        for side in (0, 1):
            index = 2 * row + (side if not swap else 1 - side)
            x = 0 if side == 0 else width + spine
            orient = west if side == 0 else east
            lines.append(f"    - u_partition_{index} ess_partition + FIXED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 2 ;",
              "    - payload_valid + NET payload_valid + DIRECTION INPUT + USE SIGNAL",
              f"      + PORT + LAYER M7 ( -32 0 ) ( 32 200 ) + PLACED ( 120000 {die_y - 200} ) N ;",
              "    - fec_valid + NET fec_valid + DIRECTION OUTPUT + USE SIGNAL",
              "      + PORT + LAYER M5 ( -24 0 ) ( 24 200 ) + PLACED ( 120000 0 ) N ;",
              "END PINS", "NETS 8 ;"]
    for chain in range(4):
        lines.append(f"    - scan_in[{32 + chain}] ( PIN scan_in[{32 + chain}] ) ( {flop}_{chain} SI ) + USE SIGNAL ;")
        lines.append(f"    - scan_out[{32 + chain}] ( PIN scan_out[{32 + chain}] ) ( {flop}_{chain} QN ) + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def top_chains(folder, flop="u_spine_flop"):
    (folder / "chains.txt").write_text("".join(f"{chain} {flop}_{chain}\n" for chain in range(4)))
    return folder / "chains.txt"


def check_top(folder, text, chains=None, used=None, outline=TALL, partition=TALL_PARTITION):
    (folder / "partition.lef").write_text(partition_lef(partition))
    (folder / "top.def").write_text(text)
    settings = folder / "flow" / "top"
    settings.mkdir(parents=True, exist_ok=True)
    (settings / "setup.tcl").write_text("set_routing_layers -signal M2-M7 -clock M4-M7\n")
    return run("check_floorplan.py", "top", "--def", folder / "top.def", "--lef", folder / "partition.lef",
               "--chains", chains or folder / "no_chains.txt", "--flow", folder / "flow", "--outline", outline,
               *(["--used-spares", used] if used else []))


def test_top_not_built(tmp_path):
    code, output = run("check_floorplan.py", "top", "--def", tmp_path / "7_place.def", "--outline", TALL)
    assert code != 0
    assert "not built" in output


def test_small_square_top_passes(tmp_path):
    top = small_top(partition=SQUARE_PARTITION_SIZE)
    code, output = check_top(tmp_path, top, top_chains(tmp_path), outline=SQUARE, partition=SQUARE_PARTITION_SIZE)
    assert code == 0, output
    assert "353.4 x 354.4 um, height over width 1.00 (0.9 to 1.1)" in output


def test_square_top_too_tall(tmp_path):
    # Strips of 50 um make the square top 1.2 times as tall as wide
    top = small_top(partition=SQUARE_PARTITION_SIZE, strip=50000)
    code, output = check_top(tmp_path, top, top_chains(tmp_path), outline=SQUARE, partition=SQUARE_PARTITION_SIZE)
    assert code != 0
    assert failed_checks(output) == {"aspect"}
    assert "height over width 1.20 (0.9 to 1.1)" in output


def test_square_top_against_tall_aspect_fails(tmp_path):
    top = small_top(partition=SQUARE_PARTITION_SIZE)
    code, output = check_top(tmp_path, top, top_chains(tmp_path), outline=TALL, partition=SQUARE_PARTITION_SIZE)
    assert code != 0
    assert "height over width 1.00 (1.8 to 2.2)" in output


def test_top_outline_without_aspect_fails(tmp_path):
    outline = tmp_path / "outline.sdc"
    outline.write_text(SQUARE.read_text().replace("set top_aspect_max 1.1\n", ""))
    code, output = check_top(tmp_path, small_top(partition=SQUARE_PARTITION_SIZE), top_chains(tmp_path),
                             outline=outline, partition=SQUARE_PARTITION_SIZE)
    assert code != 0
    assert "outline.sdc does not set top_aspect_max" in output


def test_top_wide_channel_setting_fails(tmp_path):
    outline = tmp_path / "outline.sdc"
    outline.write_text(TALL.read_text().replace("set top_channel_width 2.6", "set top_channel_width 12.5"))
    code, output = check_top(tmp_path, small_top(), top_chains(tmp_path), outline=outline)
    assert code != 0
    assert failed_checks(output) == {"setting"}
    assert "channel 12.5 um (at most 12)" in output


def test_small_top_meets_rows_and_channels(tmp_path):
    code, output = check_top(tmp_path, small_top(), top_chains(tmp_path))
    assert code == 0, output
    assert "2.65, 2.65, 2.65 um" in output


def test_top_without_chains(tmp_path):
    code, output = check_top(tmp_path, small_top())
    assert code != 0
    assert failed_checks(output) == {"scan"}


def test_top_synchronizer_in_chain(tmp_path):
    flop = "u_bridge.u_sync.sync_stage1"
    code, output = check_top(tmp_path, small_top(flop=flop), top_chains(tmp_path, flop))
    assert code != 0
    assert "4 synchronizer stages" in output


def test_top_spare_in_chain(tmp_path):
    flop = "spare_t00_12"
    code, output = check_top(tmp_path, small_top(flop=flop), top_chains(tmp_path, flop))
    assert code != 0
    assert "4 spares" in output


def test_top_wide_channel(tmp_path):
    code, output = check_top(tmp_path, small_top(channel=14.0))
    assert code != 0
    assert "channels" in failed_checks(output)


def test_top_west_not_mirrored(tmp_path):
    code, output = check_top(tmp_path, small_top(west="N"))
    assert code != 0
    assert "R0 on the west side" in output


def through_inverters(text, count, flop="u_spine_flop"):
    """Chain 32's scan output reached from its flop through a row of inverters."""
    cells = "".join(f"    - u_link_{n} INVx1_ASAP7_75t_L + PLACED ( 1080 {540 * n} ) N ;\n" for n in range(count))
    drivers = [f"( {flop}_0 QN )"] + [f"( u_link_{n} Y )" for n in range(count)]
    loads = [f"( u_link_{n} A )" for n in range(count)] + ["( PIN scan_out[32] )"]
    links = "".join(f"    - link_{n} {a} {b} + USE SIGNAL ;\n" for n, (a, b) in enumerate(zip(drivers, loads)))
    direct = f"    - scan_out[32] ( PIN scan_out[32] ) ( {flop}_0 QN ) + USE SIGNAL ;\n"
    assert direct in text
    return text.replace("END COMPONENTS", cells + "END COMPONENTS").replace(direct, links)


def test_top_link_through_inverter_pair(tmp_path):
    code, output = check_top(tmp_path, through_inverters(small_top(), 2), top_chains(tmp_path))
    assert code == 0, output


def test_top_link_through_one_inverter(tmp_path):
    code, output = check_top(tmp_path, through_inverters(small_top(), 1), top_chains(tmp_path))
    assert code != 0
    assert "chain 32 at scan_out[32]" in output


# A spare flop threaded into chain 35 after its one flop, as a metal fix does it

SPARE_FLOP = "spare_t11_12"


def threaded_top(spare=SPARE_FLOP, idle=None):
    text = small_top()
    cells = f"    - {spare} SDFHx1_ASAP7_75t_L + FIXED ( 122094 470070 ) FS ;\n"
    if idle:
        cells += f"    - {idle} SDFHx1_ASAP7_75t_L + FIXED ( 122094 470340 ) N ;\n"
    direct = "    - scan_out[35] ( PIN scan_out[35] ) ( u_spine_flop_3 QN ) + USE SIGNAL ;\n"
    link = ("    - scan_link ( u_spine_flop_3 QN ) ( " + spare + " SI ) + USE SIGNAL ;\n"
            "    - scan_out[35] ( PIN scan_out[35] ) ( " + spare + " QN ) + USE SIGNAL ;\n")
    assert direct in text
    return text.replace("END COMPONENTS", cells + "END COMPONENTS").replace(direct, link)


def threaded_chains(folder, order=("u_spine_flop_3", SPARE_FLOP)):
    lines = [f"{chain} u_spine_flop_{chain}\n" for chain in range(3)] + [f"3 {flop}\n" for flop in order]
    (folder / "chains.txt").write_text("".join(lines))
    return folder / "chains.txt"


def used_list(folder, *lines):
    (folder / "used_spares.txt").write_text("# spares of the fix\n" + "".join(f"{line}\n" for line in lines))
    return folder / "used_spares.txt"


USED_FLOP = f"{SPARE_FLOP} SDFHx1_ASAP7_75t_L flop of the fix, chain 35 after u_spine_flop_3"


def test_top_threaded_spare_with_used_list_passes(tmp_path):
    code, output = check_top(tmp_path, threaded_top(), threaded_chains(tmp_path), used_list(tmp_path, USED_FLOP))
    assert code == 0, output
    assert f"1 of them scan flops ({SPARE_FLOP})" in output
    assert "5 listed, 5 scan flops placed" in output and "0 spares outside the 1 used" in output


def test_top_threaded_spare_without_used_list_fails(tmp_path):
    code, output = check_top(tmp_path, threaded_top(), threaded_chains(tmp_path))
    assert code != 0
    assert failed_checks(output) == {"scan"}
    assert "1 unknown" in output and "1 spares" in output


def test_top_threaded_spare_left_out_of_chain_list_fails(tmp_path):
    code, output = check_top(tmp_path, threaded_top(), threaded_chains(tmp_path, ("u_spine_flop_3",)),
                             used_list(tmp_path, USED_FLOP))
    assert code != 0
    assert failed_checks(output) == {"scan"}
    assert "1 in no chain" in output
    assert "chain 35 at scan_out[35]" in output


def test_top_spare_listed_out_of_order_fails(tmp_path):
    code, output = check_top(tmp_path, threaded_top(), threaded_chains(tmp_path, (SPARE_FLOP, "u_spine_flop_3")),
                             used_list(tmp_path, USED_FLOP))
    assert code != 0
    assert failed_checks(output) == {"scan"}
    assert f"chain 35 at {SPARE_FLOP}" in output


def test_top_unused_spare_stays_out_of_the_chains(tmp_path):
    code, output = check_top(tmp_path, threaded_top(idle="spare_t11_13"), threaded_chains(tmp_path),
                             used_list(tmp_path, USED_FLOP))
    assert code == 0, output
    assert "5 listed, 5 scan flops placed" in output


def test_top_unused_spare_in_chain_list_fails(tmp_path):
    chains = threaded_chains(tmp_path, ("u_spine_flop_3", SPARE_FLOP, "spare_t11_13"))
    code, output = check_top(tmp_path, threaded_top(idle="spare_t11_13"), chains, used_list(tmp_path, USED_FLOP))
    assert code != 0
    assert "1 spares outside the 1 used" in output


@pytest.mark.parametrize("line, why", [
    ("spare_t11_13 SDFHx1_ASAP7_75t_L never placed", "spare_t11_13 is not in the layout"),
    ("u_spine_flop_0 SDFHx1_ASAP7_75t_L a design flop", "u_spine_flop_0 is not a spare"),
    (f"{SPARE_FLOP} SDFLx1_ASAP7_75t_L", f"{SPARE_FLOP} is SDFHx1_ASAP7_75t_L, listed as SDFLx1_ASAP7_75t_L"),
])
def test_top_used_list_against_the_layout_fails(tmp_path, line, why):
    lines = [USED_FLOP, line] if not line.startswith(SPARE_FLOP) else [line]
    code, output = check_top(tmp_path, threaded_top(), threaded_chains(tmp_path), used_list(tmp_path, *lines))
    assert code != 0
    assert "used" in failed_checks(output)
    assert why in output


def test_top_unread_used_list_fails(tmp_path):
    code, output = check_top(tmp_path, threaded_top(), threaded_chains(tmp_path), used_list(tmp_path, SPARE_FLOP))
    assert code != 0
    assert f"used_spares.txt:2: cannot read '{SPARE_FLOP}'" in output


def test_top_missing_used_list_fails(tmp_path):
    code, output = check_top(tmp_path, threaded_top(), threaded_chains(tmp_path), tmp_path / "none.txt")
    assert code != 0
    assert "none.txt not found" in output


def test_top_unread_chain_line_fails(tmp_path):
    chains = tmp_path / "chains.txt"
    chains.write_text("32 u_spine_flop_0 extra\n")
    code, output = check_top(tmp_path, small_top(), chains)
    assert code != 0
    assert "chains.txt:1: cannot read" in output


def test_top_partitions_swapped(tmp_path):
    code, output = check_top(tmp_path, small_top(swap=True))
    assert code != 0
    assert "partition" in failed_checks(output)


# SLVT share

def test_vt_passes_on_placed_netlist(placed):
    netlist = PARTITION / "7_place.v"
    if not netlist.exists():
        pytest.skip(f"{netlist} not built")
    code, output = run("check_vt.py", placed / "good.def", netlist)
    assert code == 0, output


def test_vt_fails_over_limit():
    code, output = run("check_vt.py", CASES / "vt_slvt_heavy.v")
    assert code != 0
    assert "3 of 10 cells (30.0%" in output


def test_vt_passes_at_limit(tmp_path):
    text = (CASES / "vt_slvt_heavy.v").read_text()
    netlist = tmp_path / "at_limit.v"
    netlist.write_text(text.replace("NAND2x1_ASAP7_75t_SL", "NAND2x1_ASAP7_75t_L", 1)
                       .replace("endmodule", "  INVx1_ASAP7_75t_SL u_extra (.A(a), .Y());\n"
                                             "  TAPCELL_ASAP7_75t_SL u_tap ();\nendmodule"))
    code, output = run("check_vt.py", netlist)
    assert code == 0, output


def test_vt_of_the_layout_that_signoff_reads(tmp_path):
    routed = tmp_path / "final.v"
    routed.write_text((CASES / "vt_slvt_heavy.v").read_text())
    configuration = tmp_path / "level.toml"
    configuration.write_text(f'design = "design.json"\n\n[files]\ndef = "{routed}"\n')
    code, output = run("check_vt.py", "--signoff", configuration)
    assert code != 0
    assert f"FAIL  slvt  scripts/check_vt.py on {routed}, stage final, routed, which {configuration} reads: " \
           "3 of 10 cells (30.0%" in output


def test_vt_signoff_without_a_layout_fails(tmp_path):
    configuration = tmp_path / "level.toml"
    configuration.write_text('design = "design.json"\n\n[files]\nsynth = "synth.v"\n')
    code, output = run("check_vt.py", "--signoff", configuration)
    assert code != 0
    assert "names no routed DEF in [files]" in output
    code, output = run("check_vt.py", "--signoff", tmp_path / "none.toml")
    assert code != 0
    assert "none.toml unread" in output


def test_vt_names_the_stage(tmp_path):
    placed = tmp_path / "7_place.v"
    placed.write_text((CASES / "vt_slvt_heavy.v").read_text())
    code, output = run("check_vt.py", placed)
    assert code != 0
    assert f"scripts/check_vt.py on {placed}, stage 7_place: 3 of 10 cells" in output


def test_vt_fails_on_no_cells(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("module empty (input a);\nendmodule\n")
    code, output = run("check_vt.py", empty)
    assert code != 0
    assert "no cells" in output


# Scan shift and four-state simulations of the placed netlist

def instance_edit(netlist, instance, pin, target):
    """A copy of the netlist with one pin of one instance left open."""
    text = netlist.read_text()
    start = text.index(f"\\{instance} ")
    end = text.index(");", start)
    cell = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}()", text[start:end])
    assert cell != text[start:end]
    target.write_text(text[:start] + cell + text[end:])
    return target


@pytest.fixture(scope="module")
def netlist(placed):
    source = PARTITION / "7_place.v"
    if not source.exists():
        pytest.skip(f"{source} not built: run make partition")
    shutil.copy(source, placed / "good.v")
    return placed / "good.v"


def test_scan_shift_passes(placed, netlist, tmp_path):
    code, output = run("scan_sim.py", "--netlist", netlist, "--chains", placed / "good.chains.txt", "--out", tmp_path)
    assert code == 0, output


def test_scan_shift_fails_on_cut_link(placed, netlist, tmp_path):
    chain_lines = (placed / "good.chains.txt").read_text().splitlines()
    middle = [line.split()[1] for line in chain_lines if line.startswith("2 ")][700]
    cut = instance_edit(netlist, middle.replace("\\", ""), "SI", tmp_path / "cut.v")
    code, output = run("scan_sim.py", "--netlist", cut, "--chains", placed / "good.chains.txt", "--out", tmp_path)
    assert code != 0
    assert re.search(r"chain 2, \d+ flops, \d+ bits compared, [1-9]\d* mismatches", output)
    assert re.search(r"chain [013], \d+ flops, \d+ bits compared, 0 mismatches", output)


def test_scan_shift_fails_on_wrong_length(placed, netlist, tmp_path):
    lines = (placed / "good.chains.txt").read_text().splitlines()
    last = max(index for index, line in enumerate(lines) if line.startswith("1 "))
    short = tmp_path / "short.chains.txt"
    short.write_text("\n".join(lines[:last] + lines[last + 1:]) + "\n")
    code, output = run("scan_sim.py", "--netlist", netlist, "--chains", short, "--out", tmp_path)
    assert code != 0
    assert re.search(r"chain 1, 1415 flops, \d+ bits compared, [1-9]\d* mismatches", output)


def test_scan_shift_fails_on_chain_order(placed, netlist, tmp_path):
    lines = (placed / "good.chains.txt").read_text().splitlines()
    first = [index for index, line in enumerate(lines) if line.startswith("2 ")][700]
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    swapped = tmp_path / "swapped.chains.txt"
    swapped.write_text("\n".join(lines) + "\n")
    code, output = run("scan_sim.py", "--netlist", netlist, "--chains", swapped, "--out", tmp_path)
    assert code != 0
    assert re.search(r"FAIL  scan links +3: chain 2 at ", output)
    assert "FAIL  scan shift" in output


def test_scan_shift_fails_on_unused_spare_in_chain_list(placed, netlist, tmp_path):
    lines = (placed / "good.chains.txt").read_text().splitlines()
    spare = tmp_path / "spare.chains.txt"
    spare.write_text("\n".join(lines + ["3 spare_a1_19"]) + "\n")
    code, output = run("scan_sim.py", "--netlist", netlist, "--chains", spare, "--out", tmp_path)
    assert code != 0
    assert "spare_a1_19 is in a chain but not in a used list (none given)" in output


def test_xcheck_netlist_passes(netlist, tmp_path):
    code, output = run("xcheck.py", "partition", "netlist", "--grade", GRADE_900, "--netlist", netlist, "--out", tmp_path)
    assert code == 0, output
    assert "at 1.111 ns" in output


def test_xcheck_netlist_passes_at_the_1200_grade(netlist, tmp_path):
    code, output = run("xcheck.py", "partition", "netlist", "--grade", GRADE_1200, "--netlist", netlist, "--out", tmp_path)
    assert code == 0, output
    assert "at 0.833 ns" in output


def test_xcheck_without_a_grade_period_fails(netlist, tmp_path):
    grade = tmp_path / "grade.sdc"
    grade.write_text(GRADE_1200.read_text().replace("set core_period 833\n", ""))
    code, output = run("xcheck.py", "partition", "netlist", "--grade", grade, "--netlist", netlist, "--out", tmp_path)
    assert code != 0
    assert "does not set core_period" in output


def test_xcheck_fails_on_output_without_reset(netlist, tmp_path):
    broken = instance_edit(netlist, "credit_return$_DFF_P_", "D", tmp_path / "open_d.v")
    code, output = run("xcheck.py", "partition", "netlist", "--grade", GRADE_900, "--netlist", broken, "--out", tmp_path)
    assert code != 0
    assert "credit_return x" in output


def test_xcheck_with_an_unread_outline_fails(tmp_path):
    outline = tmp_path / "outline.sdc"
    outline.write_text(SQUARE.read_text().replace("set partition_pin_gap 8.64", "set partition_pin_gap 8.64um"))
    code, output = run("xcheck.py", "partition", "rtl", "--grade", GRADE_900, "--outline", outline, "--out", tmp_path)
    assert code != 0
    assert re.search(r"outline\.sdc:\d+: cannot read 'set partition_pin_gap 8\.64um'", output)


def test_xcheck_top_netlist_not_built(tmp_path):
    code, output = run("xcheck.py", "top", "netlist", "--grade", GRADE_900, "--netlist", tmp_path / "ess_top.v",
                       "--out", tmp_path)
    assert code != 0
    assert "not built" in output


# Layout logs

# The grade's settings and the functional constraints, as the stages read them
READ_CLEAN = "check: constraints/grade_900.sdc constraints/ess_partition_func.sdc read with no warning\n"
PLACE_CHECKS = ("check: 8 macros inside the core, apart, on the grid and with their pins on tracks\n"
                "check: no unconstrained endpoint\n"
                "check: 45264 supply pins on VDD and VSS\n")
GOOD_LOGS = {
    "grid": "[INFO PSM-0040] All shapes on net VDD are connected.\n[INFO PSM-0040] All shapes on net VSS are connected.\n",
    "place": "[INFO DPL-0009] Utilization: 53.8%\n" + PLACE_CHECKS,
}


def write_logs(folder, extra=None):
    for stage in ("floorplan", "grid", "pins", "scan_swap", "global_place", "spares", "stitch", "place"):
        text = READ_CLEAN + GOOD_LOGS.get(stage, "") + (extra or {}).get(stage, "")
        (folder / f"{stage}.log").write_text(text)
    return folder


def test_flow_logs_pass(tmp_path):
    code, output = run("check_flow_logs.py", "--logs", write_logs(tmp_path))
    assert code == 0, output


@pytest.mark.parametrize("stage, line, check", [
    ("pins", "[WARNING STA-0366] port 'no_such_port' not found.", "constraints"),
    ("place", "[WARNING STA-0471] set_false_path does nothing: one of its lists is empty.", "constraints"),
    ("place", "[WARNING DPL-0005] Overlap check failed (50).", "placement"),
    ("grid", "[WARNING PSM-0038] Unconnected node on net VSS.", "supply"),
    ("place", "Warning: There is 1 unconstrained endpoint.", "unconstrained"),
])
def test_flow_logs_fail(tmp_path, stage, line, check):
    code, output = run("check_flow_logs.py", "--logs", write_logs(tmp_path, {stage: line + "\n"}))
    assert code != 0
    assert failed_checks(output) == {check}


def test_flow_logs_fail_without_supply_report(tmp_path):
    write_logs(tmp_path)
    (tmp_path / "grid.log").write_text("[INFO PSM-0040] All shapes on net VDD are connected.\n")
    code, output = run("check_flow_logs.py", "--logs", tmp_path)
    assert code != 0
    assert "no connectivity report for VSS" in output


@pytest.mark.parametrize("stage, line, check", [
    ("pins", READ_CLEAN, "constraints"),
    ("place", "check: 8 macros inside the core", "placement"),
    ("place", "check: no unconstrained endpoint", "unconstrained"),
    ("place", "check: 45264 supply pins on VDD and VSS", "supply"),
])
def test_flow_logs_fail_without_check_line(tmp_path, stage, line, check):
    write_logs(tmp_path)
    log = tmp_path / f"{stage}.log"
    log.write_text("".join(kept for kept in log.read_text().splitlines(keepends=True) if not kept.startswith(line.strip())))
    code, output = run("check_flow_logs.py", "--logs", tmp_path)
    assert code != 0
    assert failed_checks(output) == {check}


def test_flow_logs_fail_on_missing_stage(tmp_path):
    write_logs(tmp_path)
    (tmp_path / "place.log").unlink()
    code, output = run("check_flow_logs.py", "--logs", tmp_path)
    assert code != 0
    assert "missing place" in output
