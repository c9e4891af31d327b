#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py
# Lane and reciprocal test vector generator
# =============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.ixu_fp import lane, make_bits, recip

SEED = 3170

PLUS_ZERO  = 0x00000000
MINUS_ZERO = 0x80000000
PLUS_INF   = 0x7F800000
MINUS_INF  = 0xFF800000
ONE        = 0x3F800000
MAX_NORMAL = 0x7F7FFFFF

NANS = [0x7FC00000, 0x7F800001, 0x7FA00000, 0x7FBFFFFF, 0xFFC00000, 0xFFFFFFFF]

LANE_FILE  = "lane_vectors.hex"
RECIP_FILE = "recip_vectors.hex"


# -----------------------------------------------------------------------------
# Operand builders
# -----------------------------------------------------------------------------

def power(exponent, sign=0):
    return make_bits(sign, exponent + 127, 0)


def scaled(significand, exponent, sign=0):
    """Bits of significand * 2^exponent for a 24-bit significand."""
    return make_bits(sign, exponent + 23 + 127, significand & 0x7FFFFF)


def negate(bits):
    return bits ^ 0x80000000


def random_normal(generator, low=1, high=254):
    return make_bits(generator.getrandbits(1), generator.randint(low, high),
                     generator.getrandbits(23))


def random_subnormal(generator, sign=None):
    if sign is None:
        sign = generator.getrandbits(1)
    return make_bits(sign, 0, generator.randint(1, 0x7FFFFF))


# -----------------------------------------------------------------------------
# Lane directed cases
# -----------------------------------------------------------------------------

def zero_cases(generator):
    cases = []

    # every sign pattern of exact zeros, then of subnormals
    for pattern in range(128):
        cases.append([MINUS_ZERO if pattern >> k & 1 else PLUS_ZERO for k in range(7)])
    for pattern in range(128):
        cases.append([random_subnormal(generator, pattern >> k & 1) for k in range(7)])

    # a zero product with a normal factor
    for product in range(3):
        for zero_sign in (0, 1):
            for factor_sign in (0, 1):
                operands = [MINUS_ZERO, MINUS_ZERO, MINUS_ZERO,
                            PLUS_ZERO, PLUS_ZERO, PLUS_ZERO, MINUS_ZERO]
                operands[product] = make_bits(zero_sign, 0, 0)
                operands[product + 3] = make_bits(factor_sign, 127, 0x400000)
                cases.append(operands)

    # nonzero terms cancelling to zero
    cases.append([ONE, negate(ONE), MINUS_ZERO, ONE, ONE, PLUS_ZERO, MINUS_ZERO])
    cases.append([negate(ONE), ONE, MINUS_ZERO, ONE, ONE, PLUS_ZERO, PLUS_ZERO])
    cases.append([ONE, PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, negate(ONE)])
    cases.append([negate(ONE), MINUS_ZERO, MINUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, ONE])
    cases.append([power(100), power(27), PLUS_ZERO, power(27), negate(power(100)),
                  PLUS_ZERO, MINUS_ZERO])
    return cases


def infinity_cases(generator):
    cases = []

    # an infinity in every position
    for position in range(7):
        for sign in (0, 1):
            operands = [random_normal(generator, 100, 154) for _ in range(7)]
            operands[position] = make_bits(sign, 0xFF, 0)
            cases.append(operands)

    # infinity times zero or a subnormal
    for product in range(3):
        for infinity_sign in (0, 1):
            for zero_sign in (0, 1):
                for infinity_first in (True, False):
                    operands = [random_normal(generator, 100, 154) for _ in range(7)]
                    infinity = make_bits(infinity_sign, 0xFF, 0)
                    zero = make_bits(zero_sign, 0, 0)
                    if infinity_first:
                        operands[product], operands[product + 3] = infinity, zero
                    else:
                        operands[product], operands[product + 3] = zero, infinity
                    cases.append(operands)
        operands = [ONE] * 7
        operands[product] = PLUS_INF
        operands[product + 3] = random_subnormal(generator)
        cases.append(operands)

    # infinities of opposite and of equal signs
    cases.append([PLUS_INF, PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, MINUS_INF])
    cases.append([MINUS_INF, PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, PLUS_INF])
    cases.append([PLUS_INF, PLUS_INF, PLUS_ZERO, ONE, negate(ONE), PLUS_ZERO, PLUS_ZERO])
    cases.append([PLUS_INF, MINUS_INF, PLUS_ZERO, MINUS_INF, PLUS_INF, PLUS_ZERO, ONE])
    cases.append([PLUS_INF, PLUS_INF, PLUS_INF, ONE, ONE, ONE, PLUS_INF])
    cases.append([MINUS_INF, MINUS_INF, MINUS_INF, ONE, ONE, ONE, MINUS_INF])
    cases.append([PLUS_INF, ONE, PLUS_ZERO, MINUS_INF, MAX_NORMAL, PLUS_ZERO, MAX_NORMAL])
    cases.append([PLUS_INF, MAX_NORMAL, PLUS_ZERO, ONE, MAX_NORMAL, PLUS_ZERO, PLUS_ZERO])
    cases.append([MAX_NORMAL, MAX_NORMAL, PLUS_ZERO, MAX_NORMAL, negate(MAX_NORMAL),
                  PLUS_ZERO, PLUS_INF])
    cases.append([PLUS_INF, PLUS_ZERO, PLUS_ZERO, PLUS_ZERO, PLUS_ZERO, PLUS_ZERO, MINUS_INF])
    return cases


def nan_cases(generator):
    cases = []

    # a NaN in every position
    for position in range(7):
        for nan in NANS:
            operands = [random_normal(generator, 100, 154) for _ in range(7)]
            operands[position] = nan
            cases.append(operands)

    # NaN together with other specials
    cases.append([0x7F800001, PLUS_INF, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, MINUS_INF])
    cases.append([PLUS_INF, PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, 0xFFC00000])
    cases.append([MINUS_ZERO, MINUS_ZERO, MINUS_ZERO, PLUS_ZERO, PLUS_ZERO, 0x7FA00000,
                  MINUS_ZERO])
    return cases


def subnormal_cases(generator):
    cases = []

    # a flushed input beside a large partner
    for position in range(7):
        for sign in (0, 1):
            operands = [random_normal(generator, 120, 134) for _ in range(7)]
            operands[position] = random_subnormal(generator, sign)
            partner = position + 3 if position < 3 else position - 3
            if position < 6:
                operands[partner] = power(126)
            cases.append(operands)
    return cases


def overflow_cases():
    top_half_ulp = power(103)
    cases = [
        [MAX_NORMAL, PLUS_ZERO, PLUS_ZERO, MAX_NORMAL, PLUS_ZERO, PLUS_ZERO, PLUS_ZERO],
        [MAX_NORMAL, MAX_NORMAL, PLUS_ZERO, ONE, ONE, PLUS_ZERO, PLUS_ZERO],
        [negate(MAX_NORMAL), negate(MAX_NORMAL), PLUS_ZERO, ONE, ONE, PLUS_ZERO, MINUS_ZERO],
        [power(127), PLUS_ZERO, PLUS_ZERO, power(1), PLUS_ZERO, PLUS_ZERO, PLUS_ZERO],
        [power(64), power(64), power(64), power(63), power(63), power(63), power(127)],
        [MAX_NORMAL, power(51), PLUS_ZERO, ONE, power(52), PLUS_ZERO, PLUS_ZERO],
        [MAX_NORMAL, power(51), PLUS_ZERO, ONE, power(52), PLUS_ZERO, negate(power(0))],
        [MAX_NORMAL, PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, top_half_ulp],
        [negate(MAX_NORMAL), PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO,
         negate(top_half_ulp)],
        [MAX_NORMAL, power(-100), PLUS_ZERO, ONE, negate(power(-100)), PLUS_ZERO,
         top_half_ulp],
        [MAX_NORMAL, MAX_NORMAL, PLUS_ZERO, MAX_NORMAL, negate(MAX_NORMAL), PLUS_ZERO, ONE],
        [power(127), power(127), PLUS_ZERO, power(127), negate(power(127)), PLUS_ZERO,
         power(-126)],
    ]
    return cases


def smallest_normal_cases():
    # sums placed on, just above and just below 2^-126
    below_tie = [power(-75), power(-100)]
    cases = [
        [power(-63), PLUS_ZERO, PLUS_ZERO, power(-63), PLUS_ZERO, PLUS_ZERO, PLUS_ZERO],
        [scaled(0x800001, -86), PLUS_ZERO, PLUS_ZERO, power(-63), PLUS_ZERO, PLUS_ZERO,
         PLUS_ZERO],
        [scaled(0xFFFFFF, -87), PLUS_ZERO, PLUS_ZERO, power(-63), PLUS_ZERO, PLUS_ZERO,
         PLUS_ZERO],
        [power(-63), power(-75), PLUS_ZERO, power(-63), negate(power(-76)), PLUS_ZERO,
         PLUS_ZERO],
        [power(-63), below_tie[0], below_tie[1], power(-63), negate(power(-76)),
         negate(power(-100)), PLUS_ZERO],
        [power(-63), below_tie[0], below_tie[1], power(-63), negate(power(-76)),
         power(-100), PLUS_ZERO],
        [power(-64), power(-64), PLUS_ZERO, power(-63), power(-63), PLUS_ZERO, PLUS_ZERO],
        [power(-63), PLUS_ZERO, PLUS_ZERO, negate(power(-63)), PLUS_ZERO, PLUS_ZERO,
         scaled(0x800001, -149)],
        [power(-63), PLUS_ZERO, PLUS_ZERO, negate(power(-64)), PLUS_ZERO, PLUS_ZERO,
         scaled(0x800001, -149)],
        [power(-70), PLUS_ZERO, PLUS_ZERO, power(-70), PLUS_ZERO, PLUS_ZERO, PLUS_ZERO],
        [power(-126), PLUS_ZERO, PLUS_ZERO, power(-126), PLUS_ZERO, PLUS_ZERO, MINUS_ZERO],
        [power(-126), PLUS_ZERO, PLUS_ZERO, negate(power(-126)), PLUS_ZERO, PLUS_ZERO,
         MINUS_ZERO],
    ]
    negated = [[negate(x) for x in case[:3]] + case[3:6] + [negate(case[6])]
               for case in cases]
    return cases + negated


def cancellation_cases(generator):
    cases = []

    # large products that cancel exactly, leaving a tiny offset
    for _ in range(24):
        a = random_normal(generator, 180, 254)
        b = random_normal(generator, 150, 254)
        tiny = random_normal(generator, 1, 20)
        cases.append([a, negate(a), PLUS_ZERO, b, b, PLUS_ZERO, tiny])
        cases.append([a, a, power(-126), b, negate(b), power(-126), MINUS_ZERO])

    # products that differ in their lowest bits
    one_up = scaled(0x800001, -23)
    two_up = scaled(0x800001, -22)
    cases.append([one_up, negate(ONE), PLUS_ZERO, one_up, two_up, PLUS_ZERO, PLUS_ZERO])
    cases.append([scaled(0x800001, 77), negate(power(100)), PLUS_ZERO,
                  scaled(0x800001, -23), two_up, PLUS_ZERO, PLUS_ZERO])
    cases.append([scaled(0xFFFFFF, 100), negate(scaled(0xFFFFFE, 100)), PLUS_ZERO,
                  scaled(0xFFFFFF, 0), scaled(0x800001, 1), PLUS_ZERO, power(-120)])
    return cases


def rounding_cases():
    one_up = scaled(0x800001, -23)
    cases = [
        [ONE, PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, power(-24)],
        [one_up, PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, power(-24)],
        [ONE, power(-50), PLUS_ZERO, ONE, power(-50), PLUS_ZERO, power(-24)],
        [ONE, power(-50), PLUS_ZERO, ONE, negate(power(-50)), PLUS_ZERO, power(-24)],
        [ONE, power(-70), PLUS_ZERO, ONE, power(-70), PLUS_ZERO, power(-24)],
        [ONE, PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, scaled(0xC00000, -47)],
        [ONE, PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, scaled(0xFFFFFF, -48)],
        [power(100), power(38), power(-70), ONE, power(38), power(-70), PLUS_ZERO],
        [power(100), power(38), power(-70), ONE, power(38), negate(power(-70)), PLUS_ZERO],
        [scaled(0x800001, 77), power(38), PLUS_ZERO, ONE, power(38), PLUS_ZERO, PLUS_ZERO],
        [scaled(0x800001, 77), power(38), power(-70), ONE, power(38), negate(power(-70)),
         PLUS_ZERO],
        [power(-60), power(60), PLUS_ZERO, power(-60), power(60), PLUS_ZERO, power(-120)],
        [power(63), power(-126), power(-126), power(64), power(-126), power(-126), ONE],
        [ONE, PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO, negate(power(-25))],
        [ONE, PLUS_ZERO, PLUS_ZERO, ONE, PLUS_ZERO, PLUS_ZERO,
         negate(scaled(0xC00000, -48))],
    ]
    negated = [[negate(x) for x in case[:3]] + case[3:6] + [negate(case[6])]
               for case in cases]
    return cases + negated


# -----------------------------------------------------------------------------
# Lane random stress
# -----------------------------------------------------------------------------

def split_power(generator, exponent):
    """Two normal powers of two whose product is 2^exponent."""
    low = max(-126, exponent - 127)
    high = min(127, exponent + 126)
    first = generator.randint(low, high)
    return power(first), power(exponent - first)


def factor(bits, scale):
    """Bits of a normal value times the power of two scale, or None if out of range."""
    exponent = ((bits >> 23) & 0xFF) + ((scale >> 23) & 0xFF) - 127
    if not 1 <= exponent <= 254:
        return None
    return (bits & 0x807FFFFF) | (exponent << 23)


def random_special(generator):
    choice = generator.randrange(5)
    if choice == 0:
        return make_bits(generator.getrandbits(1), 0, 0)
    if choice == 1:
        return random_subnormal(generator)
    if choice == 2:
        return make_bits(generator.getrandbits(1), 0xFF, 0)
    if choice == 3:
        return generator.choice(NANS)
    return random_normal(generator)


def near_pair(generator):
    """Significand pairs X*Y and (X+1)*(Y-1) that differ by a small amount."""
    spread = generator.randint(0, 20)
    x = generator.randint((1 << 23) + (1 << 21), (1 << 24) - 2)
    y = x - 1 - generator.randint(-(1 << spread), 1 << spread)
    y = max((1 << 23) + 1, min((1 << 24) - 1, y))
    return x, y


def stress_case(generator):
    mode = generator.choice((0, 0, 1, 1, 2, 2, 3, 4))
    operands = None

    if mode == 0:
        # two products equal in all but their lowest bits
        x, y = near_pair(generator)
        ex = generator.randint(-100, 100)
        ey = generator.randint(max(-126, -150 - ex), min(104, 150 - ex))
        sign = generator.getrandbits(1)
        a0, b0 = scaled(x, ex - 23, sign), scaled(y, ey - 23)
        a1, b1 = scaled(x + 1, ex - 23, 1 - sign), scaled(y - 1, ey - 23)
        leftover = ex + ey - 46
        a2, b2 = split_power(generator, max(-250, min(250, leftover + generator.randint(-30, 30))))
        a2 = factor(random_normal(generator, 127, 127), a2) or a2
        c = make_bits(generator.getrandbits(1),
                      max(1, min(254, leftover + 127 + generator.randint(-30, 30))),
                      generator.getrandbits(23))
        operands = [a0, a1, a2, b0, b1, b2, c]
    elif mode == 1:
        # offset equal to the rounded first product, so only its rounding error is left
        a0 = random_normal(generator, 40, 214)
        b0 = random_normal(generator, 40, 214)
        rounded = lane(a0, PLUS_ZERO, PLUS_ZERO, b0, PLUS_ZERO, PLUS_ZERO, MINUS_ZERO)
        if 0 < (rounded >> 23) & 0xFF < 0xFF:
            a1 = random_normal(generator, 1, 100)
            b1 = random_normal(generator, 1, 100)
            a2 = random_normal(generator, 1, 254) if generator.getrandbits(1) else PLUS_ZERO
            b2 = random_normal(generator, 1, 90)
            operands = [a0, a1, a2, b0, b1, b2, negate(rounded)]
    elif mode == 2:
        # third product equal to the rounded sum of the first two
        a0 = random_normal(generator, 90, 164)
        b0 = random_normal(generator, 90, 164)
        a1 = random_normal(generator, 90, 164)
        b1 = random_normal(generator, 90, 164)
        rounded = lane(a0, a1, PLUS_ZERO, b0, b1, PLUS_ZERO, MINUS_ZERO)
        if 0 < (rounded >> 23) & 0xFF < 0xFF:
            scale, inverse = split_power(generator, 0)
            a2 = factor(negate(rounded), scale)
            c = random_normal(generator, 1, 254) if generator.getrandbits(1) else MINUS_ZERO
            if a2 is not None:
                operands = [a0, a1, a2, b0, b1, inverse, c]
    elif mode == 3:
        # transform pass on moderate values
        operands = [random_normal(generator, 112, 142) for _ in range(6)]
        operands.append(MINUS_ZERO if generator.getrandbits(1) else
                        random_normal(generator, 112, 142))
    else:
        # full exponent range
        operands = [random_normal(generator) for _ in range(7)]

    if operands is None:
        return stress_case(generator)

    # occasional special operand
    if generator.random() < 0.06:
        operands[generator.randrange(7)] = random_special(generator)
    return operands


# -----------------------------------------------------------------------------
# Reciprocal cases
# -----------------------------------------------------------------------------

def recip_cases(generator):
    cases = []

    # specials
    for sign in (0, 1):
        cases.append(make_bits(sign, 0, 0))
        cases += [make_bits(sign, 0, fraction) for fraction in (1, 0x400000, 0x7FFFFF)]
        cases.append(make_bits(sign, 0xFF, 0))
    cases += NANS

    # exponent edges
    edge_fractions = [0, 1, 0x400000, 0x7FFFFE, 0x7FFFFF]
    for sign in (0, 1):
        for exponent in (1, 2, 3, 125, 126, 127, 128, 129, 251, 252, 253, 254):
            for fraction in edge_fractions + [generator.getrandbits(23)]:
                cases.append(make_bits(sign, exponent, fraction))

    # every exponent
    for exponent in range(1, 255):
        cases.append(make_bits(0, exponent, 0))
        cases.append(make_bits(generator.getrandbits(1), exponent, generator.getrandbits(23)))

    # seed table segment edges
    for index in range(64):
        cases.append(make_bits(0, 127, index << 17))
        cases.append(make_bits(1, 127, (index << 17) | 0x1FFFF))

    # largest error seen in the exhaustive check
    cases.append(make_bits(0, 127, 0x00C5FC))

    # random fractions
    for _ in range(2000):
        cases.append(make_bits(generator.getrandbits(1), generator.randint(1, 254),
                               generator.getrandbits(23)))
    return cases


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def lane_lines():
    generator = random.Random(SEED)
    cases = zero_cases(generator)
    cases += infinity_cases(generator)
    cases += nan_cases(generator)
    cases += subnormal_cases(generator)
    cases += overflow_cases()
    cases += smallest_normal_cases()
    cases += cancellation_cases(generator)
    cases += rounding_cases()
    cases += [stress_case(generator) for _ in range(3000)]

    lines = ["// generated by tests/cases/gen_vectors.py: a0 a1 a2 b0 b1 b2 c expected"]
    for operands in cases:
        words = operands + [lane(*operands)]
        lines.append(" ".join(f"{word:08X}" for word in words))
    return lines


def recip_lines():
    generator = random.Random(SEED + 1)
    lines = ["// generated by tests/cases/gen_vectors.py: x expected"]
    for x in recip_cases(generator):
        lines.append(f"{x:08X} {recip(x):08X}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the lane and reciprocal vectors.")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)),
                        help="folder for the vector files")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    arguments = parser.parse_args()

    contents = {
        LANE_FILE: "\n".join(lane_lines()) + "\n",
        RECIP_FILE: "\n".join(recip_lines()) + "\n",
    }

    stale = 0
    for name, text in contents.items():
        path = os.path.join(arguments.out, name)
        if arguments.check:
            try:
                with open(path) as existing:
                    same = existing.read() == text
            except OSError as error:
                print(f"{name}: cannot read ({error})")
                same = False
            if not same:
                stale += 1
                print(f"{name}: differs from the generator")
            else:
                print(f"{name}: up to date")
        else:
            with open(path, "w") as output:
                output.write(text)
            print(f"{name}: {text.count(chr(10)) - 1} vectors")

    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
