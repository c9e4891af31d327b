# =============================================================================
# ixu_fp.py
# Bit-exact lane and reciprocal arithmetic
# =============================================================================

import struct

QUIET_NAN     = 0x7FC00000
POSITIVE_INF  = 0x7F800000
NEGATIVE_INF  = 0xFF800000
NEGATIVE_ZERO = 0x80000000

MASK32 = 0xFFFFFFFF

# Exact values are held as integers scaled by 2^SCALE. The smallest bit a
# product of two normals can have is 2^-298, so every term stays an integer.
SCALE = 300

ZERO, NORMAL, INFINITE, NAN = range(4)


# -----------------------------------------------------------------------------
# Bit pattern helpers
# -----------------------------------------------------------------------------

def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_bits(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK32))[0]


def make_bits(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def decode(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    if exponent == 0:
        return sign, ZERO, 0, 0
    if exponent == 0xFF:
        return sign, (NAN if fraction else INFINITE), 0, 0
    return sign, NORMAL, 1 << 23 | fraction, exponent


# -----------------------------------------------------------------------------
# Rounding of an exact sum
# -----------------------------------------------------------------------------

def round_scaled(sign, magnitude):
    """Round sign * magnitude * 2^-SCALE (magnitude > 0) to binary32."""
    shift = magnitude.bit_length() - 24

    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
    else:
        significand = magnitude << -shift

    exponent = shift - SCALE + 23

    if exponent >= 128:
        return make_bits(sign, 0xFF, 0)
    if exponent < -126:
        return make_bits(sign, 0, 0)
    return make_bits(sign, exponent + 127, significand & 0x7FFFFF)


# -----------------------------------------------------------------------------
# Lane operation a0*b0 + a1*b1 + a2*b2 + c
# -----------------------------------------------------------------------------

def lane(a0, a1, a2, b0, b1, b2, c):
    factors = [decode(x) for x in (a0, a1, a2, b0, b1, b2)]
    offset = decode(c)

    if offset[1] == NAN or any(f[1] == NAN for f in factors):
        return QUIET_NAN

    # product terms
    terms = []
    for a, b in zip(factors[:3], factors[3:]):
        sign = a[0] ^ b[0]
        kinds = (a[1], b[1])
        if INFINITE in kinds:
            if ZERO in kinds:
                return QUIET_NAN
            terms.append((sign, INFINITE, 0))
        elif ZERO in kinds:
            terms.append((sign, ZERO, 0))
        else:
            scaled = (a[2] * b[2]) << (a[3] + b[3] + SCALE - 300)
            terms.append((sign, NORMAL, scaled))

    # offset term
    if offset[1] == NORMAL:
        terms.append((offset[0], NORMAL, offset[2] << (offset[3] + SCALE - 150)))
    else:
        terms.append((offset[0], offset[1], 0))

    # infinities
    infinite_signs = {sign for sign, kind, _ in terms if kind == INFINITE}
    if len(infinite_signs) == 2:
        return QUIET_NAN
    if infinite_signs:
        return make_bits(infinite_signs.pop(), 0xFF, 0)

    # exact sum
    total = sum(-value if sign else value for sign, _, value in terms)

    if total == 0:
        if all(kind == ZERO and sign for sign, kind, _ in terms):
            return NEGATIVE_ZERO
        return 0

    return round_scaled(1 if total < 0 else 0, abs(total))


# -----------------------------------------------------------------------------
# Reciprocal seed tables
# -----------------------------------------------------------------------------

TABLE_A = [((1 << 23) + 64 + i) // (128 + 2 * i) for i in range(64)]
TABLE_B = [((1 << 23) + (64 + i) * (65 + i)) // (2 * (64 + i) * (65 + i))
           for i in range(64)]


# -----------------------------------------------------------------------------
# Reciprocal
# -----------------------------------------------------------------------------

def recip_significand(fraction, table_a=TABLE_A, table_b=TABLE_B):
    """Return R with R / 2^24 close to 2^23 / (2^23 + fraction)."""
    x = (1 << 23) | fraction
    index = fraction >> 17
    offset = (fraction >> 9) & 0xFF

    seed = table_a[index] - ((table_b[index] * offset) >> 8)

    # one Newton step
    error = x * seed - (1 << 39)
    error_top = error >> 11
    refined = (seed << 28) - seed * error_top

    return (refined + (1 << 19)) >> 20


def recip(x, table_a=TABLE_A, table_b=TABLE_B):
    sign, kind, _, exponent = decode(x)

    if kind == NAN:
        return QUIET_NAN
    if kind == ZERO:
        return make_bits(sign, 0xFF, 0)
    if kind == INFINITE:
        return make_bits(sign, 0, 0)

    r = recip_significand(x & 0x7FFFFF, table_a, table_b)

    if r == 1 << 24:
        result_exponent = 254 - exponent
        fraction = 0
    else:
        result_exponent = 253 - exponent
        fraction = r & 0x7FFFFF

    if result_exponent <= 0:
        return make_bits(sign, 0, 0)
    return make_bits(sign, result_exponent, fraction)


# -----------------------------------------------------------------------------
# Instance transform of one entry
# -----------------------------------------------------------------------------

def transform(matrix12, origin3, direction3):
    """Matrix m00..m23 in row order; returns (origin3, direction3, inverse3)."""
    rows = [matrix12[4 * k:4 * k + 4] for k in range(3)]

    direction = tuple(lane(*row[:3], *direction3, NEGATIVE_ZERO) for row in rows)
    origin = tuple(lane(*row[:3], *origin3, row[3]) for row in rows)
    inverse = tuple(recip(d) for d in direction)

    return origin, direction, inverse
