#!/usr/bin/env python3
"""Reference model of Arawana-EGU, bit exact to the interface specification."""

import argparse
import itertools
import math
import sys
from fractions import Fraction

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SIGN = 0x80000000
NEG_ZERO = 0x80000000

DIMS_OF_CODE = {0: 16, 1: 32, 2: 64}
CODE_OF_DIMS = {16: 0, 32: 1, 64: 2}

PORTS = 5
BANKS = 4
TABLE_ENTRIES = 16
QUEUE_DEPTH = 5

REG_ID = 0x00
REG_LR = 0x01
REG_EPS = 0x02
REG_ERRORS = 0x03
REG_OVERFLOW = 0x04
REG_OVERFLOW_CLEAR = 0x05
ID_VALUE = 0x45475501
RESET_LR = 0x3C23D70A
RESET_EPS = 0x322BCC77
CLEAR_BUSY = 1 << 4

# revision 0 is the frozen design, 1 adds the admission reserve, 2 adds the overflow flag to 1
REVISIONS = (0, 1, 2)


# binary32 fields

def sign_of(bits):
    return bits >> 31


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def is_inf(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def is_zero(bits):
    # subnormal operands are taken as zeros of their sign
    return (bits >> 23) & 0xFF == 0


def exact(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    magnitude = Fraction((1 << 23) | fraction, 1 << 23) * Fraction(2) ** (exponent - 127)
    return -magnitude if sign_of(bits) else magnitude


def zero(sign):
    return NEG_ZERO if sign else 0


def infinity(sign):
    return NEG_INF if sign else POS_INF


def round_fraction(value):
    """Round a non-zero exact value under rules 2 and 3."""
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    numerator = magnitude.numerator
    denominator = magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1
    if exponent < -126:
        return zero(sign)
    if exponent > 127:
        return infinity(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


# operations

def f_add(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return a if sign_of(a) == sign_of(b) else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        return zero(sign_of(a) & sign_of(b))
    total = (0 if is_zero(a) else exact(a)) + (0 if is_zero(b) else exact(b))
    if total == 0:
        return 0
    return round_fraction(total)


def f_fma(a, b, c):
    """Round a*b + c once."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    product_sign = sign_of(a) ^ sign_of(b)
    if (is_inf(a) and is_zero(b)) or (is_zero(a) and is_inf(b)):
        return QNAN
    if is_inf(a) or is_inf(b):
        if is_inf(c) and sign_of(c) != product_sign:
            return QNAN
        return infinity(product_sign)
    if is_inf(c):
        return c
    product_zero = is_zero(a) or is_zero(b)
    if product_zero and is_zero(c):
        return zero(product_sign & sign_of(c))
    product = 0 if product_zero else exact(a) * exact(b)
    total = product + (0 if is_zero(c) else exact(c))
    if total == 0:
        return 0
    return round_fraction(total)


def f_sqrt(a):
    if is_nan(a):
        return QNAN
    if is_zero(a):
        return zero(sign_of(a))
    if sign_of(a):
        return QNAN
    if is_inf(a):
        return POS_INF
    value = exact(a)
    # scale by an even power of two so that the integer root has at least 28 bits
    exponent = ((a >> 23) & 0xFF) - 127
    shift = (57 - exponent) // 2
    scaled = value * Fraction(4) ** shift
    floor_scaled = scaled.numerator // scaled.denominator
    root = math.isqrt(floor_scaled)
    # the rounding point lies at least two bits above the unit, so root + 1/4 rounds like the true root
    approximation = Fraction(root) + (Fraction(1, 4) if Fraction(root * root) != scaled else 0)
    return round_fraction(approximation / Fraction(2) ** shift)


def f_div(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    result_sign = sign_of(a) ^ sign_of(b)
    if is_zero(a) and is_zero(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return QNAN
    if is_inf(a):
        return infinity(result_sign)
    if is_zero(b):
        return infinity(result_sign)
    if is_inf(b) or is_zero(a):
        return zero(result_sign)
    return round_fraction(exact(a) / exact(b))


def scale_down(bits, log2_dims):
    """T = S * 2^-log2 D, exact, then flushed below 2^-126."""
    if is_nan(bits):
        return QNAN
    if is_inf(bits):
        return bits
    if is_zero(bits):
        return zero(sign_of(bits))
    exponent = ((bits >> 23) & 0xFF) - log2_dims
    if exponent <= 0:
        return zero(sign_of(bits))
    return (bits & 0x807FFFFF) | (exponent << 23)


# flits

def flit(values, row, count, beat, dims, parity, reserved=0, dims_code=None):
    code = CODE_OF_DIMS[dims] if dims_code is None else dims_code
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFFFFFFFF) << (32 * k)
    word |= (row & 0xFFFFFFFF) << 128
    word |= (count & 0xFF) << 160
    word |= (beat & 0xF) << 168
    word |= (code & 0x3) << 172
    word |= (parity & 1) << 174
    word |= (reserved & 1) << 175
    return word


def beats_of(values):
    return [values[4 * b:4 * b + 4] for b in range(len(values) // 4)]


def owner_bank(row):
    bank = 0
    for group in range(16):
        bank ^= (row >> (2 * group)) & 3
    return bank


# bank and engine

def bank_sum(contributions):
    """Sum the contributions of one instance in the order given, dimension by dimension."""
    dims = len(contributions[0])
    sums = []
    for d in range(dims):
        total = f_add(contributions[0][d], NEG_ZERO)
        for contribution in contributions[1:]:
            total = f_add(total, contribution[d])
        sums.append(total)
    return sums


def bank_sum_any_order(contributions, limit=720):
    """Return the sum if every arrival order gives the same bits, else None."""
    reference = bank_sum(contributions)
    orders = itertools.permutations(range(len(contributions)))
    for count, order in enumerate(orders):
        if count >= limit:
            break
        if bank_sum([contributions[i] for i in order]) != reference:
            return None
    return reference


def row_step(gradients, accumulator, weights, learning_rate, epsilon):
    """Adagrad step of one row; returns the new accumulator and weights."""
    dims = len(gradients)
    partials = [0] * 8
    for d, g in enumerate(gradients):
        partials[d % 8] = f_fma(g, g, partials[d % 8])
    left = f_add(f_add(partials[0], partials[1]), f_add(partials[2], partials[3]))
    right = f_add(f_add(partials[4], partials[5]), f_add(partials[6], partials[7]))
    total = f_add(left, right)
    mean = scale_down(total, dims.bit_length() - 1)
    new_accumulator = f_add(accumulator, mean)
    root = f_sqrt(new_accumulator)
    denominator = f_add(epsilon, root)
    step = f_div(learning_rate, denominator)
    negative_step = step ^ SIGN
    new_weights = [f_fma(negative_step, g, w) for g, w in zip(gradients, weights)]
    return new_accumulator, new_weights


class Memory:
    """Row image in memory: accumulator and weights per row."""

    def __init__(self):
        self.rows = {}

    def load(self, row, accumulator, weights):
        self.rows[row] = (accumulator, list(weights))

    def retire(self, row, parity, gradients, learning_rate, epsilon):
        accumulator, weights = self.rows[row]
        new_accumulator, new_weights = row_step(gradients, accumulator, weights, learning_rate, epsilon)
        self.rows[row] = (new_accumulator, new_weights)
        return new_accumulator, new_weights


def write_beats(accumulator, weights):
    """Beats of mem_wr in order: the state beat, then the weight beats."""
    beats = [accumulator & 0xFFFFFFFF]
    for group in beats_of(weights):
        word = 0
        for k, value in enumerate(group):
            word |= value << (32 * k)
        beats.append(word)
    return beats


def broadcast_flits(row, parity, weights):
    dims = len(weights)
    return [flit(group, row, 1, beat, dims, parity) for beat, group in enumerate(beats_of(weights))]


# revisions

def reserve_of(revision):
    return 2 if revision >= 1 else 0


def window_of(revision):
    """Rows of one bank that sender rule 3 lets be open at once."""
    return TABLE_ENTRIES - reserve_of(revision)


def header_of(word):
    return {
        "row": (word >> 128) & 0xFFFFFFFF,
        "count": (word >> 160) & 0xFF,
        "beat": (word >> 168) & 0xF,
        "dims": DIMS_OF_CODE[(word >> 172) & 0x3],
        "parity": (word >> 174) & 1,
    }


class BankTable:
    """Row table and port queues of one bank, one pick at a time and without the address window.

    A pick returns the port whose credit the bank returns; a head that cannot be picked keeps its
    credit."""

    def __init__(self, revision=0):
        self.reserve = reserve_of(revision)
        self.entries = [None] * TABLE_ENTRIES
        self.queues = [[] for _ in range(PORTS)]
        self.last_port = PORTS - 1
        self.open_slot = [None] * PORTS
        self.slots_used = set()

    def free_count(self):
        return sum(1 for entry in self.entries if entry is None)

    def find(self, row):
        for slot, entry in enumerate(self.entries):
            if entry is not None and entry["row"] == row:
                return slot
        return None

    def arrive(self, port, word):
        assert len(self.queues[port]) < QUEUE_DEPTH, "beat sent without a credit"
        self.queues[port].append(header_of(word))

    def admissible(self, port):
        if not self.queues[port]:
            return False
        head = self.queues[port][0]
        if head["beat"] != 0:
            return True
        slot = self.find(head["row"])
        if slot is None:
            return self.free_count() > self.reserve
        entry = self.entries[slot]
        return entry["state"] == "open" and entry["parity"] == head["parity"] and entry["starts"] < entry["count"]

    def pick(self):
        for offset in range(1, PORTS + 1):
            port = (self.last_port + offset) % PORTS
            if self.admissible(port):
                self.admit(port)
                self.last_port = port
                return port
        return None

    def admit(self, port):
        head = self.queues[port].pop(0)
        last = head["beat"] == head["dims"] // 4 - 1
        if head["beat"] == 0:
            slot = self.find(head["row"])
            if slot is None:
                slot = self.entries.index(None)
                self.entries[slot] = {"row": head["row"], "parity": head["parity"], "count": head["count"],
                                      "starts": 0, "ends": 0, "state": "open"}
                self.slots_used.add(slot)
            self.entries[slot]["starts"] += 1
            self.open_slot[port] = slot
        slot = self.open_slot[port]
        if last:
            entry = self.entries[slot]
            entry["ends"] += 1
            if entry["ends"] == entry["count"]:
                entry["state"] = "finished"

    def done(self, row):
        slot = self.find(row)
        assert slot is not None and self.entries[slot]["state"] == "finished", "done for a row not finished"
        self.entries[slot] = None


def sets_overflow(values):
    """A sum beat sets the overflow flag when any of its values has an all-ones exponent."""
    return any((value >> 23) & 0xFF == 0xFF for value in values)


def bank_sum_overflow(contributions):
    """Sum like bank_sum and report whether any partial sum written would set the overflow flag."""
    flagged = False
    for d in range(len(contributions[0])):
        total = f_add(contributions[0][d], NEG_ZERO)
        flagged = flagged or sets_overflow([total])
        for contribution in contributions[1:]:
            total = f_add(total, contribution[d])
            flagged = flagged or sets_overflow([total])
    return flagged


class RingRegisters:
    """Register map as ring frames see it, with every crossing taken as settled.

    A clear written to OVERFLOW_CLEAR stays in progress until settle(), which applies it to the
    flags; a bank that sets its flag at the clear's edge keeps it set."""

    def __init__(self, revision=0):
        self.revision = revision
        self.flags = 0
        self.errors = 0
        self.clear_mask = None
        self.reset_ring()

    def reset_ring(self):
        # a clear already written is carried out, and the acknowledge has fallen once the ring leaves reset
        self.settle()
        self.staged_lr = RESET_LR
        self.learning_rate = RESET_LR
        self.epsilon = RESET_EPS

    def reset_core(self):
        self.flags = 0
        self.errors = 0

    def set_overflow(self, bank):
        if self.revision == 2:
            self.flags |= 1 << bank

    def settle(self, setting=()):
        if self.clear_mask is not None:
            kept = sum(1 << bank for bank in setting)
            self.flags &= ~self.clear_mask | kept
            self.clear_mask = None

    def write(self, address, data):
        """Return True when the write changes a register or starts a clear."""
        if address == REG_LR:
            self.staged_lr = data
            return True
        if address == REG_EPS:
            self.learning_rate = self.staged_lr
            self.epsilon = data
            return True
        if address == REG_OVERFLOW_CLEAR and self.revision == 2 and self.clear_mask is None:
            self.clear_mask = data & 0xF
            return True
        return False

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_LR:
            return self.learning_rate
        if address == REG_EPS:
            return self.epsilon
        if address == REG_ERRORS:
            return self.errors
        if address == REG_OVERFLOW and self.revision == 2:
            return self.flags | (CLEAR_BUSY if self.clear_mask is not None else 0)
        return 0


# self-test

def f32(value):
    """Encode a Fraction or int exactly representable in binary32."""
    if value == 0:
        return 0
    return round_fraction(Fraction(value))


def send(table, port, row, beats=4, count=2, parity=0, first=0):
    """Send beats of a 16-dimension contribution, picking after each; return the ports picked."""
    picked = []
    for beat in range(first, first + beats):
        table.arrive(port, flit([0] * 4, row, count, beat, 16, parity))
        picked.append(table.pick())
    return picked


def revision_cases(revision):
    reserved = revision >= 1
    cases = [("window of sender rule 3", window_of(revision), 14 if reserved else 16)]

    # admission reserve: 14 open rows on port 0 leave two entries free
    table = BankTable(revision)
    for row in range(14):
        send(table, 0, row)
    cases.append(("free entries after 14 open rows", table.free_count(), 2))
    held = send(table, 1, 14, beats=1)
    cases.append(("new row with two entries free", held, [None] if reserved else [1]))
    cases.append(("held new row holds back only its own port", send(table, 2, 0, beats=1), [2]))
    send(table, 2, 0, beats=3, first=1)
    cases.append(("row 0 finished", table.entries[0]["state"], "finished"))
    table.done(0)
    released = table.pick()
    cases.append(("held new row picked once an entry is free", released, 1 if reserved else None))
    cases.append(("new row takes the lowest free entry", table.find(14), 0 if reserved else 14))

    # a burst of new rows never reaches the reserved entries
    table = BankTable(revision)
    for row in range(20):
        table.arrive(3 + row % 2, flit([0] * 4, 0x100 + row, 2, 0, 16, 0))
        table.pick()
    for _ in range(10):
        table.pick()
    cases.append(("entries used by a burst of new rows", len(table.slots_used), 14 if reserved else 16))

    # overflow flag and its registers
    overflow = revision == 2
    cases.append(("overflow set by max + max", bank_sum_overflow([[0x7F7FFFFF], [0x7F7FFFFF]]), True))
    cases.append(("overflow set by a NaN gradient", bank_sum_overflow([[0x7F812345]]), True))
    cases.append(("overflow set by inf - inf", bank_sum_overflow([[POS_INF], [NEG_INF]]), True))
    cases.append(("overflow not set by max finite", bank_sum_overflow([[0x7F7FFFFF], [0]]), False))
    cases.append(("overflow not set by a subnormal", bank_sum_overflow([[0x00000001]]), False))
    cases.append(("overflow beat with one infinite value", sets_overflow([0, 0, NEG_INF, 0]), True))

    registers = RingRegisters(revision)
    registers.set_overflow(2)
    cases.append(("OVERFLOW after bank 2 set", registers.read(REG_OVERFLOW), 0x04 if overflow else 0))
    cases.append(("clear of bank 2 starts", registers.write(REG_OVERFLOW_CLEAR, 0x04), overflow))
    cases.append(("OVERFLOW during the clear", registers.read(REG_OVERFLOW), 0x14 if overflow else 0))
    cases.append(("clear written while busy", registers.write(REG_OVERFLOW_CLEAR, 0x0F), False))
    registers.settle()
    cases.append(("OVERFLOW after the clear", registers.read(REG_OVERFLOW), 0))
    registers.set_overflow(1)
    registers.set_overflow(3)
    registers.write(REG_OVERFLOW_CLEAR, 0x0A)
    registers.settle(setting=(3,))
    cases.append(("set and clear at one edge", registers.read(REG_OVERFLOW), 0x08 if overflow else 0))
    cases.append(("OVERFLOW_CLEAR reads zero", registers.read(REG_OVERFLOW_CLEAR), 0))
    cases.append(("OVERFLOW write ignored", registers.write(REG_OVERFLOW, 0xFF), False))
    registers.set_overflow(0)
    registers.write(REG_OVERFLOW_CLEAR, 0x08)
    registers.reset_ring()
    cases.append(("clear written before a ring reset", registers.read(REG_OVERFLOW), 0x01 if overflow else 0))
    cases.append(("LR after a ring reset", registers.read(REG_LR), RESET_LR))
    registers.reset_core()
    cases.append(("OVERFLOW after a core reset", registers.read(REG_OVERFLOW), 0))
    cases.append(("ID", registers.read(REG_ID), ID_VALUE))
    return cases


def selftest(revision=0):
    two = Fraction(2)
    one = 0x3F800000
    cases = [
        ("add 1 + 2^-24 ties to even", f_add(one, f32(two ** -24)), 0x3F800000),
        ("add (1+2^-23) + 2^-24 ties to even", f_add(0x3F800001, f32(two ** -24)), 0x3F800002),
        ("add 1 + 3*2^-25 rounds up", f_add(one, f32(3 * two ** -25)), 0x3F800001),
        ("add 0.1 + 0.2", f_add(0x3DCCCCCD, 0x3E4CCCCD), 0x3E99999A),
        ("add 1 + -1", f_add(one, 0xBF800000), 0x00000000),
        ("add +0 + -0", f_add(0, NEG_ZERO), 0x00000000),
        ("add -0 + -0", f_add(NEG_ZERO, NEG_ZERO), NEG_ZERO),
        ("add g + -0 keeps g", f_add(0x40490FDB, NEG_ZERO), 0x40490FDB),
        ("add subnormal operand flushed", f_add(0x00000001, 0), 0x00000000),
        ("add negative subnormals flushed", f_add(0x80000001, 0x80000005), NEG_ZERO),
        ("add subnormal + min normal", f_add(0x00400000, 0x00800000), 0x00800000),
        ("add flush after rounding, positive", f_add(0x00800001, 0x80800000), 0x00000000),
        ("add flush after rounding, negative", f_add(0x80800001, 0x00800000), NEG_ZERO),
        ("add max + max overflows", f_add(0x7F7FFFFF, 0x7F7FFFFF), POS_INF),
        ("add max + half ulp ties up to inf", f_add(0x7F7FFFFF, 0x73000000), POS_INF),
        ("add -max - half ulp ties to -inf", f_add(0xFF7FFFFF, 0xF3000000), NEG_INF),
        ("add max + quarter ulp stays", f_add(0x7F7FFFFF, 0x72800000), 0x7F7FFFFF),
        ("add inf + -inf", f_add(POS_INF, NEG_INF), QNAN),
        ("add inf + 1", f_add(POS_INF, one), POS_INF),
        ("add signalling NaN", f_add(0x7F800001, one), QNAN),
        ("add negative NaN", f_add(0xFFC12345, one), QNAN),
        ("sqrt 2", f_sqrt(0x40000000), 0x3FB504F3),
        ("sqrt 4", f_sqrt(0x40800000), 0x40000000),
        ("sqrt 1e-8", f_sqrt(0x322BCC77), 0x38D1B717),
        ("sqrt min normal", f_sqrt(0x00800000), 0x20000000),
        ("sqrt max rounds down", f_sqrt(0x7F7FFFFF), 0x5F7FFFFF),
        ("sqrt -0", f_sqrt(NEG_ZERO), NEG_ZERO),
        ("sqrt negative subnormal is -0", f_sqrt(0x80000010), NEG_ZERO),
        ("sqrt -1", f_sqrt(0xBF800000), QNAN),
        ("sqrt -inf", f_sqrt(NEG_INF), QNAN),
        ("sqrt inf", f_sqrt(POS_INF), POS_INF),
        ("div 1 / 3", f_div(one, 0x40400000), 0x3EAAAAAB),
        ("div 2 / 3", f_div(0x40000000, 0x40400000), 0x3F2AAAAB),
        ("div 0.01 / 1", f_div(0x3C23D70A, one), 0x3C23D70A),
        ("div 0 / 0", f_div(0, 0), QNAN),
        ("div inf / inf", f_div(POS_INF, NEG_INF), QNAN),
        ("div 1 / +0", f_div(one, 0), POS_INF),
        ("div -1 / +0", f_div(0xBF800000, 0), NEG_INF),
        ("div 1 / -0", f_div(one, NEG_ZERO), NEG_INF),
        ("div 1 / inf", f_div(one, POS_INF), 0),
        ("div -1 / inf", f_div(0xBF800000, POS_INF), NEG_ZERO),
        ("div min normal / 2 flushes", f_div(0x00800000, 0x40000000), 0),
        ("div max / 0.5 overflows", f_div(0x7F7FFFFF, 0x3F000000), POS_INF),
        ("fma rounds once", f_fma(f32(1 + two ** -12), f32(1 + two ** -12), f32(-(1 + two ** -11))), 0x33800000),
        ("fma 0 * inf + 1", f_fma(0, POS_INF, one), QNAN),
        ("fma 0 * inf + NaN", f_fma(0, POS_INF, QNAN), QNAN),
        ("fma inf * 1 - inf", f_fma(POS_INF, one, NEG_INF), QNAN),
        ("fma inf * -1 - inf", f_fma(POS_INF, 0xBF800000, NEG_INF), NEG_INF),
        ("fma 1 * 1 + inf", f_fma(one, one, POS_INF), POS_INF),
        ("fma -0 product + -0", f_fma(0, 0xBF800000, NEG_ZERO), NEG_ZERO),
        ("fma -0 product + +0", f_fma(NEG_ZERO, 0x40A00000, 0), 0),
        ("fma 1 * -1 + 1", f_fma(one, 0xBF800000, one), 0),
        ("fma rounds up to min normal", f_fma(f32(two ** -76), f32(-two ** -75), 0x00800000), 0x00800000),
        ("fma flushes just below min normal", f_fma(f32(two ** -75), f32(-two ** -75), 0x00800000), 0),
        ("scale 16 flushes", scale_down(0x02000000, 4), 0),
        ("scale 16 exact", scale_down(0x41800000, 4), one),
    ]

    # one row by hand: g = 1, acc = 0, lr = 0.5, eps = 0, w = 1 gives acc' = 1 and w' = 0.5
    accumulator, weights = row_step([one] * 16, 0, [one] * 16, 0x3F000000, 0)
    cases.append(("row step accumulator", accumulator, one))
    cases.append(("row step weight", weights[0], 0x3F000000))

    # g = 2 in dimension 0 of a 64 row: S = 4, T = 1/16, acc' = 1/16 + 0 = 0.0625, r = 0.25,
    # den = 0.25, s = lr / 0.25 = 4 * 0.5 = 2, w' = 1 - 2 * 2 = -3
    accumulator, weights = row_step([0x40000000] + [0] * 63, 0, [one] * 64, 0x3F000000, 0)
    cases.append(("row step 64 accumulator", accumulator, 0x3D800000))
    cases.append(("row step 64 weight", weights[0], 0xC0400000))
    cases.append(("row step 64 untouched weight", weights[1], one))

    # a negative accumulator gives NaN weights, and eps = -r an infinite step
    accumulator, weights = row_step([0] * 16, 0xC0800000, [one] * 16, 0x3F000000, 0)
    cases.append(("negative accumulator", weights[0], QNAN))
    accumulator, weights = row_step([one] + [0] * 15, 0x3F700000, [one] * 16, one, 0xBF800000)
    cases.append(("zero denominator accumulator", accumulator, one))
    cases.append(("zero denominator, gradient 1", weights[0], NEG_INF))
    cases.append(("zero denominator, gradient 0", weights[1], QNAN))

    # bank sums
    cases.append(("bank first beat", bank_sum([[0x00000001]])[0], 0))
    cases.append(("bank -0 stays -0", bank_sum([[NEG_ZERO]])[0], NEG_ZERO))
    cases.append(("bank NaN canonical", bank_sum([[0x7F812345]])[0], QNAN))
    cases.append(("bank any order", bank_sum_any_order([[one], [0x40000000], [0xC0400000]])[0], 0))
    cases.append(("bank order matters", bank_sum_any_order([[one], [0x4B800000], [0xCB800000]]), None))
    cases.append(("owner bank", owner_bank(0x00000007), 2))
    cases.append(("owner bank xor", owner_bank(0xC0000003), 0))
    cases += revision_cases(revision)

    failed = 0
    for name, got, expected in cases:
        if got != expected:
            failed += 1
            shown_got = f"0x{got:08X}" if isinstance(got, int) and not isinstance(got, bool) else repr(got)
            shown_expected = f"0x{expected:08X}" if isinstance(expected, int) and not isinstance(expected, bool) else repr(expected)
            print(f"FAIL {name}: got {shown_got}, expected {shown_expected}")
    print(f"selftest, revision {revision}: {len(cases) - failed} of {len(cases)} passed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Arawana-EGU reference model")
    parser.add_argument("--selftest", action="store_true", help="check the model against hand-computed values")
    parser.add_argument("--revision", type=int, choices=REVISIONS, default=0,
                        help="0: frozen design, 1: admission reserve, 2: overflow flag")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest(arguments.revision) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
