import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model import channel  # noqa: E402
from model import fsd_model as fm  # noqa: E402

IDENTITY = [0, 1, 2, 3]


def r_word(diagonal, perm=IDENTITY, entries=None):
    rows = [[0] * 8 for _ in range(8)]
    for i in range(8):
        rows[i][i] = diagonal
    for (i, j), value in (entries or {}).items():
        rows[i - 1][j - 1] = value
    return fm.pack_r(rows, perm)


def llr_map(word):
    return {n: value for n, value in enumerate(fm.unpack_llr(word)) if value}


def detect(r, z, mod, scale, clip, pad=False):
    reference = fm.detect_tone(r, fm.pack_z(z), mod, scale, clip, pad)
    words, candidates = fm.detect_tones([(r, fm.pack_z(z), fm.Config(mod, scale, clip), pad)])
    assert (words[0], candidates[0]) == reference
    return reference


# diagonal 256, z_i = 10 i below the top layer, z_8 = 100
LADDER_Z = [10, 20, 30, 40, 50, 60, 70, 100]


# formats

def test_entry_index_follows_row_order():
    assert fm.entry_index(1, 1) == 0
    assert fm.entry_index(1, 8) == 7
    assert fm.entry_index(2, 2) == 8
    assert fm.entry_index(2, 8) == 14
    assert fm.entry_index(3, 3) == 15
    assert fm.entry_index(7, 8) == 34
    assert fm.entry_index(8, 8) == 35
    indices = [fm.entry_index(i, j) for i in range(1, 9) for j in range(i, 9)]
    assert indices == list(range(36))


def test_pack_round_trip():
    rng = np.random.default_rng(1)
    rows = np.triu(rng.integers(-8192, 8192, (8, 8))).tolist()
    perm = [3, 1, 0, 2]
    word = fm.pack_r(rows, perm)
    assert word >> 512 == 0
    assert fm.unpack_r(word) == (rows, perm)
    assert fm.unpack_r(r_word(-8192))[0][4][4] == -8192
    z = rng.integers(-32768, 32768, 8).tolist()
    assert fm.unpack_z(fm.pack_z(z)) == z
    llrs = rng.integers(-31, 32, 32).tolist()
    assert fm.unpack_llr(fm.pack_llr(llrs)) == llrs
    assert fm.pack_levels([1, -1, 3, -3, 15, -15, 7, -7]) & 0x1F == 1
    assert (fm.pack_levels([1, -1, 3, -3, 15, -15, 7, -7]) >> 5) & 0x1F == 0x1F
    assert (fm.pack_levels([1, -1, 3, -3, 15, -15, 7, -7]) >> 25) & 0x1F == 0x11


def test_config_registers():
    cfg = fm.Config(0xE4, 700, 17)
    assert cfg.cfg_mod == 0xE4
    assert cfg.cfg_llr == 0x001102BC
    assert fm.Config.from_registers(0xFF, 0x001F0100) == fm.Config()
    assert [cfg.stream_bits(s) for s in range(4)] == [2, 4, 6, 8]


# pam labels

def test_pam_examples_of_the_spec():
    assert fm.qam_symbol([0, 0, 0, 0]) == (1, 1)
    assert fm.qam_symbol([0, 0, 1, 1]) == (3, 3)
    assert fm.pam_level([0]) == 1
    assert fm.pam_level([1]) == -1


def test_pam_examples_of_the_mapper():
    assert fm.qam_symbol([1, 0]) == (-1, 1)
    assert fm.qam_symbol([0, 1, 1, 0]) == (3, -1)
    assert fm.qam_symbol([0, 0, 0, 0, 0, 0]) == (3, 3)
    assert fm.qam_symbol([0, 0, 1, 1, 0, 0]) == (5, 5)
    assert fm.qam_symbol([0, 0, 1, 1, 1, 1]) == (7, 7)
    assert fm.qam_symbol([1, 0, 0, 0, 1, 0]) == (-1, 3)
    assert fm.qam_symbol([0] * 8) == (5, 5)
    assert fm.qam_symbol([1] * 8) == (-15, -15)
    assert fm.qam_symbol([0, 1, 1, 0, 1, 0, 1, 0]) == (15, -5)
    assert fm.qam_symbol([0, 1, 1, 0, 0, 0, 0, 0]) == (11, -5)


@pytest.mark.parametrize("q", [1, 2, 3, 4])
def test_pam_labels_are_a_gray_code(q):
    levels = list(range(-(1 << q) + 1, 1 << q, 2))
    labels = [fm.pam_bits(level, q) for level in levels]
    assert sorted(map(tuple, labels)) == sorted({tuple(label) for label in labels})
    assert [fm.pam_level(label) for label in labels] == levels
    for first, second in zip(labels, labels[1:]):
        assert sum(a != b for a, b in zip(first, second)) == 1


# descent and metric

def test_slicer_threshold_goes_up():
    assert fm.slice_level(0, 100, 4) == 1
    assert fm.slice_level(-1, 100, 4) == -1
    assert fm.slice_level(200, 100, 4) == 3
    assert fm.slice_level(199, 100, 4) == 1
    assert fm.slice_level(-200, 100, 4) == -1
    assert fm.slice_level(-201, 100, 4) == -3
    assert fm.slice_level(1400, 100, 4) == 15
    assert fm.slice_level(1399, 100, 4) == 13
    assert fm.slice_level(10 ** 6, 100, 2) == 3
    assert fm.slice_level(-10 ** 6, 100, 3) == -7
    assert fm.slice_level(-10 ** 6, 100, 1) == -1


# largest |b| of a branch, from z = -32768 and seven R(i,j) = -8192 at level -15
B_LIMIT = 32768 + 7 * 8192 * 15


# A negative diagonal is outside the specification, but the model and the
# RTL both slice on |R(i,i)|.
@pytest.mark.parametrize("q", [1, 2, 3, 4])
@pytest.mark.parametrize("diagonal", [1, 100, 8191, -1, -100, -8192])
def test_slicer_clamps_at_both_ends(q, diagonal):
    top = (1 << q) - 1
    size = abs(diagonal)

    # outer thresholds of the constellation, (L - 2) |R(i,i)| either side
    edge = (top - 1) * size
    assert fm.slice_level(edge, diagonal, q) == top
    assert fm.slice_level(edge - 1, diagonal, q) == top - 2
    assert fm.slice_level(-edge, diagonal, q) == 2 - top
    assert fm.slice_level(-edge - 1, diagonal, q) == -top

    # outer thresholds of the count, m = 7 and m = -7
    assert fm.slice_level(14 * size, diagonal, q) == top
    assert fm.slice_level(14 * size - 1, diagonal, q) == min(top, 13)
    assert fm.slice_level(-14 * size, diagonal, q) == max(-top, -13)
    assert fm.slice_level(-14 * size - 1, diagonal, q) == -top

    # far beyond
    for far in (20 * size, 10 ** 6, B_LIMIT):
        assert fm.slice_level(far, diagonal, q) == top
        assert fm.slice_level(-far, diagonal, q) == -top


@pytest.mark.parametrize("q", [1, 2, 3, 4])
def test_slicer_with_zero_diagonal(q):
    top = (1 << q) - 1
    assert fm.slice_level(0, 0, q) == top
    assert fm.slice_level(-1, 0, q) == -top
    assert fm.slice_level(B_LIMIT, 0, q) == top


def test_metric_saturates():
    rows = fm.unpack_r(r_word(8191, entries={(i, 8): -8192 for i in range(1, 8)}))[0]
    z = [-32768] * 8
    assert fm.path_metric(rows, z, [0, 0, 0, 0, 0, 0, 0, 15]) == (1 << 24) - 1
    assert fm.path_metric(rows, z, [1, 1, 1, 1, 1, 1, 1, 1]) == (1 << 24) - 1
    single = fm.unpack_r(r_word(1))[0]
    assert fm.path_metric(single, [-32768, 0, 0, 0, 0, 0, 0, 0], [15, 1, 1, 1, 1, 1, 1, 1]) == (
        (32767 ** 2 >> 8) + 7 * 0)


def test_top_layer_levels_repeat():
    for mod, count in ((0x00, 2), (0x55, 4), (0xAA, 8), (0xFF, 16)):
        _, candidates = detect(r_word(256), LADDER_Z, mod, 256, 31)
        top = [levels[7] for _, levels in candidates]
        assert top == [2 * (n % count) - (count - 1) for n in range(16)]


# counter-hypotheses

def test_every_bit_has_both_hypotheses():
    # column 3 drives every lower layer, so each flips with the top layer
    r = r_word(256, entries={(i, 8): 256 for i in range(1, 8)})
    llr, candidates = detect(r, LADDER_Z, 0x00, 1000, 31)
    assert candidates[0] == (547, [1, 1, 1, 1, 1, 1, 1, -1])
    assert candidates[1] == (147, [-1, -1, -1, -1, -1, -1, -1, 1])
    assert candidates == [candidates[n % 2] for n in range(16)]
    assert llr_map(llr) == {0: -6, 1: -6, 8: -6, 9: -6, 16: -6, 17: -6, 24: -6, 25: 6}


def test_missing_counter_hypotheses_are_rescored():
    llr, candidates = detect(r_word(256), LADDER_Z, 0x00, 1023, 31)
    assert [metric for metric, _ in candidates[:2]] == [1779, 1379]
    assert candidates[1][1] == [1, 1, 1, 1, 1, 1, 1, 1]
    # flipping layer i adds 40 i; layer 8 is decided by the list, D = 400
    assert llr_map(llr) == {0: 1, 1: 1, 8: 2, 9: 2, 16: 3, 17: 4, 24: 4, 25: 6}


def test_ninth_missing_bit_is_clipped():
    llr, candidates = detect(r_word(256), LADDER_Z, 0x55, 512, 14)
    assert [metric for metric, _ in candidates[:4]] == [4227, 1779, 1379, 3027]
    assert min(range(16), key=lambda n: candidates[n][0]) == 2
    assert llr_map(llr) == {
        1: 1, 2: 14, 3: 14,
        8: 1, 9: 1, 10: 14, 11: 14,
        16: 14, 17: 14, 18: 14, 19: 14,
        24: 14, 25: 3, 26: 14, 27: 13,
    }
    # with clip 31 the rescored values and the clipped bits are told apart
    llr, _ = detect(r_word(256), LADDER_Z, 0x55, 512, 31)
    assert llr_map(llr)[2] == 16 and llr_map(llr)[3] == 15 and llr_map(llr)[16] == 31


def test_clipped_bit_takes_the_sign_of_the_best_candidate():
    z = [-value for value in LADDER_Z]
    llr, candidates = detect(r_word(256), z, 0x55, 512, 14)
    assert min(range(16), key=lambda n: candidates[n][0]) == 1
    values = llr_map(llr)
    assert values[16] == -14 and values[18] == 14 and values[24] == -14 and values[26] == 14
    assert 0 not in values and values[1] == -1 and values[2] == 14


def test_negative_difference_rounds_down():
    r = r_word(256, entries={(i, 8): 256 for i in range(1, 8)})
    llr, _ = detect(r, LADDER_Z, 0x00, 328, 31)
    # -400 * 328 + 32768 = -98432, shifted to -2; 400 * 328 + 32768 shifted to 2
    assert llr_map(llr) == {0: -2, 1: -2, 8: -2, 9: -2, 16: -2, 17: -2, 24: -2, 25: 2}


def test_scale_zero_and_clip_zero():
    llr, _ = detect(r_word(256), LADDER_Z, 0x55, 0, 14)
    assert llr_map(llr) == {n: 14 for n in (16, 17, 18, 19, 24, 26)}
    llr, _ = detect(r_word(256), LADDER_Z, 0x55, 1023, 0)
    assert llr == 0


# perm

def test_perm_moves_streams_and_rescore_order():
    llr, candidates = detect(r_word(256, perm=[2, 0, 3, 1]), LADDER_Z, 0x55, 512, 14)
    assert [metric for metric, _ in candidates[:4]] == [4227, 1779, 1379, 3027]
    assert llr_map(llr) == {
        0: 1, 1: 1, 2: 14, 3: 14,
        8: 2, 9: 3, 10: 14, 11: 13,
        17: 1, 18: 14, 19: 14,
        24: 14, 25: 14, 26: 14, 27: 14,
    }


def test_layer_modulation_follows_perm():
    _, candidates = detect(r_word(256, perm=[3, 2, 1, 0]), LADDER_Z, 0x1B, 256, 31)
    assert [levels[7] for _, levels in candidates] == list(range(-15, 16, 2))
    _, candidates = detect(r_word(256), LADDER_Z, 0x1B, 256, 31)
    assert [levels[7] for _, levels in candidates] == [-1, 1] * 8


def test_perm_relabels_channel_tones():
    rng = np.random.default_rng(5)
    for _ in range(40):
        mod = int(rng.integers(0, 256))
        tone = channel.channel_tone(rng, mod, 20.0)
        rows, perm = fm.unpack_r(tone.r_word)
        column_mod = sum(((mod >> (2 * perm[c])) & 3) << (2 * c) for c in range(4))
        _, candidates = detect(tone.r_word, fm.unpack_z(tone.z_words[0]), mod, 300, 31)
        _, same = detect(fm.pack_r(rows, IDENTITY), fm.unpack_z(tone.z_words[0]), column_mod, 300, 31)
        assert candidates == same


def test_perm_that_is_not_a_permutation():
    r = r_word(256, perm=[1, 1, 2, 3])
    assert not fm.r_word_perm_ok(r)
    llr, _ = detect(r, LADDER_Z, 0x55, 512, 14)
    assert llr_map(llr) == {
        9: 1, 10: 14, 11: 14,
        16: 2, 17: 2, 18: 14, 19: 14,
        24: 14, 25: 3, 26: 14, 27: 13,
    }
    llr, _ = detect(r_word(256, perm=[0, 0, 0, 0]), LADDER_Z, 0x55, 512, 14)
    assert llr_map(llr) == {1: 1, 2: 14, 3: 14}
    assert fm.r_word_perm_ok(r_word(256, perm=[3, 0, 2, 1]))


# padding

def test_padded_tone_has_zero_llrs():
    r = r_word(256, entries={(i, 8): 256 for i in range(1, 8)})
    llr, candidates = detect(r, LADDER_Z, 0x00, 1000, 31, pad=True)
    assert llr == 0
    assert candidates == detect(r, LADDER_Z, 0x00, 1000, 31)[1]


# vectorized model

def random_jobs(rng, count):
    jobs = []
    for _ in range(count):
        mod = int(rng.integers(0, 256))
        kind = rng.choice(["channel", "structured", "wild", "extreme"])
        if kind == "channel":
            tone = channel.channel_tone(rng, mod, float(rng.uniform(0, 30)))
        else:
            perm = [int(p) for p in rng.integers(0, 4, 4)] if rng.random() < 0.3 else None
            tone = channel.random_r_tone(rng, mod, str(kind), perm=perm)
        cfg = fm.Config(mod, int(rng.integers(0, 1024)), int(rng.integers(0, 32)))
        jobs.append((tone.r_word, tone.z_words[0], cfg, bool(rng.random() < 0.05)))
    return jobs


def test_vectorized_matches_reference():
    jobs = random_jobs(np.random.default_rng(11), 600)
    assert fm.detect_tones(jobs) == fm.detect_tones_reference(jobs)


# framing

def hand_tiles(rng, lengths, perm=IDENTITY):
    tiles = []
    for length in lengths:
        tiles.append([channel.random_r_tone(rng, 0xFF, "structured", perm=perm) for _ in range(length)])
    return tiles


def beats_of(tones, tlast=True, odd=()):
    beats = []
    for number, tone in enumerate(tones):
        beats.append((tone.r_word & fm.MASK256, number in odd))
        beats.append((tone.r_word >> 256, tlast and number == len(tones) - 1))
    return beats


def vectors_of(tones, symbol, count=None, extra=()):
    words = [tone.z_words[symbol] for tone in tones][:count] + list(extra)
    return [(word, number == len(words) - 1) for number, word in enumerate(words)]


def expected_words(tones, cfg, symbol):
    jobs = [(tone.r_word, tone.z_words[symbol], cfg, False) for tone in tones]
    words, _ = fm.detect_tones_reference(jobs)
    return [(word, number == len(words) - 1) for number, word in enumerate(words)]


CFG = fm.Config(0xFF, 96, 31)


def test_top_clean_tiles():
    rng = np.random.default_rng(20)
    first, second = hand_tiles(rng, [5, 3])
    rld = beats_of(first) + beats_of(second)
    rxv = vectors_of(first, 0) + vectors_of(first, 1) + vectors_of(second, 0) + vectors_of(second, 1)
    other = fm.Config(0x55, 500, 9)
    llr, err = fm.top_model(rld, rxv, [CFG, other], num_engines=1)
    assert err == 0
    assert llr == (expected_words(first, CFG, 0) + expected_words(first, CFG, 1)
                   + expected_words(second, other, 0) + expected_words(second, other, 1))


def test_top_tlast_on_beat_zero_is_ignored():
    rng = np.random.default_rng(21)
    first, second = hand_tiles(rng, [5, 2])
    rld = beats_of(first, odd=(1, 4)) + beats_of(second)
    rxv = sum((vectors_of(tiles, s) for tiles in (first, second) for s in (0, 1)), [])
    llr, err = fm.top_model(rld, rxv, [CFG, CFG], num_engines=1)
    assert err == fm.ERR_RLD_TLAST_ODD
    assert len(llr) == 14
    assert llr[:5] == expected_words(first, CFG, 0)


def test_top_long_r_tile_is_closed_at_the_limit():
    rng = np.random.default_rng(22)
    (tones,) = hand_tiles(rng, [67])
    rld = beats_of(tones)
    tiles, err, open_beats = fm.frame_r(rld, num_engines=1)
    assert [len(tile) for tile in tiles] == [64, 3] and err == fm.ERR_RLD_LONG and open_beats == 0
    first, second = tones[:64], tones[64:]
    rxv = sum((vectors_of(tiles, s) for tiles in (first, second) for s in (0, 1)), [])
    llr, err = fm.top_model(rld, rxv, [CFG, CFG], num_engines=1)
    assert err == fm.ERR_RLD_LONG
    assert llr[-3:] == expected_words(second, CFG, 1)
    tiles, err, _ = fm.frame_r(rld, num_engines=2)
    assert [len(tile) for tile in tiles] == [67] and err == 0


def test_top_short_symbol_is_padded():
    rng = np.random.default_rng(23)
    first, second = hand_tiles(rng, [6, 4])
    rxv = (vectors_of(first, 0, count=2) + vectors_of(first, 1)
           + vectors_of(second, 0) + vectors_of(second, 1))
    llr, err = fm.top_model(beats_of(first) + beats_of(second), rxv, [CFG, CFG], num_engines=1)
    assert err == fm.ERR_RXV_SHORT
    sent = [(word, False) for word, _ in expected_words(first[:2], CFG, 0)]
    assert llr[:6] == sent + [(0, False), (0, False), (0, False), (0, True)]
    assert llr[6:] == (expected_words(first, CFG, 1) + expected_words(second, CFG, 0)
                       + expected_words(second, CFG, 1))
    symbols, _, _ = fm.frame_rxv(rxv, [6, 4])
    assert [pad for _, pad in symbols[0]] == [False, False, True, True, True, True]
    assert [z for z, _ in symbols[0][2:]] == [0] * 4


def test_top_long_symbol_drops_to_its_tlast():
    rng = np.random.default_rng(24)
    first, second = hand_tiles(rng, [3, 4])
    extra = [tone.z_words[0] for tone in second]
    rxv = (vectors_of(first, 0, extra=extra) + vectors_of(first, 1)
           + vectors_of(second, 0) + vectors_of(second, 1, extra=extra[:1]))
    llr, err = fm.top_model(beats_of(first) + beats_of(second), rxv, [CFG, CFG], num_engines=1)
    assert err == fm.ERR_RXV_LONG
    assert llr == (expected_words(first, CFG, 0) + expected_words(first, CFG, 1)
                   + expected_words(second, CFG, 0) + expected_words(second, CFG, 1))


def test_top_perm_error_still_detects():
    rng = np.random.default_rng(25)
    (tones,) = hand_tiles(rng, [4])
    rows, _ = fm.unpack_r(tones[2].r_word)
    tones[2] = tones[2]._replace(r_word=fm.pack_r(rows, [2, 2, 1, 0]))
    rxv = vectors_of(tones, 0) + vectors_of(tones, 1)
    llr, err = fm.top_model(beats_of(tones), rxv, [CFG], num_engines=1)
    assert err == fm.ERR_PERM
    assert llr == expected_words(tones, CFG, 0) + expected_words(tones, CFG, 1)
    assert fm.unpack_llr(llr[2][0])[24:32] == [0] * 8


def test_top_rejects_unfinished_streams():
    rng = np.random.default_rng(26)
    (tones,) = hand_tiles(rng, [3])
    with pytest.raises(ValueError):
        fm.top_model(beats_of(tones, tlast=False), [], [CFG])
    with pytest.raises(ValueError):
        fm.top_model(beats_of(tones), vectors_of(tones, 0)[:-1], [CFG])
    with pytest.raises(ValueError):
        fm.top_model(beats_of(tones), vectors_of(tones, 0), [])


# engine level

def test_engine_commands_and_order():
    rng = np.random.default_rng(30)
    first, second = hand_tiles(rng, [3, 2])
    pads = [[(tone.z_words[0], False) for tone in first], [(tone.z_words[1], False) for tone in first[:2]] + [(0, True)]]
    tiles = [
        ([tone.r_word for tone in first], CFG, pads),
        ([], fm.Config(0x55, 3, 4), [[], []]),
        ([tone.r_word for tone in second], fm.Config(0x00, 1023, 0x1F),
         [[(tone.z_words[s], False) for tone in second] for s in (0, 1)]),
    ]
    case = fm.engine_model(tiles)
    assert [op for op, _ in case.rld] == [0] * 6 + [1, 1] + [0] * 4 + [1]
    assert case.rld[0][1] | case.rld[1][1] << 256 == first[0].r_word
    assert case.rld[6][1] == 0xFF | 96 << 8 | 31 << 18
    assert case.rld[7][1] == 0x55 | 3 << 8 | 4 << 18
    assert case.rld[12][1] == 0x00 | 1023 << 8 | 31 << 18
    assert len(case.rxv) == len(case.llr) == 10 and len(case.cand) == 160
    assert case.rxv[5] == (0, True) and case.llr[5] == 0
    assert case.llr[:5] == [word for word, _ in expected_words(first, CFG, 0)] + [
        word for word, _ in expected_words(first, CFG, 1)][:2]
    _, candidates = fm.detect_tone(second[1].r_word, second[1].z_words[1], 0x00, 1023, 31)
    assert case.cand[-16:] == candidates


def test_deal_and_engines_make_the_top_output():
    rng = np.random.default_rng(31)
    engines = 3
    lengths = [7, 1, 192, 4]
    tiles = hand_tiles(rng, lengths)
    cfgs = [fm.Config(0xFF, 96, 31), fm.Config(0x1B, 50, 20), fm.Config(0xAA, 200, 31), fm.Config(0x00, 9, 7)]
    rld = sum((beats_of(tones) for tones in tiles), [])
    rxv = []
    for tones in tiles:
        rxv += vectors_of(tones, 0) + vectors_of(tones, 1, count=max(1, len(tones) - 2))
    top, err = fm.top_model(rld, rxv, cfgs, num_engines=engines)
    assert err == fm.ERR_RXV_SHORT

    engine_tiles = [[] for _ in range(engines)]
    for tones, cfg in zip(tiles, cfgs):
        symbols = []
        for s in (0, 1):
            sent = len(tones) if s == 0 else max(1, len(tones) - 2)
            symbols.append([(tone.z_words[s], False) for tone in tones[:sent]] + [(0, True)] * (len(tones) - sent))
        for engine, (r_words, parts) in enumerate(fm.deal([tone.r_word for tone in tones], symbols, engines)):
            engine_tiles[engine].append((r_words, cfg, parts))
    outputs = [iter(fm.engine_model(tiles_of).llr) for tiles_of in engine_tiles]
    merged = []
    for length in lengths:
        for _ in range(2):
            merged += [(next(outputs[tone % engines]), tone == length - 1) for tone in range(length)]
    assert merged == top


# channel

def test_sorted_qr():
    rng = np.random.default_rng(40)
    for _ in range(50):
        h = channel.rayleigh(rng)
        sigma = 0.1
        order = channel.fsd_order(h, sigma)
        q1, r = channel.sorted_qr(h, sigma, order)
        assert sorted(order) == IDENTITY
        assert np.allclose(q1 @ r, h[:, order])
        assert np.allclose(np.tril(r, -1), 0)
        assert np.all(r.diagonal().real > 0) and np.allclose(r.diagonal().imag, 0)
        # the stream detected first has the largest mmse error of all
        error = np.linalg.inv(h.conj().T @ h + sigma * sigma * np.eye(4)).diagonal().real
        assert order[3] == int(np.argmax(error))
        assert np.isclose(1 / r[3, 3].real ** 2, error[order[3]])


def test_channel_tone_fits_and_has_the_complex_structure():
    rng = np.random.default_rng(41)
    for mod in (0x00, 0x55, 0xAA, 0xFF, 0xE4):
        for _ in range(20):
            tone = channel.channel_tone(rng, mod, 20.0)
            rows, perm = fm.unpack_r(tone.r_word)
            assert perm == tone.perm and fm.perm_is_permutation(perm)
            values = np.array(rows)
            assert np.abs(values).max() <= channel.R_TARGET + 1
            for c in range(4):
                assert rows[2 * c][2 * c] > 0
                assert rows[2 * c][2 * c] == rows[2 * c + 1][2 * c + 1]
                assert rows[2 * c][2 * c + 1] == 0
                for d in range(c + 1, 4):
                    assert rows[2 * c][2 * d] == rows[2 * c + 1][2 * d + 1]
                    assert rows[2 * c][2 * d + 1] == -rows[2 * c + 1][2 * d]
            for word in tone.z_words:
                assert max(abs(value) for value in fm.unpack_z(word)) <= 32767


def test_channel_tone_is_detected_at_high_snr():
    rng = np.random.default_rng(42)
    right = 0
    for _ in range(50):
        tone = channel.channel_tone(rng, 0x55, 40.0)
        _, candidates = fm.detect_tone(tone.r_word, tone.z_words[0], 0x55, 100, 31)
        best = min(range(16), key=lambda n: (candidates[n][0], n))
        sent = tone.sent[0][tone.perm]
        expected = [int(v) for point in sent for v in (point.real, point.imag)]
        right += candidates[best][1] == expected
    assert right >= 48


# committed cases

CASES = pathlib.Path(__file__).resolve().parent / "cases"
TOP_CASES = ["workload", "short_tiles", "framing", "cfg_change", "modulations", "clamp", "ring", "reset"]
ENGINE_CASES = ["engine_basic", "engine_backtoback"]


def read_hex(path, digits):
    lines = path.read_text().split()
    assert all(len(line) == digits for line in lines)
    values = [int(line, 16) for line in lines]
    assert values[-1] == 1 << (4 * digits - 1)
    assert all(value >> (4 * digits - 1) == 0 for value in values[:-1])
    return values[:-1]


def split(values, flag_bit):
    return [(value & ((1 << flag_bit) - 1), value >> flag_bit & 1) for value in values]


@pytest.mark.parametrize("name", TOP_CASES)
def test_top_case_matches_the_model(name):
    folder = CASES / name
    if not folder.is_dir():
        pytest.fail(f"case folder {folder} is missing")
    rld = split(read_hex(folder / "rld.hex", 65), 256)
    rxv = split(read_hex(folder / "rxv.hex", 33), 128)
    cfgs = [fm.Config.from_registers(value >> 32, value & 0xFFFFFFFF) for value in read_hex(folder / "cfg.hex", 17)]
    (err,) = read_hex(folder / "err.hex", 9)
    detector = fm.detect_tones_reference if name == "reset" else fm.detect_tones
    assert fm.top_model(rld, rxv, cfgs, fm.NUM_ENGINES, detector) == (split(read_hex(folder / "llr.hex", 49), 192), err)
    assert len(fm.frame_r(rld)[0]) == len(cfgs)


@pytest.mark.parametrize("name", ENGINE_CASES)
def test_engine_case_matches_the_model(name):
    folder = CASES / name
    if not folder.is_dir():
        pytest.fail(f"case folder {folder} is missing")
    tiles = []
    beats = []
    vectors = iter(split(read_hex(folder / "eng_rxv.hex", 33), 128))
    for value in read_hex(folder / "eng_rld.hex", 65):
        op, data = value >> 256, value & fm.MASK256
        if op == fm.ENG_OP_BEAT:
            beats.append(data)
            continue
        assert op == fm.ENG_OP_TILE_END
        cfg = fm.Config(data & 0xFF, (data >> 8) & 0x3FF, (data >> 18) & 0x1F)
        r_words = [low | high << 256 for low, high in zip(beats[0::2], beats[1::2])]
        symbols = [[next(vectors) for _ in r_words] for _ in range(2)]
        tiles.append((r_words, cfg, symbols))
        beats = []
    assert not beats and next(vectors, None) is None
    detector = fm.detect_tones_reference if name == "engine_basic" else fm.detect_tones
    case = fm.engine_model(tiles, detector)
    assert case.llr == read_hex(folder / "eng_llr.hex", 49)
    assert [metric << 40 | fm.pack_levels(levels) for metric, levels in case.cand] == read_hex(
        folder / "eng_cand.hex", 17)


# slicer clamp in the clamp case

def case_jobs(folder):
    rld = split(read_hex(folder / "rld.hex", 65), 256)
    rxv = split(read_hex(folder / "rxv.hex", 33), 128)
    cfgs = [fm.Config.from_registers(value >> 32, value & 0xFFFFFFFF) for value in read_hex(folder / "cfg.hex", 17)]
    tiles, _, _ = fm.frame_r(rld)
    symbols, _, _ = fm.frame_rxv(rxv, [len(tile) for tile in tiles])
    jobs = []
    for number, symbol in enumerate(symbols):
        for r, (z, pad) in zip(tiles[number // 2], symbol):
            jobs.append((r, z, cfgs[number // 2], pad))
    return jobs


@pytest.fixture(scope="module")
def clamp_jobs():
    folder = CASES / "clamp"
    if not folder.is_dir():
        pytest.fail(f"case folder {folder} is missing")
    return case_jobs(folder)


def test_clamp_case_vectorized_matches_reference(clamp_jobs):
    assert fm.detect_tones(clamp_jobs) == fm.detect_tones_reference(clamp_jobs)


def test_clamp_case_reaches_both_ends(clamp_jobs):
    reached = set()
    for r, z_word, cfg, pad in clamp_jobs:
        rows, perm = fm.unpack_r(r)
        z = fm.unpack_z(z_word)
        _, candidates = fm.detect_tone(r, z_word, cfg.mod, cfg.scale, cfg.clip, pad)
        for _, levels in candidates:
            for i in range(7):
                q = ((cfg.mod >> (2 * perm[i // 2])) & 3) + 1
                half = 1 << (q - 1)
                b = z[i] - sum(rows[i][j] * levels[j] for j in range(i + 1, 8))
                k = sum(1 for m in range(-7, 8) if b >= 2 * m * rows[i][i]) - 8
                assert levels[i] == 2 * max(-half, min(half - 1, k)) + 1

                # 256-QAM has no count beyond its levels, so its ends are k = -8 and 7
                if k <= max(-half - 1, -8):
                    reached.add((q, i + 1, "low"))
                if k >= min(half, 7):
                    reached.add((q, i + 1, "high"))
    missing = [f"q {q} layer {layer} {end}" for q in range(1, 5) for layer in range(1, 8)
               for end in ("low", "high") if (q, layer, end) not in reached]
    assert not missing
