#!/usr/bin/env python3
import os
import random
import sys
import tempfile
import zlib

import xse_model as xse
import gen_cases
from xse_decode import (Decoder, decode_picture, inverse_horizontal,
                        inverse_lift, inverse_vertical)


def random_lines(rng, width, count):
    return [[rng.randrange(256) for _ in range(width * 3 // 2)]
            for _ in range(count)]


# crc

def test_crc_check_value():
    assert xse.crc32(b"123456789") == 0xCBF43926


def test_crc_against_zlib():
    rng = random.Random(1)
    for length in (0, 1, 7, 64, 1000):
        data = bytes(rng.randrange(256) for _ in range(length))
        assert xse.crc32(data) == zlib.crc32(data)


# transform

def test_lift_known_values():
    assert xse.lift([0, 4, 8, 4]) == ([0, 7], [0, -4])
    assert xse.lift([-128, 127]) == ([0], [255])


def test_lift_reconstructs():
    rng = random.Random(2)
    for length in (2, 4, 6, 8, 10, 30, 64, 962, 1920):
        for _ in range(20):
            x = [rng.randrange(-2048, 2048) for _ in range(length)]
            s, d = xse.lift(x)
            assert len(s) == len(d) == length // 2
            assert inverse_lift(s, d) == x


def test_horizontal_reconstructs():
    rng = random.Random(3)
    for length in (32, 64, 96, 640, 960, 1920):
        for levels in (1, 5):
            x = [rng.randrange(-128, 128) for _ in range(length)]
            bands = xse.horizontal(x, levels)
            assert len(bands) == levels + 1
            assert sum(len(b) for b in bands) == length
            assert inverse_horizontal(bands) == x


def test_vertical_reconstructs():
    rng = random.Random(4)
    for height in (2, 4, 8, 24):
        lines = [[rng.randrange(-128, 128) for _ in range(64)]
                 for _ in range(height)]
        lows, highs = xse.vertical(lines, height)
        assert len(lows) == height // 2
        assert inverse_vertical(lows, highs) == lines


def test_vertical_waits_for_next_pair():
    rng = random.Random(5)
    lines = [[rng.randrange(-128, 128) for _ in range(64)] for _ in range(25)]
    lows, highs = xse.vertical(lines, 1080)
    assert len(lows) == 12
    assert highs[11][3] == lines[23][3] - ((lines[22][3] + lines[24][3]) >> 1)
    lows, highs = xse.vertical(lines[:24], 1080)
    assert len(lows) == 11


def linear_lift(x):
    n = len(x)
    d = [x[2 * i + 1] - (x[2 * i] + x[2 * i + 2 if 2 * i + 2 < n else n - 2])
         / 2 for i in range(n // 2)]
    s = [x[2 * i] + (d[i - 1 if i > 0 else 0] + d[i]) / 4
         for i in range(n // 2)]
    return s, d


def linear_bands(row, levels):
    low = row
    details = []
    for _ in range(levels):
        low, high = linear_lift(low)
        details.append(high)
    return [low] + details[::-1]


# weights[band][position][column] of the transform without rounding
def band_weights(length, levels):
    responses = [linear_bands([1.0 if c == column else 0.0
                               for c in range(length)], levels)
                 for column in range(length)]
    weights = []
    for b in range(levels + 1):
        size = len(responses[0][b])
        weights.append([[responses[c][b][p] for c in range(length)]
                        for p in range(size)])
    return weights


def test_coefficient_range_worst_case():
    width = 256
    low_rows = [-1 / 8, 1 / 4, 3 / 4, 1 / 4, -1 / 8]
    high_rows = [0, 0, -1 / 2, 1, -1 / 2]
    luma5 = band_weights(width, 5)
    luma1 = band_weights(width, 1)
    chroma5 = band_weights(width // 2, 5)

    targets = []
    for b in range(6):
        targets.append((b, luma5[b], low_rows, "luma"))
    for b in range(2):
        targets.append((6 + b, luma1[b], high_rows, "luma"))
    for b in range(6):
        targets.append((8 + b, chroma5[b], None, "cb"))
        targets.append((14 + b, chroma5[b], None, "cr"))

    largest = 0
    for band, weights, rows, component in targets:
        size = len(weights)
        for position in sorted({0, 1, size // 2, size - 2, size - 1}):
            for sign in (1, -1):
                lines = [[128] * (width * 3 // 2) for _ in range(8)]
                for c, w in enumerate(weights[position]):
                    if component == "luma":
                        for j, v in enumerate(rows):
                            lines[j][c] = 255 if sign * v * w > 0 else 0
                    else:
                        y = 2 if component == "cb" else 3
                        lines[y][width + c] = 255 if sign * w > 0 else 0
                luma = [xse.level_shift(line[:width]) for line in lines]
                lows, highs = xse.vertical(luma, 8)
                bands = xse.bands_of_precinct(
                    lows[1], highs[1], xse.level_shift(lines[2][width:]),
                    xse.level_shift(lines[3][width:]))
                for coefficients in bands:
                    for value in coefficients:
                        assert -2048 <= value <= 2047
                largest = max(largest, abs(bands[band][position]))
    assert largest > 512


# band table

def test_band_table_1920():
    chroma = [8, 8, 15, 30, 60, 120]
    assert xse.band_groups(1920) == [15, 15, 30, 60, 120, 240, 240, 240] \
        + chroma + chroma
    assert xse.group_count(1920) == 1442
    assert xse.reference_words(1920) == 1083
    assert gen_cases.minimum_budget(1920) == 214


def test_band_table_all_widths():
    for width64 in range(1, 31):
        width = 64 * width64
        sizes = xse.band_sizes(width)
        assert sum(sizes) == 3 * width
        assert max(xse.band_groups(width)) <= 240
        bands = xse.bands_of_precinct([0] * width, [0] * width,
                                      [0] * (width // 2), [0] * (width // 2))
        assert [len(b) for b in bands] == sizes
    assert xse.group_count(64) == 53
    assert gen_cases.minimum_budget(64) == 40


# counts, words and packing

def test_bitplane_count():
    assert xse.bitplane_count([0, 0, 0, 0]) == 0
    assert xse.bitplane_count([0, -1, 0, 0]) == 1
    assert xse.bitplane_count([3, -4, 0, 0]) == 3
    assert xse.bitplane_count([2047, 0, 0, 0]) == 11
    assert xse.bitplane_count([0, 0, -2048, 0]) == 12


def test_group_and_histogram_words():
    words = xse.group_words([-1, 2, -2048, 2047], [12], [5])
    assert words == [0x005C7FF800002FFF]
    hist = [[[0] * 16 for _ in range(20)] for _ in range(2)]
    hist[0][0][1] = 3
    hist[0][19][15] = 240
    hist[1][0][2] = 7
    words = xse.histogram_words(hist)
    assert len(words) == 160
    assert words[0] == 0x00000300
    assert words[79] == 0xF0000000
    assert words[80] == 0x00070000


def test_reference_packing():
    rng = random.Random(6)
    values = [rng.randrange(-2048, 2048) for _ in range(4 * 1442)]
    words = xse.pack_reference(values)
    assert len(words) == 1083
    assert xse.unpack_reference(words, len(values)) == values
    single = [0] * 32
    single[21] = -1
    words = xse.pack_reference(single)
    assert words == [0, 0, 0, 0xF000000000000000, 0xFF, 0]


def test_quantize():
    assert xse.quantize(-2048, 11) == -2048
    assert xse.quantize(-7, 2) == -4
    assert xse.quantize(7, 3) == 0
    assert xse.quantize(-3, 2) == 0


def test_group_code_bits():
    count = xse.BitWriter()
    data = xse.BitWriter()
    xse.code_group([5, -3, 0, 1], 3, 1, count, data)
    assert count.bits == [1, 1, 0]
    assert data.bits == [0, 1, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0]
    assert len(count.bits) + len(data.bits) == xse.group_cost(3, 1)
    xse.code_group([5, -3, 0, 1], 3, 3, count, data)
    assert count.bits == [1, 1, 0, 0]
    assert len(data.bits) == 12


def test_search_and_mode():
    hist = [[[0] * 16 for _ in range(20)] for _ in range(2)]
    hist[0][0][4] = 10
    hist[1][0][2] = 10
    gains = [0] * 20
    assert xse.costs(hist[0], gains)[:6] == [250, 200, 150, 100, 10, 10]
    assert xse.search(hist[0], gains, 46) == (3, 100, True)
    assert xse.search(hist[0], gains, 45) == (4, 10, True)
    assert xse.search(hist[0], gains, 30) == (15, 10, False)
    decision = xse.decide(hist, gains, 46, False)
    assert (decision.setting, decision.diff) == (1, 1)
    decision = xse.decide(hist, gains, 46, True)
    assert (decision.setting, decision.diff) == (3, 0)
    hist[1][0][2] = 0
    hist[1][0][4] = 10
    decision = xse.decide(hist, gains, 46, False)
    assert decision.diff == 0


# encoder against decoder

def round_trip(width, height, frames, budget, gains, seed, refresh=0):
    rng = random.Random(seed)
    config = xse.Config(width, height, budget, gains, refresh)
    decoder = Decoder(gains)
    references = {}
    legal = budget >= gen_cases.minimum_budget(width)
    modes = set()
    lines = random_lines(rng, width, height)
    for f in range(frames):
        for line in lines:
            for i in rng.sample(range(len(line)), len(line) // 8):
                line[i] = min(255, max(0, line[i] + rng.randrange(-6, 7)))
        results = xse.encode_frame(lines, config, f, references, f == 0)
        for r in results:
            gen_cases.check_precinct(decoder, r, legal, budget)
            modes.add(r.normal.decision.diff)
            if not r.normal.decision.budget_error:
                assert len(r.normal.precinct) * 8 \
                    <= r.normal.bits + xse.OVERHEAD_BITS
        references = {r.index: r.normal.reference for r in results}
    return modes


def test_round_trip_difference_and_intra():
    modes = round_trip(128, 8, 3, 2000, [0] * 20, 7)
    assert modes == {0, 1}


def test_round_trip_gains_and_widths():
    rng = random.Random(8)
    for width in (64, 192, 320):
        gains = [rng.randrange(8) for _ in range(20)]
        budget = gen_cases.minimum_budget(width) + rng.randrange(200)
        round_trip(width, 4, 2, budget, gains, width)


def test_budget_fit():
    rng = random.Random(9)
    width = 128
    minimum = gen_cases.minimum_budget(width)
    lines = random_lines(rng, width, 4)
    for budget in (minimum, minimum + 1, minimum + 37, 300, 1000):
        config = xse.Config(width, 4, budget)
        for r in xse.encode_frame(lines, config, 0, {}, True):
            decision = r.normal.decision
            assert not decision.budget_error
            assert len(r.normal.precinct) <= budget
            if decision.setting > 0:
                finer = xse.cost(r.analysis.hist[0], decision.setting - 1,
                                 config.gains)
                assert finer + xse.OVERHEAD_BITS > 8 * budget
    config = xse.Config(width, 4, minimum - 1)
    for r in xse.encode_frame(lines, config, 0, {}, True):
        assert r.normal.decision.budget_error
        assert r.normal.decision.setting == 15


def test_frame_headers():
    config = xse.Config(64, 4, 100)
    rng = random.Random(10)
    results = xse.encode_frame(random_lines(rng, 64, 4), config, 0, {}, True)
    first = results[0].normal.packet
    assert first[:14] == bytes.fromhex("ff10ff12004000040000ff200000")
    assert results[0].normal.precinct == first[14:]
    assert results[1].normal.packet[-2:] == bytes.fromhex("ff11")
    assert not results[0].normal.packet.endswith(bytes.fromhex("ff11"))


def test_frame_cut_short():
    config = xse.Config(64, 8, 100)
    rng = random.Random(11)
    lines = random_lines(rng, 64, 7)
    results = xse.encode_frame(lines, config, 0, {}, True, end=6)
    assert len(results) == 3
    assert results[0].normal.packet[6:8] == bytes.fromhex("0008")
    assert results[2].normal.packet.endswith(bytes.fromhex("ff11"))
    luma = [xse.level_shift(line[:64]) for line in lines]
    mirrored = xse.vertical(luma[:6] + [luma[4]], 8)
    assert xse.vertical(luma[:6], 6) == mirrored


def cut_then(second, lines):
    first = xse.Config(128, 8, 400)
    if isinstance(lines, list):
        case = gen_cases.Case("cut", first, lines, len(lines),
                              gen_cases.desktop_line(False),
                              [gen_cases.Part(second, 4, 1)])
        return [r for r in gen_cases.run_case(case)
                if r.frame == len(lines) - 1]
    case = gen_cases.Case("cut", first, lines, 2, gen_cases.desktop_line(True),
                          [gen_cases.Part(second, 4, 1)])
    return [r for r in gen_cases.run_case(case) if r.frame == 1]


def test_cut_frame_before_size_change():
    frame = cut_then(xse.Config(192, 8, 500), 4)
    assert [r.missing for r in frame] == [False, True]
    assert frame[0].normal.decision.diff == 1
    assert frame[1].normal.decision.diff == 0
    assert frame[1].normal.packet == frame[1].forced.packet
    assert frame[1].normal.packet != \
        cut_then(xse.Config(128, 8, 400), 4)[1].normal.packet
    assert not any(r.missing for r in cut_then(xse.Config(128, 8, 400), 4))
    assert not any(r.missing for r in cut_then(xse.Config(128, 6, 400), 5))
    resize = gen_cases.run_case(gen_cases.case_by_name("resize"))
    assert [(r.frame, r.index) for r in resize if r.missing] == [(1, 3)]
    assert gen_cases.record(resize[7])[0] >> 14 & 1
    assert not any(gen_cases.record(r)[0] >> 14 & 1 for r in resize[8:])


def test_wrong_length_costs_own_precinct():
    results = gen_cases.run_case(gen_cases.case_by_name("refhold"))
    coded = {(r.frame, r.index): r for r in results}
    assert [key for key, r in coded.items() if r.wrong] == [(1, 0), (1, 1)]
    for k in (0, 1):
        assert coded[(1, k)].normal.packet == coded[(1, k)].forced.packet
        assert gen_cases.record(coded[(1, k)])[0] >> 13 & 1
        assert coded[(2, k)].analysis.reference == coded[(1, k)].forced.reference
    for key in ((1, 2), (1, 3), (2, 0), (2, 1)):
        assert coded[key].normal.decision.diff == 1
        assert not gen_cases.record(coded[key])[0] >> 13 & 1
    cut = gen_cases.run_case(gen_cases.case_by_name("refcut"))
    assert not any(r.wrong or r.missing for r in cut)
    assert [r.index for r in cut if r.frame == 1] == list(range(5))
    assert [r.normal.decision.diff for r in cut if r.frame == 2] == \
        [1] * 5 + [0] * 3


# expectation files

def test_case_files_current():
    directory = os.path.join(gen_cases.ROOT, "tests", "cases")
    if not os.path.exists(os.path.join(directory, "full.hex")):
        return
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.generate(scratch, [], verbose=False)
        for case in gen_cases.CASES:
            for suffix in (".hex", ".txt"):
                name = case.name + suffix
                with open(os.path.join(scratch, name)) as new, \
                        open(os.path.join(directory, name)) as old:
                    assert new.read() == old.read(), name + " is stale"


def test_hex_layout_and_ring_word():
    case = gen_cases.case_by_name("partial")
    results = gen_cases.run_case(case)
    with tempfile.TemporaryDirectory() as scratch:
        path = os.path.join(scratch, "partial.hex")
        gen_cases.write_hex(path, results)
        with open(path) as hexfile:
            lines = hexfile.read().splitlines()
    assert lines[0].startswith("// ")
    words = [int(w, 16) for line in lines[1:] for w in line.split()]
    assert words[0] == 24 and len(words) == 1 + 11 * 24
    last = words[1 + 11 * 23:]
    assert last[0] == (1 << 16) | (1 << 15) | 11
    assert last[1] == (1 << 8) | results[-1].normal.decision.setting
    assert last[9] == 3 * ((xse.group_count(1280) + 3) // 4)
    assert last[10] == (1280 << 16) | 24
    assert words[1 + 11 * 10] == 10

    word = gen_cases.ring_word(case.config)
    assert word & 3 == 3
    assert (word >> 2) & 0x1F == 20
    assert (word >> 7) & 0x7FF == 24
    assert (word >> 18) & 0xFFFF == 1500
    assert (word >> 34) & 0xFF == 0
    assert [(word >> (42 + 3 * b)) & 7 for b in range(20)] == case.config.gains
    assert word >> 102 == 0


def test_case_decisions():
    results = {case.name: gen_cases.run_case(case)
               for case in gen_cases.CASES}
    assert len(results["full"]) == 12
    assert all(not r.normal.decision.diff for r in results["full"])
    assert any(r.normal.decision.diff for r in results["partial"])
    refresh = results["refresh"]
    assert all(not r.normal.decision.diff for r in refresh if r.frame != 1)
    assert all(r.normal.decision.budget_error for r in results["tinyerr"])
    assert all(not r.normal.decision.budget_error
               for name in ("full", "partial", "small", "refresh", "tiny")
               for r in results[name])


# The wide case must show each of these changes in its records.

def wide_records(name="wide"):
    case = gen_cases.case_by_name(name)
    return [gen_cases.record(r) for r in gen_cases.run_case(case)]


# the encoder's own checks against the decoder are left out, because the
# change is meant to break them
def altered(module, name, replacement, case="wide"):
    original = getattr(module, name)
    check = gen_cases.check_precinct
    setattr(module, name, replacement)
    gen_cases.check_precinct = lambda *args: None
    try:
        return wide_records(case)
    finally:
        setattr(module, name, original)
        gen_cases.check_precinct = check


# bit 4 of five times the planes inverted in the band cost of the band's
# last histogram word, lane j, which serves truncation j - 1
def band_cost_bit4(hist_band, t, lane):
    planes = sum(hist_band[g] * (g - t) for g in range(16) if g > t)
    groups = sum(hist_band[g] for g in range(16) if g > t)
    five = 5 * planes
    if t == lane - 1:
        five ^= 16
    return five + 4 * groups + sum(hist_band)


# bit 3 stuck at 1 in the band cost that the unit of setting 5 takes from lane
# 1, which it does where the band's gain is 3 or 7
def band_cost_bit3(hist_band, t, unit5):
    planes = sum(hist_band[g] * (g - t) for g in range(16) if g > t)
    groups = sum(hist_band[g] for g in range(16) if g > t)
    cost = 5 * planes + 4 * groups
    if unit5 and t in (8, 12):
        cost |= 8
    return cost + sum(hist_band)


def decide_with(band_cost):
    def search(hist_mode, gains, budget):
        for s in range(xse.NUM_SETTINGS):
            seen = sum(band_cost(hist_mode[b], xse.truncation(s, gains[b]), s)
                       for b in range(xse.NUM_BANDS))
            if seen + xse.OVERHEAD_BITS <= 8 * budget:
                return s, seen
        return xse.NUM_SETTINGS - 1, 0

    def decide(hist, gains, budget, force_intra):
        intra = search(hist[0], gains, budget)
        difference = search(hist[1], gains, budget)
        use_diff = not force_intra and (
            difference[0] < intra[0]
            or (difference[0] == intra[0] and difference[1] < intra[1]))
        chosen = []
        for mode, found in ((0, intra), (1, difference)):
            cost = xse.cost(hist[mode], found[0], gains)
            chosen.append((found[0], cost, cost + xse.OVERHEAD_BITS
                           <= 8 * budget))
        mode = int(use_diff)
        return xse.Decision(chosen[mode][0], mode, not chosen[mode][2],
                            chosen[0], chosen[1])
    return decide


def test_wide_case_sees_band_cost_bit4():
    normal = wide_records()
    for lane in (1, 2, 3):
        bit4 = decide_with(lambda hist_band, t, s: band_cost_bit4(hist_band, t, lane))
        assert altered(xse, "decide", bit4) != normal, lane


def test_coarse_case_sees_band_cost_bit3():
    normal = wide_records("coarse")
    bit3 = decide_with(lambda hist_band, t, s: band_cost_bit3(hist_band, t, s == 5))
    assert altered(xse, "decide", bit3, "coarse") != normal


def test_wide_case_sees_rb4_words():
    normal = wide_records()
    encode = xse.encode_frame

    def stale_rb4(lines, config, frame, references, restart, end=None,
                  missing=(), wrong=()):
        changed = {}
        for k, values in references.items():
            words = xse.pack_reference(values)
            words[1024:] = [words[1023]] * (len(words) - 1024)
            changed[k] = xse.unpack_reference(words, len(values))
        return encode(lines, config, frame, changed, restart, end, missing,
                      wrong)
    assert xse.reference_words(1920) > 1024
    assert altered(xse, "encode_frame", stale_rb4) != normal


def test_wide_case_sees_lost_lane0_coefficient():
    normal = wide_records()
    split = xse.bands_of_precinct

    def lost(low, high, cb, cr):
        bands = split(low, high, cb, cr)
        bands[0][20] = bands[0][21]
        return bands
    assert altered(xse, "bands_of_precinct", lost) != normal


def test_wide_case_budget_margin():
    case = gen_cases.case_by_name("wide")
    margins = [gen_cases.margin(r) for r in gen_cases.run_case(case)]
    assert min(margins) < 16


def test_clamp_case_saturates_both_ways():
    case = gen_cases.case_by_name("clamp")
    results = gen_cases.run_case(case)
    target = [r for r in results if r.frame == 1 and r.index == 1][0]
    analysis = target.analysis
    raw = [c - r for c, r in zip(analysis.values, analysis.reference)]
    assert target.normal.decision.diff == 1
    assert any(d > 2047 for d in raw[:4]) and any(d < -2048 for d in raw[:4])
    assert 2047 in analysis.diffs[:4] and -2048 in analysis.diffs[:4]


def test_cut_case_closes_each_frame():
    case = gen_cases.case_by_name("cut")
    results = gen_cases.run_case(case)
    part = case.parts()[0]
    for frame in range(part.frames):
        count = part.frame_lines(frame)
        coded = [r for r in results if r.frame == frame]
        pairs = count // 2 if frame + 1 < part.frames \
            else case.config.height // 2
        assert [r.index for r in coded] == list(range(pairs))
        assert [r.last for r in coded] == [False] * (pairs - 1) + [True]
        started = part.frame_cut(frame) is not None
        assert isinstance(coded[-1], gen_cases.CutPrecinct) == started


def cut_frame(cut, content=None):
    case = gen_cases.Case("cut", xse.Config(64, 8, 64), [cut, 8], 2,
                          content or gen_cases.noise_line(5))
    return [r for r in gen_cases.run_case(case) if r.frame == 0]


# k = 1 closes the frame at its pair wherever the cut comes, and only a k
# that started before the cut is marked in its record
def test_cut_frame_closed_at_pair():
    content = gen_cases.noise_line(5)
    luma = [xse.level_shift(content(0, y, 64)[:64]) for y in range(4)]
    closed = cut_frame(4, content)[-1]
    assert closed.normal.packet.endswith(xse.EOC)
    high = closed.rows[1]
    assert all(high[x] == luma[3][x] - luma[2][x] for x in range(64))
    cuts = ((gen_cases.Cut(4, 3), False), (gen_cases.Cut(4, 4), True),
            (gen_cases.Cut(4, 10), True), (gen_cases.Cut(4, 40), True),
            (gen_cases.Cut(5, 0), True), (gen_cases.Cut(5, 47), True),
            (gen_cases.Cut(4, 10, held=True), False),
            (gen_cases.Cut(5, 20, held=True), False))
    for cut, started in cuts:
        frame = cut_frame(cut, content)
        last = frame[-1]
        assert last.last and last.index == 1
        assert last.normal.packet == closed.normal.packet, str(cut)
        assert isinstance(last, gen_cases.CutPrecinct) == started, str(cut)
        assert bool(gen_cases.record(last)[0] >> 12 & 1) == started
        assert not any(gen_cases.record(r)[0] >> 12 & 1 for r in frame[:-1])


# the coding with the received words of line 2k+2 below k, which the block
# gave before it closed such a frame at its pair
class MiddleCut(gen_cases.Cut):
    def last_precinct(self, lines, config, frame, references, restart,
                      resized, wrong=()):
        width = config.width
        end = self.lines - self.lines % 2
        words = width // 8 if self.lines % 2 \
            else min(self.beats, width // 2) // 4
        received = lines[end]
        below = received[:8 * words] + lines[end - 2][8 * words:width] \
            + received[width:]
        coded = xse.encode_frame(lines[:end] + [below, below], config, frame,
                                 references, restart, end + 2, (),
                                 wrong)[end // 2 - 1]
        coded.last = True
        coded.normal.packet += xse.EOC
        return coded


def test_cut_frame_decodes_exactly_closed():
    case = gen_cases.case_by_name("cutclose")
    results = gen_cases.run_case(case)
    assert [(r.frame, r.index) for r in results if r.last and r.frame % 2 == 0] \
        == [(0, 2), (2, 2), (4, 2), (6, 2)]
    assert all(r.normal.decision.setting == 0 for r in results)
    for part in case.parts():
        cut = part.frame_cut(0)
        middle = gen_cases.Case("cutclose", case.config,
                                [MiddleCut(cut.lines, cut.beats), 8], 2,
                                case.content, lossless=True)
        try:
            gen_cases.run_case(middle)
            message = ""
        except AssertionError as error:
            message = str(error)
        assert message.startswith("frame 0 line 5 column 0: "), message


# a change of size at the cut drops the reference of k only where k starts
# after the cut
def test_cut_frame_before_size_change_started():
    for cut, dropped in ((gen_cases.Cut(4, 10), False),
                         (gen_cases.Cut(5, 20), False),
                         (gen_cases.Cut(4, 2), True),
                         (gen_cases.Cut(4, 10, held=True), True)):
        frame = cut_then(xse.Config(192, 8, 500), [8, cut])
        assert [r.missing for r in frame] == [False, dropped], str(cut)
        assert frame[1].normal.decision.diff == int(not dropped), str(cut)


def cutdiff_parts(name):
    case = gen_cases.case_by_name(name)
    results = gen_cases.run_case(case)
    return case, [[r for r in results if r.frame // 3 == p]
                  for p in range(len(case.parts()))]


# the second cut frame of each part codes k by difference, where its
# reference comes in time, in the same bytes wherever the cut comes
def test_cutdiff_cases():
    for k in range(3):
        case, parts = cutdiff_parts("cutdiff%d" % k)
        packets = set()
        for p, part in enumerate(parts):
            assert [r.index for r in part] \
                == list(range(k + 1)) * 2 + [0, 1, 2, 3]
            second = part[2 * k + 1]
            assert isinstance(second, gen_cases.CutPrecinct)
            late = k in case.late_packets.get(3 * p + 1, ())
            assert second.normal.decision.diff == int(not late)
            assert second.normal.packet != second.forced.packet or late
            packets.add(second.normal.packet)
            assert sum(r.normal.decision.diff == 0 for r in part[2 * k + 2:]) \
                == 3 - k
        assert len(packets) == 2 if case.late_packets else len(packets) == 1


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("pass", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, type(error).__name__, error)
    print("%d tests, %d failed" % (len(tests), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
