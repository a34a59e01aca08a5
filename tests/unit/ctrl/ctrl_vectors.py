#!/usr/bin/env python3
"""Stimulus and egress check for the control-path benches of pucch_rx.

generate writes the ingress stream of a scenario, check runs the model over the same stream
and compares the egress packets printed by the bench.
"""

import argparse
import json
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import pucch_model as model  # noqa: E402

BEAT = 0
IDLE_RESET = 1
CUT_RESET = 2
GAP = 3


def config_beats(words):
    return [(1, word) for word in words]


def write_packet(tag, address, value):
    first = (1 << 63) | (model.TYPE_WRITE << 60) | (tag << 52) | (address << 48) | value
    return config_beats([first])


def start_packet(tag):
    return config_beats([(1 << 63) | (model.TYPE_START << 60) | (tag << 52)])


def random_descriptor(rng, tag, shape=None):
    if shape is None:
        n_symb = rng.choice((1, 2))
        hopping = rng.choice((0, 1)) if n_symb == 2 else 0
        n_prb = rng.choice((1, 1, 2, 3, 4, 8, 9, 16))
    else:
        n_prb, n_symb, hopping = shape
    return model.Descriptor(
        tag=tag,
        n_prb=n_prb,
        n_symb=n_symb,
        hopping=hopping,
        first_symbol=rng.randrange(0, 15 - n_symb),
        slot=rng.randrange(0, 160),
        start_crb=rng.randrange(0, 276 - n_prb),
        second_crb=rng.randrange(0, 276 - n_prb),
        k=rng.randrange(3, 12),
        scrambling_id=rng.randrange(0, 1024),
        rnti=rng.randrange(0, 1 << 16),
        dmrs_id=rng.randrange(0, 1 << 16),
    )


def descriptor_packet(desc):
    return config_beats(model.descriptor_beats(desc))


def data_packet(rng, n_prb, n_symb, amplitude=3000):
    symbols = []
    for _ in range(n_symb):
        symbol = []
        for _ in range(12 * n_prb):
            symbol.append([(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                           for _ in range(4)])
        symbols.append(symbol)
    return [(0, beat) for beat in model.data_beats(symbols)]


def orphan_packet(rng, length):
    return [(0, rng.getrandbits(64)) for _ in range(length)]


class Scenario:
    """Ingress stream as a list of operations: ("packet", beats), ("idle_reset",), ("cut", beats, split), ("gap", n)."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.operations = []
        self.tag = 0

    def next_tag(self):
        self.tag = (self.tag + 1) % 255
        return self.tag

    def packet(self, beats):
        self.operations.append(("packet", beats))

    def allocation(self, shape=None, length_change=0):
        desc = random_descriptor(self.rng, self.next_tag(), shape)
        self.packet(descriptor_packet(desc))
        beats = data_packet(self.rng, desc.n_prb, desc.n_symb)
        if length_change < 0:
            beats = beats[:length_change]
        elif length_change > 0:
            beats = beats + orphan_packet(self.rng, length_change)
        self.packet(beats)
        return desc


def scenario_smoke(seed):
    s = Scenario(seed)
    rng = s.rng

    # closed block
    s.packet(descriptor_packet(random_descriptor(rng, s.next_tag())))
    s.packet(data_packet(rng, 1, 1))
    s.packet(write_packet(s.next_tag(), 0, 3))
    s.packet(write_packet(s.next_tag(), 1, 0xfff5))
    s.packet(write_packet(s.next_tag(), 2, 0x1f))
    s.packet(write_packet(s.next_tag(), 5, 7))
    s.packet(start_packet(s.next_tag()))
    s.packet(start_packet(s.next_tag()))

    # shapes
    for shape in ((1, 1, 0), (4, 2, 1), (16, 2, 0), (9, 2, 1), (2, 2, 0), (16, 1, 0), (8, 2, 0), (1, 2, 1)):
        s.allocation(shape)

    # malformed configuration packets
    s.packet(config_beats([(1 << 63) | (5 << 60) | (7 << 52)]))
    s.packet(config_beats([(1 << 63) | (0 << 60) | (8 << 52), 0]))
    s.packet(config_beats([(1 << 63) | (2 << 60) | (9 << 52), 1 << 63]))
    s.packet(config_beats([(0 << 63) | (1 << 60) | (10 << 52), 0]))

    # rejected descriptors keep their place in the queue
    bad = []
    good = random_descriptor(rng, s.next_tag(), (2, 1, 0))
    bad.append(descriptor_packet(good)[:1])
    desc = random_descriptor(rng, s.next_tag(), (1, 1, 0))
    desc.k = 12
    bad.append(descriptor_packet(desc))
    desc = random_descriptor(rng, s.next_tag(), (1, 2, 0))
    desc.first_symbol = 13
    bad.append(descriptor_packet(desc))
    desc = random_descriptor(rng, s.next_tag(), (3, 2, 1))
    desc.second_crb = 273
    bad.append(descriptor_packet(desc))
    for packet in bad:
        s.packet(packet)
        s.packet(data_packet(rng, 1, 1))
    for mutate in ("tag", "slot", "hop", "crb", "three", "later"):
        desc = random_descriptor(rng, s.next_tag(), (1, 1, 0))
        words = model.descriptor_beats(desc)
        if mutate == "tag":
            desc.tag = 255
            words = model.descriptor_beats(desc)
        elif mutate == "slot":
            desc.slot = 200
            words = model.descriptor_beats(desc)
        elif mutate == "hop":
            desc.hopping = 1
            words = model.descriptor_beats(desc)
        elif mutate == "crb":
            desc.start_crb = 275
            words = model.descriptor_beats(desc)
        elif mutate == "three":
            words = words + [0]
        else:
            words = [words[0], words[1] | (1 << 63)]
        s.packet(config_beats(words))
        s.packet(data_packet(rng, 1, 1))

    # orphans
    s.packet(orphan_packet(rng, 1))
    s.packet(orphan_packet(rng, 30))

    # short and long packets
    s.allocation((2, 1, 0), length_change=-20)
    s.allocation((1, 1, 0), length_change=-23)
    s.allocation((3, 2, 1), length_change=5)
    s.allocation((1, 1, 0), length_change=1)

    # overflow
    queued = [random_descriptor(rng, s.next_tag(), (1, 1, 0)) for _ in range(7)]
    for desc in queued:
        s.packet(descriptor_packet(desc))
    for desc in queued[:4]:
        s.packet(data_packet(rng, 1, 1))
    s.packet(orphan_packet(rng, 3))
    s.packet(orphan_packet(rng, 24))
    s.packet(descriptor_packet(random_descriptor(rng, s.next_tag())))
    s.packet(orphan_packet(rng, 24))
    s.packet(orphan_packet(rng, 2))
    s.allocation((1, 1, 0))

    # register values are captured per descriptor
    s.packet(write_packet(s.next_tag(), 0, 1))
    s.allocation((2, 1, 0))

    # back to back small allocations
    for _ in range(12):
        s.allocation((1, 1, 0))
    descs = [random_descriptor(rng, s.next_tag(), (1, 1, 0)) for _ in range(4)]
    for desc in descs:
        s.packet(descriptor_packet(desc))
    for desc in descs:
        s.packet(data_packet(rng, desc.n_prb, desc.n_symb))

    # reset while a descriptor is queued
    s.packet(descriptor_packet(random_descriptor(rng, s.next_tag(), (1, 1, 0))))
    s.operations.append(("idle_reset",))
    s.packet(data_packet(rng, 1, 1))
    s.packet(start_packet(s.next_tag()))
    s.allocation((1, 1, 0))

    # reset in the middle of a data packet and of a configuration packet
    desc = random_descriptor(rng, s.next_tag(), (2, 1, 0))
    s.packet(descriptor_packet(desc))
    s.operations.append(("cut", data_packet(rng, 2, 1), 17))
    s.packet(start_packet(s.next_tag()))
    s.allocation((1, 1, 0))
    s.operations.append(("cut", config_beats(model.descriptor_beats(random_descriptor(rng, s.next_tag()))), 1))
    s.packet(start_packet(s.next_tag()))

    # random traffic
    for _ in range(40):
        choice = rng.random()
        if choice < 0.6:
            change = 0
            if rng.random() < 0.1:
                change = rng.choice((-3, -30, 2))
            s.allocation(None, change)
        elif choice < 0.7:
            s.packet(write_packet(s.next_tag(), rng.randrange(0, 4), rng.getrandbits(16)))
        elif choice < 0.8:
            s.packet(orphan_packet(rng, rng.randrange(1, 40)))
        elif choice < 0.9:
            desc = random_descriptor(rng, s.next_tag())
            desc.k = rng.choice((0, 2, 12, 15))
            s.packet(descriptor_packet(desc))
            s.packet(data_packet(rng, 1, 1))
        else:
            s.operations.append(("gap", rng.randrange(1, 200)))
    return s


def scenario_stream(seed):
    s = Scenario(seed)
    s.packet(start_packet(s.next_tag()))
    for _ in range(60):
        s.allocation((1, 1, 0))
    return s


def scenario_mixed(seed):
    s = Scenario(seed)
    s.packet(start_packet(s.next_tag()))
    for _ in range(3):
        s.allocation((16, 2, 1))
        for _ in range(10):
            s.allocation((1, 1, 0))
        s.allocation((9, 2, 0))
        s.allocation((16, 1, 0))
    return s


SCENARIOS = {"smoke": scenario_smoke, "stream": scenario_stream, "mixed": scenario_mixed}


def stimulus_lines(scenario):
    lines = []

    def beat_line(tuser, last, data):
        return (BEAT << 66) | (tuser << 65) | (last << 64) | data

    for operation in scenario.operations:
        if operation[0] == "packet":
            beats = operation[1]
            for index, (tuser, data) in enumerate(beats):
                lines.append(beat_line(tuser, int(index == len(beats) - 1), data))
        elif operation[0] == "idle_reset":
            lines.append(IDLE_RESET << 66)
        elif operation[0] == "cut":
            beats, split = operation[1], operation[2]
            for index, (tuser, data) in enumerate(beats[:split]):
                lines.append(beat_line(tuser, 0, data))
            lines.append(CUT_RESET << 66)
            tail = beats[split:]
            for index, (tuser, data) in enumerate(tail):
                lines.append(beat_line(tuser, int(index == len(tail) - 1), data))
        else:
            lines.append((GAP << 66) | operation[1])
    return ["%018x" % line for line in lines]


def fold_result(desc, beats):
    """Result that the stub combine and search give: the XOR of the data REs and their count as LLRs."""
    fold = 0
    count = 0
    for index in range(0, len(beats), 2):
        subcarrier = (index // 2) % 12
        if subcarrier % 3 == 1:
            continue
        fold ^= beats[index] | (beats[index + 1] << 64)
        count += 1
    value = fold | (count << 128)
    llrs = [(value >> (16 * j)) & 0xFFFF for j in range(11)]
    llrs = [llr - 0x10000 if llr & 0x8000 else llr for llr in llrs]
    return model.result_words(desc.tag, model.OK, desc.k, llrs)


class Tracker(model.Block):
    """Block that also records, for each result, the acknowledgement that must precede it."""

    def __init__(self):
        super().__init__()
        self.pending_acks = []
        self.result_after = []
        self.folded = []

    def reset(self):
        super().reset()
        self.pending_acks = []

    def packet(self, tuser, beats):
        queued = len(self.queue)
        head = self.queue[0] if self.queue else None
        super().packet(tuser, beats)
        if not tuser:
            self.folded.append(self.results[-1])
            if (self.results[-1][0] >> 8) & 0xFF == model.OK:
                self.folded[-1] = fold_result(head[0], beats)
        if tuser and len(self.queue) > queued:
            self.pending_acks.append(len(self.acks) - 1)
        if not tuser:
            if len(self.queue) < queued:
                self.result_after.append(self.pending_acks.pop(0))
            else:
                self.result_after.append(None)


def expected_segments(scenario, compare_llrs):
    """One entry per reset segment: (acks, results, result_after, ends_cut)."""
    segments = []
    block = Tracker()
    block.reset()

    def close(cut):
        results = block.results if compare_llrs else block.folded
        segments.append((block.acks, results, block.result_after, cut))

    def new_block():
        fresh = Tracker()
        fresh.reset()
        return fresh

    for operation in scenario.operations:
        if operation[0] == "packet":
            beats = operation[1]
            block.packet(beats[0][0], [data for _, data in beats])
        elif operation[0] == "idle_reset":
            close(False)
            block = new_block()
        elif operation[0] == "cut":
            close(True)
            block = new_block()
            tail = operation[1][operation[2]:]
            block.packet(tail[0][0], [data for _, data in tail])
    close(False)
    return segments


def check(scenario, log_path, compare_llrs, headers_only):
    segments = expected_segments(scenario, compare_llrs)
    received = []
    errors = []
    for line in Path(log_path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "RESET":
            received.append([])
        elif fields[0] == "PKT":
            tuser = int(fields[2])
            words = [int(word, 16) for word in fields[4:]]
            received[-1].append((tuser, words))
        elif fields[0] == "READY_AFTER_RESET" and int(fields[1]) != 3:
            errors.append("ingress ready %s cycles after rst_n rose, expected 3" % fields[1])
        elif fields[0] == "ERROR":
            errors.append(line)

    if len(received) != len(segments):
        errors.append("%d reset segments received, %d expected" % (len(received), len(segments)))

    def same_result(got, want):
        if headers_only:
            return got[0] == want[0] and len(got) == len(want)
        return got == want

    results_total = 0
    for number, (packets, (acks, results, result_after, cut)) in enumerate(zip(received, segments)):
        if not packets or packets[0] != (1, [acks[0]]):
            errors.append("segment %d does not open with the reset status packet" % number)
        got_acks = []
        got_results = []
        ack_position = []
        for tuser, words in packets:
            if tuser:
                if len(words) != 1:
                    errors.append("segment %d: acknowledgement of %d beats" % (number, len(words)))
                got_acks.append(words[0])
            else:
                got_results.append(words)
                ack_position.append(len(got_acks))
        if cut:
            acks_ok = got_acks == acks[:len(got_acks)]
            results_ok = all(same_result(g, w) for g, w in zip(got_results, results)) and \
                len(got_results) <= len(results)
        else:
            acks_ok = got_acks == acks
            results_ok = len(got_results) == len(results) and \
                all(same_result(g, w) for g, w in zip(got_results, results))
        if not acks_ok:
            for index in range(max(len(got_acks), len(acks))):
                g = got_acks[index] if index < len(got_acks) else None
                w = acks[index] if index < len(acks) else None
                if g != w:
                    errors.append("segment %d ack %d: got %s expected %s" % (
                        number, index, None if g is None else "%x" % g, None if w is None else "%x" % w))
                    break
        if not results_ok:
            for index in range(max(len(got_results), len(results))):
                g = got_results[index] if index < len(got_results) else None
                w = results[index] if index < len(results) else None
                if g is None or w is None or not same_result(g, w):
                    errors.append("segment %d result %d: got %s expected %s" % (
                        number, index, None if g is None else " ".join("%x" % x for x in g),
                        None if w is None else " ".join("%x" % x for x in w)))
                    break
        for index, after in enumerate(result_after[:len(got_results)]):
            if after is not None and ack_position[index] <= after:
                errors.append("segment %d result %d left before its acknowledgement" % (number, index))
        results_total += len(got_results)

    for error in errors[:20]:
        print("ERROR", error)
    print("%d segments, %d results compared%s" % (
        len(received), results_total,
        " by header" if headers_only else "" if compare_llrs else " against the stub fold"))
    return not errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("generate", "check"))
    parser.add_argument("--scenario", default="smoke", choices=sorted(SCENARIOS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    parser.add_argument("--stubs", action="store_true")
    parser.add_argument("--headers-only", action="store_true")
    args = parser.parse_args()

    scenario = SCENARIOS[args.scenario](args.seed)
    if args.command == "generate":
        Path(args.out).write_text("\n".join(stimulus_lines(scenario)) + "\n")
        return 0
    return 0 if check(scenario, args.log, not args.stubs, args.headers_only) else 1


if __name__ == "__main__":
    sys.exit(main())
