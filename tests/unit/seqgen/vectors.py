#!/usr/bin/env python3
"""Writes seqgen unit test vectors: one line per request, fields and the four expected states."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import pucch_model as model  # noqa: E402

LENGTH = 31


def registers_at(c_init, n):
    """x1 and x2 as 31-bit states whose bit i is x(n + i)."""
    total = n + 2 * LENGTH
    x1 = [1] + [0] * (LENGTH - 1)
    x2 = [(c_init >> i) & 1 for i in range(LENGTH)]
    for k in range(total):
        x1.append(x1[k + 3] ^ x1[k])
        x2.append(x2[k + 3] ^ x2[k + 2] ^ x2[k + 1] ^ x2[k])
    pack = lambda bits: sum(bit << i for i, bit in enumerate(bits[n:n + LENGTH]))
    return pack(x1), pack(x2)


def state(c_init, start):
    """62-bit {x2, x1} at n = 1600 + start, checked against the model's sequence."""
    x1, x2 = registers_at(c_init, model.GOLD_OFFSET + start)
    a, b = x1, x2
    bits = []
    for _ in range(80):
        bits.append((a ^ b) & 1)
        a = (a >> 1) | ((((a >> 3) ^ a) & 1) << 30)
        b = (b >> 1) | ((((b >> 3) ^ (b >> 2) ^ (b >> 1) ^ b) & 1) << 30)
    assert bits == model.gold_bits(c_init, start, 80)
    return (x2 << LENGTH) | x1


def request(rng, edge):
    fields = dict(
        slot=rng.randrange(160),
        first_symbol=rng.randrange(14),
        two_symbols=rng.randrange(2),
        hopping=rng.randrange(2),
        start_crb=rng.randrange(275),
        second_crb=rng.randrange(275),
        prb_count=rng.randrange(1, 17),
        dmrs_id=rng.randrange(1 << 16),
        rnti=rng.randrange(1 << 16),
        scrambling_id=rng.randrange(1 << 10),
    )
    if edge % 4 == 1:
        fields.update(start_crb=274, second_crb=274, slot=159, prb_count=16)
    if edge % 4 == 2:
        fields.update(dmrs_id=0xFFFF, rnti=0xFFFF, scrambling_id=1023, start_crb=0, second_crb=0)
    if edge % 4 == 3:
        fields.update(start_crb=rng.randrange(512), second_crb=rng.randrange(512), slot=rng.randrange(256),
                      first_symbol=rng.randrange(16))
    return fields


def expected(f):
    dmrs_crb1 = f["second_crb"] if f["hopping"] else f["start_crb"]
    dmrs0 = model.dmrs_c_init(f["slot"], f["first_symbol"], f["dmrs_id"])
    dmrs1 = model.dmrs_c_init(f["slot"], f["first_symbol"] + 1, f["dmrs_id"])
    scrambling = model.scrambling_c_init(f["rnti"], f["scrambling_id"])
    return [
        state(dmrs0, 8 * f["start_crb"]),
        state(dmrs1, 8 * dmrs_crb1),
        state(scrambling, 0),
        state(scrambling, 16 * f["prb_count"]),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = []
    for index in range(args.count):
        f = request(rng, index)
        if index < 14:
            f["first_symbol"] = index
        states = expected(f)
        if args.corrupt and index == args.count // 2:
            states[3] ^= 1 << 40
        word = (f["slot"] | f["first_symbol"] << 8 | f["two_symbols"] << 12 | f["hopping"] << 13
                | f["start_crb"] << 14 | f["second_crb"] << 23 | (f["prb_count"] & 31) << 32
                | f["dmrs_id"] << 37 | f["rnti"] << 53 | f["scrambling_id"] << 69)
        for k, value in enumerate(states):
            word |= value << (80 + 62 * k)
        lines.append(f"{word:084x}")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
