# =============================================================================
# test_model.py
# Reference model checks against published and hand figures
# =============================================================================

import math
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_golden                    # noqa: E402
import heze_sqm_model as model       # noqa: E402

# =============================================================================
# C/A code
# =============================================================================

# First ten chips in octal (IS-GPS-200, table 3-Ia)
FIRST_TEN_CHIPS = {
    1: 0o1440,  2: 0o1620,  3: 0o1710,  4: 0o1744,
    5: 0o1133,  6: 0o1455,  7: 0o1131,  8: 0o1454,
    9: 0o1626,  10: 0o1504, 11: 0o1642, 12: 0o1750,
    13: 0o1764, 14: 0o1772, 15: 0o1775, 16: 0o1776,
    17: 0o1156, 18: 0o1467, 19: 0o1633, 20: 0o1715,
    21: 0o1746, 22: 0o1763, 23: 0o1063, 24: 0o1706,
    25: 0o1743, 26: 0o1761, 27: 0o1770, 28: 0o1774,
    29: 0o1127, 30: 0o1453, 31: 0o1625, 32: 0o1712,
}


@pytest.mark.parametrize("prn", sorted(FIRST_TEN_CHIPS))
def test_first_ten_chips(prn):
    bits = model.ca_code_bits(prn)
    value = 0
    for bit in bits[:10]:
        value = (value << 1) | bit
    assert value == FIRST_TEN_CHIPS[prn]


@pytest.mark.parametrize("first, second", [(1, 1), (7, 7), (1, 2), (7, 19), (31, 32)])
def test_gold_code_correlation(first, second):
    a = np.array(model.ca_code_chips(first))
    b = np.array(model.ca_code_chips(second))
    for shift in range(model.CODE_LENGTH):
        value = int(np.dot(a, np.roll(b, -shift)))
        if first == second and shift == 0:
            assert value == 1023
        else:
            assert value in (-65, -1, 63)


def test_last_chip_before_wrap():
    # Both registers step back from all ones, so stage 10 holds 0 one chip
    # before the wrap and every PRN whose G2 taps avoid stage 10 ends in +1.
    for prn, taps in model.G2_TAPS.items():
        if 10 not in taps:
            assert model.ca_code_chips(prn)[1022] == 1

# =============================================================================
# Carrier table and mixer
# =============================================================================


def test_carrier_table_symmetry():
    cos, sin = model.CARRIER_COS, model.CARRIER_SIN
    for k in range(16):
        assert cos[k] == sin[(k + 4) % 16]
        assert cos[(k + 8) % 16] == -cos[k]
        assert sin[(k + 8) % 16] == -sin[k]
        assert cos[(16 - k) % 16] == cos[k]
        assert sin[(16 - k) % 16] == -sin[k]
        assert cos[k] == round(7 * math.cos(2 * math.pi * k / 16))


def test_mixer_hand_values():
    assert model.mix(7, -8, 0x00000000) == (49, -56)
    assert model.mix(7, -8, 0x40000000) == (-56, -49)
    assert model.mix(-8, -8, 0x2FFFFFFF) == (-80, 0)


def test_mixer_range():
    for k in range(16):
        for i in range(-8, 8):
            for q in range(-8, 8):
                mixed_i, mixed_q = model.mix(i, q, k << 28)
                assert -112 <= mixed_i <= 112
                assert -112 <= mixed_q <= 112

# =============================================================================
# Taps
# =============================================================================

INDEX = list(range(model.CODE_LENGTH))


@pytest.mark.parametrize("chip, position, offset, expected", [
    (5,    2000,    51, 6),
    (5,    2000,   -51, 5),
    (5,       0, -2048, 4),
    (5,     100, -2048, 4),
    (5,    2047,  2048, 6),
    (5,    2047,  4095, 7),
    (5,       0, -4096, 3),
    (0,       0,    -1, 1022),
    (1022, 2047,     1, 0),
])
def test_tap_replica_chip(chip, position, offset, expected):
    assert model.tap_chip(INDEX, chip, position << 21, offset) == expected

# =============================================================================
# Ratios
# =============================================================================


def metric_with(pairs, min_prompt=0):
    metric = model.MetricConfig(enable=True, prompt=0, min_prompt=min_prompt)
    for k, (early, late) in enumerate(pairs):
        metric.pairs[k] = model.PairConfig(enable=True, early=early, late=late,
                                           diff_thresh=0xFFFF, sum_thresh=0xFFFF)
    return metric


def sums_with(prompt, early, late):
    sums = [0] * model.TAP_COUNT
    sums[0], sums[1], sums[2] = prompt, early, late
    return sums


@pytest.mark.parametrize("prompt, early, late, diff, total, flags", [
    (4000,   1000,   500,   2048,   3072,   0),
    (3,        -1,     0,  -5461,  -2730,   0),
    (-3,       -1,     0,   5461,   2730,   0),
    (1000,   3000, -3000,  32767,      0,   1 << 10),
    (1000,  -3000, -3000,      0, -32768,   1 << 15),
    (1000,   1000, -1000,  32767,      0,   1 << 10),
    (1000,  -1000,  1000, -32768,      0,   0),
    (1000,   2000,  2000,      0,  32767,   1 << 15),
])
def test_ratio_hand_values(prompt, early, late, diff, total, flags):
    result = model.ratio_tests(sums_with(prompt, early, late), metric_with([(1, 2)]))
    assert (result.diff[0], result.sum[0], result.flags) == (diff, total, flags)


def test_ratio_low_prompt():
    metric = metric_with([(1, 2)] * 5, min_prompt=100)
    for prompt in (0, 99, -99):
        result = model.ratio_tests(sums_with(prompt, 500, -500), metric)
        assert result.diff == [0] * 5 and result.sum == [0] * 5
        assert result.flags == 1 << 20

    result = model.ratio_tests(sums_with(-100, 500, -500), metric)
    assert result.diff == [-32768] * 5 and result.sum == [0] * 5
    assert result.flags == 0b11111 << 10

    zero_minimum = model.ratio_tests(sums_with(0, 5, 5), metric_with([(1, 2)]))
    assert zero_minimum.flags == 1 << 20


def test_ratio_thresholds_and_disabled_pair():
    metric = metric_with([(1, 2), (1, 2)])
    metric.pairs[0].diff_expect, metric.pairs[0].diff_thresh = 2000, 48
    metric.pairs[0].sum_expect, metric.pairs[0].sum_thresh = 3000, 71
    metric.pairs[1].diff_expect, metric.pairs[1].diff_thresh = 2100, 51
    metric.pairs[1].sum_expect, metric.pairs[1].sum_thresh = -3072, 6143
    metric.pairs[2] = model.PairConfig(enable=False, early=1, late=2)

    # D = 2048 and S = 3072
    result = model.ratio_tests(sums_with(4000, 1000, 500), metric)
    assert result.diff[:3] == [2048, 2048, 0]
    assert result.sum[:3] == [3072, 3072, 0]
    assert result.flags == (1 << 5) | (1 << 1) | (1 << 6)


def test_prompt_tap_beyond_eleven_reads_zero():
    metric = metric_with([(1, 2)])
    metric.prompt = 12
    sums = sums_with(4000, 1000, 500)
    sums[11] = 4000
    result = model.ratio_tests(sums, metric)
    assert result.prompt == 0 and result.flags == 1 << 20

# =============================================================================
# Bins
# =============================================================================

# PRN 1 starts 1 100 100 000 (octal 1440), chip 0 first


@pytest.mark.parametrize("chip, half, expected", [
    (2,   10, 0x04A),
    (2,   63, 0x07F),
    (2,   64, None),
    (3,  100, 0x124),
    (3,   64, 0x100),
    (1,    5, None),
    (0,    0, 0x140),
    (4,   63, 0x17F),
    (4,   64, 0x000),
])
def test_bin_address(chip, half, expected):
    chips = model.ca_code_chips(1)
    binned, address = model.bin_decision(chips, chip, half << 25)
    assert (address if binned else None) == expected


def test_binned_sample_lands_in_word():
    block = model.HezeSqm(num_channels=1)
    block.write(0x40C, (10 << 9) << 16 | 2)
    block.write(0x400, 1)
    block.sample(3, -2)
    totals = block.channels[0].word_totals
    assert totals[0x04A] == 21 and totals[0x0CA] == -14
    assert sum(abs(value) for value in totals) == 35

# =============================================================================
# Epochs and records
# =============================================================================


def test_header_layout():
    assert model.header(model.TYPE_BIN, 5, 512, 3) == 0x96000003
    assert model.header(model.TYPE_DUMP, 0, 24, 0x10001) == 0x00180001
    assert model.header(model.TYPE_RATIO, 15, 7, 0xFFFF) == 0x7C07FFFF


def channel_base(channel):
    return 0x400 + 0x40 * channel


@pytest.mark.parametrize("channels, channel, headers", [
    (2,  1,  [0x04180000, 0x44070000, 0x86000000]),
    (12, 11, [0x2C180000, 0x6C070000, 0xAE000000]),
])
def test_epoch_end_and_dump_number(channels, channel, headers):
    base = channel_base(channel)
    block = model.HezeSqm(num_channels=channels)
    block.write(base + 0x08, 1 << 30)
    block.write(base + 0x0C, 1022)
    block.write(0x010, 1)
    block.write(base, 1)
    raised = [block.sample(1, 0) for _ in range(4)]
    assert raised[:3] == [[], [], []]
    assert [record.words[0] for record in raised[3]] == headers

# =============================================================================
# Twelve channels
# =============================================================================


def test_channel_addresses_follow_the_count():
    twelve = model.HezeSqm(num_channels=12)
    assert twelve.write(channel_base(11) + 0x24, 0x1FFF0800)
    assert twelve.channels[11].config.tap_offsets[10:] == [2048, -1]
    assert not twelve.write(channel_base(12), 1)

    nine = model.HezeSqm(num_channels=9)
    assert nine.write(channel_base(8), 1)
    assert not nine.write(channel_base(9), 1)


# =============================================================================
# Golden cases
# =============================================================================

CASES = ROOT / "tests" / "cases"


@pytest.mark.parametrize("name", sorted(gen_golden.CASES))
def test_golden_files_reproduce(tmp_path, name):
    gen_golden.write_case(tmp_path, gen_golden.CASES[name])
    for file in ("setup.memh", "samples.memh", "expect.memh", "README.rst"):
        assert (tmp_path / file).read_bytes() == (CASES / name / file).read_bytes(), file


def test_golden_samples_shared():
    for name in gen_golden.CASES:
        path = CASES / name / "samples.memh"
        if name == gen_golden.SAMPLES_CASE:
            assert path.is_file() and not path.is_symlink()
        else:
            assert path.is_symlink() and path.resolve() == (CASES / gen_golden.SAMPLES_CASE / "samples.memh").resolve()


def test_golden_channel_eleven():
    """Channel 11 of the twelve-channel case repeats channel 0 under its own number."""
    single = model.read_memh(CASES / "golden" / "expect.memh")
    words = model.read_memh(CASES / "golden12" / "expect.memh")
    _, records = model.run(model.read_memh(CASES / "golden12" / "setup.memh"),
                           model.read_memh(CASES / "golden12" / "samples.memh"))
    zero = [record for record in records if record.channel == 0 and record.kind != model.TYPE_BIN]
    eleven = [record for record in records if record.channel == 11 and record.kind != model.TYPE_BIN]

    assert len(eleven) == 12
    assert [(r.kind, r.number, r.words[1:]) for r in eleven] == [(r.kind, r.number, r.words[1:]) for r in zero]
    assert [r.words[0] for r in eleven] == [r.words[0] | 11 << 26 for r in zero]
    assert words == single + model.stream_words(records, 11)
