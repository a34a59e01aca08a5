#!/usr/bin/env python3
"""Writes the testbench cases of pucch_rx into tests/cases/.

Each run NAME has NAME.stim (ingress operations) and NAME.expect (egress streams). The expected
streams come from the reference model in pucch_model.py. Seeds are fixed, so the output is stable.
"""

import cmath
import dataclasses
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pucch_model as model
from pucch_model import Descriptor

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

OP_BEAT = 0
OP_WAIT = 1
OP_DRAIN = 2
OP_RESET = 3
OP_MARK = 4
OP_READY = 5
OP_HOLD = 6

# a stream reset lets the source keep offering beats, so the cut point moves by up to two beats
TRIGGER_STREAM = 0
TRIGGER_EGRESS = 1
TRIGGER_HOLD = 2

MARK_STALL_BEGIN = 1
MARK_STALL_END = 2
MARK_IDLE_BEGIN = 3
MARK_IDLE_END = 4

NO_LIMIT = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


def write_beat(address, value):
    return (1 << 63) | (model.TYPE_WRITE << 60) | (0 << 52) | (address << 48) | value


def start_beat(tag):
    return (1 << 63) | (model.TYPE_START << 60) | (tag << 52)


def clamp16(value):
    return max(-32768, min(32767, int(round(value))))


def encode(message):
    return [sum(message[j] * int(model.RM_BASIS[n][j]) for j in range(11)) % 2 for n in range(32)]


def synthesize(rng, desc, message=None, snr_db=18.0, interference_db=-6.0, level=2500.0, flat=False, full_scale_stream=None,
               full_scale_phase=1):
    """Samples of one allocation: QPSK data and DMRS through a four-stream channel, one interferer and noise."""
    if message is None:
        message = [rng.randint(0, 1) for _ in range(desc.k)] + [0] * (11 - desc.k)
    coded = encode(message)
    length = 16 * desc.n_prb * desc.n_symb
    scrambling = model.gold_bits(model.scrambling_c_init(desc.rnti, desc.scrambling_id), 0, length)
    bits = [coded[i % 32] ^ scrambling[i] for i in range(length)]
    noise = level * 10 ** (-snr_db / 20)
    interference = 10 ** (interference_db / 20)
    symbols = []
    index = 0
    for l in range(desc.n_symb):
        crb = desc.second_crb if (desc.hopping and l == 1) else desc.start_crb
        c_init = model.dmrs_c_init(desc.slot, desc.first_symbol + l, desc.dmrs_id)
        pilots = model.gold_bits(c_init, 8 * crb, 8 * desc.n_prb)
        if l == 0 or desc.hopping:
            gains = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2) for _ in range(4)]
            spoilers = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2) for _ in range(4)]
            slope = 0.0 if flat else rng.uniform(-0.25, 0.25)
        symbol = []
        for subcarrier in range(12 * desc.n_prb):
            prb, position = divmod(subcarrier, 12)
            if position % 3 == 1:
                q = 4 * prb + position // 3
                x = complex(1 - 2 * pilots[2 * q], 1 - 2 * pilots[2 * q + 1])
            else:
                x = complex(1 - 2 * bits[2 * index], 1 - 2 * bits[2 * index + 1])
                index += 1
            s = complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
            rotation = cmath.exp(1j * slope * (prb + position / 12))
            sample = []
            for stream in range(4):
                y = level * (gains[stream] * rotation * x + interference * spoilers[stream] * s)
                y += complex(rng.gauss(0, noise), rng.gauss(0, noise)) / math.sqrt(2)
                if stream == full_scale_stream:
                    y = 32768 * full_scale_phase * x
                sample.append((clamp16(y.real), clamp16(y.imag)))
            symbol.append(sample)
        symbols.append(symbol)
    return symbols, message


def dmrs_all_ones(desc):
    c_init = model.dmrs_c_init(desc.slot, desc.first_symbol, desc.dmrs_id)
    return all(model.gold_bits(c_init, 8 * desc.start_crb, 8 * desc.n_prb))


def zero_symbols(desc):
    return [[[(0, 0)] * 4 for _ in range(12 * desc.n_prb)] for _ in range(desc.n_symb)]


class Case:
    def __init__(self, name, seed, gap_chance=0.0, gap_longest=0):
        self.name = name
        self.random = random.Random(seed)
        self.block = model.Block()
        self.ops = []
        self.gap_chance = gap_chance
        self.gap_longest = gap_longest
        self.segment = -1
        self.segment_base = 0
        self.ack_segment = []
        self.results = []
        self.pending = []
        self.tag = 0
        self.cycles = 0
        self.stall_limit = NO_LIMIT
        self.measure = (0, 0, NO_LIMIT)
        self.decoded = 0
        self.bit_errors = 0
        self.reset(12, TRIGGER_HOLD)

    # tags

    def next_tag(self):
        self.tag = (self.tag + 1) % 255
        return self.tag

    # stimulus

    def gap(self):
        if self.gap_longest and self.random.random() < self.gap_chance:
            return self.random.randint(1, self.gap_longest)
        return 0

    def beats(self, words, user, gaps=True, later_user=None, close=True, pauses=None):
        pauses = pauses or {}
        for index, word in enumerate(words):
            last = close and index == len(words) - 1
            flag = user if index == 0 or later_user is None else later_user
            gap = self.gap() if gaps else 0
            gap += pauses.get(index, 0)
            self.ops.append((OP_BEAT, (gap << 2) | (int(last) << 1) | flag, word & MASK64))
            self.cycles += gap + 1

    def wait(self, cycles):
        self.ops.append((OP_WAIT, cycles, 0))
        self.cycles += cycles

    def drain(self):
        acks = len(self.block.acks) - self.segment_base
        results = sum(1 for result in self.results if result[0] == self.segment)
        self.ops.append((OP_DRAIN, acks, results))
        self.cycles += 400

    def mark(self, marker):
        self.ops.append((OP_MARK, marker, 0))

    def ready(self, percent, hold=1):
        self.ops.append((OP_READY, (hold << 8) | percent, 0))

    def hold(self, cycles):
        self.ops.append((OP_HOLD, cycles, 0))

    # model

    def _settle(self):
        while len(self.ack_segment) < len(self.block.acks):
            self.ack_segment.append(self.segment)

    def feed(self, user, words):
        queued = len(self.block.queue)
        made = len(self.block.results)
        self.block.packet(user, words)
        self._settle()
        if user:
            if len(self.block.queue) > queued:
                self.pending.append(len(self.block.acks) - self.segment_base)
            return
        need = self.pending.pop(0) if len(self.block.queue) < queued else 1
        for words_out in self.block.results[made:]:
            self.results.append((self.segment, words_out, max(need, 1)))

    def packet(self, user, words, gaps=True, later_user=None, pauses=None):
        self.beats(words, user, gaps, later_user, pauses=pauses)
        self.feed(user, words)

    def reset(self, length, trigger):
        self.ops.append((OP_RESET, (trigger << 16) | length, 0))
        self.cycles += length + 4
        self.block.reset()
        self.segment += 1
        self.segment_base = len(self.block.acks) - 1
        self.pending = []
        self._settle()

    def cut(self, user, words, at, length, trigger):
        """Sends words[:at], resets, then sends the rest, which the block sees as a packet of its own."""
        self.beats(words[:at], user, close=False)
        self.reset(length, trigger)
        self.packet(user, words[at:])

    # packets

    def start(self):
        self.packet(1, [start_beat(self.next_tag())])

    def write(self, address, value, junk=0):
        self.packet(1, [write_beat(address, value) | (junk << 16) & (0xFFFFFFFF << 16) & ((1 << 48) - 1)])

    def descriptor(self, desc, junk=False):
        words = model.descriptor_beats(desc)
        if junk:
            words[0] |= self.random.getrandbits(12)
            words[1] |= (self.random.getrandbits(16) << 16) | (self.random.getrandbits(5) << 58)
        self.packet(1, words)
        return words

    def data_words(self, desc, symbols=None, message=None, **channel):
        if symbols is None:
            symbols, message = synthesize(self.random, desc, message, **channel)
        self.last_message = message
        return model.data_beats(symbols)

    def data(self, desc, symbols=None, message=None, gaps=True, later_user=None, pauses=None, **channel):
        words = self.data_words(desc, symbols, message, **channel)
        made = len(self.block.results)
        self.packet(0, words, gaps, later_user, pauses)
        self._count(desc, made)
        return words

    def _count(self, desc, made):
        for words_out in self.block.results[made:]:
            status = (words_out[0] >> 8) & 0xFF
            if status != model.OK or self.last_message is None:
                continue
            llrs = []
            for word in words_out[1:]:
                for lane in range(4):
                    value = (word >> (16 * lane)) & 0xFFFF
                    llrs.append(value - 0x10000 if value & 0x8000 else value)
            self.decoded += 1
            self.bit_errors += sum(int((llrs[j] < 0) != bool(self.last_message[j])) for j in range(desc.k))

    def allocation(self, desc=None, gaps=True, pauses=None, **channel):
        desc = desc or self.random_descriptor()
        self.descriptor(desc)
        self.data(desc, gaps=gaps, pauses=pauses, **channel)
        return desc

    def random_descriptor(self, n_prb=None, n_symb=None, hopping=None, k=None, start_crb=None, second_crb=None):
        rng = self.random
        n_prb = n_prb or rng.randint(1, 4)
        n_symb = n_symb or rng.randint(1, 2)
        if hopping is None:
            hopping = rng.randint(0, 1) if n_symb == 2 else 0
        if start_crb is None:
            start_crb = rng.randint(0, 275 - n_prb)
        if second_crb is None:
            second_crb = rng.randint(0, 275 - n_prb)
        return Descriptor(
            tag=self.next_tag(), n_prb=n_prb, n_symb=n_symb, hopping=hopping,
            first_symbol=rng.randint(0, 14 - n_symb), slot=rng.randint(0, 159),
            start_crb=start_crb, second_crb=second_crb, k=k or rng.randint(3, 11),
            scrambling_id=rng.randint(0, 1023), rnti=rng.randint(0, 65535), dmrs_id=rng.randint(0, 65535))

    # output

    def write_files(self):
        watchdog = 3 * self.cycles + 40 * len(self.results) + 20000
        first, last, limit = self.measure
        header = f"{watchdog:x} {self.stall_limit:x} {first:x} {last:x} {limit:x}"
        banner = "# generated by model/gen_cases.py, do not edit\n"
        with open(CASES / f"{self.name}.stim", "w") as stim:
            stim.write(banner)
            stim.write(header + "\n")
            for op, argument, word in self.ops:
                stim.write(f"{op:x} {argument:x} {word:016x}\n")
        with open(CASES / f"{self.name}.expect", "w") as expect:
            expect.write(banner)
            for segment, word in zip(self.ack_segment, self.block.acks):
                expect.write(f"0 {segment:x} 1 0 {word:016x}\n")
            for segment, words, need in self.results:
                for index, word in enumerate(words):
                    expect.write(f"1 {segment:x} {int(index == len(words) - 1)} {need:x} {word:016x}\n")
        print(f"{self.name}: {len(self.ops)} operations, {len(self.block.acks)} acknowledgements, "
              f"{len(self.results)} results, {self.decoded} decoded with {self.bit_errors} bit errors, "
              f"about {self.cycles} cycles")


# runs

def shapes():
    case = Case("shapes", 1, gap_chance=0.12, gap_longest=6)
    case.ready(60)
    case.start()
    levels = [dict(), dict(), dict(), dict(level=9000.0), dict(level=12.0, snr_db=30.0), dict(snr_db=3.0)]
    count = 0
    for n_prb in range(1, 17):
        for n_symb, hopping in ((1, 0), (2, 0), (2, 1)):
            low = count % 2 == 0
            start_crb = 0 if low else 275 - n_prb
            second_crb = 275 - n_prb if low else 0
            desc = case.random_descriptor(n_prb, n_symb, hopping, start_crb=start_crb, second_crb=second_crb)
            if count % 5 == 3:
                following = case.random_descriptor(1, 1, 0, start_crb=274)
                case.descriptor(desc)
                case.descriptor(following)
                case.data(desc, **levels[count % len(levels)])
                case.data(following)
            else:
                case.allocation(desc, **levels[count % len(levels)])
            if count == 24:
                case.ready(40, 8)
            count += 1
    zero = case.random_descriptor(3, 2, 0)
    case.descriptor(zero)
    case.data(zero, symbols=zero_symbols(zero))
    case.write_files()


def out_of_code(case, desc, message):
    """Checks that a best word of the (32,11) superset has a nonzero bit at index K or above."""
    symbols, _ = synthesize(case.random, desc, message, snr_db=30.0, interference_db=-20.0)
    wide = Descriptor(**{**desc.__dict__, "k": 11})
    llrs = model.allocation_llrs(wide, dict(model.REGISTER_RESET), symbols)
    # with E = 16 the word with a_10 set ties with its twin that flips a_0
    tie = desc.n_prb * desc.n_symb == 1 and message[10]
    assert any(llrs[j] < 0 or (tie and llrs[j] == 0) for j in range(desc.k, 11)), (desc, llrs)
    return symbols


def codes():
    case = Case("codes", 2, gap_chance=0.05, gap_longest=3)
    case.ready(80, 2)
    case.start()
    shapes_by_length = {16: [(1, 1, 0)], 32: [(2, 1, 0), (1, 2, 1), (1, 2, 0)],
                        64: [(4, 1, 0), (2, 2, 0), (2, 2, 1)], 512: [(16, 2, 1), (16, 2, 0)]}
    for length, choices in shapes_by_length.items():
        for k in range(3, 12):
            n_prb, n_symb, hopping = choices[k % len(choices)]
            case.allocation(case.random_descriptor(n_prb, n_symb, hopping, k=k))
    directed = [(3, (1, 1, 0), 10), (3, (1, 1, 0), 7), (3, (1, 2, 1), 9), (4, (2, 1, 0), 7), (6, (4, 1, 0), 6),
                (7, (1, 2, 0), 8), (9, (2, 2, 1), 10), (10, (1, 1, 0), 10), (5, (2, 1, 0), 5)]
    for k, (n_prb, n_symb, hopping), high in directed:
        desc = case.random_descriptor(n_prb, n_symb, hopping, k=k)
        message = [case.random.randint(0, 1) for _ in range(k)] + [0] * (11 - k)
        message[high] = 1
        symbols = out_of_code(case, desc, message)
        case.descriptor(desc)
        case.data(desc, symbols=symbols, message=message)
    case.write_files()


def errors():
    case = Case("errors", 3, gap_chance=0.1, gap_longest=4)
    case.ready(50)
    rng = case.random

    # closed block
    early = case.random_descriptor()
    case.descriptor(early)
    case.data(early)
    case.write(2, 3)
    case.start()
    case.start()

    # a rejected descriptor between good ones
    first = case.random_descriptor()
    second = case.random_descriptor(k=12)
    third = case.random_descriptor()
    for desc in (first, second, third):
        case.descriptor(desc, junk=True)
    for desc in (first, second, third):
        case.data(desc)

    # each field fault, each followed by its data
    faults = [dict(k=2), dict(k=15), dict(k=0), dict(n_symb=2, first_symbol=13), dict(first_symbol=14),
              dict(n_prb=16, start_crb=260), dict(n_prb=1, start_crb=275), dict(n_prb=2, n_symb=2, hopping=1, second_crb=274),
              dict(slot=160), dict(slot=255), dict(n_symb=1, hopping=1)]
    for fault in faults:
        desc = case.random_descriptor(fault.get("n_prb", 2), fault.get("n_symb", 1), fault.get("hopping", 0),
                                      start_crb=fault.get("start_crb"), second_crb=fault.get("second_crb"))
        for key, value in fault.items():
            setattr(desc, key, value)
        case.descriptor(desc)
        case.data(desc)

    # second hop out of range is ignored without hopping
    desc = case.random_descriptor(3, 2, 0, second_crb=300)
    case.allocation(desc)

    # reserved tag, wrong lengths and misplaced first bits, each queued as a placeholder
    reserved = case.random_descriptor()
    reserved.tag = 255
    case.descriptor(reserved)
    case.data(reserved)
    lone = case.random_descriptor()
    case.packet(1, model.descriptor_beats(lone)[:1])
    case.data(lone)
    long_desc = case.random_descriptor()
    case.packet(1, model.descriptor_beats(long_desc) + [rng.getrandbits(63)])
    case.data(long_desc)
    marked = case.random_descriptor()
    words = model.descriptor_beats(marked)
    case.packet(1, [words[0], words[1] | (1 << 63)])
    case.data(marked)
    several = case.random_descriptor(k=13)
    several.tag = 255
    case.packet(1, model.descriptor_beats(several) + [0])
    case.data(several)

    # configuration packets without the first bit, of a reserved type, or of the wrong length
    case.packet(1, [write_beat(2, 9) & ~(1 << 63)])
    unmarked = case.random_descriptor()
    case.packet(1, [word & ~(1 << 63) for word in model.descriptor_beats(unmarked)])
    case.data(unmarked)
    for kind in range(3, 8):
        case.packet(1, [(1 << 63) | (kind << 60) | (case.next_tag() << 52) | rng.getrandbits(52)])
    case.packet(1, [(1 << 63) | (5 << 60) | (case.next_tag() << 52), 0])
    for address in (3, 7, 15):
        case.write(address, rng.getrandbits(16))
    case.packet(1, [write_beat(0, 3), 0])
    case.packet(1, [start_beat(case.next_tag()), 0])
    case.allocation(case.random_descriptor(2, 1, 0))

    # orphan, short and long packets
    orphan = case.random_descriptor(2, 1, 0)
    case.data(orphan)
    for n_symb, hopping, shortfall in ((1, 0, 47), (1, 0, 1), (2, 1, 13), (2, 0, 150), (2, 1, 90)):
        desc = case.random_descriptor(4, n_symb, hopping)
        case.descriptor(desc)
        words = case.data_words(desc)
        case.packet(0, words[:len(words) - shortfall])
        case.allocation()
    for extra in (1, 30):
        desc = case.random_descriptor(1, 2, 1)
        case.descriptor(desc)
        words = case.data_words(desc)
        case.packet(0, words + [rng.getrandbits(64) for _ in range(extra)])
        case.allocation()

    # tuser on later beats is ignored
    desc = case.random_descriptor(2, 1, 0)
    case.descriptor(desc)
    case.data(desc, later_user=1)
    desc = case.random_descriptor(1, 2, 0)
    case.packet(1, model.descriptor_beats(desc), later_user=0)
    case.data(desc)
    case.packet(0, case.data_words(case.random_descriptor(1, 1, 0))[:1])

    # overflow with a full queue, then the data of every descriptor
    queued = [case.random_descriptor(1, 1, 0) for _ in range(6)]
    queued[1].k = 1
    for desc in queued:
        case.descriptor(desc)
    for desc in queued:
        case.data(desc)

    # overflow count held while the queue drains
    queued = [case.random_descriptor(1, 1, 0) for _ in range(7)]
    for desc in queued[:5]:
        case.descriptor(desc)
    case.data(queued[0])
    case.descriptor(queued[5])
    bad_first = case.random_descriptor()
    words = model.descriptor_beats(bad_first)
    case.packet(1, [words[0], words[1] | (1 << 63)])
    for desc in queued[1:6]:
        case.data(desc)
    case.data(bad_first)
    case.allocation(queued[6])

    # short, long and whole packets behind a held egress
    # a slow egress lets acknowledgements leave ahead of results, so ingress fills every RE slot first. The
    # last four descriptors are queued before the hold, because one that waits for acknowledgement space
    # also stops the pairing of data.
    def ragged(desc, index):
        words = case.data_words(desc)
        if index % 3 == 1:
            return words[:len(words) - rng.randint(1, 20)]
        if index % 3 == 2:
            return words + [rng.getrandbits(64) for _ in range(rng.randint(1, 4))]
        return words

    case.drain()
    case.ready(5)
    for index in range(20):
        desc = case.random_descriptor(1, 1, 0)
        case.descriptor(desc)
        case.packet(0, ragged(desc, index), gaps=False)
    queued = [case.random_descriptor(1, 1, 0) for _ in range(4)]
    for desc in queued:
        case.descriptor(desc)
    case.hold(3000)
    case.cycles += 3000
    for index, desc in enumerate(queued, 20):
        case.packet(0, ragged(desc, index), gaps=False)
    case.ready(100)
    case.write_files()


def registers():
    case = Case("registers", 4, gap_chance=0.08, gap_longest=3)
    case.ready(70)
    case.start()

    # a write between two descriptors
    before = case.random_descriptor(2, 2, 1)
    after = case.random_descriptor(2, 2, 1)
    case.descriptor(before)
    case.write(2, 6)
    case.descriptor(after)
    case.data(before)
    case.data(after)

    # a write while an allocation is in flight
    flight = case.random_descriptor(4, 2, 0)
    case.descriptor(flight)
    case.data(flight)
    case.write(0, 0)
    case.allocation(case.random_descriptor(4, 2, 0))

    # extreme values and ignored upper bits
    settings = [(0, 15, 0), (1, 4095, 0), (2, 0x10, 0), (2, 15, 0), (1, 0, 0), (0, 0xFFF3, 0xABCD), (2, 0xFFE1, 0x1234),
                (1, 0xF040, 0), (2, 0x1C, 0)]
    for address, value, junk in settings:
        case.write(address, value, junk)
        case.allocation(case.random_descriptor(case.random.randint(1, 3)))
        if address == 1 and value == 0:
            desc = case.random_descriptor(1, 2, 0)
            case.descriptor(desc)
            case.data(desc, symbols=zero_symbols(desc))
    case.allocation(case.random_descriptor(2, 1, 0), level=20000.0)
    case.allocation(case.random_descriptor(2, 2, 1), level=4.0, snr_db=40.0)

    # saturated soft values and LLRs
    case.write(2, 0x10)
    case.allocation(case.random_descriptor(16, 2, 0))
    case.allocation(case.random_descriptor(16, 2, 1), level=9000.0)

    # a singular covariance with no loading, then heavy loading
    case.write(2, 2)
    case.write(0, 15)
    case.write(1, 0)
    for n_prb, n_symb, hopping in ((2, 1, 0), (1, 2, 0), (2, 2, 1)):
        case.allocation(case.random_descriptor(n_prb, n_symb, hopping), snr_db=200.0, interference_db=0.0, flat=True)
    case.write(1, 1)
    case.allocation(case.random_descriptor(2, 1, 0), snr_db=200.0, interference_db=6.0, flat=True)
    case.write(0, 0)
    case.write(1, 4095)
    case.allocation(case.random_descriptor(2, 2, 0), level=12000.0)

    # writes to unknown addresses change nothing
    for address in (3, 9, 15):
        case.write(address, 0)
    case.allocation(case.random_descriptor(2, 1, 0))

    # estimate sums of 2^18
    # Every DMRS symbol of the PRB is -1-j and one stream carries the signal at full scale, so each
    # pilot gives 2^16 in the real part of that stream's p (2^16 - 1 in the imaginary part at a phase
    # of j, where +32768 clamps), and that part of h rounds to 2^15, which must saturate to 0x7FFF,
    # not 0x8000. The loader has its own saturation for each of the eight parts, so each part gets an
    # allocation. A wrong limit reverses every soft value, which shows only in the LLR of a_0, so K
    # stays below 11, where a_0 has an LLR of zero at E = 16.
    for address, value in model.REGISTER_RESET.items():
        case.write(address, value)
    for stream in range(4):
        for phase in (1, 1j):
            desc = case.random_descriptor(1, 1, 0, k=case.random.randint(3, 10))
            while not dmrs_all_ones(desc):
                desc = dataclasses.replace(desc, dmrs_id=(desc.dmrs_id + 1) % 65536)
            case.allocation(desc, full_scale_stream=stream, full_scale_phase=phase)
    case.write_files()


def resets():
    case = Case("reset", 5, gap_chance=0.05, gap_longest=3)
    rng = case.random

    # registers return to their reset values
    case.write(2, 6)
    case.start()
    case.allocation(case.random_descriptor(2, 1, 0))

    # reset while both ports stream, with the source still offering beats
    case.ready(30)
    for _ in range(3):
        case.allocation(case.random_descriptor(2, 1, 0, k=11))
    cut = case.random_descriptor(4, 1, 0)
    case.descriptor(cut)
    case.cut(0, case.data_words(cut), 40, 9, TRIGGER_STREAM)
    case.descriptor(case.random_descriptor())
    case.write(0, 3)
    case.start()
    case.allocation(case.random_descriptor(3, 2, 0))

    # reset with an egress result open; old data B arrives before the start packet
    case.ready(20)
    for _ in range(3):
        case.allocation(case.random_descriptor(1, 2, 1, k=11))
    first = case.random_descriptor(2, 1, 0)
    second = case.random_descriptor(1, 2, 1)
    third = case.random_descriptor(1, 1, 0)
    case.descriptor(first)
    case.descriptor(second)
    case.cut(0, case.data_words(first), 30, 12, TRIGGER_EGRESS)
    case.descriptor(third)
    case.data(second)
    case.ready(100)
    case.start()
    case.allocation(case.random_descriptor(1, 2, 1))
    case.allocation(case.random_descriptor(2, 2, 0))

    # reset between the two beats of a descriptor
    case.ready(50, 4)
    split = case.random_descriptor(1, 1, 0)
    case.cut(1, model.descriptor_beats(split), 1, 8, TRIGGER_HOLD)
    case.data(split)
    case.start()
    case.allocation(case.random_descriptor(2, 1, 0))

    # reset while idle with a descriptor queued
    queued = case.random_descriptor(1, 1, 0)
    case.descriptor(queued)
    case.drain()
    case.wait(40)
    case.reset(10, TRIGGER_STREAM)
    case.wait(20)
    case.data(queued)
    case.start()
    case.data(case.random_descriptor(1, 1, 0))
    case.ready(70)
    for _ in range(4):
        case.allocation(case.random_descriptor(rng.randint(1, 3)))
    case.write_files()


def large():
    case = Case("large", 6)
    case.ready(100)
    case.start()
    case.drain()
    case.mark(MARK_STALL_BEGIN)
    for index in range(6):
        low = index % 2 == 0
        desc = case.random_descriptor(16, 2, 1, start_crb=0 if low else 259, second_crb=259 if low else 0)
        case.allocation(desc, gaps=False)
    case.mark(MARK_STALL_END)
    case.stall_limit = 0

    # orphan results fill the result path while egress is held, so combining stops and the estimate
    # ring fills inside the second large allocation, whose ingress then waits at a DMRS RE
    case.drain()
    case.hold(3000)
    for _ in range(9):
        case.data(case.random_descriptor(1, 1, 0), gaps=False)
    for index in range(2):
        low = index % 2 == 0
        desc = case.random_descriptor(16, 2, 1, start_crb=0 if low else 259, second_crb=259 if low else 0)
        case.allocation(desc, gaps=False)

    # One-PRB, two-symbol allocations behind the full ring. The last DMRS RE of such an allocation
    # waits in ingress while its symbol ends, since the covariance job ahead of it waits for a ring
    # entry and then for the diagonal word of the entry it merges into.
    for _ in range(6):
        case.allocation(case.random_descriptor(1, 2, 0), gaps=False)
    case.cycles += 3000
    case.write_files()


def mixed():
    case = Case("mixed", 7)
    case.ready(100)
    case.start()
    case.drain()
    case.mark(MARK_STALL_BEGIN)
    case.allocation(case.random_descriptor(16, 2, 1), gaps=False)
    count = 10
    for _ in range(count):
        case.allocation(case.random_descriptor(1, 1, 0), gaps=False)
    case.mark(MARK_STALL_END)
    # six stall cycles per 26-beat UCI are due to the 32-cycle search, plus one search time of slack
    case.stall_limit = 6 * count + 32
    case.measure = (2, count, 32)
    case.write_files()


def hopping():
    case = Case("hopping", 8)
    case.ready(100)
    case.start()
    case.drain()
    case.mark(MARK_STALL_BEGIN)
    for index in range(12):
        desc = case.random_descriptor(1, 2, 1, start_crb=274, second_crb=(0, 137, 274)[index % 3])
        case.allocation(desc, gaps=False)
    case.mark(MARK_STALL_END)
    case.stall_limit = 0
    case.write_files()


def workload():
    case = Case("workload", 9)
    case.ready(100)
    case.start()
    case.drain()
    case.wait(100)
    case.mark(MARK_IDLE_BEGIN)
    case.wait(3000)
    case.mark(MARK_IDLE_END)
    count = 160
    for _ in range(count):
        case.allocation(case.random_descriptor(1, 1, 0), gaps=False)
    case.measure = (16, count - 1, 32)
    case.write_files()


def traffic():
    case = Case("random", 10, gap_chance=0.1, gap_longest=5)
    rng = case.random
    case.start()
    for step in range(260):
        if step % 40 == 0:
            case.ready(rng.choice((25, 50, 80, 100)), rng.choice((1, 1, 4, 16)))
        choice = rng.random()
        if choice < 0.45:
            case.allocation(case.random_descriptor(rng.choice((1, 1, 2, 3, 4, 8))))
        elif choice < 0.55:
            queued = [case.random_descriptor(rng.randint(1, 2)) for _ in range(rng.randint(2, 6))]
            for desc in queued:
                case.descriptor(desc)
            for desc in queued:
                case.data(desc)
        elif choice < 0.62:
            desc = case.random_descriptor(rng.randint(1, 2), k=rng.choice((0, 1, 2, 12, 15)))
            case.descriptor(desc)
            case.data(desc)
        elif choice < 0.68:
            case.write(rng.randint(0, 3), rng.getrandbits(16))
        elif choice < 0.72:
            desc = case.random_descriptor(rng.randint(1, 3))
            case.descriptor(desc)
            words = case.data_words(desc)
            change = rng.choice((-rng.randint(1, len(words) - 1), rng.randint(1, 20)))
            words = words[:len(words) + change] if change < 0 else words + [rng.getrandbits(64) for _ in range(change)]
            case.packet(0, words)
        elif choice < 0.75:
            case.data(case.random_descriptor(1, 1, 0))
        elif choice < 0.78:
            kind = rng.randint(0, 7)
            words = [(1 << 63) | (kind << 60) | (case.next_tag() << 52) | rng.getrandbits(52)]
            words += [rng.getrandbits(63) for _ in range(rng.randint(0, 2))]
            if rng.random() < 0.3:
                words[-1] |= 1 << 63
            case.packet(1, words)
        elif choice < 0.80:
            case.start()
        elif choice < 0.84:
            desc = case.random_descriptor(rng.randint(2, 4), 1, 0)
            case.descriptor(desc)
            trigger = rng.choice((TRIGGER_STREAM, TRIGGER_HOLD))
            words = case.data_words(desc)
            case.cut(0, words, rng.randint(1, len(words) - 4), rng.randint(8, 14), trigger)
            if rng.random() < 0.5:
                case.write(2, rng.getrandbits(5))
            if rng.random() < 0.5:
                case.allocation(case.random_descriptor(1, 1, 0))
            case.start()
    case.write_files()


def first_beat(desc, symbol, prb, subcarrier):
    return 2 * (12 * (desc.n_prb * symbol + prb) + subcarrier)


def pauses():
    case = Case("pauses", 11)
    case.ready(100)
    case.start()
    case.drain()

    # A pause of 143 cycles or more ahead of the last RE of a PRB-hop outlasts the weight solve, so
    # combining must wait for ingress to write that RE rather than read the bank early.
    single = case.random_descriptor(1, 1, 0)
    case.allocation(single, pauses={first_beat(single, 0, 0, 11): 400})
    wide = case.random_descriptor(4, 1, 0)
    case.allocation(wide, pauses={first_beat(wide, 0, 1, 11): 450})
    long = case.random_descriptor(2, 2, 0)
    case.allocation(long, pauses={first_beat(long, 1, 0, 11): 500})
    hopped = case.random_descriptor(2, 2, 1)
    case.allocation(hopped, pauses={first_beat(hopped, 0, 1, 11): 550, first_beat(hopped, 1, 0, 11): 600})

    # between the two beats of the last RE
    hopped = case.random_descriptor(2, 2, 1)
    case.allocation(hopped, pauses={first_beat(hopped, 0, 0, 11): 400, first_beat(hopped, 1, 1, 11): 400,
                                    first_beat(hopped, 0, 1, 11) + 1: 400})

    # same shapes paused elsewhere
    single = case.random_descriptor(1, 1, 0)
    case.allocation(single, pauses={0: 500, first_beat(single, 0, 0, 10): 500})
    wide = case.random_descriptor(4, 1, 0)
    case.allocation(wide, pauses={first_beat(wide, 0, 2, 7): 500, first_beat(wide, 0, 3, 0): 500})
    long = case.random_descriptor(2, 2, 0)
    case.allocation(long, pauses={first_beat(long, 0, 1, 11): 500, first_beat(long, 1, 1, 1) + 1: 500})
    hopped = case.random_descriptor(2, 2, 1)
    case.allocation(hopped, pauses={first_beat(hopped, 0, 1, 10): 500, first_beat(hopped, 1, 0, 0): 500})

    # pauses shorter than the weight solve
    single = case.random_descriptor(1, 1, 0)
    case.allocation(single, pauses={first_beat(single, 0, 0, 11): 100})
    hopped = case.random_descriptor(2, 2, 1)
    case.allocation(hopped, pauses={first_beat(hopped, 0, 1, 11): 100, first_beat(hopped, 1, 1, 11): 100})

    expected = [model.OK] * len(case.results)

    # short packets, where ingress pads the rest of the hop with zeros
    rng = case.random
    wide = case.random_descriptor(3, 1, 0)
    case.descriptor(wide)
    words = case.data_words(wide)[:first_beat(wide, 0, 1, 6)]
    case.packet(0, words, pauses={len(words) - 1: 500})
    hopped = case.random_descriptor(2, 2, 1)
    case.descriptor(hopped)
    words = case.data_words(hopped)[:first_beat(hopped, 1, 0, 4)]
    case.packet(0, words, pauses={first_beat(hopped, 0, 1, 11): 500, len(words) - 1: 500})
    expected += [model.SHORT, model.SHORT]

    # long packets, paused ahead of the last RE and of the cut beats
    single = case.random_descriptor(1, 1, 0)
    case.descriptor(single)
    words = case.data_words(single)
    end = len(words)
    words += [rng.getrandbits(64) for _ in range(3)]
    case.packet(0, words, pauses={first_beat(single, 0, 0, 11): 500, end: 500})
    long = case.random_descriptor(2, 2, 0)
    case.descriptor(long)
    words = case.data_words(long) + [rng.getrandbits(64) for _ in range(2)]
    case.packet(0, words, pauses={first_beat(long, 1, 1, 11): 500})
    expected += [model.LONG, model.LONG]

    case.allocation(case.random_descriptor(1, 1, 0))
    expected.append(model.OK)

    statuses = [(words[0] >> 8) & 0xFF for _, words, _ in case.results]
    assert statuses == expected, statuses
    case.write_files()


def backlog():
    """Allocations that arrive after the search has worked off a backlog.

    Ingress brings a one-PRB, one-symbol allocation every 26 cycles and the search needs 32, so a
    burst at full rate leaves records queued in front of the search, the last of them in combining's
    output register after combining has gone idle. The allocations that follow each backlog must get
    their own results.
    """
    case = Case("backlog", 12)
    case.ready(100)
    case.start()
    case.drain()
    # a burst at full rate, a quiet stretch, then allocations one at a time and in a burst
    for _ in range(24):
        case.allocation(case.random_descriptor(1, 1, 0), gaps=False)
    case.drain()
    case.wait(300)
    case.allocation(case.random_descriptor(1, 1, 0), gaps=False)
    case.drain()
    for _ in range(3):
        case.allocation(case.random_descriptor(1, 1, 0), gaps=False)
    case.drain()
    # a backlog behind a held egress, with records of several sizes
    case.hold(800)
    for n_prb in (1, 2, 1, 4, 1, 1):
        case.allocation(case.random_descriptor(n_prb, 1, 0), gaps=False)
    case.drain()
    case.wait(300)
    for _ in range(2):
        case.allocation(case.random_descriptor(1, 1, 0), gaps=False)
    case.write_files()


RUNS = {"shapes": shapes, "codes": codes, "errors": errors, "registers": registers, "reset": resets,
        "large": large, "mixed": mixed, "hopping": hopping, "workload": workload, "random": traffic,
        "pauses": pauses, "backlog": backlog}


def main(names):
    CASES.mkdir(parents=True, exist_ok=True)
    for name in names or RUNS:
        RUNS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
