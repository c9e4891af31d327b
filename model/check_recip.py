#!/usr/bin/env python3
# =============================================================================
# check_recip.py
# Exhaustive reciprocal accuracy check
# =============================================================================

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.ixu_fp import (QUIET_NAN, TABLE_A, TABLE_B, decode, make_bits,
                          recip, NORMAL)

LIMIT_ULP = 1
SMALLEST_NORMAL = Fraction(1, 1 << 126)


# -----------------------------------------------------------------------------
# Exact reference
# -----------------------------------------------------------------------------

def exact_value(bits):
    sign, _, significand, exponent = decode(bits)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def ulp_of(value):
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    return Fraction(2) ** max(exponent - 23, -149)


def ulp_error(x, result):
    """Error of a normal input's result in ulps of 1/x, or None if not allowed."""
    exact = 1 / exact_value(x)
    sign, kind, _, _ = decode(result)

    if sign != (x >> 31):
        return None
    if kind == NORMAL:
        return abs(exact_value(result) - exact) / ulp_of(exact)
    if result & 0x7FFFFFFF == 0 and abs(exact) < SMALLEST_NORMAL:
        return Fraction(0)
    return None


# -----------------------------------------------------------------------------
# Every fraction at one exponent
# -----------------------------------------------------------------------------

def sweep_fractions(table_a):
    """Return (worst error, its fraction, count over the limit) for 1 <= x < 2."""
    worst_numerator, worst_denominator, worst_fraction = 0, 1, 0
    failures = 0
    scaled_one = 1 << 47

    for fraction in range(1 << 23):
        x = make_bits(0, 127, fraction)
        result = recip(x, table_a, TABLE_B)
        exponent = result >> 23
        significand = (1 << 23) | (result & 0x7FFFFF)

        # 1/x lies in (0.5, 1], so the result is counted in units of 2^-24
        if exponent == 126:
            scaled = significand
        elif exponent == 127 and result & 0x7FFFFF == 0:
            scaled = significand << 1
        else:
            failures += 1
            continue

        divisor = (1 << 23) | fraction
        numerator = abs(scaled * divisor - scaled_one)

        if numerator > LIMIT_ULP * divisor:
            failures += 1
        if numerator * worst_denominator > worst_numerator * divisor:
            worst_numerator, worst_denominator = numerator, divisor
            worst_fraction = fraction

    return Fraction(worst_numerator, worst_denominator), worst_fraction, failures


# -----------------------------------------------------------------------------
# Exponent edges, signs and specials
# -----------------------------------------------------------------------------

def edge_inputs():
    generator = random.Random(7)
    fractions = [0, 1, 0x400000, 0x7FFFFE, 0x7FFFFF]
    fractions += [generator.getrandbits(23) for _ in range(4)]

    for sign in (0, 1):
        for exponent in range(1, 255):
            for fraction in fractions:
                yield make_bits(sign, exponent, fraction)


def special_cases():
    cases = []
    for sign in (0, 1):
        infinity = make_bits(sign, 0xFF, 0)
        zero = make_bits(sign, 0, 0)
        cases.append((zero, infinity))
        for fraction in (1, 0x400000, 0x7FFFFF):
            cases.append((make_bits(sign, 0, fraction), infinity))
        cases.append((infinity, zero))
        for fraction in (1, 0x3FFFFF, 0x400000, 0x7FFFFF):
            cases.append((make_bits(sign, 0xFF, fraction), QUIET_NAN))
    return cases


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check recip against 1/x.")
    parser.add_argument("--perturb-a", nargs=2, type=int, metavar=("INDEX", "DELTA"),
                        help="add DELTA to entry INDEX of table A before checking")
    arguments = parser.parse_args()

    table_a = list(TABLE_A)
    if arguments.perturb_a:
        index, delta = arguments.perturb_a
        table_a[index] += delta
        print(f"table A entry {index} perturbed by {delta}")

    # every fraction
    worst, worst_fraction, sweep_failures = sweep_fractions(table_a)
    print(f"fractions checked      {1 << 23}")
    print(f"largest error (ulp)    {float(worst):.6f} at fraction 0x{worst_fraction:06X}")
    print(f"fractions over 1 ulp   {sweep_failures}")

    # exponent edges
    edge_failures = 0
    edge_count = 0
    for x in edge_inputs():
        edge_count += 1
        error = ulp_error(x, recip(x, table_a, TABLE_B))
        if error is None or error > LIMIT_ULP:
            edge_failures += 1
            print(f"edge fail  x {x:08X}  result {recip(x, table_a, TABLE_B):08X}")
    print(f"edge inputs checked    {edge_count}, failing {edge_failures}")

    # specials
    special_failures = 0
    cases = special_cases()
    for x, expected in cases:
        result = recip(x, table_a, TABLE_B)
        if result != expected:
            special_failures += 1
            print(f"special fail  x {x:08X}  result {result:08X}  expected {expected:08X}")
    print(f"special inputs checked {len(cases)}, failing {special_failures}")

    if sweep_failures or edge_failures or special_failures:
        print("RECIP CHECK FAIL")
        return 1
    print("RECIP CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
