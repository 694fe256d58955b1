"""Bit-exact model of one tile job. Words are 32-bit integers."""

import fp32
from operations import (CAPTURE_CODE, CONSTANT_WORD, INPUTS, OPERATIONS,
                        PATCH_WORDS, RAY_WORDS)


def execute(operation, read):
    if operation.unit == "fma":
        return fp32.fma_op(read(operation.a), read(operation.b),
                           read(operation.c), operation.negate_product,
                           operation.negate_addend, operation.copysign)
    if operation.unit == "div":
        return fp32.div(read(operation.a), read(operation.b))
    return fp32.sqrt(read(operation.a))


def initial_values(ray_words, patch_words):
    assert len(ray_words) == len(RAY_WORDS)
    assert len(patch_words) == len(PATCH_WORDS)
    values = dict(CONSTANT_WORD)
    values.update(zip(INPUTS, list(ray_words) + list(patch_words)))
    return values


def evaluate(ray_words, patch_words, operations=OPERATIONS):
    """Every named value of the job."""
    values = initial_values(ray_words, patch_words)
    for operation in operations:
        values[operation.name] = execute(operation, values.__getitem__)
    return values


def valid(t, u, v, tmax):
    t, u, v, tmax = (fp32.to_float(word) for word in (t, u, v, tmax))
    return 0 < t <= tmax and 0 <= u <= 1 and 0 <= v <= 1


def select(captured, tmax):
    """Hit rule on the captured (u, v, t) of both roots."""
    t1, u1, v1 = captured[3], captured[1], captured[2]
    t2, u2, v2 = captured[6], captured[4], captured[5]
    first = valid(t1, u1, v1, tmax)
    second = valid(t2, u2, v2, tmax)
    if second and (not first or fp32.to_float(t2) < fp32.to_float(t1)):
        return 1, t2, u2, v2
    if first:
        return 1, t1, u1, v1
    return 0, 0, 0, 0


def intersect(ray_words, patch_words):
    """(hit, t, u, v) for a ray of seven words and a patch of twelve."""
    values = evaluate(ray_words, patch_words)
    captured = {code: values[name] for name, code in CAPTURE_CODE.items()}
    return select(captured, ray_words[6])
