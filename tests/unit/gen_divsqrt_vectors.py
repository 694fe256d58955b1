#!/usr/bin/env python3
"""Writes the divide and square-root unit's test vectors from the reference model."""

import argparse
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import fp32  # noqa: E402

DIV = 0
SQRT = 1


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def normal(rng, low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def positive(rng, low=1, high=254):
    return word(0, rng.randint(low, high), rng.getrandbits(23))


def subnormal(rng):
    return word(rng.getrandbits(1), 0, rng.randint(1, (1 << 23) - 1))


def nan(rng):
    return word(rng.getrandbits(1), 255, rng.randint(1, (1 << 23) - 1))


def near_tie_divide(rng):
    # a/b close to halfway between two neighbours: take a quotient
    # significand q, aim at b*(q + 1/2) and round a to its grid
    while True:
        divisor = (1 << 23) | rng.getrandbits(23)
        quotient = (1 << 23) | rng.getrandbits(23)
        target = Fraction(divisor * (2 * quotient + 1), 2 << 23)
        dividend = round(target)
        if (1 << 23) <= dividend < (1 << 24):
            break
    exponent_a = rng.randint(60, 190)
    exponent_b = rng.randint(60, 190)
    a = word(rng.getrandbits(1), exponent_a, dividend & 0x7FFFFF)
    b = word(rng.getrandbits(1), exponent_b, divisor & 0x7FFFFF)
    return a, b


def near_tie_root(rng):
    # radicand close to the square of a midpoint between two roots
    root = (1 << 23) | rng.getrandbits(23)
    square = Fraction(2 * root + 1, 2) ** 2
    odd = rng.getrandbits(1)
    scaled = square / (1 << (23 + odd))
    significand = round(scaled)
    if not (1 << 23) <= significand < (1 << 24):
        significand = (1 << 24) - 1
    exponent = 2 * rng.randint(10, 110) + (0 if odd else 1)
    return word(0, exponent, significand & 0x7FFFFF)


def smallest_normal_divide(rng):
    # quotients at 2^-126 and in the binade below it; no quotient of two
    # binary32 significands lies within the rounding distance of 2^-126
    exponent_b = rng.randint(128, 254)
    fraction_b = rng.getrandbits(23)
    fraction_a = rng.choice([fraction_b, 0x7FFFFF, 0, rng.getrandbits(23)])
    exponent_a = exponent_b - 126 - rng.randint(0, 1)
    sign = rng.getrandbits(1)
    return word(sign, exponent_a, fraction_a), word(rng.getrandbits(1), exponent_b, fraction_b)


def cases(rng):
    one = 0x3F800000
    two = 0x40000000
    four = 0x40800000
    out = []

    def div(a, b):
        out.append((DIV, a, b))

    def sqrt(a):
        out.append((SQRT, a, rng.getrandbits(32)))

    # exact results
    for a, b in [(one, one), (four, two), (two, four), (one, two), (0x40400000, 0x40400000),
                 (0x40C00000, 0x40400000), (0x41100000, 0x40400000), (0x41700000, 0x40A00000)]:
        div(a, b)
        div(a ^ fp32.SIGN, b)
        div(a, b ^ fp32.SIGN)
    for _ in range(60):
        x = rng.randint(1, 4095)
        y = rng.randint(1, 4095)
        a = fp32.from_float(float(x * y) * 2.0 ** rng.randint(-60, 60))
        div(a, fp32.from_float(float(y)))
        b = normal(rng)
        div(b, b)
        div(b, word(0, rng.randint(1, 254), 0))
    for value in [one, four, 0x41100000, 0x41800000, 0x00800000, 0x01000000, 0x7F000000, 0x3E800000]:
        sqrt(value)
    for _ in range(60):
        root = rng.randint(1, 4095) * 2.0 ** rng.randint(-50, 50)
        sqrt(fp32.from_float(root * root))

    # significands 1.0 and all ones
    for _ in range(50):
        for fraction_a in (0, 0x7FFFFF):
            for fraction_b in (0, 0x7FFFFF):
                div(word(rng.getrandbits(1), rng.randint(64, 190), fraction_a),
                    word(rng.getrandbits(1), rng.randint(64, 190), fraction_b))
            sqrt(word(0, rng.randint(1, 254), fraction_a))

    # overflow to infinity and flush to zero, at and around the limits
    for _ in range(120):
        div(normal(rng, 200, 254), normal(rng, 1, 60))
        div(normal(rng, 1, 60), normal(rng, 200, 254))
        high = rng.randint(0, 4)
        div(word(rng.getrandbits(1), 254, rng.getrandbits(23)), word(rng.getrandbits(1), 127 - high, rng.getrandbits(23)))
        div(word(rng.getrandbits(1), 1, rng.getrandbits(23)), word(rng.getrandbits(1), 127 + high, rng.getrandbits(23)))
        div(word(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23)), word(rng.getrandbits(1), rng.randint(126, 131), rng.getrandbits(23)))
    for _ in range(80):
        div(*smallest_normal_divide(rng))

    # subnormal inputs read as zero
    for _ in range(40):
        div(subnormal(rng), normal(rng))
        div(normal(rng), subnormal(rng))
        div(subnormal(rng), subnormal(rng))
        sqrt(subnormal(rng))

    # zeros, infinities and NaNs
    specials = [0x00000000, 0x80000000, fp32.POS_INF, fp32.NEG_INF, fp32.QNAN, 0xFFC00000, 0x7F800001, 0xFFFFFFFF]
    for a in specials:
        for b in specials:
            div(a, b)
        sqrt(a)
    for _ in range(40):
        for special in specials:
            x = normal(rng)
            div(special, x)
            div(x, special)
        div(nan(rng), normal(rng))
        div(normal(rng), nan(rng))
        sqrt(nan(rng))

    # negative radicands
    for _ in range(60):
        sqrt(normal(rng) | fp32.SIGN)

    # rounding near the halfway point
    for _ in range(300):
        div(*near_tie_divide(rng))
        sqrt(near_tie_root(rng))

    # random operands
    for _ in range(700):
        div(normal(rng), normal(rng))
        div(normal(rng, 90, 164), normal(rng, 90, 164))
        sqrt(positive(rng))

    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=20261222)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = cases(rng)
    rng.shuffle(vectors)

    lines = ["// Generated by tests/unit/gen_divsqrt_vectors.py: operation (0 divide, 1 square root), a, b, result"]
    for operation, a, b in vectors:
        expected = fp32.sqrt(a) if operation == SQRT else fp32.div(a, b)
        lines.append(f"{operation:01x}_{a:08x}_{b:08x}_{expected:08x}")
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
