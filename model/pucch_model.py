"""Bit-exact reference model of pucch_rx.

The model follows doc/specification.rst and doc/interface.rst. Integers are Python ints, so
every rounding and saturation is explicit.
"""

from dataclasses import dataclass, field
from decimal import Decimal, getcontext

# status codes
OK = 0x00
BAD_FIELD = 0x01
QUEUE_FULL = 0x02
NOT_STARTED = 0x03
BAD_LENGTH = 0x04
BAD_FIRST = 0x05
BAD_TYPE = 0x06
BAD_ADDRESS = 0x07
RESERVED_TAG = 0x08
RESET = 0x0F
REJECTED = 0x10
NO_DESCRIPTOR = 0x11
OVERFLOW = 0x12
SHORT = 0x13
LONG = 0x14

TYPE_WRITE = 0
TYPE_DESCRIPTOR = 1
TYPE_START = 2

NO_TAG = 255
QUEUE_DEPTH = 4
GOLD_OFFSET = 1600
SYMBOLS_PER_SLOT = 14

REGISTER_RESET = {0: 5, 1: 64, 2: 2}
REGISTER_WIDTH = {0: 4, 1: 12, 2: 5}

# TS 38.212 Table 5.3.3.3-1, basis sequences M(i, n) for the (32, K) code, one row per coded bit i
RM_BASIS = [
    "11000000001",
    "11100000011",
    "10010010111",
    "10110000101",
    "11110001001",
    "11001011101",
    "10101010111",
    "10011001101",
    "11011001011",
    "10111010011",
    "10100111011",
    "11100110101",
    "10010101111",
    "11010101011",
    "10001101001",
    "11001111011",
    "11101110010",
    "10011100100",
    "11011111000",
    "10000110000",
    "10100010001",
    "11010000011",
    "10001001101",
    "11101000111",
    "11111011110",
    "11000111001",
    "10110100110",
    "11110101110",
    "10101110100",
    "10111111100",
    "11111111111",
    "10000000000",
]


# arithmetic

def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def saturate_symmetric(value, bits):
    high = (1 << (bits - 1)) - 1
    return min(max(value, -high), high)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a times the conjugate of b"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cround(value, shift):
    return (round_shift(value[0], shift), round_shift(value[1], shift))


def csat(value, bits):
    return (saturate(value[0], bits), saturate(value[1], bits))


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


# sequences

def gold_bits(c_init, start, length):
    """c(start) .. c(start + length - 1) of TS 38.211 section 5.2.1"""
    total = GOLD_OFFSET + start + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for n in range(31):
        x2[n] = (c_init >> n) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    first = GOLD_OFFSET + start
    return [x1[n] ^ x2[n] for n in range(first, first + length)]


def dmrs_c_init(slot, symbol, dmrs_id):
    product = (SYMBOLS_PER_SLOT * slot + symbol + 1) * (2 * dmrs_id + 1)
    return ((product << 17) + 2 * dmrs_id) % (1 << 31)


def scrambling_c_init(rnti, scrambling_id):
    return (rnti << 15) + scrambling_id


# reciprocal square root

RSQRT_INDEX_LOW = 64
RSQRT_INDEX_HIGH = 255


def _rsqrt_entry(index):
    getcontext().prec = 50
    exact = Decimal(1 << 22) / ((Decimal(index) + Decimal("0.5")) * 128).sqrt()
    return int(exact + Decimal("0.5"))


RSQRT_TABLE = {i: _rsqrt_entry(i) for i in range(RSQRT_INDEX_LOW, RSQRT_INDEX_HIGH + 1)}


def rsqrt(value):
    """Returns (table value T, even shift s) with 1/sqrt(value) close to T * 2^(-22 - s/2)."""
    value = max(value, 1)
    length = value.bit_length()
    shift = length - 14 if (length - 14) % 2 == 0 else length - 15
    mantissa = value >> shift if shift >= 0 else value << -shift
    return RSQRT_TABLE[mantissa >> 7], shift


# covariance block floating point

COVARIANCE_KEYS = (
    [("d", i) for i in range(4)]
    + [("o", i, k) for i in range(4) for k in range(i)]
)


def outer_sum(vectors):
    """Exact sum of d d^H: diagonal reals and lower off-diagonal complex values."""
    result = {}
    for i in range(4):
        result[("d", i)] = sum(v[i][0] * v[i][0] + v[i][1] * v[i][1] for v in vectors)
    for i in range(4):
        for k in range(i):
            re = sum(cmul_conj(v[i], v[k])[0] for v in vectors)
            im = sum(cmul_conj(v[i], v[k])[1] for v in vectors)
            result[("o", i, k)] = (re, im)
    return result


def normalize_covariance(exact):
    largest = max(exact[("d", i)] for i in range(4))
    exponent = 0
    while (largest >> exponent) >= (1 << 13):
        exponent += 1
    mantissa = {}
    for key, value in exact.items():
        if key[0] == "d":
            mantissa[key] = saturate(round_shift(value, exponent), 15)
        else:
            mantissa[key] = csat(cround(value, exponent), 15)
    return mantissa, exponent


def expand_covariance(mantissa, exponent):
    exact = {}
    for key, value in mantissa.items():
        if key[0] == "d":
            exact[key] = value << exponent
        else:
            exact[key] = (value[0] << exponent, value[1] << exponent)
    return exact


def add_covariance(a, b):
    result = {}
    for key in a:
        if key[0] == "d":
            result[key] = a[key] + b[key]
        else:
            result[key] = cadd(a[key], b[key])
    return result


# Cholesky factor and solve

def solve_weights(mantissa, exponent, estimate_sum, pilots, pairs, registers):
    """Returns (h as 16-bit complex, w mantissas, combine shift) for one PRB-hop."""
    estimate_shift = (2 * pilots).bit_length() - 1
    h = [csat(cround(estimate_sum[i], estimate_shift), 16) for i in range(4)]

    trace = sum(mantissa[("d", i)] for i in range(4))
    loading = max(trace >> registers[0], registers[1])

    a = {}
    for i in range(4):
        a[(i, i)] = saturate((mantissa[("d", i)] + loading) << 8, 24)
        for k in range(i):
            value = mantissa[("o", i, k)]
            a[(i, k)] = (value[0] << 8, value[1] << 8)
    g = [(h[i][0] << 8, h[i][1] << 8) for i in range(4)]

    lower = {}
    table = [0] * 4
    shift = [0] * 4
    u = [None] * 4
    for j in range(4):
        table[j], even = rsqrt(a[(j, j)])
        shift[j] = 18 + even // 2
        for i in range(j + 1, 4):
            lower[(i, j)] = csat(cround((a[(i, j)][0] * table[j], a[(i, j)][1] * table[j]), shift[j]), 17)
        u[j] = csat(cround((g[j][0] * table[j], g[j][1] * table[j]), shift[j]), 24)
        for k in range(j + 1, 4):
            for i in range(k, 4):
                product = cmul_conj(lower[(i, j)], lower[(k, j)])
                if i == k:
                    a[(i, i)] = saturate(a[(i, i)] - round_shift(product[0], 8), 24)
                else:
                    a[(i, k)] = csat(csub(a[(i, k)], cround(product, 8)), 24)
        for i in range(j + 1, 4):
            g[i] = csat(csub(g[i], cround(cmul(lower[(i, j)], u[j]), 8)), 24)

    w = [None] * 4
    for j in range(3, -1, -1):
        w[j] = csat(cround((u[j][0] * table[j], u[j][1] * table[j]), shift[j]), 24)
        for i in range(j):
            u[i] = csat(csub(u[i], cround(cmul_conj(w[j], lower[(j, i)]), 8)), 24)

    weight_exponent = 0
    while any(not (-(1 << 13) <= (part >> weight_exponent) < (1 << 13)) for value in w for part in value):
        weight_exponent += 1
    weights = [csat(cround(value, weight_exponent), 15) for value in w]

    soft_shift = registers[2] - 32 if registers[2] >= 16 else registers[2]
    combine_shift = exponent - weight_exponent + soft_shift - (pairs.bit_length() - 1)
    return h, weights, combine_shift


# channel estimation

def pilot_estimate(sample, bit_i, bit_q):
    """y times the conjugate of the DMRS symbol (1 - 2 c0) + j (1 - 2 c1)"""
    ci = 1 - 2 * bit_i
    cq = 1 - 2 * bit_q
    return cmul_conj(sample, (ci, cq))


def allocation_llrs(desc, registers, symbols):
    """symbols[l][subcarrier] is a list of four (I, Q) samples. Returns K LLRs."""
    n_prb = desc.n_prb
    n_symb = desc.n_symb
    hops = n_symb if desc.hopping else 1
    pilots = 4 * n_symb // hops
    pairs = 2 * n_symb // hops

    partial = {}
    estimate_sum = {}
    solved = {}
    for l in range(n_symb):
        hop = l if desc.hopping else 0
        crb = desc.second_crb if (desc.hopping and l == 1) else desc.start_crb
        c_init = dmrs_c_init(desc.slot, desc.first_symbol + l, desc.dmrs_id)
        bits = gold_bits(c_init, 8 * crb, 8 * n_prb)
        for p in range(n_prb):
            ls = []
            for t in range(4):
                q = 4 * p + t
                sample = symbols[l][12 * p + 3 * t + 1]
                ls.append([pilot_estimate(sample[i], bits[2 * q], bits[2 * q + 1]) for i in range(4)])
            differences = [[csub(ls[0][i], ls[1][i]) for i in range(4)],
                           [csub(ls[2][i], ls[3][i]) for i in range(4)]]
            exact = outer_sum(differences)
            sums = [(sum(ls[t][i][0] for t in range(4)), sum(ls[t][i][1] for t in range(4))) for i in range(4)]
            key = (p, hop)
            if key in partial:
                exact = add_covariance(expand_covariance(*partial[key]), exact)
                sums = [cadd(estimate_sum[key][i], sums[i]) for i in range(4)]
            partial[key] = normalize_covariance(exact)
            estimate_sum[key] = sums
            last_symbol = (l == n_symb - 1) or desc.hopping
            if last_symbol:
                mantissa, exponent = partial[key]
                solved[key] = solve_weights(mantissa, exponent, sums, pilots, pairs, registers)

    scrambling = gold_bits(scrambling_c_init(desc.rnti, desc.scrambling_id), 0, 16 * n_prb * n_symb)
    soft = [0] * 32
    k = 0
    for l in range(n_symb):
        hop = l if desc.hopping else 0
        for p in range(n_prb):
            _, weights, combine_shift = solved[(p, hop)]
            for sc in range(12):
                if sc % 3 == 1:
                    continue
                sample = symbols[l][12 * p + sc]
                re = 0
                im = 0
                for i in range(4):
                    product = cmul_conj(sample[i], weights[i])
                    re += product[0]
                    im += product[1]
                for b, value in enumerate((re, im)):
                    index = 2 * k + b
                    bit = saturate_symmetric(round_shift(value, combine_shift), 10)
                    if scrambling[index]:
                        bit = -bit
                    soft[index % 32] += bit
                k += 1
    soft = [saturate_symmetric(value, 12) for value in soft]
    return search(soft, desc.k)


# metric search

def fht_index(row):
    return sum(int(RM_BASIS[row][j]) << (j - 1) for j in range(1, 6))


def mask_bit(row, mask):
    return sum(int(RM_BASIS[row][j]) * ((mask >> (j - 6)) & 1) for j in range(6, 11)) & 1


def search(soft, k):
    """Max-log LLRs of a_0 .. a_(K-1) from 32 soft values."""
    best = [[None, None] for _ in range(11)]

    def update(bit, value, metric):
        if best[bit][value] is None or metric > best[bit][value]:
            best[bit][value] = metric

    for mask in range(32):
        if mask >> max(k - 6, 0):
            continue
        arranged = [0] * 32
        for row in range(32):
            value = soft[row]
            if mask_bit(row, mask):
                value = -value
            arranged[fht_index(row)] = value
        for u in range(32):
            if u >> max(k - 1, 0):
                continue
            c = sum(arranged[v] * (1 - 2 * (bin(u & v).count("1") & 1)) for v in range(32))
            update(0, 0, c)
            update(0, 1, -c)
            for j in range(1, 6):
                update(j, (u >> (j - 1)) & 1, abs(c))
            for j in range(6, 11):
                update(j, (mask >> (j - 6)) & 1, abs(c))
    return [saturate_symmetric((best[j][0] - best[j][1]) // 2, 16) for j in range(k)]


# packet level

@dataclass
class Descriptor:
    tag: int
    n_prb: int
    n_symb: int
    hopping: int
    first_symbol: int
    slot: int
    start_crb: int
    second_crb: int
    k: int
    scrambling_id: int
    rnti: int
    dmrs_id: int


def descriptor_beats(d):
    first = (1 << 63) | (TYPE_DESCRIPTOR << 60) | (d.tag << 52) | ((d.n_prb - 1) << 48)
    first |= ((d.n_symb - 1) << 47) | (d.hopping << 46) | (d.first_symbol << 42) | (d.slot << 34)
    first |= (d.start_crb << 25) | (d.second_crb << 16) | (d.k << 12)
    second = (d.scrambling_id << 48) | (d.rnti << 32) | d.dmrs_id
    return [first, second]


def parse_descriptor(first, second):
    return Descriptor(
        tag=(first >> 52) & 0xFF,
        n_prb=((first >> 48) & 0xF) + 1,
        n_symb=((first >> 47) & 1) + 1,
        hopping=(first >> 46) & 1,
        first_symbol=(first >> 42) & 0xF,
        slot=(first >> 34) & 0xFF,
        start_crb=(first >> 25) & 0x1FF,
        second_crb=(first >> 16) & 0x1FF,
        k=(first >> 12) & 0xF,
        scrambling_id=(second >> 48) & 0x3FF,
        rnti=(second >> 32) & 0xFFFF,
        dmrs_id=second & 0xFFFF,
    )


def descriptor_fault(d):
    if not 3 <= d.k <= 11:
        return True
    if d.first_symbol + d.n_symb > SYMBOLS_PER_SLOT:
        return True
    if d.start_crb + d.n_prb > 275:
        return True
    if d.hopping and d.second_crb + d.n_prb > 275:
        return True
    if d.slot > 159:
        return True
    return bool(d.hopping and d.n_symb == 1)


def data_beats(symbols):
    beats = []
    for symbol in symbols:
        for sample in symbol:
            for pair in (0, 1):
                word = 0
                for lane in range(2):
                    i, q = sample[2 * pair + lane]
                    word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * lane)
                beats.append(word)
    return beats


def _signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def beats_to_symbols(beats, n_prb, n_symb):
    symbols = []
    index = 0
    for _ in range(n_symb):
        symbol = []
        for _ in range(12 * n_prb):
            sample = []
            for pair in (0, 1):
                word = beats[index]
                index += 1
                for lane in range(2):
                    part = word >> (32 * lane)
                    sample.append((_signed16(part), _signed16(part >> 16)))
            symbol.append(sample)
        symbols.append(symbol)
    return symbols


def ack_word(tag, status, kind):
    return tag | (status << 8) | (kind << 16)


def result_words(tag, status, k, llrs):
    header = tag | (status << 8) | (k << 16)
    if status != OK:
        return [header]
    words = [header]
    for j in range((k + 3) // 4):
        word = 0
        for lane in range(4):
            bit = 4 * j + lane
            if bit < k:
                word |= (llrs[bit] & 0xFFFF) << (16 * lane)
        words.append(word)
    return words


@dataclass
class Block:
    """Packet-level behaviour. Each packet is (tuser of first beat, list of 64-bit beats)."""
    started: bool = False
    registers: dict = field(default_factory=lambda: dict(REGISTER_RESET))
    queue: list = field(default_factory=list)
    overflow: int = 0
    acks: list = field(default_factory=list)
    results: list = field(default_factory=list)

    def reset(self):
        self.started = False
        self.registers = dict(REGISTER_RESET)
        self.queue = []
        self.overflow = 0
        self.acks.append(ack_word(NO_TAG, RESET, 0))

    def packet(self, tuser, beats):
        if tuser:
            self._configuration(beats)
        else:
            self._data(beats)

    def _configuration(self, beats):
        first = beats[0]
        if not (first >> 63) & 1:
            self.acks.append(ack_word(NO_TAG, BAD_FIRST, (first >> 60) & 7))
            return
        kind = (first >> 60) & 7
        tag = (first >> 52) & 0xFF
        later_first = any((beat >> 63) & 1 for beat in beats[1:])
        if kind == TYPE_DESCRIPTOR:
            self._descriptor(beats, tag, later_first)
            return
        if later_first:
            status = BAD_FIRST
        elif kind > TYPE_START:
            status = BAD_TYPE
        elif len(beats) != 1:
            status = BAD_LENGTH
        elif kind == TYPE_WRITE:
            address = (first >> 48) & 0xF
            if address in self.registers:
                self.registers[address] = first & ((1 << REGISTER_WIDTH[address]) - 1)
                status = OK
            else:
                status = BAD_ADDRESS
        else:
            self.started = True
            status = OK
        self.acks.append(ack_word(tag, status, kind))

    def _descriptor(self, beats, tag, later_first):
        if not self.started:
            self.acks.append(ack_word(tag, NOT_STARTED, TYPE_DESCRIPTOR))
            return
        if self.overflow or len(self.queue) == QUEUE_DEPTH:
            self.overflow = min(self.overflow + 1, 255)
            self.acks.append(ack_word(tag, QUEUE_FULL, TYPE_DESCRIPTOR))
            return
        if later_first:
            status = BAD_FIRST
        elif len(beats) != 2:
            status = BAD_LENGTH
        elif tag == NO_TAG:
            status = RESERVED_TAG
        else:
            desc = parse_descriptor(beats[0], beats[1])
            status = BAD_FIELD if descriptor_fault(desc) else OK
        if status == OK:
            self.queue.append((desc, dict(self.registers)))
        else:
            self.queue.append((tag, None))
        self.acks.append(ack_word(tag, status, TYPE_DESCRIPTOR))

    def _data(self, beats):
        if not self.queue:
            if self.overflow:
                self.overflow -= 1
                self.results.append(result_words(NO_TAG, OVERFLOW, 0, []))
            else:
                self.results.append(result_words(NO_TAG, NO_DESCRIPTOR, 0, []))
            return
        desc, registers = self.queue.pop(0)
        if registers is None:
            self.results.append(result_words(desc, REJECTED, 0, []))
            return
        expected = 24 * desc.n_prb * desc.n_symb
        if len(beats) < expected:
            self.results.append(result_words(desc.tag, SHORT, desc.k, []))
            return
        if len(beats) > expected:
            self.results.append(result_words(desc.tag, LONG, desc.k, []))
            return
        symbols = beats_to_symbols(beats, desc.n_prb, desc.n_symb)
        llrs = allocation_llrs(desc, registers, symbols)
        self.results.append(result_words(desc.tag, OK, desc.k, llrs))
