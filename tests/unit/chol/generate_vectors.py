#!/usr/bin/env python3
"""Writes covariance entries, estimate entries and the expected weight entries for the unit testbench."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import pucch_model as model  # noqa: E402

OFF_ORDER = [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]


def field(value, bits):
    return value & ((1 << bits) - 1)


def covariance_words(mantissa, exponent):
    diagonal = [mantissa[("d", i)] for i in range(4)]
    off = [mantissa[("o", i, k)] for i, k in OFF_ORDER]
    parts = [
        diagonal,
        [off[0][0], off[0][1], off[1][0], off[1][1]],
        [off[3][0], off[3][1], off[2][0], off[2][1]],
        [off[4][0], off[4][1], off[5][0], off[5][1]],
    ]
    words = []
    for values in parts:
        words.append(sum(field(v, 15) << (15 * n) for n, v in enumerate(values)))
    words[0] |= (exponent & 15) << 60
    words[1] |= (exponent >> 4) << 60
    return words


def estimate_word(sums, four_pairs, registers, filler):
    word = 0
    for i in range(4):
        word |= field(sums[i][0], 20) << (40 * i)
        word |= field(sums[i][1], 20) << (40 * i + 20)
    word |= four_pairs << 160
    word |= registers[0] << 161
    word |= registers[1] << 165
    word |= registers[2] << 177
    word |= filler << 182
    return word


def weight_word(weights, combine_shift):
    """the entry the engine writes: weights and sigma, and zeros in bits 255:128"""
    word = 0
    for i in range(4):
        word |= field(weights[i][0], 15) << (30 * i)
        word |= field(weights[i][1], 15) << (30 * i + 15)
    word |= field(combine_shift, 8) << 120
    return word


def random_vector(rng, bits):
    high = (1 << (bits - 1)) - 1
    return [(rng.randint(-high - 1, high), rng.randint(-high - 1, high)) for _ in range(4)]


def realistic_covariance(rng, kind, pairs):
    """exact R of 'pairs' difference vectors, normalized as channel estimation stores it"""
    vectors = []
    scale = rng.choice([1, 3, 30, 300, 3000, 30000, 131071])
    direction = [(rng.randint(-1000, 1000), rng.randint(-1000, 1000)) for _ in range(4)]
    for _ in range(pairs):
        if kind == "interferer":
            symbol = (rng.randint(-100, 100), rng.randint(-100, 100))
            noise = max(1, scale // 1000)
            vector = []
            for i in range(4):
                part = model.cmul(direction[i], symbol)
                vector.append((part[0] * scale // 100000 + rng.randint(-noise, noise),
                               part[1] * scale // 100000 + rng.randint(-noise, noise)))
        elif kind == "rank":
            symbol = (rng.randint(-1000, 1000), rng.randint(-1000, 1000))
            vector = [model.cmul(direction[i], symbol) for i in range(4)]
            vector = [(v[0] * scale // 1000000, v[1] * scale // 1000000) for v in vector]
        else:
            vector = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)]
        vectors.append([(max(-131072, min(131071, re)), max(-131072, min(131071, im))) for re, im in vector])
    return model.normalize_covariance(model.outer_sum(vectors))


def arbitrary_covariance(rng, extreme):
    mantissa = {}
    for i in range(4):
        mantissa[("d", i)] = rng.choice([-16384, 16383, 0, 1]) if extreme else rng.randint(-16384, 16383)
    for i in range(4):
        for k in range(i):
            if extreme:
                mantissa[("o", i, k)] = (rng.choice([-16384, 16383]), rng.choice([-16384, 16383]))
            else:
                mantissa[("o", i, k)] = (rng.randint(-16384, 16383), rng.randint(-16384, 16383))
    return mantissa, rng.randint(0, 31)


def loading_edge(rng):
    """a trace at, or one away from, the point where the shifted trace passes the floor"""
    shift = rng.randint(0, 3)
    floor = rng.choice([0, 4095, rng.randint(0, 4095)])
    trace = max(0, ((floor + 1) << shift) + rng.choice([-1, 0, 0, 1]))
    mantissa = {("d", i): trace // 4 + (1 if i < trace % 4 else 0) for i in range(4)}
    for i in range(4):
        for k in range(i):
            mantissa[("o", i, k)] = (rng.randint(-64, 64), rng.randint(-64, 64))
    return mantissa, rng.randint(0, 31), shift, floor


def problem(rng, index):
    four_pairs = rng.randint(0, 1)
    pairs = 4 if four_pairs else 2
    registers = [rng.randint(0, 15), rng.randint(0, 4095), rng.randint(0, 31)]
    sums = random_vector(rng, 20 if four_pairs else 19)
    kind = ["random", "interferer", "rank", "zero", "arbitrary", "extreme", "corner", "loading"][index % 8]
    if kind == "zero":
        mantissa, exponent = model.normalize_covariance(model.outer_sum([[(0, 0)] * 4]))
        exponent = rng.randint(0, 31)
    elif kind == "arbitrary":
        mantissa, exponent = arbitrary_covariance(rng, False)
    elif kind == "extreme":
        mantissa, exponent = arbitrary_covariance(rng, True)
        sums = [(rng.choice([-(1 << 19), (1 << 19) - 1, 0]), rng.choice([-(1 << 19), (1 << 19) - 1, 0])) for _ in range(4)]
    elif kind == "corner":
        mantissa, exponent = realistic_covariance(rng, rng.choice(["random", "interferer", "rank"]), pairs)
        registers = [rng.choice([0, 15]), rng.choice([0, 4095]), rng.choice([0, 15, 16, 31])]
        exponent = rng.choice([0, exponent, 31])
    elif kind == "loading":
        mantissa, exponent, registers[0], registers[1] = loading_edge(rng)
    else:
        mantissa, exponent = realistic_covariance(rng, kind, pairs)
    filler = rng.getrandbits(74)
    _, weights, combine_shift = model.solve_weights(
        mantissa, exponent, sums, 2 * pairs, pairs, {0: registers[0], 1: registers[1], 2: registers[2]})
    return (covariance_words(mantissa, exponent), estimate_word(sums, four_pairs, registers, filler),
            weight_word(weights, combine_shift))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=1400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.folder.mkdir(parents=True, exist_ok=True)
    with open(args.folder / "covariance.hex", "w") as cov, open(args.folder / "estimate.hex", "w") as est, \
            open(args.folder / "expected.hex", "w") as expected:
        for index in range(args.count):
            words, estimate, weights = problem(rng, index)
            for word in words:
                cov.write(f"{word:016x}\n")
            est.write(f"{estimate:064x}\n")
            expected.write(f"{weights:064x}\n")
    (args.folder / "count.txt").write_text(f"{args.count}\n")


if __name__ == "__main__":
    main()
