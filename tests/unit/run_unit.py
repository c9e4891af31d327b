#!/usr/bin/env python3
# =============================================================================
# run_unit.py
# Vectors, build and run of the unit testbenches
# =============================================================================

import argparse
import importlib.util
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "unit")

LANE_SOURCES = ["rtl/ixu_clock_gate.sv", "rtl/ixu_compress42.sv", "rtl/ixu_booth_mul.sv",
                "rtl/ixu_lzc.sv", "rtl/ixu_booth_encode.sv", "rtl/ixu_lane.sv",
                "tb/models/ICGx1_ASAP7_75t_R.sv", "tests/unit/ixu_lane_tb.sv"]
RECIP_SOURCES = ["rtl/ixu_clock_gate.sv", "rtl/ixu_recip.sv",
                 "tb/models/ICGx1_ASAP7_75t_R.sv", "tests/unit/ixu_recip_tb.sv"]

# -----------------------------------------------------------------------------
# Number helpers
# -----------------------------------------------------------------------------

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
SPECIALS = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x7F800000,
            0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x3F800000,
            0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000, 0x40000000]


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | (fraction & 0x7FFFFF)


def normal(rng, exponent=None, sign=None):
    """A normal value with biased exponent clamped into 1..254."""
    if exponent is None:
        exponent = rng.randint(1, 254)
    exponent = min(max(exponent, 1), 254)
    if sign is None:
        sign = rng.getrandbits(1)
    return pack(sign, exponent, rng.getrandbits(23))


def negate(x):
    return x ^ 0x80000000


def exponent_of(x):
    return (x >> 23) & 0xFF


def scaled(x, shift):
    """x times 2^shift, kept normal."""
    e = min(max(exponent_of(x) + shift, 1), 254)
    return (x & 0x807FFFFF) | (e << 23)


def power_of_two(rng, unbiased):
    return pack(rng.getrandbits(1), min(max(unbiased + 127, 1), 254), 0)


# -----------------------------------------------------------------------------
# Lane vectors
# -----------------------------------------------------------------------------

def lane_directed():
    vectors = []

    # Every sign pattern of zero terms, flushed subnormals among them
    for pattern in range(128):
        for zero in (0x00000000, 0x00000001):
            ops = [zero | ((pattern >> j) & 1) << 31 for j in range(7)]
            vectors.append(ops)

    # Zero products against nonzero factors, direction pass offset
    for pattern in range(64):
        ops = [0x3F800000 if (pattern >> j) & 1 else 0x00000000 for j in range(6)]
        ops = [x | (((pattern >> 3) & 1) << 31) for x in ops] + [NEGATIVE_ZERO]
        vectors.append(ops)

    # Infinity and zero products, infinities of both signs, NaN in each place
    for place in range(7):
        for value in (0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x00000000):
            ops = [0x3F800000] * 6 + [0x40000000]
            ops[place] = value
            vectors.append(ops)
            partner = ops.copy()
            if place < 6:
                partner[(place + 3) % 6] = 0x00000000
            vectors.append(partner)
    vectors.append([0x7F800000, 0x3F800000, 0, 0x3F800000, 0xBF800000, 0, 0])
    vectors.append([0x7F800000, 0x3F800000, 0, 0x3F800000, 0x3F800000, 0, 0xFF800000])
    vectors.append([0x7F800000, 0, 0, 0x3F800000, 0, 0, 0x7F800000])

    # Largest products of both signs
    for signs in range(16):
        ops = [0x7F7FFFFF] * 6 + [0x7F7FFFFF]
        for j in range(4):
            if (signs >> j) & 1:
                ops[j if j < 3 else 6] ^= 0x80000000
        vectors.append(ops)
    return vectors


def lane_random(rng):
    kind = rng.randrange(100)
    zero = lambda: rng.choice((POSITIVE_ZERO, NEGATIVE_ZERO))

    if kind < 5:
        # Raw bit patterns
        return [rng.getrandbits(32) for _ in range(7)]

    if kind < 14:
        # Any normal values
        return [normal(rng) for _ in range(7)]

    if kind < 28:
        # Terms of nearby magnitude
        centre = rng.randint(40, 214)
        spread = rng.choice((0, 1, 2, 4, 12, 30))
        ops = [normal(rng, centre + rng.randint(-spread, spread)) for _ in range(6)]
        ops.append(normal(rng, 2 * centre - 127 + rng.randint(-spread, spread)))
        return ops

    if kind < 42:
        # Exact cancellation of two products, small remainder far below
        a0 = normal(rng, rng.randint(20, 234))
        b0 = normal(rng, rng.randint(20, 234))
        shift = rng.randint(-8, 8)
        a1 = negate(scaled(a0, shift))
        b1 = scaled(b0, -shift)
        if rng.getrandbits(1):
            a1, b1 = b1, a1
        low = rng.randint(1, 254)
        a2 = normal(rng, low)
        b2 = normal(rng, rng.randint(1, 254))
        c = rng.choice((normal(rng, rng.randint(1, 254)), zero()))
        if rng.randrange(4) == 0:
            a2 = zero()
        ops = [a0, a1, a2, b0, b1, b2, c]
        return ops

    if kind < 52:
        # Offset cancelling the upper bits of a product
        a0 = normal(rng, rng.randint(64, 190))
        b0 = normal(rng, rng.randint(64, 190))
        product = lane_model(a0, 0, 0, b0, 0, 0, 0)
        c = negate(product) if exponent_of(product) not in (0, 255) else normal(rng)
        if rng.getrandbits(1):
            c ^= rng.getrandbits(2)
        a1 = normal(rng, rng.randint(1, 254))
        b1 = normal(rng, rng.randint(1, 254))
        a2 = rng.choice((zero(), normal(rng)))
        return [a0, a1, a2, b0, b1, 0x3F800000, c]

    if kind < 62:
        # Products of almost equal magnitude and opposite sign
        a0 = normal(rng, rng.randint(10, 244))
        b0 = normal(rng, rng.randint(10, 244))
        a1 = negate(a0) ^ rng.getrandbits(rng.choice((1, 2, 4, 8)))
        b1 = b0
        if rng.getrandbits(1):
            b1 ^= rng.getrandbits(3)
        a2 = normal(rng, exponent_of(a0) + rng.randint(-30, 0))
        b2 = normal(rng, exponent_of(b0) + rng.randint(-30, 0))
        c = rng.choice((zero(), normal(rng)))
        return [a0, a1, a2, b0, b1, b2, c]

    if kind < 70:
        # Near overflow
        ops = []
        for _ in range(3):
            ea = rng.randint(127, 254)
            eb = 254 + rng.randint(-3, 1) - ea + 127
            ops.append((normal(rng, ea, rng.getrandbits(1)), normal(rng, eb, rng.getrandbits(1))))
        c = rng.choice((normal(rng, 254), normal(rng, 253), zero(), 0x7F7FFFFF, 0xFF7FFFFF))
        return [ops[0][0], ops[1][0], ops[2][0], ops[0][1], ops[1][1], ops[2][1], c]

    if kind < 78:
        # Near underflow, around 2^-126
        ops = []
        for _ in range(3):
            ea = rng.randint(1, 127)
            eb = 1 + rng.randint(-2, 2) - ea + 127
            ops.append((normal(rng, ea), normal(rng, eb)))
        c = rng.choice((normal(rng, 1), normal(rng, 2), zero(), 0x00800000, 0x80800000))
        if rng.getrandbits(1):
            ops[1] = (negate(ops[0][0]), ops[0][1] ^ rng.getrandbits(2))
        return [ops[0][0], ops[1][0], ops[2][0], ops[0][1], ops[1][1], ops[2][1], c]

    if kind < 88:
        # Ties and near ties against the offset's last place
        ec = rng.randint(60, 200)
        c = normal(rng, ec)
        if rng.randrange(4) == 0:
            c |= 0x7FFFFF if rng.getrandbits(1) else 0
        half = ec - 127 - 24 + rng.choice((0, 0, 0, -1, 1))
        pa = rng.randint(max(-126, half - 127), min(127, half + 126))
        a0 = power_of_two(rng, pa)
        b0 = power_of_two(rng, half - pa)
        if rng.randrange(3) == 0:
            a0 |= 0x400000
        a1, b1, a2, b2 = zero(), zero(), zero(), zero()
        if rng.getrandbits(1):
            a1 = normal(rng, rng.randint(1, 254))
            b1 = normal(rng, rng.randint(1, 254))
            a2 = negate(a1)
            b2 = b1
        return [a0, a1, a2, b0, b1, b2, c]

    if kind < 96:
        # Special classes among ordinary values
        return [rng.choice(SPECIALS) if rng.getrandbits(1) else normal(rng) for _ in range(7)]

    # Exponents at the ends of the range
    return [normal(rng, rng.choice((1, 2, 3, 125, 126, 127, 128, 129, 252, 253, 254))) for _ in range(7)]


def write_lane(path, count, seed):
    rng = random.Random(seed)
    vectors = lane_directed()
    while len(vectors) < count:
        vectors.append(lane_random(rng))
    with open(path, "w") as handle:
        handle.write("// a0 a1 a2 b0 b1 b2 c expected\n")
        for ops in vectors:
            expected = lane_model(*ops)
            handle.write(" ".join("%08x" % x for x in ops + [expected]) + "\n")
    return len(vectors)


# -----------------------------------------------------------------------------
# Reciprocal vectors
# -----------------------------------------------------------------------------

def write_recip(path, seed, exhaustive_exponent):
    rng = random.Random(seed)
    inputs = [pack(0, exhaustive_exponent, f) for f in range(1 << 23)]
    inputs += SPECIALS
    for exponent in (1, 2, 3, 125, 126, 127, 128, 129, 251, 252, 253, 254):
        for sign in (0, 1):
            for fraction in (0, 1, 0x7FFFFF, 0x400000, 0x3FFFFF):
                inputs.append(pack(sign, exponent, fraction))
            for _ in range(200):
                inputs.append(pack(sign, exponent, rng.getrandbits(23)))
    for _ in range(20000):
        inputs.append(rng.getrandbits(32))
    with open(path, "w") as handle:
        handle.write("// x expected\n")
        for x in inputs:
            handle.write("%08x %08x\n" % (x, recip_model(x)))
    return len(inputs)


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

def run_bench(name, sources, top, plusargs, jobs):
    folder = os.path.join(BUILD, "obj_" + name)
    build = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--top-module", top, "-Mdir", folder, "-o", top]
    build += [os.path.join(ROOT, source) for source in sources]
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        print("%s: build failed" % name)
        return False
    run = [os.path.join(folder, top)] + plusargs
    result = subprocess.run(run, capture_output=True, text=True)
    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines() if line.strip()]
    for line in lines:
        if line.startswith("MISMATCH"):
            print(line)
    summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
    if not summary:
        sys.stdout.write(output[-4000:])
        print("%s: run ended without a result line (exit %d)" % (name, result.returncode))
        return False
    passed, failed = (int(n) for n in re.findall(r"\d+", summary[-1]))
    print("%s: %s (exit %d)" % (name, summary[-1].strip(), result.returncode))
    return failed == 0 and passed > 0 and result.returncode == 0


def load_model(path):
    spec = importlib.util.spec_from_file_location("ixu_fp", path)
    if spec is None or not os.path.isfile(path):
        sys.exit("reference model %s not found" % path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description="Unit testbenches of the lane and the reciprocal pipe")
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "ixu_fp.py"))
    parser.add_argument("--only", choices=("lane", "recip"))
    parser.add_argument("--lane-count", type=int, default=220000)
    parser.add_argument("--recip-exponent", type=int, default=127)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    global lane_model, recip_model
    model = load_model(arguments.model)
    lane_model = model.lane
    recip_model = model.recip

    os.makedirs(BUILD, exist_ok=True)
    good = True
    seed = "+verilator+seed+%d" % arguments.seed

    if arguments.only in (None, "lane"):
        path = os.path.join(BUILD, "lane_vectors.hex")
        count = write_lane(path, arguments.lane_count, arguments.seed)
        good &= run_bench("lane", LANE_SOURCES, "ixu_lane_tb",
                          ["+vectors=" + path, "+count=%d" % count, seed], arguments.jobs)

    if arguments.only in (None, "recip"):
        path = os.path.join(BUILD, "recip_vectors.hex")
        count = write_recip(path, arguments.seed, arguments.recip_exponent)
        good &= run_bench("recip", RECIP_SOURCES, "ixu_recip_tb",
                          ["+vectors=" + path, "+count=%d" % count, seed], arguments.jobs)

    print("UNIT PASS" if good else "UNIT FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
