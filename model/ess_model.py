#!/usr/bin/env python3
# Reference model of the Bugaboo-ESS count table and unranker

import math
import sys

POSITIONS = 32
LEVELS = 32
STEPS = (0, 1, 3, 6)
MANTISSA_BITS = 16
WINDOW_BITS = 17
WINDOW_MASK = (1 << WINDOW_BITS) - 1
INDEX_BITS = 48
INDEX_MASK = (1 << INDEX_BITS) - 1
TOTAL_BITS = 49
WORDS = POSITIONS * LEVELS
PLANNED_BOUND = 280


def address(n, k):
    return (n << 5) | k


def bank(addr):
    return (addr >> 5) & 7


def bank_word(addr):
    return ((addr >> 8) << 5) | (addr & 31)


def pack_word(m1, m2, m3, x):
    return m1 | (m2 << 16) | (m3 << 32) | (x << 48)


def unpack_word(word):
    m1 = word & 0xFFFF
    m2 = (word >> 16) & 0xFFFF
    m3 = (word >> 32) & 0xFFFF
    x = (word >> 48) & 0x3F
    return m1, m2, m3, x


class CountTable:

    def __init__(self, bound):
        self.bound = bound

        # exact and rounded counts, indexed [n][k], n = 0..32
        self.exact = [[0] * LEVELS for _ in range(POSITIONS + 1)]
        self.count = [[0] * LEVELS for _ in range(POSITIONS + 1)]
        self.exponent = [[0] * LEVELS for _ in range(POSITIONS)]
        self.mantissas = [[(0, 0, 0)] * LEVELS for _ in range(POSITIONS)]
        self.rounded_children = [[(0, 0, 0, 0)] * LEVELS for _ in range(POSITIONS)]

        for k in range(LEVELS):
            if POSITIONS + 8 * k <= bound:
                self.exact[POSITIONS][k] = 1
                self.count[POSITIONS][k] = 1

        for n in range(POSITIONS - 1, -1, -1):
            for k in range(LEVELS):
                exact = 0
                children = []
                for d in STEPS:
                    if k + d < LEVELS:
                        exact += self.exact[n + 1][k + d]
                        children.append(self.count[n + 1][k + d])
                    else:
                        children.append(0)
                self.exact[n][k] = exact

                # smallest x with m3 below 2^16
                x = 0
                while sum(c >> x for c in children[:3]) >> MANTISSA_BITS:
                    x += 1
                assert x < 64
                rounded = tuple(c >> x for c in children)
                m1 = rounded[0]
                m2 = m1 + rounded[1]
                m3 = m2 + rounded[2]
                self.exponent[n][k] = x
                self.mantissas[n][k] = (m1, m2, m3)
                self.rounded_children[n][k] = rounded
                self.count[n][k] = sum(rounded) << x

        # Reachable states follow every child with N'(n+1,k+d) > 0, even one
        # that the parent's exponent shifts to zero. Such a child (5,30 and
        # 6,31 at E = 280) is never entered by an index below N'(0,0), but
        # its word is still written.
        self.reachable = set()
        if self.count[0][0]:
            self.reachable.add((0, 0))
        for n in range(POSITIONS - 1):
            for k in range(LEVELS):
                if (n, k) not in self.reachable:
                    continue
                for d in STEPS:
                    if k + d < LEVELS and self.count[n + 1][k + d]:
                        self.reachable.add((n + 1, k + d))

        self.words = [0] * WORDS
        for n, k in self.reachable:
            m1, m2, m3 = self.mantissas[n][k]
            self.words[address(n, k)] = pack_word(m1, m2, m3, self.exponent[n][k])

        self.root = self.count[0][0]
        self.total = min(self.root, 1 << INDEX_BITS)

    def window_limit(self):
        # largest w + 1 seen by an index below N'(n,k)
        return max(self.count[n][k] >> self.exponent[n][k] for n, k in self.reachable)

    def max_exponent(self):
        return max(self.exponent[n][k] for n, k in self.reachable)

    def bank_usage(self):
        usage = [0] * 8
        for n, k in self.reachable:
            usage[bank(address(n, k))] += 1
        return usage


_tables = {}


def table(bound):
    if bound not in _tables:
        _tables[bound] = CountTable(bound)
    return _tables[bound]


# one unranking step, bit-exact to the datapath
def step(word, k, index):
    m1, m2, m3, x = unpack_word(word)
    if x >= INDEX_BITS:
        w = 0
    else:
        w = (index >> x) & WINDOW_MASK

    if w < m1:
        sel = 0
    elif w < m2:
        sel = 1
    elif w < m3:
        sel = 2
    else:
        sel = 3

    m_sel = (0, m1, m2, m3)[sel]
    diff = (w - m_sel) & WINDOW_MASK
    if x >= INDEX_BITS:
        next_index = index
    else:
        next_index = ((index & ((1 << x) - 1)) | (diff << x)) & INDEX_MASK
    next_k = (k + STEPS[sel]) % LEVELS
    return sel, next_k, next_index


def walk(words, index):
    k = 0
    i = index & INDEX_MASK
    codes = []
    for n in range(POSITIONS):
        sel, k, i = step(words[address(n, k)], k, i)
        codes.append(sel)
    return codes, k, i


def unrank_codes(words, index):
    return walk(words, index)[0]


def unrank(words, index):
    return codes_to_block(unrank_codes(words, index))


def codes_to_block(codes):
    block = 0
    for n, code in enumerate(codes):
        block |= code << (2 * n)
    return block


def block_to_codes(block):
    return [(block >> (2 * n)) & 3 for n in range(POSITIONS)]


def energy(codes):
    return sum((2 * c + 1) ** 2 for c in codes)


# Inverse of unrank for sequences within the bound. A sequence whose suffix
# rank falls in the rounding slack of its state has no index: ValueError.
def rank(count_table, block):
    codes = block_to_codes(block)
    if energy(codes) > count_table.bound:
        raise ValueError("energy over bound")

    levels = [0]
    for code in codes:
        levels.append(levels[-1] + STEPS[code])

    index = 0
    for n in range(POSITIONS - 1, -1, -1):
        k = levels[n]
        sel = codes[n]
        x = count_table.exponent[n][k]
        if index >= count_table.rounded_children[n][k][sel] << x:
            raise ValueError("sequence cut off by rounding at position %d" % n)
        index += (0, *count_table.mantissas[n][k])[sel] << x
    return index


def log2(value):
    return math.log2(value) if value else float("-inf")


def report(bound):
    t = table(bound)
    usage = t.bank_usage()
    print("E = %d" % bound)
    print("  sequences            2^%.2f (%d)" % (log2(t.exact[0][0]), t.exact[0][0]))
    print("  N'(0,0)              2^%.2f (%d)" % (log2(t.root), t.root))
    print("  TOTAL                0x%013x" % t.total)
    print("  reachable words      %d" % len(t.reachable))
    print("  words per bank       %s" % " ".join(str(u) for u in usage))
    print("  largest exponent x   %d" % t.max_exponent())
    print("  window limit         %d (2^%.3f)" % (t.window_limit(), log2(t.window_limit())))
    return t


def self_test():
    t = report(PLANNED_BOUND)
    assert round(log2(t.exact[0][0]), 2) == 48.41
    assert round(log2(t.root), 2) == 48.41
    assert t.root >= 1 << INDEX_BITS
    assert t.total == 1 << INDEX_BITS
    assert len(t.reachable) == 908
    assert t.bank_usage()[7] == 128
    assert t.bank_usage()[0] == 97
    assert t.max_exponent() == 33
    assert t.window_limit() <= 1 << WINDOW_BITS

    # every bound from 280 to 287 gives the same sequences
    for bound in range(281, 288):
        assert table(bound).exact[0][0] == t.exact[0][0]

    small = report(279)
    assert small.root < 1 << INDEX_BITS
    assert small.total == small.root
    report(200)
    print("self-test passed")


if __name__ == "__main__":
    self_test()
    sys.exit(0)
