#!/usr/bin/env python3
import argparse
import pathlib
import sys
import time
import zlib
from typing import NamedTuple

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import channel  # noqa: E402
from model import fsd_model as fm  # noqa: E402

# snr of each modulation code, taken from the highest order in a tile
SNR_DB = {0: 6.0, 1: 12.0, 2: 18.0, 3: 24.0}

# one llr step for two nats of the max-log llr
LLR_STEP = 0.5

RANDOM_SCALE = 96


class Tile(NamedTuple):
    tones: list
    cfg: fm.Config
    rld_tlast: bool = True
    odd_tlast: tuple = ()
    symbol_ends: tuple = (None, None)
    extra: tuple = (0, 0)


# tone sources

def tile_snr(mod):
    return SNR_DB[max(channel.stream_codes(mod))]


def channel_tones(rng, count, mod, snr_db=None):
    snr_db = tile_snr(mod) if snr_db is None else snr_db
    return [channel.channel_tone(rng, mod, snr_db) for _ in range(count)]


def mixed_tones(rng, count, mod, random_share=0.125, kinds=("structured",)):
    tones = []
    for _ in range(count):
        if rng.random() < random_share:
            tones.append(channel.random_r_tone(rng, mod, str(rng.choice(kinds))))
        else:
            tones.append(channel.channel_tone(rng, mod, tile_snr(mod)))
    return tones


def auto_scale(tones, factor=1.0):
    """LLR scale from the median noise power of the tile's channel tones."""
    power = [tone.scale_g ** 2 * tone.sigma ** 2 for tone in tones if tone.sigma > 0]
    if not power:
        return RANDOM_SCALE
    scale = factor * LLR_STEP * (1 << 24) / float(np.median(power))
    return int(np.clip(np.rint(scale), 1, 1023))


def auto_tile(tones, mod, clip=31, factor=1.0, **options):
    return Tile(tones, fm.Config(mod, auto_scale(tones, factor), clip), **options)


# stream assembly

def r_stream(tiles):
    beats = []
    for tile in tiles:
        for number, tone in enumerate(tile.tones):
            last = number == len(tile.tones) - 1
            beats.append((tone.r_word & fm.MASK256, number in tile.odd_tlast))
            beats.append((tone.r_word >> 256, last and tile.rld_tlast))
    return beats


def rxv_stream(rng, tiles):
    vectors = []
    for tile in tiles:
        length = len(tile.tones)
        for symbol in range(2):
            sent = length if tile.symbol_ends[symbol] is None else tile.symbol_ends[symbol]
            words = [tone.z_words[symbol] for tone in tile.tones[:sent]]
            words += [int(fm.pack_z(rng.integers(-4000, 4000, fm.LAYERS))) for _ in range(tile.extra[symbol])]
            vectors += [(word, number == len(words) - 1) for number, word in enumerate(words)]
    return vectors


# files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_hex(path, values, digits):
    end = 1 << (4 * digits - 1)
    path.write_text(hex_lines(list(values) + [end], digits))


# statistics

def llr_stats(words, cfgs):
    values = []
    clipped = 0
    zero = 0
    for word, cfg in zip(words, cfgs):
        for s in range(4):
            for k in range(cfg.stream_bits(s)):
                value = fm.signed(word >> (6 * (8 * s + k)), 6)
                values.append(value)
                clipped += cfg.clip > 0 and abs(value) == cfg.clip
                zero += value == 0
    total = max(1, len(values))
    middle = total - clipped - zero
    return f"llr {100 * clipped / total:.0f}% at clip, {100 * zero / total:.0f}% zero, {100 * middle / total:.0f}% between"


# top-level cases

def top_case(rng, folder, tiles, num_engines, expected_err=None):
    rld = r_stream(tiles)
    rxv = rxv_stream(rng, tiles)
    framed, _, _ = fm.frame_r(rld, num_engines)
    cfgs = [tile.cfg for tile in tiles]
    if [len(tile) for tile in framed] != [len(tile.tones) for tile in tiles]:
        raise RuntimeError(f"{folder.name}: tiles framed as {[len(tile) for tile in framed]}")
    llr, err = fm.top_model(rld, rxv, cfgs, num_engines)
    if expected_err is not None and err != expected_err:
        raise RuntimeError(f"{folder.name}: ERR {err:#x}, planned {expected_err:#x}")

    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "rld.hex", [data | tlast << 256 for data, tlast in rld], 65)
    write_hex(folder / "rxv.hex", [data | tlast << 128 for data, tlast in rxv], 33)
    write_hex(folder / "llr.hex", [word | tlast << 192 for word, tlast in llr], 49)
    write_hex(folder / "cfg.hex", [cfg.cfg_mod << 32 | cfg.cfg_llr for cfg in cfgs], 17)
    write_hex(folder / "err.hex", [err], 9)

    word_cfgs = [tile.cfg for tile in tiles for _ in range(2 * len(tile.tones))]
    tones = sum(len(tile.tones) for tile in tiles)
    return f"{len(tiles)} tiles, {tones} tones, {len(llr)} llr words, ERR {err:#04x}, " + llr_stats(
        [word for word, _ in llr], word_cfgs)


def case_workload(rng, size):
    return [auto_tile(channel_tones(rng, size, 0xFF), 0xFF) for _ in range(4)]


def carrier_tiles(tones, size):
    lengths = [size] * (tones // size)
    if tones % size:
        lengths.append(tones % size)
    return lengths


def case_short_tiles(rng, size):
    plan = [(1, 0xFF), (5, 0x00), (36, 0x55), (300, 0xAA), (size - 1, 0xFF)]
    # lte 5, 10 and 20 MHz, then the last two tiles of nr 273 rb
    for tones, mod in ((300, 0xAA), (600, 0x55), (1200, 0xFF)):
        plan += [(length, mod) for length in carrier_tiles(tones, size)]
    plan += [(length, 0xFF) for length in carrier_tiles(3276, size)[-2:]]
    return [auto_tile(mixed_tones(rng, min(length, size), mod), mod) for length, mod in plan]


def case_framing(rng, size):
    mod = 0xAA

    def tones(count):
        return mixed_tones(rng, min(count, size), mod)

    scale = auto_scale(channel_tones(rng, 64, mod))
    cfg = fm.Config(mod, scale, 31)
    bad = tones(56)
    for number, perm in ((3, [1, 1, 2, 3]), (20, [0, 0, 0, 0]), (41, [3, 2, 3, 2])):
        rows, _ = fm.unpack_r(bad[number].r_word)
        bad[number] = bad[number]._replace(r_word=fm.pack_r(rows, perm), perm=perm)
    short = min(100, size)
    return [
        Tile(tones(64), cfg),
        Tile(tones(short), cfg, symbol_ends=(short - 37, None)),
        Tile(tones(40), cfg),
        Tile(tones(80), cfg, extra=(0, 7)),
        Tile(tones(40), cfg),
        Tile(tones(30), cfg, symbol_ends=(None, 1), extra=(1, 0)),
        Tile(tones(40), cfg),
        Tile(tones(size), cfg, rld_tlast=False),
        Tile(tones(24), cfg),
        Tile(tones(40), cfg),
        Tile(tones(48), cfg, odd_tlast=(10, 47)),
        Tile(tones(40), cfg),
        Tile(bad, cfg),
        Tile(tones(64), cfg),
    ]


def case_cfg_change(rng, size):
    plan = [
        (64, 0x00, 1.0, 31),
        (200, 0xFF, 0.5, 20),
        (17, 0x5A, 2.0, 7),
        (size, 0xE4, 1.0, 31),
        (100, 0x55, 4.0, 1),
        (33, 0x1B, 0.25, 15),
        (300, 0xAA, 1.5, 0),
        (8, 0x0F, None, 25),
        (128, 0xF0, 0.75, 31),
        (75, 0xC6, 0.0, 12),
        (250, 0x39, 1.0, 30),
        (64, 0xFF, 3.0, 5),
    ]
    tiles = []
    for length, mod, factor, clip in plan:
        tones = mixed_tones(rng, min(length, size), mod, kinds=("structured", "structured", "wild"))
        if factor is None:
            cfg = fm.Config(mod, 1023, clip)
        elif factor == 0.0:
            cfg = fm.Config(mod, 0, clip)
        else:
            cfg = fm.Config(mod, auto_scale(tones, factor), clip)
        tiles.append(Tile(tones, cfg))
    return tiles


def case_modulations(rng, size):
    mods = [0x00, 0x55, 0xAA, 0xFF, 0xE4, 0x1B, 0x4E, 0xB1, 0x5A, 0xA5, 0x0F, 0xCC]
    return [auto_tile(mixed_tones(rng, size // 4, mod), mod) for mod in mods]


# far tones for the slicer clamp

# The second symbol takes the other end of the field on the same layers, so
# that each picked layer is driven past both ends of the count.
def pushed_tone(rng, tone):
    picked = np.flatnonzero(rng.random(fm.LAYERS) < 0.75)
    signs = rng.choice([-1, 1], fm.LAYERS)
    words = []
    for symbol, word in enumerate(tone.z_words):
        z = fm.unpack_z(word)
        for layer in picked:
            z[layer] = 32767 if signs[layer] * (1 - 2 * symbol) > 0 else -32768
        words.append(fm.pack_z(z))
    return tone._replace(z_words=words)


def scaled_tone(rng, tone):
    factor = rng.uniform(4.0, 16.0)
    words = []
    for word in tone.z_words:
        z = np.rint(factor * np.array(fm.unpack_z(word)))
        words.append(fm.pack_z(np.clip(z, -32768, 32767).astype(np.int64)))
    return tone._replace(z_words=words)


def small_diagonal_tone(rng, mod):
    tone = channel.random_r_tone(rng, mod, "structured")
    rows, perm = fm.unpack_r(tone.r_word)
    for i in range(fm.LAYERS):
        rows[i][i] = int(rng.integers(1, 33))
    return tone._replace(r_word=fm.pack_r(rows, perm))


def case_clamp(rng):
    plan = [(24, 0x00), (32, 0x55), (40, 0xAA), (48, 0xFF), (32, 0xE4), (16, 0x1B)]
    tiles = []
    for length, mod in plan:
        tones = mixed_tones(rng, length, mod)
        for number in rng.permutation(length)[:length // 2]:
            kind = rng.integers(0, 3)
            if kind == 0:
                tones[number] = pushed_tone(rng, tones[number])
            elif kind == 1:
                tones[number] = scaled_tone(rng, tones[number])
            else:
                tones[number] = small_diagonal_tone(rng, mod)
        tiles.append(auto_tile(tones, mod))
    return tiles


def case_ring(rng, size, num_engines):
    mods = [0xFF, 0x00, 0x55, 0xAA, 0xE4, 0xFF, 0x1B]
    lengths = [k * num_engines + 1 for k in (0, 1, 2, 8, 16, 32, 63)]
    return [auto_tile(mixed_tones(rng, length, mod), mod) for length, mod in zip(lengths, mods) if length <= size]


def case_reset(rng, size):
    return [auto_tile(channel_tones(rng, 64, 0xFF), 0xFF) for _ in range(2)]


# engine cases

def engine_tile(tones, cfg, pads=((), ())):
    symbols = []
    for symbol in range(2):
        symbols.append([(0, True) if number in pads[symbol] else (tone.z_words[symbol], False)
                        for number, tone in enumerate(tones)])
    return [tone.r_word for tone in tones], cfg, symbols


def engine_case(folder, tiles):
    case = fm.engine_model(tiles)
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "eng_rld.hex", [op << 256 | data for op, data in case.rld], 65)
    write_hex(folder / "eng_rxv.hex", [z_word | pad << 128 for z_word, pad in case.rxv], 33)
    write_hex(folder / "eng_llr.hex", case.llr, 49)
    write_hex(folder / "eng_cand.hex", [metric << 40 | fm.pack_levels(levels) for metric, levels in case.cand], 17)

    best_last = 0
    for start in range(0, len(case.cand), fm.BRANCHES):
        metrics = [metric for metric, _ in case.cand[start:start + fm.BRANCHES]]
        best_last += metrics.index(min(metrics)) == fm.BRANCHES - 1
    cfgs = [fm.Config(*cfg) for r_words, cfg, _ in tiles for _ in range(2 * len(r_words))]
    return (f"{len(tiles)} tiles, {len(case.llr)} tones detected, branch 15 best in {best_last}, "
            f"{case.perm_errors} perm errors, " + llr_stats(case.llr, cfgs))


def random_tones(rng, count, mod, kinds=("structured",)):
    return [channel.random_r_tone(rng, mod, str(rng.choice(kinds))) for _ in range(count)]


def case_engine_basic(rng):
    half = mixed_tones(rng, 64, 0xFF, random_share=0.5)
    bad = random_tones(rng, 32, 0x1B, kinds=("structured", "extreme"))
    for number, perm in ((5, [2, 2, 0, 1]), (30, [3, 3, 3, 3])):
        rows, _ = fm.unpack_r(bad[number].r_word)
        bad[number] = bad[number]._replace(r_word=fm.pack_r(rows, perm), perm=perm)
    return [
        engine_tile(half, fm.Config(0xFF, auto_scale(half), 31)),
        engine_tile(channel_tones(rng, 1, 0x00), fm.Config(0x00, 7, 31)),
        engine_tile([], fm.Config(0x55, 300, 9)),
        engine_tile(mixed_tones(rng, 63, 0xE4, random_share=0.3), fm.Config(0xE4, 200, 31),
                    pads=((), range(58, 63))),
        engine_tile(mixed_tones(rng, 64, 0x5A, random_share=0.3), fm.Config(0x5A, 40, 24),
                    pads=(range(10, 64), ())),
        engine_tile(random_tones(rng, 17, 0xFF, kinds=("wild",)), fm.Config(0xFF, 1, 31)),
        engine_tile([], fm.Config(0xAA, 1023, 31)),
        engine_tile(bad, fm.Config(0x1B, RANDOM_SCALE, 31)),
        engine_tile(random_tones(rng, 64, 0xAA), fm.Config(0xAA, RANDOM_SCALE, 17)),
    ]


def case_engine_backtoback(rng):
    tiles = []
    for length, mod in ((64, 0xFF), (64, 0xFF), (0, 0xFF), (64, 0x0F), (1, 0xFF),
                        (63, 0xFF), (64, 0x00), (64, 0xFF), (64, 0x5A)):
        tones = mixed_tones(rng, length, mod, random_share=0.75, kinds=("structured", "structured", "wild"))
        scale = auto_scale(tones) if mod != 0xFF else RANDOM_SCALE
        tiles.append(engine_tile(tones, fm.Config(mod, scale, 31)))
    return tiles


# main

def seeded(name):
    return np.random.default_rng(zlib.crc32(name.encode()))


def main():
    parser = argparse.ArgumentParser(description="Make the test cases from the reference model.")
    parser.add_argument("--engines", type=int, default=fm.NUM_ENGINES, help="NUM_ENGINES of the top (default 6)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases", help="output folder")
    parser.add_argument("cases", nargs="*", help="cases to make (default all)")
    options = parser.parse_args()
    size = fm.ENGINE_TONES * options.engines

    top = {
        "workload": (lambda rng: case_workload(rng, size), 0),
        "short_tiles": (lambda rng: case_short_tiles(rng, size), 0),
        "framing": (lambda rng: case_framing(rng, size), 0x1F),
        "cfg_change": (lambda rng: case_cfg_change(rng, size), 0),
        "modulations": (lambda rng: case_modulations(rng, size), 0),
        "clamp": (case_clamp, 0),
        "ring": (lambda rng: case_ring(rng, size, options.engines), 0),
        "reset": (lambda rng: case_reset(rng, size), 0),
    }
    engine = {
        "engine_basic": case_engine_basic,
        "engine_backtoback": case_engine_backtoback,
    }
    chosen = options.cases or list(top) + list(engine)
    for name in chosen:
        if name not in top and name not in engine:
            parser.error(f"unknown case {name}")

    start = time.time()
    for name in chosen:
        began = time.time()
        rng = seeded(name)
        if name in top:
            make, expected_err = top[name]
            summary = top_case(rng, options.out / name, make(rng), options.engines, expected_err)
        else:
            summary = engine_case(options.out / name, engine[name](rng))
        print(f"{name}: {summary} ({time.time() - began:.1f} s)")
    print(f"done in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
