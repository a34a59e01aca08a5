#!/usr/bin/env python3
"""Writes chest unit test vectors: the DMRS REs of random allocations and, in PRB-hop number
order, the expected covariance and estimate entries. A separate set drives the normalizer alone
near its saturation limits, which covariance values never reach."""

import argparse
import pathlib
import random
import sys

here = pathlib.Path(__file__).resolve()
sys.path.insert(0, str(here.parents[3] / "model"))
sys.path.insert(0, str(here.parents[1] / "seqgen"))
import pucch_model as model  # noqa: E402
from vectors import state  # noqa: E402


def field(value, bits):
    return value & ((1 << bits) - 1)


def saturate20(value):
    return model.saturate(value, 20)


def sample_value(rng, scale):
    if scale == "extreme":
        return rng.choice([-32768, 32767, -32768, rng.randrange(-32768, 32768)])
    limit = {"tiny": 2, "small": 40, "medium": 3000, "full": 32767}[scale]
    return rng.randint(-limit, limit)


def allocation(rng, shape):
    n_prb, n_symb, hopping = shape
    desc = model.Descriptor(
        tag=0, n_prb=n_prb, n_symb=n_symb, hopping=hopping,
        first_symbol=rng.randrange(14 - n_symb + 1), slot=rng.randrange(160),
        start_crb=rng.randrange(275 - n_prb + 1), second_crb=rng.randrange(275 - n_prb + 1),
        k=3, scrambling_id=0, rnti=0, dmrs_id=rng.randrange(1 << 16))
    registers = (rng.randrange(16), rng.randrange(1 << 12), rng.randrange(32))
    scale = rng.choice(["tiny", "small", "medium", "full", "full", "extreme"])
    symbols = [[[(sample_value(rng, scale), sample_value(rng, scale)) for _ in range(4)]
                for _ in range(12 * n_prb)] for _ in range(n_symb)]
    return desc, registers, symbols


def expected_entries(desc, registers, symbols):
    """Covariance words and estimate word of each PRB-hop, in number order."""
    n_prb = desc.n_prb
    partial = {}
    sums = {}
    order = []
    for l in range(desc.n_symb):
        hop = l if desc.hopping else 0
        crb = desc.second_crb if (desc.hopping and l == 1) else desc.start_crb
        c_init = model.dmrs_c_init(desc.slot, desc.first_symbol + l, desc.dmrs_id)
        bits = model.gold_bits(c_init, 8 * crb, 8 * n_prb)
        for p in range(n_prb):
            ls = []
            for t in range(4):
                q = 4 * p + t
                sample = symbols[l][12 * p + 3 * t + 1]
                ls.append([model.pilot_estimate(sample[i], bits[2 * q], bits[2 * q + 1]) for i in range(4)])
            differences = [[model.csub(ls[0][i], ls[1][i]) for i in range(4)],
                           [model.csub(ls[2][i], ls[3][i]) for i in range(4)]]
            exact = model.outer_sum(differences)
            new_sums = [(sum(ls[t][i][0] for t in range(4)), sum(ls[t][i][1] for t in range(4))) for i in range(4)]
            key = (p, hop)
            if key in partial:
                exact = model.add_covariance(model.expand_covariance(*partial[key]), exact)
                new_sums = [(saturate20(a[0] + b[0]), saturate20(a[1] + b[1])) for a, b in zip(sums[key], new_sums)]
            else:
                order.append(key)
            partial[key] = model.normalize_covariance(exact)
            sums[key] = new_sums
    entries = []
    q_flag = int(desc.n_symb == 2 and not desc.hopping)
    for key in order:
        mantissa, exponent = partial[key]
        words = [0, 0, 0, 0]
        parts = [mantissa[("d", i)] for i in range(4)]
        for i, k in ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)):
            parts += list(mantissa[("o", i, k)])
        for n, value in enumerate(parts):
            words[n // 4] |= field(value, 15) << (15 * (n % 4))
        words[0] |= (exponent & 15) << 60
        words[1] |= (exponent >> 4) << 60
        estimate = 0
        for i, (re, im) in enumerate(sums[key]):
            estimate |= field(re, 20) << (40 * i) | field(im, 20) << (40 * i + 20)
        estimate |= q_flag << 160 | registers[0] << 161 | registers[1] << 165 | registers[2] << 177
        entries.append((words, estimate))
    return entries


def normalizations(rng, count):
    """(value, exponent, mantissa) with values around the limits of sat_15 and of the shifter."""
    cases = []
    for index in range(count):
        exponent = index % 29
        kind = rng.randrange(4)
        if kind == 0:
            value = rng.randrange(-(1 << 40), 1 << 40)
        elif kind == 1:
            value = rng.randrange(-(1 << 40), 1 << 40) >> rng.randrange(41)
        else:
            edge = 1 << (exponent + rng.choice([13, 14, 15]))
            value = rng.choice([edge, -edge]) + rng.randrange(-3, 4) * (1 << max(exponent - 1, 0))
            value += rng.randrange(-2, 3)
        value = max(min(value, (1 << 40) - 1), -(1 << 40))
        cases.append((value, exponent, model.saturate(model.round_shift(value, exponent), 15)))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--count", type=int, default=160)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    shapes = [(n, s, h) for n in range(1, 17) for s in (1, 2) for h in ((0, 1) if s == 2 else (0,))]
    pilots = []
    entries = []
    for index in range(args.count):
        shape = shapes[index % len(shapes)] if index < 2 * len(shapes) else rng.choice(shapes)
        desc, registers, symbols = allocation(rng, shape)
        dmrs_states = []
        for l in range(2):
            crb = desc.second_crb if (desc.hopping and l == 1) else desc.start_crb
            dmrs_states.append(state(model.dmrs_c_init(desc.slot, desc.first_symbol + l, desc.dmrs_id), 8 * crb))
        for l in range(desc.n_symb):
            for p in range(desc.n_prb):
                for t in range(4):
                    word = 0
                    for i, (re, im) in enumerate(symbols[l][12 * p + 3 * t + 1]):
                        word |= (field(re, 16) | field(im, 16) << 16) << (32 * i)
                    word |= p << 128 | t << 132 | l << 134 | int(p == 0 and t == 0) << 135
                    word |= (index % 16) << 136 | field(desc.n_prb, 5) << 140 | (desc.n_symb - 1) << 145
                    word |= desc.hopping << 146 | registers[0] << 147 | registers[1] << 151 | registers[2] << 163
                    word |= dmrs_states[0] << 168 | dmrs_states[1] << 230
                    word |= int(l == 0 and p == 0 and t == 0) << 292
                    pilots.append(word)
        entries += expected_entries(desc, registers, symbols)
    checks = normalizations(rng, 20000)
    if args.corrupt:
        words, estimate = entries[len(entries) // 2]
        entries[len(entries) // 2] = (words, estimate ^ (1 << 7))
        value, exponent, mantissa = checks[len(checks) // 2]
        checks[len(checks) // 2] = (value, exponent, mantissa ^ 1)
    folder = pathlib.Path(args.folder)
    (folder / "pilots.hex").write_text("".join(f"{w:076x}\n" for w in pilots))
    lines = []
    for words, estimate in entries:
        value = sum(w << (64 * n) for n, w in enumerate(words)) | estimate << 256
        lines.append(f"{value:128x}\n".replace(" ", "0"))
    (folder / "entries.hex").write_text("".join(lines))
    (folder / "normalize.hex").write_text(
        "".join(f"{field(m, 15) << 46 | e << 41 | field(v, 41):016x}\n" for v, e, m in checks))
    (folder / "counts.txt").write_text(f"{len(pilots)} {len(entries)} {len(checks)}\n")


if __name__ == "__main__":
    main()
