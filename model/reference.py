"""Double-precision ray/patch intersection by another route, to check the
operation list."""

import math


def add(x, y):
    return [x[i] + y[i] for i in range(3)]


def sub(x, y):
    return [x[i] - y[i] for i in range(3)]


def scale(s, x):
    return [s * x[i] for i in range(3)]


def dot(x, y):
    return sum(x[i] * y[i] for i in range(3))


def cross(x, y):
    return [x[1] * y[2] - x[2] * y[1],
            x[2] * y[0] - x[0] * y[2],
            x[0] * y[1] - x[1] * y[0]]


def patch_point(corners, u, v):
    p00, p10, p01, p11 = corners
    return [(1 - u) * (1 - v) * p00[i] + u * (1 - v) * p10[i]
            + (1 - u) * v * p01[i] + u * v * p11[i] for i in range(3)]


def plane_normals(d):
    # any two independent normals of d
    axis = min(range(3), key=lambda i: abs(d[i]))
    other = [0.0, 0.0, 0.0]
    other[axis] = 1.0
    first = cross(d, other)
    second = cross(d, first)
    return first, second


def quadratic_roots(a, b, c):
    scale_ = max(abs(a), abs(b), abs(c))
    if scale_ == 0:
        return []
    a, b, c = a / scale_, b / scale_, c / scale_
    if abs(a) < 1e-12:
        return [] if abs(b) < 1e-12 else [-c / b]
    disc = b * b - 4 * a * c
    if disc < 0:
        if disc > -1e-12:
            disc = 0.0
        else:
            return []
    q = -0.5 * (b + math.copysign(math.sqrt(disc), b))
    roots = [q / a]
    if q != 0:
        roots.append(c / q)
    return roots


def newton(corners, o, d, u, v, t):
    p00, p10, p01, p11 = corners
    for _ in range(8):
        f = sub(patch_point(corners, u, v), add(o, scale(t, d)))
        du = [(1 - v) * (p10[i] - p00[i]) + v * (p11[i] - p01[i]) for i in range(3)]
        dv = [(1 - u) * (p01[i] - p00[i]) + u * (p11[i] - p10[i]) for i in range(3)]
        dt = scale(-1.0, d)
        det = dot(du, cross(dv, dt))
        if det == 0:
            break
        step_u = dot(f, cross(dv, dt)) / det
        step_v = dot(du, cross(f, dt)) / det
        step_t = dot(du, cross(dv, f)) / det
        u, v, t = u - step_u, v - step_v, t - step_t
    residual = sub(patch_point(corners, u, v), add(o, scale(t, d)))
    return u, v, t, math.sqrt(dot(residual, residual))


def roots(o, d, corners):
    """Every (t, u, v, residual) where the ray meets the patch's surface. Two
    planes through the ray cut the patch in two bilinear curves, whose common
    points solve one quadratic in u, and Newton steps polish each root."""
    p00, p10, p01, p11 = corners
    q00 = sub(p00, o)
    e10 = sub(p10, p00)
    e00 = sub(p01, p00)
    twist = add(sub(p11, p10), sub(p00, p01))
    n1, n2 = plane_normals(d)
    a1, b1, c1, d1 = (dot(n1, x) for x in (q00, e10, e00, twist))
    a2, b2, c2, d2 = (dot(n2, x) for x in (q00, e10, e00, twist))
    found = []
    for u in quadratic_roots(b2 * d1 - d2 * b1,
                             a2 * d1 + b2 * c1 - c2 * b1 - d2 * a1,
                             a2 * c1 - c2 * a1):
        first = c1 + d1 * u
        second = c2 + d2 * u
        if abs(first) >= abs(second):
            if first == 0:
                continue
            v = -(a1 + b1 * u) / first
        else:
            v = -(a2 + b2 * u) / second
        t = dot(d, sub(patch_point(corners, u, v), o)) / dot(d, d)
        found.append(newton(corners, o, d, u, v, t))
    return [(t, u, v, residual) for u, v, t, residual in found]


def nearest_hit(o, d, tmax, corners, margin=0.0):
    """The nearest valid root, or None. A positive margin narrows every
    bound, a negative one widens it."""
    best = None
    for t, u, v, _ in roots(o, d, corners):
        if (margin < t <= tmax - margin * max(1.0, abs(tmax))
                and -margin <= u <= 1 + margin and -margin <= v <= 1 + margin):
            if best is None or t < best[0]:
                best = (t, u, v)
    return best
