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

    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "patches_a.hex"), header, map(patch_line, patches_a))
    write(os.path.join(args.out, "patches_b.hex"), header, map(patch_line, patches_b))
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
