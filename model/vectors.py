#!/usr/bin/env python3
"""Test vectors for the tile and the top."""

import argparse
import math
import os
import random
import sys

import bpi
import fp32

SLOTS = 256
RANDOM_SLOTS = range(16, 120)
WORD_SLOTS = range(120, 128)
MESH_SLOTS = range(128, 256)


class Word(int):
    """A raw FP32 word among float coordinates."""


QNAN = Word(0x7FC00000)
SNAN = Word(0x7F800001)
NEG_NAN = Word(0xFFC00000)
INF = Word(0x7F800000)
NEG_INF = Word(0xFF800000)
NEG_ZERO = Word(0x80000000)
SUBNORMAL = Word(0x00000001)
NEG_SUBNORMAL = Word(0x807FFFFF)
BELOW_ONE = Word(0x3F7FFFFF)
ABOVE_ONE = Word(0x3F800001)


def word(x):
    return int(x) if isinstance(x, Word) else fp32.from_float(x)


def words(values):
    return [word(x) for x in values]


# directed patches: slot, case, corners
TIE = [(0, 0, 0), (1, 0, 0), (0, 1, 0), (0, 0, 0)]
SQUARE = [(0, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, 0)]
SADDLE = [(0, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, 1)]
CURL = [(0, 0, 0), (1, 0, 0), (0, 1, 0), (0, 0, 1)]
DIRECTED_PATCHES = [
    (0, "folded patch, P11 = P00 (two roots with equal t)", TIE),
    (1, "unit square in z = 0 (a = 0)", SQUARE),
    (2, "saddle z = uv", SADDLE),
    (3, "curled patch z = uv over the folded patch (two roots, different t)", CURL),
    (4, "unit square with subnormal words", [
        (SUBNORMAL, NEG_SUBNORMAL, 0), (1, SUBNORMAL, NEG_SUBNORMAL),
        (NEG_SUBNORMAL, 1, SUBNORMAL), (1, 1, NEG_ZERO)]),
    (5, "unit square with a quiet NaN in P11 z", [
        (0, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, QNAN)]),
    (6, "unit square with a signaling NaN in P00 x", [
        (SNAN, 0, 0), (1, 0, 0), (0, 1, 0), (1, 1, 0)]),
    (7, "unit square with +inf in P10 y", [
        (0, 0, 0), (1, INF, 0), (0, 1, 0), (1, 1, 0)]),
    (8, "square of side 2^100 (products overflow)", [
        (0, 0, 0), (2.0 ** 100, 0, 0), (0, 2.0 ** 100, 0),
        (2.0 ** 100, 2.0 ** 100, 0)]),
    (9, "square of side 2^-60 (b*b flushes to zero)", [
        (0, 0, 0), (2.0 ** -60, 0, 0), (0, 2.0 ** -60, 0),
        (2.0 ** -60, 2.0 ** -60, 0)]),
    (10, "all corners equal", [(0.5, 0.5, 0)] * 4),
    (11, "curved patch, moderate twist", [
        (-1, -1, 0), (1, -1, 0.5), (-1, 1, 0.5), (1, 1, -0.25)]),
]

# directed jobs: slot, case, origin, direction, t-max
Z_DOWN = (0, 0, -1)
DIRECTED_JOBS = [
    (0, "both roots valid with t = 1, root 1 (u = 0.75) reported",
     (3 / 16, 3 / 16, 1), Z_DOWN, 2),
    (0, "two equal roots (D = 0), u = v = 0.5", (0.25, 0.25, 1), Z_DOWN, 2),
    (0, "equal t, t exactly t-max", (3 / 16, 3 / 16, 1), Z_DOWN, 1),
    (0, "equal t, t-max just below t", (3 / 16, 3 / 16, 1), Z_DOWN, BELOW_ONE),
    (1, "a = 0, hit at u = 0.25, v = 0.5", (0.25, 0.5, 1), Z_DOWN, 2),
    (1, "u exactly 0 (reported as -0)", (0, 0.5, 1), Z_DOWN, 2),
    (1, "u exactly 1", (1, 0.5, 1), Z_DOWN, 2),
    (1, "v exactly 0", (0.5, 0, 1), Z_DOWN, 2),
    (1, "v exactly 1", (0.5, 1, 1), Z_DOWN, 2),
    (1, "corner u = v = 0", (0, 0, 1), Z_DOWN, 2),
    (1, "corner u = v = 1", (1, 1, 1), Z_DOWN, 2),
    (1, "u just above 1", (ABOVE_ONE, 0.5, 1), Z_DOWN, 2),
    (1, "u just below 0", (-2.0 ** -24, 0.5, 1), Z_DOWN, 2),
    (1, "v just above 1", (0.5, ABOVE_ONE, 1), Z_DOWN, 2),
    (1, "t exactly 0 (origin on the patch)", (0.25, 0.5, 0), Z_DOWN, 2),
    (1, "t exactly 0 from a -0 origin", (0.25, 0.5, NEG_ZERO), Z_DOWN, 2),
    (1, "t negative (patch behind the ray)", (0.25, 0.5, -1), Z_DOWN, 2),
    (1, "t exactly t-max", (0.25, 0.5, 1), Z_DOWN, 1),
    (1, "t-max just below t", (0.25, 0.5, 1), Z_DOWN, BELOW_ONE),
    (1, "t-max = +inf", (0.25, 0.5, 1), Z_DOWN, INF),
    (1, "t-max = 0", (0.25, 0.5, 1), Z_DOWN, 0),
    (1, "t-max = -0", (0.25, 0.5, 1), Z_DOWN, NEG_ZERO),
    (1, "t-max negative", (0.25, 0.5, 1), Z_DOWN, -1),
    (1, "t-max NaN", (0.25, 0.5, 1), Z_DOWN, QNAN),
    (1, "t-max subnormal", (0.25, 0.5, 1), Z_DOWN, SUBNORMAL),
    (1, "ray in the patch plane (a = b = c = 0, h = 0)", (-1, 0.5, 0), (1, 0, 0), 4),
    (1, "ray parallel to the patch plane above it", (-1, 0.5, 1), (1, 0, 0), 4),
    (1, "zero direction", (0.25, 0.5, 1), (0, 0, 0), 2),
    (1, "direction with -0 and subnormal x, y", (0.25, 0.5, 1),
     (NEG_ZERO, SUBNORMAL, -1), 2),
    (1, "origin with subnormal x", (SUBNORMAL, 0.5, 1), Z_DOWN, 2),
    (1, "origin x quiet NaN", (QNAN, 0.5, 1), Z_DOWN, 2),
    (1, "origin y negative NaN", (0.25, NEG_NAN, 1), Z_DOWN, 2),
    (1, "direction z signaling NaN", (0.25, 0.5, 1), (0, 0, SNAN), 2),
    (1, "origin z = +inf", (0.25, 0.5, INF), Z_DOWN, INF),
    (1, "direction z = -inf", (0.25, 0.5, 1), (0, 0, NEG_INF), 2),
    (1, "oblique hit", (-0.5, -0.25, 2), (0.375, 0.375, -1), 4),
    (1, "long ray, direction scaled by 2^-20", (0.25, 0.5, 1),
     (0, 0, -2.0 ** -20), 2.0 ** 21),
    (2, "D < 0", (-1, -1, -1), (-1, -1, 0), 4),
    (2, "b = 0 with D > 0", (-1, -1, 0.5), (1, 1, 0), 4),
    (2, "q = 0: b = c = D = 0, h = 0, u1 = -0, u2 NaN",
     (-1, -0.25, -0.25), (1, 0.5, 0.25), 4),
    (2, "saddle hit from above", (0.5, 0.25, 2), Z_DOWN, 4),
    (2, "saddle hit from below", (0.75, 0.5, -2), (0, 0, 1), 4),
    (3, "two valid roots, root 1 nearer", (3 / 16, 3 / 16, 2), Z_DOWN, 4),
    (3, "two valid roots, root 2 nearer", (3 / 16, 3 / 16, -1), (0, 0, 1), 4),
    (3, "two roots, t-max between them", (3 / 16, 3 / 16, -1), (0, 0, 1), 1.25),
    (3, "two roots, t-max below both", (3 / 16, 3 / 16, -1), (0, 0, 1), 1),
    (4, "subnormal patch words read as zero", (0.25, 0.5, 1), Z_DOWN, 2),
    (5, "NaN in the patch", (0.25, 0.5, 1), Z_DOWN, 2),
    (6, "signaling NaN in the patch", (0.25, 0.5, 1), Z_DOWN, 2),
    (7, "+inf in the patch", (0.25, 0.5, 1), Z_DOWN, 2),
    (8, "overflow to inf in the products",
     (2.0 ** 98, 2.0 ** 99, 2.0 ** 100), Z_DOWN, 2.0 ** 101),
    (9, "tiny patch: b*b flushes to zero, so D = 0 and u = 0.5 (exact 0.25)",
     (2.0 ** -62, 2.0 ** -61, 1), Z_DOWN, 2),
    (10, "degenerate patch (a point)", (0.5, 0.5, 1), Z_DOWN, 2),
    (11, "curved patch hit", (0.1, -0.2, 3), (0.05, 0.1, -1), 10),
    (11, "curved patch hit at a grazing angle", (-3.6, 0.2, 1.425),
     (1, 0, -0.375), 10),
    (11, "curved patch near miss", (1.5, 1.5, 3), Z_DOWN, 10),
]


def corners_words(corners):
    return [word(x) for corner in corners for x in corner]


def patch_point(corners, u, v):
    p00, p10, p01, p11 = corners
    return [(1 - u) * (1 - v) * p00[i] + u * (1 - v) * p10[i]
            + (1 - u) * v * p01[i] + u * v * p11[i] for i in range(3)]


def as_float32(values):
    return [fp32.to_float(fp32.from_float(x)) for x in values]


def random_direction(rng):
    while True:
        x = [rng.uniform(-1, 1) for _ in range(3)]
        norm = math.sqrt(sum(c * c for c in x))
        if 0.1 < norm <= 1:
            return [c / norm for c in x]


def random_patch(rng):
    base = [rng.uniform(-3, 3) for _ in range(3)]
    size = rng.choice([0.25, 1, 2, 4])
    edge_u = [size * c for c in random_direction(rng)]
    edge_v = [size * c for c in random_direction(rng)]
    twist = rng.choice([0, 0.05, 0.3, 1]) * size
    bend = [twist * c for c in random_direction(rng)]
    p00 = base
    p10 = [base[i] + edge_u[i] for i in range(3)]
    p01 = [base[i] + edge_v[i] for i in range(3)]
    p11 = [base[i] + edge_u[i] + edge_v[i] + bend[i] for i in range(3)]
    corners = [p00, p10, p01, p11]
    if rng.random() < 0.05:
        corners[3] = list(corners[rng.choice([0, 1, 2])])
    return [as_float32(c) for c in corners]


def mesh(surface, columns, rows):
    """Bilinear patches between neighbouring grid points of a surface."""
    grid = [[as_float32(surface(i / columns, j / rows)) for j in range(rows + 1)]
            for i in range(columns + 1)]
    return [[grid[i][j], grid[i + 1][j], grid[i][j + 1], grid[i + 1][j + 1]]
            for j in range(rows) for i in range(columns)]


def sphere(u, v):
    phi = 2 * math.pi * u
    theta = math.pi * (0.15 + 0.7 * v)
    return [math.sin(theta) * math.cos(phi), math.sin(theta) * math.sin(phi),
            6 + math.cos(theta)]


def torus(u, v):
    phi = 2 * math.pi * u
    theta = 2 * math.pi * v
    radius = 1.5 + 0.5 * math.cos(theta)
    return [2 + radius * math.cos(phi), radius * math.sin(phi),
            8 + 0.5 * math.sin(theta)]


def wave(u, v):
    x = -2 + 4 * u
    y = -2 + 4 * v
    return [x, y, 5 + 0.4 * math.sin(2 * x) * math.cos(1.5 * y) + 0.2 * x]


def cylinder(u, v):
    phi = math.pi * (0.2 + 1.6 * u)
    return [-2 + math.cos(phi), -1 + 2 * v, 7 + math.sin(phi)]


def meshes():
    patches = []
    for surface in (sphere, torus, wave, cylinder):
        patches += mesh(surface, 8, 4)
    return patches


def aimed_ray(rng, corners, spread, origin=None):
    u0 = rng.uniform(-spread, 1 + spread)
    v0 = rng.uniform(-spread, 1 + spread)
    target = patch_point(corners, u0, v0)
    if origin is None:
        origin = [target[i] + rng.uniform(2, 8) * c
                  for i, c in enumerate(random_direction(rng))]
    d = [target[i] - origin[i] for i in range(3)]
    distance = math.sqrt(sum(c * c for c in d))
    scale = rng.choice([1, 1, 1 / distance, rng.uniform(0.1, 10)])
    d = [c * scale for c in d]
    t_hit = 1 / scale
    tmax = rng.choice([1000, 1000, 1000, 2 * t_hit, t_hit * rng.uniform(0.5, 1.5)])
    return as_float32(origin), as_float32(d), tmax


def ray_words(origin, direction, tmax):
    return words(list(origin) + list(direction) + [tmax])


def build_patches_a(rng):
    patches = [None] * SLOTS
    for slot, _, corners in DIRECTED_PATCHES:
        patches[slot] = corners_words(corners)
    for slot in range(SLOTS):
        if patches[slot] is None and slot < RANDOM_SLOTS.start:
            patches[slot] = corners_words(random_patch(rng))
    for slot in RANDOM_SLOTS:
        patches[slot] = corners_words(random_patch(rng))
    for slot in WORD_SLOTS:
        patches[slot] = [rng.getrandbits(32) for _ in range(12)]
    for slot, corners in zip(MESH_SLOTS, meshes()):
        patches[slot] = corners_words(corners)
    return patches


def build_patches_b(rng, patches_a):
    patches = []
    for slot in range(SLOTS):
        old = patches_a[slot]
        if slot < RANDOM_SLOTS.start:
            # scaled by 2 about the origin and lifted by 0.5, so 1.0 becomes 2.0
            new = []
            for index, w in enumerate(old):
                if fp32.is_nan(w) or fp32.is_inf(w):
                    new.append(w ^ 0x00400001 if fp32.is_nan(w) else int(QNAN))
                else:
                    value = 2 * fp32.to_float(w) + (0.5 if index % 3 == 2 else 0)
                    new.append(fp32.from_float(value))
        elif slot in WORD_SLOTS:
            new = [rng.getrandbits(32) for _ in range(12)]
        else:
            new = corners_words(random_patch(rng))
        for beat in range(3):
            if new[4 * beat:4 * beat + 4] == old[4 * beat:4 * beat + 4]:
                new[4 * beat] = fp32.from_float(fp32.to_float(new[4 * beat]) + 0.125)
        patches.append(new)
    assert patches[0][3] == 0x40000000 and patches_a[0][3] == 0x3F800000
    return patches


def corners_of(patch):
    values = [fp32.to_float(w) for w in patch]
    return [values[3 * k:3 * k + 3] for k in range(4)]


def well_formed(patch):
    return all(not fp32.is_nan(w) and not fp32.is_inf(w) for w in patch)


def directed_jobs():
    jobs = []
    for slot, case, origin, direction, tmax in DIRECTED_JOBS:
        jobs.append((slot, ray_words(origin, direction, tmax), case))
    return jobs


def random_jobs(rng, patches, count):
    jobs = []
    aimed_slots = [s for s in range(SLOTS)
                   if s not in WORD_SLOTS and well_formed(patches[s])]
    specials = [0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x00000001,
                0x3F800000]
    while len(jobs) < count:
        kind = rng.random()
        if kind < 0.08:
            ray = [rng.getrandbits(32) for _ in range(7)]
            slot = rng.randrange(SLOTS)
        else:
            slot = rng.choice(aimed_slots)
            ray = ray_words(*aimed_ray(rng, corners_of(patches[slot]), 0.3))
            if kind < 0.14:
                ray[rng.randrange(7)] = rng.choice(specials)
        jobs.append((slot, ray, ""))
    return jobs


def realistic_jobs(rng, patches, count):
    jobs = []
    cameras = [[0, 0, 0], [0.5, -0.5, 0.2], [-1, 1, 1], [3, 3, 4]]
    while len(jobs) < count:
        slot = rng.choice(MESH_SLOTS)
        camera = [c + rng.uniform(-0.2, 0.2) for c in rng.choice(cameras)]
        spread = 0.15 if rng.random() < 0.15 else -0.02
        origin, direction, _ = aimed_ray(rng, corners_of(patches[slot]), spread, camera)
        tmax = rng.choice([1000, 1000, 1000, math.inf])
        jobs.append((slot, ray_words(origin, direction, tmax), ""))
    return jobs


def refill_jobs(rng, patches_b, count):
    jobs = []
    for slot, ray, case in directed_jobs():
        if slot < 4:
            values = [fp32.to_float(w) for w in ray]
            origin = [2 * values[0], 2 * values[1], 2 * values[2] + 0.5]
            moved_ray = ray_words(origin, values[3:6], 2 * values[6])
            jobs.append((slot, moved_ray, "moved copy: " + case))
    jobs += random_jobs(rng, patches_b, count - len(jobs))
    return jobs


# Stress set: patch image C. Values are small integers, powers of two, sparse
# significands that make ties and short rounding errors, and tiny offsets,
# and each slot scales its axes by powers of two, which keeps t, u and v but
# moves every product across the exponent range. The low slots put P00 at
# zero, so a ray through it has d parallel to q00.
CORNER_SLOTS = range(0, 64)
STRESS_RAYS = 20
TIE_RAYS = 10


def stress_value(rng, kind=None):
    kind = kind or rng.choice(["integer", "integer", "power", "sparse", "sparse",
                               "offset", "twelve", "low"])
    sign = rng.choice([-1, 1])
    if kind == "integer":
        return float(rng.randint(-4, 4))
    if kind == "power":
        return sign * 2.0 ** rng.randint(-3, 3)
    if kind == "sparse":
        value = 1.0
        for _ in range(rng.randint(1, 2)):
            value += 2.0 ** -rng.choice([rng.randint(1, 23), rng.randint(10, 14),
                                         rng.randint(14, 23)])
        return sign * value * 2.0 ** rng.randint(-2, 2)
    if kind == "twelve":
        # products of two of these have 25 bits and end in a tie
        value = 1 + rng.choice([1, 3, 5, 7, 9]) * 2.0 ** -12
        return sign * value * 2.0 ** rng.randint(-2, 2)
    if kind == "low":
        value = 1 + 2.0 ** -rng.randint(17, 23)
        if rng.random() < 0.3:
            value += 2.0 ** -rng.randint(17, 23)
        return sign * value * 2.0 ** rng.randint(-2, 2)
    if kind == "tiny":
        return sign * (1 + 2.0 ** -12) * 2.0 ** -rng.randint(36, 48)
    value = 2.0 ** -rng.randint(24, 50)
    if rng.random() < 0.5:
        value *= 1 + 2.0 ** -12
    return sign * value


def stress_patch(rng, corner_at_zero):
    if corner_at_zero:
        kinds = ["integer", "power", "twelve", "low", "tiny"]
        corners = [[stress_value(rng, rng.choice(kinds)) for _ in range(3)]
                   for _ in range(4)]
        corners[0] = [rng.choice([0.0, -0.0]) for _ in range(3)]
        return [as_float32(c) for c in corners]
    edge_kinds = ["integer", "power", "sparse"]
    p00 = [stress_value(rng) for _ in range(3)]
    p10 = [p00[i] + stress_value(rng, rng.choice(edge_kinds)) for i in range(3)]
    p01 = [p00[i] + stress_value(rng, rng.choice(edge_kinds)) for i in range(3)]
    flat = [p10[i] + p01[i] - p00[i] for i in range(3)]
    style = rng.random()
    if style < 0.3:
        p11 = flat
    elif style < 0.5:
        p11 = [flat[i] + stress_value(rng, "offset") for i in range(3)]
    else:
        p11 = [flat[i] + stress_value(rng) for i in range(3)]
    corners = [as_float32(c) for c in (p00, p10, p01, p11)]
    for c in corners:
        for i in range(3):
            if c[i] == 0 and rng.random() < 0.3:
                c[i] = -0.0
            elif c[i] == 0 and rng.random() < 0.3:
                c[i] = stress_value(rng, "offset")
    return corners


def stress_ray(rng, corners, corner_at_zero):
    if corner_at_zero and rng.random() < 0.75:
        # Through P00: each component of cross(q00, d) is the rounding error
        # of one product, a few bits above its last bit for these origins
        odd = rng.randrange(3)
        origin = []
        for i in range(3):
            r = rng.choice([18, 20, 22]) if i == odd else rng.choice([19, 21, 23])
            if rng.random() < 0.5:
                r = r + 1 if r < 23 else r - 1
            origin.append(rng.choice([-1, 1]) * (1 + 2.0 ** -r) * 2.0 ** rng.randint(-3, 3))
        scale = 2.0 ** rng.randint(-3, 3)
        return origin, [-x * scale for x in origin], rng.choice([1e30, math.inf, 1 / scale])
    if corner_at_zero and rng.random() < 0.6:
        kinds = rng.choice([["low"], ["twelve"], ["twelve", "tiny", "power"],
                            ["low", "power", "integer"]])
        origin = as_float32([stress_value(rng, rng.choice(kinds)) for _ in range(3)])
        if rng.random() < 0.3:
            origin[rng.randrange(3)] = rng.choice([0.0, -0.0])
        scale = 1.0
        if rng.random() < 0.5:
            scale = 2.0 ** rng.randint(-3, 3)
            direction = [-x * scale for x in origin]
        else:
            direction = as_float32([stress_value(rng, rng.choice(kinds)) for _ in range(3)])
        return origin, direction, rng.choice([1e30, math.inf, 1 / scale])
    choice = rng.random()
    if choice < 0.35:
        u, v = rng.choice([0, 1]), rng.choice([0, 1])
    elif choice < 0.6:
        u, v = rng.choice([0, 0.25, 0.5, 0.75, 1]), rng.choice([0, 0.25, 0.5, 0.75, 1])
    else:
        u, v = rng.uniform(-0.1, 1.1), rng.uniform(-0.1, 1.1)
    target = patch_point(corners, u, v)
    offsets = [stress_value(rng, rng.choice(["integer", "power", "sparse"])) for _ in range(3)]
    origin = as_float32([target[i] + offsets[i] * rng.choice([1, 2, 4]) for i in range(3)])
    if rng.random() < 0.2:
        origin[rng.randrange(3)] = stress_value(rng)
    scale = 2.0 ** rng.randint(-3, 3)
    direction = [x * scale for x in as_float32([target[i] - origin[i] for i in range(3)])]
    return origin, direction, rng.choice([1e30, 1e30, 1 / scale, 2 / scale, math.inf])


def tie_ray(rng, corners):
    """A ray through a patch with P00 at zero for which s00x = q00y*dz - q00z*dy
    takes a tiny q00z*dy from a product that ends exactly in a tie. The
    significand of q00z*dy ends at bit 11, which falls below the aligned
    window, and the product's bits below the window's round bit equal its
    upper bits, so only that last bit decides the rounding."""
    p10, p01, p11 = corners[1], corners[2], corners[3]
    for _ in range(50):
        while True:
            a_bits = (1 << 23) | rng.getrandbits(23) | 1
            p_bits = (1 << 23) | (rng.getrandbits(11) << 12) | (1 << 11)
            b_bits = ((p_bits >> 12) + 3 * (1 << 22)) * pow(a_bits, -1, 1 << 24) % (1 << 24)
            if b_bits >= 1 << 23 and a_bits * b_bits < 1 << 47:
                break
        a_sign = rng.choice([-1, 1])
        b_sign = rng.choice([-1, 1])
        a_exponent = rng.randint(-1, 1)
        b_exponent = rng.randint(-1, 1)
        q00y = a_sign * a_bits * 2.0 ** (a_exponent - 23)
        dz = b_sign * b_bits * 2.0 ** (b_exponent - 23)
        dy = rng.choice([-1, 1]) * 2.0 ** rng.randint(-2, 2)
        product = a_sign * b_sign * p_bits * 2.0 ** (a_exponent + b_exponent - 58)
        oy = -q00y
        oz = -product / dy

        # a point P(u, v) = u p10 + v (p01 + u (p11 - p10 - p01)) on the line in y and z
        u = rng.uniform(0.1, 0.9)
        base = [u * p10[i] for i in range(3)]
        step = [p01[i] + u * (p11[i] - p10[i] - p01[i]) for i in range(3)]
        det = step[1] * dz - step[2] * dy
        if det == 0:
            continue
        dy_rest = oy - base[1]
        dz_rest = oz - base[2]
        v = (dy_rest * dz - dz_rest * dy) / det
        t = (step[2] * dy_rest - step[1] * dz_rest) / det
        if 0.05 < v < 0.95 and t > 0.01:
            dx = rng.choice([-1.0, -0.5, 0.5, 1.0])
            ox = as_float32([base[0] + v * step[0] - t * dx])[0]
            return [ox, oy, oz], [dx, dy, dz]
    return None


def axis_scales(rng):
    """Powers of two for x, y and z. Every component of n = cross(d, pb) and
    every coefficient must stay inside the exponent range, so the sum of any
    two exponents, and of all three, stays within about 62."""
    kind = rng.random()
    if kind < 0.25:
        return [0, 0, 0]
    if kind < 0.45:
        return [rng.randint(-60, 60)] * 3
    if kind < 0.65:
        # one axis near the bottom of the range, its values close to flushing
        exponents = [31, 31, 31]
        exponents[rng.randrange(3)] = rng.randint(-125, -121)
        return exponents
    while True:
        exponents = [rng.randint(-62, 62) for _ in range(3)]
        if (all(abs(exponents[i] + exponents[(i + 1) % 3]) <= 62 for i in range(3))
                and abs(sum(exponents)) <= 62):
            return exponents


def scaled_words(values, exponents):
    words = []
    for index, x in enumerate(values):
        if math.isinf(x):
            words.append(fp32.from_float(x))
        else:
            words.append(fp32.from_float(x * 2.0 ** exponents[index % 3]))
    return words


def stress_set(rng):
    """Patch image C and jobs on it, preferring rays that hit."""
    patches = []
    jobs = []
    shapes = []
    for slot in range(SLOTS):
        corner_at_zero = slot in CORNER_SLOTS
        corners = stress_patch(rng, corner_at_zero)
        exponents = axis_scales(rng)
        patch = scaled_words([x for c in corners for x in c], exponents)
        patches.append(patch)
        shapes.append((corners, exponents))
        for _ in range(STRESS_RAYS):
            for attempt in range(30 if corner_at_zero else 4):
                origin, direction, tmax = stress_ray(rng, corners, corner_at_zero)
                ray = scaled_words(list(origin) + list(direction), exponents) + [word(tmax)]
                if bpi.intersect(ray, patch)[0]:
                    break
            jobs.append((slot, ray, ""))

    # ties decided by the sticky bit, after the rest so those jobs stay as they were
    for slot in CORNER_SLOTS:
        corners, exponents = shapes[slot]
        for _ in range(TIE_RAYS):
            for attempt in range(10):
                found = tie_ray(rng, corners)
                if found is None:
                    continue
                ray = scaled_words(found[0] + found[1], exponents) + [word(1e30)]
                if bpi.intersect(ray, patches[slot])[0]:
                    break
            if found is not None:
                jobs.append((slot, ray, ""))
    return patches, jobs


def hex_line(fields):
    """Fields as (value, bits), most significant first."""
    digits = ""
    for value, bits in fields:
        digits += f"{value & ((1 << bits) - 1):0{bits // 4}x}"
    return digits


def patch_line(patch):
    return hex_line([(w, 32) for w in reversed(patch)])


def job_line(index, slot, ray, result):
    hit, t, u, v = result
    return hex_line([(v, 32), (u, 32), (t, 32), (hit, 8), (slot, 8),
                     (index % 256, 8)] + [(w, 32) for w in reversed(ray)])


def write(path, header, lines):
    with open(path, "w") as out:
        out.write(header + "\n")
        for line in lines:
            out.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the .hex files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    header = f"// generated by model/vectors.py, seed {args.seed}"

    patches_a = build_patches_a(rng)
    patches_b = build_patches_b(rng, patches_a)
    sets = {
        "directed": (patches_a, directed_jobs()),
        "random": (patches_a, random_jobs(rng, patches_a, 1500)),
        "realistic": (patches_a, realistic_jobs(rng, patches_a, 1000)),
        "refill": (patches_b, refill_jobs(rng, patches_b, 200)),
    }
    # its own generator, so the sets above stay as they were
    patches_c, stress_jobs = stress_set(random.Random(args.seed + 1000))
    sets["stress"] = (patches_c, stress_jobs)

    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "patches_a.hex"), header, map(patch_line, patches_a))
    write(os.path.join(args.out, "patches_b.hex"), header, map(patch_line, patches_b))
    write(os.path.join(args.out, "patches_c.hex"), header, map(patch_line, patches_c))
    notes = []
    for name, (patches, jobs) in sets.items():
        lines = []
        hits = 0
        for index, (slot, ray, case) in enumerate(jobs):
            result = bpi.intersect(ray, patches[slot])
            hits += result[0]
            lines.append(job_line(index, slot, ray, result))
            if case:
                notes.append(f"{name:<9} {index:4d}  slot {slot:3d}  "
                             f"hit {result[0]}  {case}")
        write(os.path.join(args.out, f"jobs_{name}.hex"), header, lines)
        print(f"jobs_{name}.hex: {len(jobs)} jobs, {hits} hits")
    write(os.path.join(args.out, "directed.txt"), header,
          ["set       job   slot      result  case"] + notes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
