#!/usr/bin/env python3
"""Write the unit-bench vectors of fma_lane and fp_reciprocal into tests/cases/."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
SEED = 20240611


def bits(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def power(n, sign=0):
    return bits(sign, n + 127, 0)


def f(value):
    return fp32.from_float(value)


def neg(x):
    return x ^ 0x80000000


# operand pools
NANS = [0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF, 0xFFBFFFFF, 0x7FC12345]
INFS = [fp32.POS_INF, fp32.NEG_INF]
ZEROS = [fp32.POS_ZERO, fp32.NEG_ZERO]
DENORMALS = [0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000, 0x80123456]
EDGES = [0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, fp32.ONE, fp32.MINUS_ONE,
         power(127), power(-126), f(3.0), f(-0.5), 0x3F7FFFFF, 0x3F800001]


def directed_fma():
    vectors = []

    def add(a, b, c, use_relu=0):
        vectors.append((a, b, c, use_relu))

    # specials
    for x in NANS:
        add(x, fp32.ONE, fp32.ONE)
        add(fp32.ONE, x, fp32.ONE)
        add(fp32.ONE, fp32.ONE, x)
        add(x, fp32.POS_INF, fp32.NEG_INF)
    for z in ZEROS + DENORMALS[:2]:
        for i in INFS:
            add(z, i, fp32.ONE)
            add(i, z, fp32.ONE)
            add(z, i, fp32.POS_INF)
    for i in INFS:
        for j in INFS:
            add(i, fp32.ONE, j)
            add(i, i, j)
            add(fp32.ONE, fp32.ONE, j)
        add(i, f(2.5), fp32.NEG_ZERO)
        add(i, f(-2.5), 0x7F7FFFFF)
        add(0x7F7FFFFF, f(-3.0), i)

    # signed zeros
    for a in ZEROS + DENORMALS[:2]:
        for b in ZEROS + [fp32.ONE, fp32.MINUS_ONE]:
            for c in ZEROS + DENORMALS[:2]:
                add(a, b, c)
    add(fp32.ONE, fp32.ONE, fp32.NEG_ZERO)
    add(fp32.MINUS_ONE, fp32.ONE, fp32.POS_ZERO)
    add(fp32.POS_ZERO, f(5.0), f(-7.0))
    add(fp32.NEG_ZERO, f(5.0), f(7.0))

    # denormal operands
    for d in DENORMALS:
        add(d, f(1.5), f(2.0))
        add(f(1.5), d, f(-2.0))
        add(f(1.5), f(2.0), d)
        add(d, d, d)

    # exact cancellation
    for a, b in ((3.0, 5.0), (-3.0, 5.0), (0.1, 10.0), (1e20, 1e-20), (7.0, -0.125)):
        fa, fb = f(a), f(b)
        product = fp32.mul(fa, fb)
        add(fa, fb, neg(product))
        add(neg(fa), fb, product)
    add(f(3.0), f(5.0), f(-15.0))
    add(f(-3.0), f(5.0), f(15.0))
    add(f(-3.0), f(-5.0), f(-15.0))
    add(fp32.ONE, fp32.MINUS_ONE, fp32.ONE)
    add(fp32.MINUS_ONE, fp32.ONE, fp32.ONE)

    # massive cancellation leaves the product's rounding error
    for a, b in ((1.0 + 2**-23, 1.0 - 2**-23), (1.1, 1.3), (3.0000002, 7.0000005), (1e-19, 1e-19),
                 (1e19, 1.7e18), (-0.3, 0.7)):
        fa, fb = f(a), f(b)
        add(fa, fb, neg(fp32.mul(fa, fb)))

    # ties around 1.0
    half_ulp = power(-24)
    add(fp32.ONE, fp32.ONE, half_ulp)
    add(fp32.ONE, fp32.ONE, neg(half_ulp))
    add(0x3F800001, fp32.ONE, half_ulp)
    add(0x3F800001, fp32.ONE, neg(half_ulp))
    add(fp32.MINUS_ONE, fp32.ONE, neg(half_ulp))
    add(0xBF800001, fp32.ONE, neg(half_ulp))
    add(half_ulp, fp32.ONE, fp32.ONE)
    add(half_ulp, f(1.0 + 2**-23), fp32.ONE)
    add(half_ulp, f(1.0 - 2**-24), fp32.ONE)
    add(f(1.0 + 2**-23), f(1.0 + 2**-23), fp32.POS_ZERO)
    add(f(1.0 + 2**-12), f(1.0 + 2**-12), fp32.POS_ZERO)
    add(f(1.0 + 2**-12), f(1.0 - 2**-12), fp32.POS_ZERO)
    add(f(1.5), f(1.0 + 2**-23), fp32.POS_ZERO)
    add(f(1.5), f(1.0 + 3 * 2**-23), fp32.POS_ZERO)

    # overflow
    max_normal = 0x7F7FFFFF
    add(max_normal, fp32.ONE, power(103))
    add(max_normal, fp32.ONE, f(2.0**103 * (1 - 2**-23)))
    add(max_normal, fp32.ONE, power(102))
    add(max_normal, fp32.ONE, max_normal)
    add(max_normal, fp32.MINUS_ONE, neg(max_normal))
    add(power(127), f(2.0), fp32.POS_ZERO)
    add(power(64), power(64), fp32.NEG_ZERO)
    add(power(64), power(63), fp32.POS_ZERO)
    add(power(64), power(64, 1), max_normal)
    add(power(64), power(64), neg(max_normal))
    add(max_normal, max_normal, fp32.POS_INF)

    # underflow and flush after rounding
    add(power(-63), power(-63), fp32.POS_ZERO)
    add(power(-64), power(-63), fp32.POS_ZERO)
    add(power(-64, 1), power(-63), fp32.POS_ZERO)
    add(power(-64, 1), power(-63), fp32.NEG_ZERO)
    add(0x3F7FFFFF, 0x00800000, fp32.POS_ZERO)
    add(0x3F7FFFFF, 0x00800001, fp32.POS_ZERO)
    add(f(18631.0 * 2**-75), f(1801.0 * 2**-76), fp32.POS_ZERO)
    add(f(-18631.0 * 2**-75), f(1801.0 * 2**-76), fp32.POS_ZERO)
    add(f(18631.0 * 2**-75), f(1801.0 * 2**-76), fp32.NEG_ZERO)
    add(f(18631.0 * 2**-75), f(1799.0 * 2**-76), fp32.POS_ZERO)
    add(0x00800000, fp32.ONE, 0x80800000)
    add(0x00800001, fp32.ONE, 0x80800000)
    add(0x00C00000, fp32.ONE, 0x80800000)
    add(0x01000000, fp32.ONE, 0x80800001)
    add(0x01000001, fp32.ONE, 0x80800000)
    add(0x00800000, fp32.MINUS_ONE, 0x01000000)
    add(power(-100), power(-100), fp32.ONE)
    add(power(-100), power(-100), fp32.MINUS_ONE)

    # relu option
    for a, b, c in ((1.0, 2.0, 3.0), (1.0, -2.0, 1.0), (1.0, -2.0, 2.0), (-1.0, 2.0, 2.0),
                    (2.0, 3.0, -6.0), (-2.0, 3.0, 6.0), (1e-30, 1e-30, 0.0), (-1e-30, 1e-30, 0.0)):
        add(f(a), f(b), f(c), 1)
    add(fp32.NEG_ZERO, fp32.ONE, fp32.NEG_ZERO, 1)
    add(fp32.POS_ZERO, fp32.ONE, fp32.POS_ZERO, 1)
    add(fp32.QNAN, fp32.ONE, fp32.ONE, 1)
    add(fp32.POS_INF, fp32.POS_ZERO, fp32.ONE, 1)
    add(fp32.POS_INF, fp32.ONE, fp32.ONE, 1)
    add(fp32.NEG_INF, fp32.ONE, fp32.ONE, 1)
    add(max_normal, f(2.0), fp32.POS_ZERO, 1)
    add(max_normal, f(-2.0), fp32.POS_ZERO, 1)
    add(0x80000001, fp32.ONE, fp32.NEG_ZERO, 1)

    # edge pool, every pair with a few addends
    for a in EDGES:
        for b in EDGES:
            for c in (fp32.POS_ZERO, fp32.ONE, neg(fp32.mul(a, b))):
                add(a, b, c)
    return vectors


def random_operand(rng, kind):
    sign = rng.getrandbits(1)
    if kind == "any":
        return rng.getrandbits(32)
    if kind == "wide":
        return bits(sign, rng.randrange(1, 255), rng.getrandbits(23))
    if kind == "edge":
        exponent = rng.choice([1, 2, 3, 60, 61, 62, 63, 64, 65, 66, 190, 191, 192, 252, 253, 254])
        return bits(sign, exponent, rng.getrandbits(23))
    if kind == "special":
        return rng.choice(NANS + INFS + ZEROS + DENORMALS + EDGES)
    return bits(sign, rng.randrange(100, 155), rng.getrandbits(23))


def random_fma(rng, count):
    vectors = []
    kinds = ["mid"] * 8 + ["wide"] * 3 + ["edge"] * 2 + ["any", "special"]
    for _ in range(count):
        a = random_operand(rng, rng.choice(kinds))
        b = random_operand(rng, rng.choice(kinds))
        style = rng.randrange(10)
        if style < 3:
            # near cancellation against the rounded product
            c = neg(fp32.mul(a, b))
            if fp32.split(c)[1] == fp32.NORMAL:
                c = (c + rng.randrange(-3, 4)) & 0xFFFFFFFF
        elif style < 5:
            # addend near the product's exponent
            product = fp32.mul(a, b)
            exponent = (product >> 23) & 0xFF
            if 1 <= exponent <= 254:
                exponent = max(1, min(254, exponent + rng.randrange(-26, 27)))
            else:
                exponent = rng.randrange(1, 255)
            c = bits(rng.getrandbits(1), exponent, rng.getrandbits(23))
        else:
            c = random_operand(rng, rng.choice(kinds))
        use_relu = 1 if rng.randrange(4) == 0 else 0
        vectors.append((a, b, c, use_relu))
    return vectors


def directed_rcp():
    values = NANS + INFS + ZEROS + DENORMALS + EDGES
    for n in (-126, -125, -1, 0, 1, 2, 23, 24, 125, 126, 127):
        values += [power(n), power(n, 1)]
    values += [bits(0, 253, 1), bits(0, 253, 0x7FFFFF), bits(0, 252, 0x7FFFFF), bits(0, 253, 0x400000),
               bits(1, 253, 1), 0x7F7FFFFF, 0xFF7FFFFF, 0x00800001, 0x00FFFFFF]
    values += [f(v) for v in (3.0, -3.0, 5.0, 7.0, 9.0, 10.0, 0.1, 1.0 / 3.0, 1.5, 1.75,
                              1.0 + 2**-23, 2.0 - 2**-23, 1.0 - 2**-24, 1e30, 1e-30, 1e38, 1e-38, 3e38)]
    return values


def random_rcp(rng, count):
    values = []
    for _ in range(count):
        choice = rng.randrange(10)
        if choice < 6:
            values.append(bits(rng.getrandbits(1), rng.randrange(100, 155), rng.getrandbits(23)))
        elif choice < 8:
            values.append(bits(rng.getrandbits(1), rng.randrange(1, 255), rng.getrandbits(23)))
        elif choice < 9:
            values.append(bits(rng.getrandbits(1), rng.choice([1, 2, 252, 253, 254]), rng.getrandbits(23)))
        else:
            values.append(rng.getrandbits(32))
    return values


def render(header, lines):
    text = ["// generated by model/gen_unit_vectors.py; do not edit"]
    text += ["// " + line for line in header]
    return "\n".join(text + lines) + "\n"


def build():
    """Return {file name: text} of every vector file."""
    rng = random.Random(SEED)

    fma_vectors = directed_fma() + random_fma(rng, 4000)
    lines = []
    for a, b, c, use_relu in fma_vectors:
        a, b, c = a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF
        result = fp32.lane(a, b, c, use_relu)
        lines.append("%02x%08x%08x%08x%08x" % (use_relu, a, b, c, result))
    lines.append("ff" + "0" * 32)
    files = {"fma_lane.hex": render(
        ["135:128 relu (bit 128), ff ends the list; 127:96 a; 95:64 b; 63:32 c; 31:0 result",
         "%d vectors" % len(fma_vectors)], lines)}

    rcp_values = directed_rcp() + random_rcp(rng, 2000)
    lines = ["00%08x%08x" % (x, fp32.rcp(x)) for x in rcp_values]
    lines.append("ff" + "0" * 16)
    files["fp_reciprocal.hex"] = render(
        ["71:64 00, ff ends the list; 63:32 x; 31:0 result", "%d vectors" % len(rcp_values)], lines)
    return files


def main():
    for name, text in build().items():
        with open(os.path.join(CASES, name), "w", newline="\n") as out:
            out.write(text)


if __name__ == "__main__":
    main()
