#!/usr/bin/env python3
"""Writes combine unit test vectors: allocation records, their data REs, the weight entries of
their PRB-hops in number order, and the expected 32 soft values of each record."""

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


def sample_value(rng, scale):
    if scale == "extreme":
        return rng.choice([-32768, 32767, rng.randrange(-32768, 32768)])
    return rng.randint(-scale, scale)


def weight_value(rng, scale):
    return rng.choice([-16384, 16383, rng.randint(-scale, scale)]) if scale > 16000 else rng.randint(-scale, scale)


def soft_values(n_prb, n_symb, hopping, hops, data, c_init):
    """The model's combining: hops[(p, hop)] = (weights, sigma), data[k] = four (I, Q)."""
    scrambling = model.gold_bits(c_init, 0, 16 * n_prb * n_symb)
    soft = [0] * 32
    k = 0
    for l in range(n_symb):
        hop = l if hopping else 0
        for p in range(n_prb):
            weights, sigma = hops[(p, hop)]
            for _ in range(8):
                re = 0
                im = 0
                for i in range(4):
                    product = model.cmul_conj(data[k][i], weights[i])
                    re += product[0]
                    im += product[1]
                for b, value in enumerate((re, im)):
                    index = 2 * k + b
                    bit = model.saturate_symmetric(model.round_shift(value, sigma), 10)
                    if scrambling[index]:
                        bit = -bit
                    soft[index % 32] += bit
                k += 1
    return [model.saturate_symmetric(value, 12) for value in soft]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--count", type=int, default=240)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    shapes = [(n, s, h) for n in range(1, 17) for s in (1, 2) for h in ((0, 1) if s == 2 else (0,))]
    records = []
    data_words = []
    hop_words = []
    for index in range(args.count):
        tag = rng.randrange(255)
        k_bits = rng.randrange(3, 12)
        if index >= 48 and rng.randrange(8) == 0:
            status = rng.choice([model.REJECTED, model.NO_DESCRIPTOR, model.OVERFLOW])
            records.append(dict(tag=tag, status=status, k=k_bits, n_prb=1, n_symb=1, hopping=0, decoded=0,
                                start=0, c_init=0, values=[0] * 32))
            continue
        if index < 16:
            n_prb, n_symb, hopping = 16, 2, index % 2
        elif index < 16 + len(shapes):
            n_prb, n_symb, hopping = shapes[index - 16]
        else:
            n_prb, n_symb, hopping = rng.choice(shapes)
        status = rng.choice([model.OK] * 6 + [model.SHORT, model.LONG])
        sample_scale = rng.choice([3, 300, 32767, "extreme"])
        weight_scale = rng.choice([40, 2000, 16383])
        hops = {}
        for hop in range(n_symb if hopping else 1):
            for p in range(n_prb):
                weights = [(weight_value(rng, weight_scale), weight_value(rng, weight_scale)) for _ in range(4)]
                sigma = rng.choice([rng.randint(-128, 127), rng.randint(-12, 40), rng.randint(8, 22)])
                hops[(p, hop)] = (weights, sigma)
        count = 8 * n_prb * n_symb
        data = [[(sample_value(rng, sample_scale), sample_value(rng, sample_scale)) for _ in range(4)]
                for _ in range(count)]
        c_init = model.scrambling_c_init(rng.randrange(1 << 16), rng.randrange(1 << 10))
        # PRB-hops in number order
        for hop in range(n_symb if hopping else 1):
            for p in range(n_prb):
                weights, sigma = hops[(p, hop)]
                word = rng.getrandbits(128) << 128
                for i, (re, im) in enumerate(weights):
                    word |= field(re, 15) << (30 * i) | field(im, 15) << (30 * i + 15)
                word |= field(sigma, 8) << 120
                hop_words.append(word)
        start = len(data_words)
        for sample in data:
            word = 0
            for i, (re, im) in enumerate(sample):
                word |= (field(re, 16) | field(im, 16) << 16) << (32 * i)
            data_words.append(word)
        values = soft_values(n_prb, n_symb, hopping, hops, data, c_init)
        records.append(dict(tag=tag, status=status, k=k_bits, n_prb=n_prb, n_symb=n_symb, hopping=hopping,
                            decoded=1, start=start, c_init=c_init, values=values))
    if args.corrupt:
        decoded = [r for r in records if r["decoded"]]
        decoded[len(decoded) // 2]["values"][5] ^= 1
    lines = []
    for r in records:
        word = r["tag"] | r["status"] << 8 | r["k"] << 16 | field(r["n_prb"], 5) << 20
        word |= (r["n_symb"] - 1) << 25 | r["hopping"] << 26 | r["decoded"] << 27 | r["start"] << 28
        if r["decoded"]:
            word |= state(r["c_init"], 0) << 44 | state(r["c_init"], 16 * r["n_prb"]) << 106
        for n, value in enumerate(r["values"]):
            word |= field(value, 12) << (168 + 12 * n)
        lines.append(f"{word:138x}\n".replace(" ", "0"))
    folder = pathlib.Path(args.folder)
    (folder / "records.hex").write_text("".join(lines))
    (folder / "data.hex").write_text("".join(f"{w:032x}\n" for w in data_words))
    (folder / "hops.hex").write_text("".join(f"{w:064x}\n" for w in hop_words))
    (folder / "counts.txt").write_text(f"{len(records)} {len(data_words)} {len(hop_words)}\n")


if __name__ == "__main__":
    main()
