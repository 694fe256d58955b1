#!/usr/bin/env python3
"""Write FMA test vectors for the unit testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import fp32  # noqa: E402

CONTROLS = 8
ONE_MINUS = 0x3F7FFFFF


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_normal(rng, low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_subnormal(rng):
    return word(rng.getrandbits(1), 0, rng.randint(1, (1 << 23) - 1))


def random_nan(rng):
    return word(rng.getrandbits(1), 255, rng.randint(1, (1 << 23) - 1))


def random_special(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return word(rng.getrandbits(1), 0, 0)
    if kind == 1:
        return random_subnormal(rng)
    if kind == 2:
        return word(rng.getrandbits(1), 255, 0)
    if kind == 3:
        return random_nan(rng)
    if kind == 4:
        return random_normal(rng, 1, 3)
    return random_normal(rng, 252, 254)


def product_pair(rng, exponent_sum):
    """Two normals whose significands multiply to just below 2^47."""
    multiplicand = rng.randint(1 << 23, (1 << 24) - 1)
    multiplier = -(-(1 << 47) // multiplicand) - 1
    a_exponent = rng.randint(max(1, exponent_sum - 254), min(254, exponent_sum - 1))
    b_exponent = exponent_sum - a_exponent
    a = word(rng.getrandbits(1), a_exponent, multiplicand & 0x7FFFFF)
    b = word(rng.getrandbits(1), b_exponent, multiplier & 0x7FFFFF)
    return a, b


def short_significand(rng, bits):
    """A 24-bit significand whose set bits lie in its top places only."""
    top = rng.getrandbits(bits - 1) | (1 << (bits - 1))
    return top << (24 - bits)


def case_random(rng):
    return random_normal(rng), random_normal(rng), random_normal(rng)


def case_mid_range(rng):
    return random_normal(rng, 100, 154), random_normal(rng, 100, 154), random_normal(rng, 90, 164)


def case_bits(rng):
    return rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)


def case_edges(rng):
    # product near 2^-126 or 2^128, alone or with a close or far smaller addend
    exponent_sum = rng.choice((126, 127, 127, 128, 380, 381, 381, 382))
    a, b = product_pair(rng, exponent_sum)
    if rng.getrandbits(1):
        c = word(rng.getrandbits(1), 0, 0)
    elif exponent_sum < 200:
        c = random_normal(rng, 1, 3)
    else:
        c = random_normal(rng, 1, 200)
    return a, b, c


def case_special(rng):
    operands = [random_normal(rng) for _ in range(3)]
    for index in range(3):
        if rng.random() < 0.5:
            operands[index] = random_special(rng)
    return tuple(operands)


def case_invalid(rng):
    infinity = word(rng.getrandbits(1), 255, 0)
    other = word(rng.getrandbits(1), 0, rng.choice((0, rng.randint(1, (1 << 23) - 1))))
    if rng.random() < 0.5:
        return infinity, other, random_normal(rng)
    c_infinity = word(rng.getrandbits(1), 255, 0)
    return infinity, random_normal(rng), c_infinity


def case_cancel(rng):
    # addend equal or close to minus the product
    a = random_normal(rng, 64, 190)
    b = random_normal(rng, 64, 190)
    product = fp32.fma(a, b, 0)
    if fp32.is_inf(product) or fp32.is_zero(product):
        return a, b, random_normal(rng)
    c = product ^ fp32.SIGN
    if rng.random() < 0.7:
        c += rng.randint(-3, 3)
    return a, b, c


def case_exact_zero(rng):
    # product that fits 24 bits, cancelled exactly
    a = word(rng.getrandbits(1), rng.randint(64, 190), (short_significand(rng, 12) & 0x7FFFFF))
    b = word(rng.getrandbits(1), rng.randint(64, 190), (short_significand(rng, 12) & 0x7FFFFF))
    product = fp32.fma(a, b, 0)
    if fp32.is_inf(product) or fp32.is_zero(product):
        return a, b, random_normal(rng)
    return a, b, product ^ (fp32.SIGN * rng.getrandbits(1))


def case_far(rng):
    # addend far above or far below the product
    a = random_normal(rng, 60, 190)
    b = random_normal(rng, 60, 190)
    product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
    offset = rng.choice((-1, 1)) * rng.randint(20, 80)
    c_exponent = min(254, max(1, product_exponent + offset))
    return a, b, random_normal(rng, c_exponent, c_exponent)


def case_tie(rng):
    if rng.getrandbits(1):
        # product of 25 significant bits, alone
        while True:
            x = short_significand(rng, 13) | 1 << 11
            y = short_significand(rng, 13) | 1 << 11
            if ((x >> 11) * (y >> 11)).bit_length() == 25:
                break
        a = word(rng.getrandbits(1), rng.randint(80, 170), x & 0x7FFFFF)
        b = word(rng.getrandbits(1), rng.randint(80, 170), y & 0x7FFFFF)
        if rng.getrandbits(1):
            return a, b, word(rng.getrandbits(1), 0, 0)
        # an addend far below breaks the tie
        product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        c_exponent = max(1, product_exponent - rng.randint(25, 90))
        return a, b, random_normal(rng, c_exponent, c_exponent)
    # an odd multiple of half an ulp of the addend
    c = random_normal(rng, 40, 200)
    c_exponent = (c >> 23) & 0xFF
    multiple = rng.randrange(1, 64, 2)
    a = fp32.from_float(float(multiple)) ^ (fp32.SIGN * rng.getrandbits(1))
    b = word(rng.getrandbits(1), c_exponent - 24, 0)
    return a, b, c


CASES = (
    (case_random, 30),
    (case_mid_range, 10),
    (case_bits, 5),
    (case_edges, 10),
    (case_special, 10),
    (case_invalid, 3),
    (case_cancel, 12),
    (case_exact_zero, 5),
    (case_far, 8),
    (case_tie, 7),
)


def directed():
    zeros = (0x00000000, 0x80000000)
    values = zeros + (0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000, 0x7F800001, 0x807FFFFF)
    for a in values:
        for b in values:
            for c in values:
                yield a, b, c
    yield ONE_MINUS, 0x00800001, 0x00000000
    yield 0x7F7FFFFF, 0x3F800001, 0x00000000


def line(a, b, c, control):
    negate_product = control >> 2 & 1
    negate_addend = control >> 1 & 1
    copysign = control & 1
    expected = fp32.fma_op(a, b, c, bool(negate_product), bool(negate_addend), bool(copysign))
    return "%01X%08X%08X%08X%08X\n" % (8 | control, a, b, c, expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=4000, help="random vectors after the directed ones")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-directed", action="store_true")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    functions = [function for function, _ in CASES]
    weights = [weight for _, weight in CASES]

    with open(arguments.output, "w") as output:
        output.write("// generated by tests/unit/gen_fma_vectors.py --count %d --seed %d%s\n"
                     % (arguments.count, arguments.seed, " --no-directed" if arguments.no_directed else ""))
        if not arguments.no_directed:
            for a, b, c in directed():
                for control in range(CONTROLS):
                    output.write(line(a, b, c, control))
        for _ in range(arguments.count):
            function = rng.choices(functions, weights)[0]
            a, b, c = function(rng)
            output.write(line(a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, rng.randrange(CONTROLS)))


if __name__ == "__main__":
    main()
