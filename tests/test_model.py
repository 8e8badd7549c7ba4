import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import pytest

from cost_table import COST_LPS, COST_MPS
from cre_model import (Header, assemble_tus, bist_busy_cycles, bist_done_cycles, bist_done_read_cycles,
                       bist_hold_cycles, context_beats, contexts_from_beats, march_cycles, pack_group,
                       pack_info, tu_beats, tu_bins, tu_rate, tu_scan, unpack_info)

# State 10 with MPS 0 in every context, so a 0 bin costs 130 and a 1 bin 448.
FLAT = [10 << 1] * 114

LAST_X = "last_sig_coeff_x_prefix"
LAST_Y = "last_sig_coeff_y_prefix"
SUFFIX_X = "last_sig_coeff_x_suffix"
CSBF = "coded_sub_block_flag"
SIG = "sig_coeff_flag"
GT1 = "coeff_abs_level_greater1_flag"
GT2 = "coeff_abs_level_greater2_flag"
SIGN = "coeff_sign_flag"
REMAINING = "coeff_abs_level_remaining"
TSKIP = "transform_skip_flag"


def empty(log2_size):
    size = 4 << log2_size
    return [[0] * size for _ in range(size)]


def bins_of(levels, log2_size, chroma=0, scan=0, sdh=0, ts_enable=0, ts_flag=0, contexts=FLAT):
    bins = tu_bins(levels, log2_size, chroma, scan, sdh, ts_enable, ts_flag, contexts)
    return [(b.element, b.context, b.value) for b in bins]


def elements(bins, name):
    return [b for b in bins if b[0] == name]


# COST TABLE

def test_cost_table_ends():
    assert COST_MPS[0] == 256
    assert COST_LPS[0] == 256
    assert COST_MPS[10] == 130
    assert COST_LPS[10] == 448
    assert COST_LPS[63] == 1469
    assert max(COST_LPS + COST_MPS) < 1 << 11


def test_cost_table_monotonic():
    assert all(COST_LPS[s] < COST_LPS[s + 1] for s in range(63))
    assert all(COST_MPS[s] >= COST_MPS[s + 1] for s in range(63))


# SINGLE LEVELS

def test_4x4_one_level_at_origin():
    levels = empty(0)
    levels[0][0] = 1
    assert bins_of(levels, 0) == [
        (LAST_X, 0, 0),
        (LAST_Y, 18, 0),
        (GT1, 83, 0),
        (SIGN, None, 0),
    ]
    assert tu_rate(levels, 0, 0, 0, 0, 0, 0, FLAT) == 3 * 130 + 256


def test_4x4_chroma_with_transform_skip():
    levels = empty(0)
    levels[0][0] = -1
    assert bins_of(levels, 0, chroma=1, ts_enable=1, ts_flag=1) == [
        (TSKIP, 113, 1),
        (LAST_X, 15, 0),
        (LAST_Y, 33, 0),
        (GT1, 99, 0),
        (SIGN, None, 1),
    ]


def test_transform_skip_off_and_ignored():
    levels = empty(0)
    levels[0][0] = 1
    assert bins_of(levels, 0, ts_enable=0, ts_flag=1)[0] == (LAST_X, 0, 0)
    assert bins_of(levels, 0, ts_enable=1, ts_flag=0)[0] == (TSKIP, 112, 0)
    large = empty(1)
    large[0][0] = 1
    assert not elements(bins_of(large, 1, ts_enable=1, ts_flag=1), TSKIP)


def test_8x8_level_in_group_right_of_origin():
    levels = empty(1)
    levels[0][4] = 1
    group_zero = [49, 49, 49, 50, 49, 49, 51, 50, 49, 49, 51, 50, 49, 51, 50, 40]
    assert bins_of(levels, 1) == [
        (LAST_X, 3, 1), (LAST_X, 3, 1), (LAST_X, 4, 1), (LAST_X, 4, 1), (LAST_X, 5, 0),
        (LAST_Y, 21, 0),
        (SUFFIX_X, None, 0),
        (GT1, 91, 0),
        (SIGN, None, 0),
        (CSBF, 36, 0),
    ] + [(SIG, context, 0) for context in group_zero]


def test_vertical_scan_swaps_last():
    levels = empty(0)
    levels[2][0] = 1
    vertical = bins_of(levels, 0, scan=2)
    assert vertical[:4] == [(LAST_X, 0, 1), (LAST_X, 1, 1), (LAST_X, 2, 0), (LAST_Y, 18, 0)]
    assert elements(vertical, SIG) == [(SIG, 42, 0), (SIG, 40, 0)]
    horizontal = bins_of(levels, 0, scan=1)
    assert horizontal[:4] == [(LAST_X, 0, 0), (LAST_Y, 18, 1), (LAST_Y, 19, 1), (LAST_Y, 20, 0)]


def test_scan_three_is_diagonal():
    rng = random.Random(3)
    levels = [[rng.choice((0, 0, 1, -2, 5)) for _ in range(8)] for _ in range(8)]
    assert bins_of(levels, 1, scan=3) == bins_of(levels, 1, scan=0)


def test_last_prefix_at_32x32_corner():
    levels = empty(3)
    levels[31][31] = 1
    bins = bins_of(levels, 3)
    contexts = [10, 10, 11, 11, 12, 12, 13, 13, 14]
    assert elements(bins, LAST_X) == [(LAST_X, c, 1) for c in contexts]
    assert elements(bins, LAST_Y) == [(LAST_Y, 18 + c, 1) for c in contexts]
    assert elements(bins, SUFFIX_X) == [(SUFFIX_X, None, 1)] * 3


# LEVEL FLAGS AND RICE PARAMETER

def test_rice_parameter_saturates():
    levels = empty(0)
    for (x, y), level in zip([(2, 0), (1, 1), (0, 2), (1, 0), (0, 1), (0, 0)], [4, 7, 13, 25, 49, 100]):
        levels[y][x] = level
    bins = bins_of(levels, 0)
    assert bins[:4] == [(LAST_X, 0, 1), (LAST_X, 1, 1), (LAST_X, 2, 0), (LAST_Y, 18, 0)]
    assert elements(bins, SIG) == [(SIG, 43, 1), (SIG, 46, 1), (SIG, 41, 1), (SIG, 42, 1), (SIG, 40, 1)]
    assert elements(bins, GT1) == [(GT1, 83, 1)] + [(GT1, 82, 1)] * 5
    assert elements(bins, GT2) == [(GT2, 106, 1)]
    assert elements(bins, SIGN) == [(SIGN, None, 0)] * 6

    remaining = [b[2] for b in elements(bins, REMAINING)]
    expected = [
        [1, 0],
        [1, 1, 0, 1],
        [1, 1, 0, 1, 1],
        [1, 1, 0, 1, 1, 1],
        [1, 1, 0, 1, 1, 1, 1],
        [1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 1, 0],
    ]
    assert remaining == [bit for code in expected for bit in code]


@pytest.mark.parametrize("level, code", [
    (6, [1, 1, 1, 0]),
    (7, [1, 1, 1, 1, 0, 0]),
    (8, [1, 1, 1, 1, 0, 1]),
    (9, [1, 1, 1, 1, 1, 0, 0, 0]),
])
def test_escape_starts(level, code):
    levels = empty(0)
    levels[0][0] = level
    assert [b[2] for b in elements(bins_of(levels, 0), REMAINING)] == code


def test_greater1_counter_stays_at_zero():
    levels = empty(0)
    levels[0][1] = 2
    levels[1][0] = 1
    levels[0][0] = 1
    bins = bins_of(levels, 0)
    assert elements(bins, GT1) == [(GT1, 83, 1), (GT1, 82, 0), (GT1, 82, 0)]
    assert elements(bins, GT2) == [(GT2, 106, 0)]


def test_greater1_set_follows_previous_group():
    levels = empty(1)
    levels[0][4] = 2
    levels[0][0] = 1
    bins = bins_of(levels, 1)
    assert elements(bins, GT1) == [(GT1, 91, 1), (GT1, 87, 0)]
    assert elements(bins, GT2) == [(GT2, 108, 0)]


def test_ninth_level_skips_flags():
    levels = empty(0)
    for y in range(3):
        for x in range(3):
            levels[y][x] = 1
    bins = bins_of(levels, 0)
    assert len(elements(bins, GT1)) == 8
    assert elements(bins, REMAINING) == [(REMAINING, None, 0)]


def test_largest_negative_level():
    levels = empty(0)
    levels[0][0] = -32768
    bins = bins_of(levels, 0)
    assert bins[:5] == [(LAST_X, 0, 0), (LAST_Y, 18, 0), (GT1, 83, 1), (GT2, 106, 1), (SIGN, None, 1)]
    remaining = elements(bins, REMAINING)
    assert len(remaining) == 4 + 13 + 1 + 14
    assert tu_rate(levels, 0, 0, 0, 0, 0, 0, FLAT) == 448 * 2 + 130 * 2 + 256 * 33


# SIGN DATA HIDING

@pytest.mark.parametrize("far, signs", [((1, 1), 1), ((0, 2), 2)])
def test_sign_hiding_distance(far, signs):
    levels = empty(0)
    levels[far[1]][far[0]] = -1
    levels[0][0] = -1
    assert len(elements(bins_of(levels, 0, sdh=1), SIGN)) == signs
    assert len(elements(bins_of(levels, 0, sdh=0), SIGN)) == 2


# GROUP FLAGS

def test_inferred_dc_in_coded_group():
    levels = empty(1)
    levels[4][4] = 1
    levels[0][4] = 1
    bins = bins_of(levels, 1)
    start = bins.index((CSBF, 37, 1))
    end = bins.index((CSBF, 37, 0))
    flags = elements(bins[start:end], SIG)
    assert len(flags) == 15
    assert all(b[2] == 0 for b in flags)


@pytest.mark.parametrize("log2_size", range(4))
@pytest.mark.parametrize("chroma", (0, 1))
def test_zero_tu_costs_nothing(log2_size, chroma):
    levels = empty(log2_size)
    assert bins_of(levels, log2_size, chroma=chroma, ts_enable=1) == []
    assert tu_rate(levels, log2_size, chroma, 0, 1, 1, 1, FLAT) == 0


# PARSING THE BINS BACK

def parse_bins(bins, log2_size, scan, sdh, ts_enable):
    """Levels read back from the bins by the residual-coding syntax; a hidden sign gives ("hidden", magnitude)."""
    stream = iter(bins)

    def take(element):
        b = next(stream)
        assert b.element == element
        return b.value

    def take_bits(element, count):
        value = 0
        for _ in range(count):
            value = value << 1 | take(element)
        return value

    log2_n = log2_size + 2
    if ts_enable and log2_size == 0:
        take(TSKIP)
    prefixes = []
    for element in (LAST_X, LAST_Y):
        prefix = 0
        while prefix < 2 * log2_n - 1 and take(element):
            prefix += 1
        prefixes.append(prefix)
    last = []
    for element, prefix in zip(("last_sig_coeff_x_suffix", "last_sig_coeff_y_suffix"), prefixes):
        if prefix > 3:
            count = (prefix >> 1) - 1
            prefix = ((2 + (prefix & 1)) << count) + take_bits(element, count)
        last.append(prefix)
    if scan == 2:
        last.reverse()

    positions = tu_scan(log2_size, scan)
    last_index = positions.index(tuple(last))
    size = 4 << log2_size
    levels = [[0] * size for _ in range(size)]
    for i in range(last_index >> 4, -1, -1):
        infer_dc = False
        if 0 < i < last_index >> 4:
            if not take(CSBF):
                continue
            infer_dc = True
        found = [last_index & 15] if i == last_index >> 4 else []
        start = (last_index & 15) - 1 if found else 15
        for k in range(start, -1, -1):
            if (k == 0 and infer_dc) or take(SIG):
                found.append(k)
                infer_dc = False
        if not found:
            continue

        base = [1 + take(GT1) for _ in found[:8]]
        greater2 = base.index(2) if 2 in base else None
        if greater2 is not None:
            base[greater2] += take(GT2)
        hidden = sdh and found[0] - found[-1] > 3
        signs = [take(SIGN) for _ in found[:len(found) - hidden]] + [None] * hidden

        rice = 0
        for index, k in enumerate(found):
            level = base[index] if index < 8 else 1
            threshold = (3 if index == greater2 else 2) if index < 8 else 1
            if level == threshold:
                ones = 0
                while ones < 4 and take(REMAINING):
                    ones += 1
                if ones < 4:
                    value = (ones << rice) + take_bits(REMAINING, rice)
                else:
                    order = rice + 1
                    value = 4 << rice
                    while take(REMAINING):
                        value += 1 << order
                        order += 1
                    value += take_bits(REMAINING, order)
                level += value
                if level > 3 << rice:
                    rice = min(rice + 1, 4)
            x, y = positions[16 * i + k]
            if signs[index] is None:
                levels[y][x] = ("hidden", level)
            else:
                levels[y][x] = -level if signs[index] else level
    assert next(stream, None) is None
    return levels


def test_bins_parse_back_to_levels():
    rng = random.Random(17)
    for trial in range(300):
        log2_size = trial % 4
        size = 4 << log2_size
        density = rng.choice((0.03, 0.2, 0.6, 1.0))
        levels = [[0] * size for _ in range(size)]
        for y in range(size):
            for x in range(size):
                if rng.random() < density:
                    magnitude = rng.choice((1, 1, 2, 3, rng.randint(4, 60), rng.randint(1, 32768)))
                    levels[y][x] = -magnitude if magnitude == 32768 or rng.random() < 0.5 else magnitude
        chroma, scan, sdh, ts_enable = (rng.randrange(2), rng.randrange(3), rng.randrange(2), rng.randrange(2))
        bins = tu_bins(levels, log2_size, chroma, scan, sdh, ts_enable, 1, FLAT)
        if not any(any(row) for row in levels):
            assert bins == []
            continue
        parsed = parse_bins(bins, log2_size, scan, sdh, ts_enable)
        for y in range(size):
            for x in range(size):
                if isinstance(parsed[y][x], tuple):
                    assert parsed[y][x][1] == abs(levels[y][x])
                else:
                    assert parsed[y][x] == levels[y][x]


# BEAT PACKING

def test_group_packing_positions():
    levels = empty(0)
    levels[0][1] = 1
    levels[1][0] = -1
    levels[3][3] = -32768
    assert pack_group(levels, 0, 0) == (1 << 16) | (0xFFFF << 64) | (0x8000 << 240)


def test_info_round_trip():
    header = Header(tag=0xBEEF, log2_size=2, chroma=1, scan=2, bank=1, sdh=1, ts_enable=0, ts_flag=1)
    info = pack_info(header, 3, 1, 1)
    assert info == 0xBEEF | 2 << 16 | 1 << 18 | 2 << 19 | 1 << 21 | 1 << 22 | 1 << 24 | 3 << 25 | 1 << 28 | 1 << 31
    assert unpack_info(info) == (header, 3, 1, 1)


def test_beats_round_trip():
    rng = random.Random(11)
    for log2_size in range(4):
        size = 4 << log2_size
        levels = [[rng.randint(-32768, 32767) if rng.random() < 0.3 else 0 for _ in range(size)]
                  for _ in range(size)]
        header = Header(rng.randrange(0xFFFF), log2_size, 0, 1, 0, 1, 0, 0)
        across = 1 << log2_size
        groups = [(gx, gy) for gy in range(across) for gx in range(across)]
        rng.shuffle(groups)
        beats = tu_beats(levels, header, groups)
        assert len(beats) == across * across
        assert [unpack_info(info)[3] for info, _ in beats] == [0] * (len(beats) - 1) + [1]
        assert assemble_tus(beats) == [(header, levels)]


def test_assembly_rules():
    header = Header(7, 1, 0, 0, 0, 0, 0, 0)
    first = empty(1)
    first[0][0] = 5
    second = empty(1)
    second[0][0] = 9
    second[5][5] = 3
    beats = [
        (pack_info(header, 0, 0, 0), pack_group(first, 0, 0)),
        (pack_info(header._replace(tag=8, bank=1), 2, 0, 0), 0x1234),
        (pack_info(header._replace(tag=9, scan=2), 0, 0, 0), pack_group(second, 0, 0)),
        (pack_info(header, 1, 1, 1), pack_group(second, 1, 1)),
    ]
    assert assemble_tus(beats) == [(header, second)]


def test_context_beats_round_trip():
    rng = random.Random(5)
    states = [rng.randrange(63) << 1 | rng.randrange(2) for _ in range(114)]
    beats = context_beats(states)
    assert len(beats) == 13
    assert all(0 <= b < 1 << 64 for b in beats)
    assert beats[0] & 0x7F == states[0]
    assert (beats[1] >> 6) & 0x7F == states[10]
    assert contexts_from_beats(beats) == states


# BIST TIMING

def test_march_is_ten_operations_a_word():
    assert march_cycles(64) == 640
    assert march_cycles(1) == 10


def test_bist_run_length():
    assert bist_done_cycles() == 1300
    assert bist_busy_cycles() == 1301
    assert bist_hold_cycles() == 1317
    assert bist_done_read_cycles() == 161


def test_top_bench_uses_the_bist_run_length():
    with open(os.path.join(ROOT, "tb", "top_tb.sv")) as handle:
        text = handle.read()
    figures = dict(re.findall(r"localparam int (BIST_\w+) = (\d+);", text))
    assert int(figures["BIST_HOLD"]) == bist_hold_cycles()
    assert int(figures["BIST_DONE_READ"]) == bist_done_read_cycles()


# GENERATED FILES

def test_cost_package_is_current():
    import cost_table
    with open(os.path.join(ROOT, "rtl", "cre_cost_pkg.sv")) as handle:
        assert handle.read() == cost_table.package_text()


def test_cases_are_current(tmp_path, capsys):
    import gen_cases
    gen_cases.main(str(tmp_path))
    cases = os.path.join(ROOT, "tests", "cases")
    written = sorted(os.listdir(tmp_path))
    assert written == sorted(f for f in os.listdir(cases) if f.endswith(".hex"))
    for name in written:
        with open(os.path.join(cases, name)) as kept, open(tmp_path / name) as fresh:
            assert kept.read() == fresh.read(), name
