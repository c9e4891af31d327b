# =============================================================================
# test_model.py
# Hand-worked checks of the reference model
# =============================================================================

import os
import subprocess
import sys
from fractions import Fraction

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.ixu_fp import lane, recip, transform
from model.ixu_txn import (Entry, Fill, Ixu, Ray, pack_entry, pack_fill,
                           pack_result, unpack_entry, unpack_result, Result)

CASES = os.path.join(ROOT, "tests", "cases")

# binary32 patterns used below
P0      = 0x00000000
N0      = 0x80000000
ONE     = 0x3F800000   # 1.0
MONE    = 0xBF800000   # -1.0
TWO     = 0x40000000   # 2.0
MTWO    = 0xC0000000   # -2.0
HALF    = 0x3F000000   # 0.5
MHALF   = 0xBF000000   # -0.5
QUARTER = 0x3E800000   # 0.25
THREE   = 0x40400000   # 3.0
FOUR    = 0x40800000   # 4.0
TEN     = 0x41200000   # 10.0
ELEVEN  = 0x41300000   # 11.0
PINF    = 0x7F800000
NINF    = 0xFF800000
QNAN    = 0x7FC00000


# -----------------------------------------------------------------------------
# Transform
# -----------------------------------------------------------------------------

def test_identity_transform_with_translation():
    # Rows (1,0,0,10), (0,1,0,0), (0,0,1,0). Origin (1,2,3) moves to (11,2,3).
    # Direction (0.5,-2,4) is unchanged because c = -0 adds nothing, and the
    # inverse is (2,-0.5,0.25), all exact.
    matrix = [ONE, P0, P0, TEN, P0, ONE, P0, P0, P0, P0, ONE, P0]
    origin, direction, inverse = transform(matrix, (ONE, TWO, THREE), (HALF, MTWO, FOUR))

    assert origin == (ELEVEN, TWO, THREE)
    assert direction == (HALF, MTWO, FOUR)
    assert inverse == (TWO, MHALF, QUARTER)


def test_direction_negative_zero_gives_negative_infinity():
    # Row (1,+0,+0) with direction (-0,-1,-1): products 1*-0 = -0, +0*-1 = -0,
    # +0*-1 = -0, and c = -0. All four are negative zeros, so the sum is -0
    # and its reciprocal is -infinity.
    matrix = [ONE, P0, P0, P0, P0, ONE, P0, P0, P0, P0, ONE, P0]
    _, direction, inverse = transform(matrix, (P0, P0, P0), (N0, MONE, MONE))
    assert direction[0] == N0
    assert inverse[0] == NINF

    # With +0 in x the first product is +0, so the sum is +0 and 1/x is +infinity.
    _, direction, inverse = transform(matrix, (P0, P0, P0), (P0, MONE, MONE))
    assert direction[0] == P0
    assert inverse[0] == PINF


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

def test_cancellation_keeps_low_product_bits():
    # (1 + 2^-23)^2 - 1 * (1 + 2^-22) = 1 + 2^-22 + 2^-46 - 1 - 2^-22 = 2^-46.
    # 2^-46 has biased exponent 81, so the pattern is 81 << 23 = 0x28800000.
    # Rounding each product first would give 0.
    assert lane(0x3F800001, MONE, P0, 0x3F800001, 0x3F800002, P0, N0) == 0x28800000


def test_cancellation_of_nonzero_terms_is_positive_zero():
    # 1*1 + (-1)*1 + (-0)*(+0) + (-0): the terms are not all negative zeros.
    assert lane(ONE, MONE, N0, ONE, ONE, P0, N0) == P0


def test_large_products_cancel_to_tiny_offset():
    # 2^100 * 1 - 2^100 * 1 + 2^-100 = 2^-100, biased exponent 27 = 0x0D800000.
    big = 227 << 23
    assert lane(big, big ^ 0x80000000, P0, ONE, ONE, P0, 27 << 23) == 27 << 23


def test_ties_to_even():
    # 1 + 2^-24 lies halfway between 1 and 1 + 2^-23, so it rounds to 1 (even).
    assert lane(ONE, P0, P0, ONE, P0, P0, 103 << 23) == ONE
    # (1 + 2^-23) + 2^-24 lies halfway between 1 + 2^-23 (odd) and 1 + 2^-22.
    assert lane(0x3F800001, P0, P0, ONE, P0, P0, 103 << 23) == 0x3F800002


def test_overflow_and_flush():
    # (2 - 2^-23) * 2^127 + 2^103 is the halfway point to 2^128; the odd
    # significand rounds up, which overflows.
    assert lane(0x7F7FFFFF, P0, P0, ONE, P0, P0, 230 << 23) == PINF
    # 2^-63 * 2^-63 = 2^-126 is the smallest normal (0x00800000).
    assert lane(64 << 23, P0, P0, 64 << 23, P0, P0, P0) == 0x00800000
    # 2^-64 * 2^-63 = 2^-127 is flushed to +0, and its negation to -0.
    assert lane(63 << 23, P0, P0, 64 << 23, P0, P0, P0) == P0
    assert lane(63 << 23 | N0, P0, P0, 64 << 23, P0, P0, P0) == N0


def test_specials():
    assert lane(PINF, P0, P0, P0, P0, P0, P0) == QNAN
    assert lane(PINF, P0, P0, 0x00000001, P0, P0, P0) == QNAN
    assert lane(PINF, P0, P0, ONE, P0, P0, NINF) == QNAN
    assert lane(PINF, PINF, P0, ONE, MONE, P0, P0) == QNAN
    assert lane(PINF, P0, P0, MONE, P0, P0, 0x7F7FFFFF) == NINF
    assert lane(ONE, P0, P0, ONE, P0, P0, 0x7F800001) == QNAN
    assert lane(0xFFFFFFFF, P0, P0, P0, P0, P0, P0) == QNAN


# -----------------------------------------------------------------------------
# Reciprocal
# -----------------------------------------------------------------------------

def test_reciprocal_of_two():
    # f = 0: i = 0, d = 0, A[0] = floor((2^23 + 64) / 128) = 65536 = Y0.
    # T = 2^23 * 2^16 = 2^39, so E = 0, Y1 = 2^44 and R = 2^24.
    # Biased exponent 254 - 128 = 126 with fraction 0 gives 0.5.
    assert recip(TWO) == HALF


def test_reciprocal_of_three():
    # f = 0x400000: i = 32, d = 0. A[32] = floor(8388704 / 192) = 43691 = Y0.
    # T = 3 * 2^22 * 43691 = 131073 * 2^22, E = 2^22, Et = 2^11.
    # Y1 = 43691 * (2^28 - 2^11), R = floor(11184896 - 85.33 + 0.5) = 11184811
    # = 0xAAAAAB. Biased exponent 253 - 128 = 125, fraction 0x2AAAAB.
    assert recip(THREE) == 0x3EAAAAAB


def test_reciprocal_specials_and_flush():
    assert recip(N0) == NINF
    assert recip(0x00400000) == PINF
    assert recip(NINF) == N0
    assert recip(0x7FA00000) == QNAN
    # 1 / 2^126 = 2^-126 is normal, 1 / 2^127 = 2^-127 is flushed.
    assert recip(253 << 23) == 0x00800000
    assert recip(254 << 23) == P0
    assert recip(254 << 23 | N0) == N0


# -----------------------------------------------------------------------------
# Transactions
# -----------------------------------------------------------------------------

def test_entry_payload_positions():
    ray = Ray((1, 2, 3), (4, 5, 6), (7, 8, 9), 10)
    data = pack_entry(Entry(0xAB, 0x123456, ray))
    assert data >> 344 == 0xAB
    assert (data >> 320) & 0xFFFFFF == 0x123456
    assert (data >> 288) & 0xFFFFFFFF == 1
    assert (data >> 128) & 0xFFFFFFFF == 6
    assert data & 0xFFFFFFFF == 10
    assert unpack_entry(data) == Entry(0xAB, 0x123456, ray)


def test_result_and_fill_payload_positions():
    data = pack_result(Result(1, 1, 0x5A, Ray((0, 0, 0), (0, 0, 0), (0, 0, 0), 0)))
    assert data == (1 << 329) | (1 << 328) | (0x5A << 320)
    fill = pack_fill(Fill(0xABCDEF, tuple(range(12))))
    assert fill >> 384 == 0xABCDEF
    assert (fill >> 352) & 0xFFFFFFFF == 0
    assert fill & 0xFFFFFFFF == 11


def test_restore_sees_only_older_saves():
    block = Ixu()
    first = Ray((1, 1, 1), (2, 2, 2), (3, 3, 3), 4)
    second = Ray((5, 5, 5), (6, 6, 6), (7, 7, 7), 8)
    identity = (ONE, P0, P0, P0, P0, ONE, P0, P0, P0, P0, ONE, P0)

    block.entry(pack_entry(Entry(3, 0x000001, first)), 10)
    block.fill_request()
    block.fill_response(pack_fill(Fill(0x000001, identity)))
    block.entry(pack_entry(Entry(3, 0x000001, second)), 20)

    assert unpack_result(block.exit(3, 10)).empty == 1
    assert unpack_result(block.exit(3, 11)).ray == first
    assert unpack_result(block.exit(3, 20)).ray == first
    assert unpack_result(block.exit(3, 21)).ray == second
    assert block.axi_read(0x24) == 1


def test_stale_fill_is_dropped_and_requested_again():
    block = Ixu()
    identity = (ONE, P0, P0, P0, P0, ONE, P0, P0, P0, P0, ONE, P0)
    ray = Ray((ONE, ONE, ONE), (ONE, ONE, ONE), (ONE, ONE, ONE), ONE)

    assert block.entry(pack_entry(Entry(1, 0x000102, ray)), 0) == []
    assert block.fill_request() == 0x000102
    block.axi_write(0x00, 0x1F)
    assert block.fill_response(pack_fill(Fill(0x000102, identity))) == []
    assert block.fill_request() == 0x000102
    assert block.fill_response(pack_fill(Fill(0x000999, identity))) == []
    results = block.fill_response(pack_fill(Fill(0x000102, identity)))
    assert len(results) == 1 and unpack_result(results[0]).ray == ray

    counts = [block.axi_read(offset) for offset in (0x10, 0x18, 0x1C, 0x20, 0x2C)]
    assert counts == [1, 0, 1, 1, 2]
    assert block.axi_read(0x00) == 0xF


# -----------------------------------------------------------------------------
# Vector files against an exact rational evaluation
# -----------------------------------------------------------------------------

def rational(bits):
    exponent = (bits >> 23) & 0xFF
    value = Fraction((1 << 23) | (bits & 0x7FFFFF)) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def round_rational(total):
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    quotient = magnitude / Fraction(2) ** (exponent - 23)
    significand = quotient.numerator // quotient.denominator
    remainder = quotient - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    if exponent > 127:
        return sign << 31 | 0x7F800000
    if exponent < -126:
        return sign << 31
    return sign << 31 | (exponent + 127) << 23 | (significand & 0x7FFFFF)


def reference_lane(operands):
    def kind(bits):
        exponent = (bits >> 23) & 0xFF
        if exponent == 0:
            return "zero"
        if exponent == 0xFF:
            return "nan" if bits & 0x7FFFFF else "inf"
        return "normal"

    kinds = [kind(bits) for bits in operands]
    if "nan" in kinds:
        return QNAN

    signs, values, infinite = [], [], []
    for k in range(3):
        pair = (kinds[k], kinds[k + 3])
        sign = (operands[k] ^ operands[k + 3]) >> 31
        if "inf" in pair and "zero" in pair:
            return QNAN
        if "inf" in pair:
            infinite.append(sign)
        signs.append(sign)
        values.append(Fraction(0) if "zero" in pair or "inf" in pair
                      else rational(operands[k]) * rational(operands[k + 3]))
    if kinds[6] == "inf":
        infinite.append(operands[6] >> 31)
    signs.append(operands[6] >> 31)
    values.append(rational(operands[6]) if kinds[6] == "normal" else Fraction(0))

    if infinite:
        return QNAN if len(set(infinite)) == 2 else infinite[0] << 31 | 0x7F800000

    total = sum(values)
    if total == 0:
        return N0 if all(signs) and not any(values) else P0
    return round_rational(total)


def read_vectors(name):
    path = os.path.join(CASES, name)
    with open(path) as vectors:
        lines = vectors.read().splitlines()
    assert lines[0].startswith("// generated by")
    return [[int(word, 16) for word in line.split()] for line in lines[1:]]


def test_lane_vectors_match_rational_evaluation():
    vectors = read_vectors("lane_vectors.hex")
    assert len(vectors) > 3000
    mismatches = [v for v in vectors if len(v) != 8 or reference_lane(v[:7]) != v[7]]
    assert mismatches == []


def test_recip_vectors_within_one_ulp():
    vectors = read_vectors("recip_vectors.hex")
    assert len(vectors) > 2000
    for x, expected in vectors:
        assert recip(x) == expected
        if 0 < (x >> 23) & 0xFF < 0xFF and expected & 0x7FFFFFFF:
            exact = 1 / rational(x)
            exponent = (expected >> 23) & 0xFF
            ulp = Fraction(2) ** (exponent - 150)
            assert abs(rational(expected) - exact) <= ulp


def test_vector_files_are_current():
    generator = os.path.join(CASES, "gen_vectors.py")
    run = subprocess.run([sys.executable, generator, "--check"],
                         capture_output=True, text=True, check=False)
    assert run.returncode == 0, run.stdout + run.stderr


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
