"""The tile's operations from the job's words to both roots, in the order that
fixes every rounding."""

from collections import namedtuple

Operation = namedtuple(
    "Operation",
    "name unit a b c negate_product negate_addend copysign capture")

RAY_WORDS = ["ox", "oy", "oz", "dx", "dy", "dz", "tmax"]
PATCH_WORDS = ["p00x", "p00y", "p00z", "p10x", "p10y", "p10z",
               "p01x", "p01y", "p01z", "p11x", "p11y", "p11z"]
INPUTS = RAY_WORDS + PATCH_WORDS

# register space
INPUT_ADDRESS = {name: 16 + index for index, name in enumerate(INPUTS)}
CONSTANT_ADDRESS = {"+0": 40, "-0": 41, "+1": 42, "+2": 43, "+4": 44, "+0.5": 45}
CONSTANT_WORD = {"+0": 0x00000000, "-0": 0x80000000, "+1": 0x3F800000,
                 "+2": 0x40000000, "+4": 0x40800000, "+0.5": 0x3F000000}

CAPTURE_CODE = {"u1": 1, "v1": 2, "t1": 3, "u2": 4, "v2": 5, "t2": 6}

AXES = "xyz"


class OperationList:
    def __init__(self):
        self.operations = []

    def fma(self, name, a, b, c, negate_product=False, negate_addend=False,
            copysign=False):
        self.operations.append(Operation(
            name, "fma", a, b, c, negate_product, negate_addend, copysign,
            CAPTURE_CODE.get(name, 0)))
        return name

    def div(self, name, a, b):
        self.operations.append(Operation(
            name, "div", a, b, None, False, False, False,
            CAPTURE_CODE.get(name, 0)))
        return name

    def sqrt(self, name, a):
        self.operations.append(Operation(
            name, "sqrt", a, None, None, False, False, False,
            CAPTURE_CODE.get(name, 0)))
        return name

    def subtract(self, name, x, y):
        return self.fma(name, x, "+1", y, negate_addend=True)

    def multiply(self, name, x, y):
        # a -0 addend keeps the product's zero sign
        return self.fma(name, x, y, "-0")

    def vector_subtract(self, name, x, y):
        return [self.subtract(f"{name}{axis}", x[i], y[i])
                for i, axis in enumerate(AXES)]

    def cross(self, name, x, y):
        result = []
        for i, axis in enumerate(AXES):
            j = (i + 1) % 3
            k = (i + 2) % 3
            part = self.multiply(f"{name}{axis}.p", x[k], y[j])
            result.append(self.fma(f"{name}{axis}", x[j], y[k], part,
                                   negate_addend=True))
        return result

    def dot(self, name, x, y):
        first = self.multiply(f"{name}.1", x[0], y[0])
        second = self.fma(f"{name}.2", x[1], y[1], first)
        return self.fma(name, x[2], y[2], second)


def vector(prefix):
    return [f"{prefix}{axis}" for axis in AXES]


def root(ops, index, u, q00, e10, e00, ediff, d):
    """Point, edge, t and v for one root u."""
    pa = [ops.fma(f"pa{index}{axis}", u, e10[i], q00[i])
          for i, axis in enumerate(AXES)]
    pb = [ops.fma(f"pb{index}{axis}", u, ediff[i], e00[i])
          for i, axis in enumerate(AXES)]
    n = ops.cross(f"n{index}", d, pb)
    det = ops.dot(f"det{index}", n, n)
    m = ops.cross(f"m{index}", n, pa)
    tn = ops.dot(f"tn{index}", m, pb)
    vn = ops.dot(f"vn{index}", m, d)
    ops.div(f"t{index}", tn, det)
    ops.div(f"v{index}", vn, det)


def build():
    ops = OperationList()
    o = vector("o")
    d = vector("d")
    p00 = vector("p00")
    p10 = vector("p10")
    p01 = vector("p01")
    p11 = vector("p11")

    # relative corners and edges
    q00 = ops.vector_subtract("q00", p00, o)
    q10 = ops.vector_subtract("q10", p10, o)
    e10 = ops.vector_subtract("e10", p10, p00)
    e11 = ops.vector_subtract("e11", p11, p10)
    e00 = ops.vector_subtract("e00", p01, p00)
    f01 = ops.vector_subtract("f01", p01, p11)

    # quadratic coefficients
    qn = ops.cross("qn", e10, f01)
    s00 = ops.cross("s00", q00, d)
    s10 = ops.cross("s10", q10, d)
    a = ops.dot("a", qn, d)
    c = ops.dot("c", s00, e00)
    b1 = ops.dot("b1", s10, e11)
    b2 = ops.subtract("b2", b1, c)
    b = ops.subtract("b", b2, a)
    m4c = ops.fma("m4c", c, "+4", "-0", negate_product=True)
    m4ac = ops.multiply("m4ac", a, m4c)
    disc = ops.fma("D", b, b, m4ac)
    m2a = ops.fma("m2a", a, "+2", "-0", negate_product=True)
    m2c = ops.fma("m2c", c, "+2", "-0", negate_product=True)
    ediff = ops.vector_subtract("g", e11, e00)

    # roots
    root_disc = ops.sqrt("sqrtD", disc)
    h = ops.fma("h", root_disc, "+1", b, copysign=True)
    u1 = ops.div("u1", h, m2a)
    u2 = ops.div("u2", m2c, h)
    root(ops, 1, u1, q00, e10, e00, ediff, d)
    root(ops, 2, u2, q00, e10, e00, ediff, d)
    return ops.operations


OPERATIONS = build()
