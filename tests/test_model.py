import math
import pathlib
import random

import pytest

import ess_model as model
import gen_cases

SAMPLES = 3000


def sequence_count(bound):
    # count over energy, independent of the trellis table
    ways = {0: 1}
    for _ in range(model.POSITIONS):
        grown = {}
        for energy, count in ways.items():
            for a in (1, 3, 5, 7):
                e = energy + a * a
                if e <= bound:
                    grown[e] = grown.get(e, 0) + count
        ways = grown
    return sum(ways.values())


def sample_indices(total, seed):
    rng = random.Random(seed)
    indices = {0, 1, total - 1}
    for power in range(1, total.bit_length()):
        for offset in (-1, 0, 1):
            if 0 <= (1 << power) + offset < total:
                indices.add((1 << power) + offset)
    while len(indices) < SAMPLES:
        indices.add(rng.randrange(total))
    return sorted(indices)


def check_indices(words, count_table, indices):
    failures = []
    blocks = {}
    for index in indices:
        block = model.unrank(words, index)
        codes = model.block_to_codes(block)
        if model.energy(codes) > count_table.bound:
            failures.append((index, "energy %d" % model.energy(codes)))
            continue
        if block in blocks:
            failures.append((index, "same block as %d" % blocks[block]))
            continue
        blocks[block] = index
        try:
            back = model.rank(count_table, block)
        except ValueError as error:
            failures.append((index, str(error)))
            continue
        if back != index:
            failures.append((index, "ranks to %d" % back))
    return failures


# table figures
def test_sequence_count_matches_table():
    for bound in (200, 279, 280):
        assert model.table(bound).exact[0][0] == sequence_count(bound)
    assert round(math.log2(sequence_count(280)), 2) == 48.41


def test_planned_table_figures():
    t = model.table(280)
    assert t.root >= 1 << 48
    assert t.total == 1 << 48
    assert len(t.reachable) == 908
    assert t.bank_usage()[0] == 97
    assert t.bank_usage()[7] == 128
    assert t.max_exponent() == 33
    assert t.window_limit() <= 1 << 17


@pytest.mark.parametrize("bound", [200, 279, 280])
def test_word_fields(bound):
    t = model.table(bound)
    for addr, word in enumerate(t.words):
        assert word >> 54 == 0
        m1, m2, m3, x = model.unpack_word(word)
        n, k = addr >> 5, addr & 31
        if (n, k) not in t.reachable:
            assert word == 0
            continue
        assert m1 <= m2 <= m3 < 1 << 16
        if x:
            # one bit less would overflow m3
            children = [t.count[n + 1][k + d] if k + d < 32 else 0 for d in model.STEPS]
            assert sum(c >> (x - 1) for c in children[:3]) >= 1 << 16


# unranking within range
@pytest.mark.parametrize("bound,seed", [(280, 1), (279, 2), (200, 3)])
def test_random_indices_rank_back(bound, seed):
    t = model.table(bound)
    assert check_indices(t.words, t, sample_indices(t.total, seed)) == []


def test_step_is_plain_subtraction_in_range():
    t = model.table(280)
    rng = random.Random(4)
    for _ in range(500):
        i = rng.randrange(t.total)
        k = 0
        for n in range(model.POSITIONS):
            word = t.words[model.address(n, k)]
            m1, m2, m3, x = model.unpack_word(word)
            assert i >> x < 1 << 17
            sel, next_k, next_i = model.step(word, k, i)
            assert next_i == i - ((0, m1, m2, m3)[sel] << x)
            assert next_k == k + model.STEPS[sel]
            k, i = next_k, next_i
        assert i == 0


def test_block_layout():
    codes = [n % 4 for n in range(32)]
    block = model.codes_to_block(codes)
    assert block & 3 == 0
    assert (block >> 62) & 3 == 3
    assert model.block_to_codes(block) == codes


# indices beyond a smaller bound
def test_out_of_range_indices_e279():
    t = model.table(279)
    assert t.total == t.root < 1 << 48
    for index in (t.root, t.root + 1, (1 << 48) - 1):
        assert index >= t.total
        block = model.unrank(t.words, index)
        assert 0 <= block < 1 << 64
        assert model.unrank(t.words, index) == block

    codes, _, remainder = model.walk(t.words, t.root)
    assert model.energy(codes) == 256
    assert remainder == 0


def test_k_wrap_and_wide_exponent_are_defined():
    word = model.pack_word(1, 2, 3, 50)
    assert model.step(word, 30, 0xABCDEF) == (0, 30, 0xABCDEF)
    word = model.pack_word(0, 0, 0, 0)
    assert model.step(word, 29, 0x12345) == (3, 3, 0x12345)


# the check must catch a corrupted table
def test_check_fails_on_corrupted_word():
    t = model.table(280)
    words = list(t.words)
    words[0] ^= 1 << 12
    failures = check_indices(words, t, sample_indices(t.total, 5))
    assert failures


# generated case files
CASES = pathlib.Path(__file__).resolve().parent / "cases"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line and not line.startswith("//")]


def test_case_files_up_to_date():
    for name, text in gen_cases.cases().items():
        assert (CASES / name).read_text() == text, name


def test_stale_case_file_is_found(tmp_path):
    for name, text in gen_cases.cases().items():
        (tmp_path / name).write_text(text)
    lines = (tmp_path / "table_e280.hex").read_text().splitlines(keepends=True)
    lines[2] = "%016x\n" % (int(lines[2], 16) ^ 1)
    (tmp_path / "table_e280.hex").write_text("".join(lines))
    assert gen_cases.main(["--check", "--out", str(tmp_path)]) == 1


def test_planned_vectors_rank_back():
    t = model.table(280)
    assert read_hex(CASES / "table_e280.hex") == t.words
    assert read_hex(CASES / "total_e280.hex") == [t.total]
    vectors = read_hex(CASES / "vectors_e280.hex")
    assert len(vectors) == 4096
    indices = [v & model.INDEX_MASK for v in vectors]
    assert {0, 1, t.total - 1} <= set(indices)
    for vector, index in zip(vectors, indices):
        assert index < t.total
        assert model.rank(t, vector >> 48) == index


def test_bad_vectors_e279():
    t = model.table(279)
    vectors = read_hex(CASES / "vectors_e279_bad.hex")
    indices = [v & model.INDEX_MASK for v in vectors]
    assert indices[6:9] == [t.root, t.root + 1, (1 << 48) - 1]
    for position, (vector, index) in enumerate(zip(vectors, indices)):
        assert (index >= t.total) == (6 <= position <= 8)
        assert vector >> 48 == model.unrank(t.words, index)
