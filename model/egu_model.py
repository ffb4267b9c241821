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


# self-test

def f32(value):
    """Encode a Fraction or int exactly representable in binary32."""
    if value == 0:
        return 0
    return round_fraction(Fraction(value))


def selftest():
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

    failed = 0
    for name, got, expected in cases:
        if got != expected:
            failed += 1
            shown_got = f"0x{got:08X}" if isinstance(got, int) and not isinstance(got, bool) else repr(got)
            shown_expected = f"0x{expected:08X}" if isinstance(expected, int) and not isinstance(expected, bool) else repr(expected)
            print(f"FAIL {name}: got {shown_got}, expected {shown_expected}")
    print(f"selftest: {len(cases) - failed} of {len(cases)} passed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Arawana-EGU reference model")
    parser.add_argument("--selftest", action="store_true", help="check the model against hand-computed values")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
