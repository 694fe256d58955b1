"""Binary32 arithmetic as the tile does it: FMA with one rounding, divide and
square root correctly rounded, round to nearest even, subnormals flushed to
zero on input and output, one quiet NaN. Values are 32-bit integers."""

from fractions import Fraction

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SIGN = 0x80000000


def fields(word):
    return (word >> 31) & 1, (word >> 23) & 0xFF, word & 0x7FFFFF


def is_nan(word):
    _, exp, man = fields(word)
    return exp == 0xFF and man != 0


def is_inf(word):
    _, exp, man = fields(word)
    return exp == 0xFF and man == 0


def is_zero(word):
    # subnormals read as zero
    return (word & 0x7F800000) == 0


def value(word):
    """Exact value of a finite word, subnormals flushed."""
    sign, exp, man = fields(word)
    if exp == 0:
        return Fraction(0)
    mag = Fraction((1 << 23) | man) * Fraction(2) ** (exp - 150)
    return -mag if sign else mag


def zero(sign):
    return SIGN if sign else 0


def inf(sign):
    return NEG_INF if sign else POS_INF


def round_value(exact, zero_sign=0):
    """Round an exact Fraction to binary32: 24 bits, unbounded exponent,
    then flush tiny results and saturate large ones."""
    if exact == 0:
        return zero(zero_sign)
    sign = 1 if exact < 0 else 0
    mag = -exact if sign else exact

    # normalise to 1 <= mag * 2^-e < 2
    exp = mag.numerator.bit_length() - mag.denominator.bit_length()
    if Fraction(2) ** exp > mag:
        exp -= 1
    scaled = mag / Fraction(2) ** (exp - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exp += 1

    if exp < -126:
        return zero(sign)
    if exp > 127:
        return inf(sign)
    return (sign << 31) | ((exp + 127) << 23) | (whole & 0x7FFFFF)


def fma(x, y, z):
    """x*y + z with one rounding."""
    if is_nan(x) or is_nan(y) or is_nan(z):
        return QNAN
    xs, ys, zs = x >> 31, y >> 31, z >> 31
    prod_sign = xs ^ ys
    prod_inf = is_inf(x) or is_inf(y)
    if prod_inf and (is_zero(x) or is_zero(y)):
        return QNAN
    if prod_inf:
        if is_inf(z) and zs != prod_sign:
            return QNAN
        return inf(prod_sign)
    if is_inf(z):
        return z
    prod = value(x) * value(y)
    total = prod + value(z)
    if total == 0:
        prod_zero = prod == 0
        if prod_zero and value(z) == 0:
            # both terms zero: -0 only when both are -0
            return zero(prod_sign & zs)
        return 0
    return round_value(total)


def div(x, y):
    if is_nan(x) or is_nan(y):
        return QNAN
    sign = (x >> 31) ^ (y >> 31)
    if is_inf(x):
        return QNAN if is_inf(y) else inf(sign)
    if is_inf(y):
        return zero(sign)
    if is_zero(y):
        return QNAN if is_zero(x) else inf(sign)
    if is_zero(x):
        return zero(sign)
    return round_value(value(x) / value(y))


def _sqrt_round(word):
    """Round the square root of a positive normal word to binary32."""
    _, exp, man = fields(word)
    mant = (1 << 23) | man
    unbiased = exp - 127
    odd = unbiased & 1
    # the root has 25 bits: 24 kept and one round bit
    radicand = mant << (25 + odd)
    root = _isqrt(radicand)
    sticky = root * root != radicand
    keep = root >> 1
    round_bit = root & 1
    if round_bit and (sticky or keep & 1):
        keep += 1
    result_exp = (unbiased - odd) // 2
    if keep == 1 << 24:
        keep >>= 1
        result_exp += 1
    return ((result_exp + 127) << 23) | (keep & 0x7FFFFF)


def _isqrt(n):
    if n < 2:
        return n
    x = 1 << ((n.bit_length() + 1) // 2)
    while True:
        y = (x + n // x) // 2
        if y >= x:
            return x
        x = y


def sqrt(x):
    if is_nan(x):
        return QNAN
    if is_zero(x):
        return zero(x >> 31)
    if x >> 31:
        return QNAN
    if is_inf(x):
        return POS_INF
    return _sqrt_round(x)


def to_float(word):
    import struct
    return struct.unpack("<f", struct.pack("<I", word & 0xFFFFFFFF))[0]


def from_float(number):
    import struct
    return struct.unpack("<I", struct.pack("<f", number))[0]


def fma_op(a, b, c, negate_product=False, negate_addend=False, copysign=False):
    """One FMA pipe operation with its sign controls. The addend is negated
    first; with copysign the product takes the sign of that addend,
    otherwise negate_product flips it."""
    if negate_addend:
        c ^= SIGN
    product_sign = ((a ^ b) >> 31) & 1
    if copysign:
        flip = product_sign != (c >> 31) & 1
    else:
        flip = negate_product
    if flip:
        a ^= SIGN
    return fma(a, b, c)
