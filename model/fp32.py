"""FP32 operations of the lanes, reciprocal and viewport, on 32-bit encodings."""

import struct

QNAN = 0x7FC00000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000

ZERO, NORMAL, INF, NAN = range(4)


def split(x):
    """Return (sign, class, significand, biased exponent); denormals read as zero."""
    x &= 0xFFFFFFFF
    sign = x >> 31
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0xFF:
        return sign, NAN if fraction else INF, 0, exponent
    if exponent == 0:
        return sign, ZERO, 0, 0
    return sign, NORMAL, fraction | 0x800000, exponent


def is_nan(x):
    return split(x)[1] == NAN


def zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def infinity(sign):
    return NEG_INF if sign else POS_INF


def round_pack(sign, num, den, exp):
    """Round sign * num/den * 2**exp (num, den > 0) once to FP32.

    The exponent range is unbounded while rounding; the result is then flushed
    to a signed zero below 2**-126 and becomes an infinity at 2**128.
    """
    shift = 24 - (num.bit_length() - den.bit_length())
    for _ in range(2):
        if shift >= 0:
            scaled, divisor = num << shift, den
        else:
            scaled, divisor = num, den << -shift
        quotient, remainder = divmod(scaled, divisor)
        if quotient < 1 << 24:
            break
        shift -= 1

    # nearest, ties to even
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift -= 1

    biased = exp - shift + 150
    if biased <= 0:
        return zero(sign)
    if biased >= 255:
        return infinity(sign)
    return (sign << 31) | (biased << 23) | (quotient - (1 << 23))


def fma(a, b, c):
    sa, ka, ma, ea = split(a)
    sb, kb, mb, eb = split(b)
    sc, kc, mc, ec = split(c)
    sp = sa ^ sb

    # specials
    if NAN in (ka, kb, kc):
        return QNAN
    product_inf = INF in (ka, kb)
    if product_inf and ZERO in (ka, kb):
        return QNAN
    if product_inf:
        if kc == INF and sc != sp:
            return QNAN
        return infinity(sp)
    if kc == INF:
        return infinity(sc)

    # zero product
    if ZERO in (ka, kb):
        if kc == ZERO:
            return zero(sp & sc)
        return c & 0xFFFFFFFF

    # exact sum, one rounding
    product = ma * mb
    product_exp = ea + eb - 300
    if kc == ZERO:
        total, exp = (-product if sp else product), product_exp
    else:
        addend_exp = ec - 150
        exp = min(product_exp, addend_exp)
        total = (product << (product_exp - exp)) * (-1 if sp else 1)
        total += (mc << (addend_exp - exp)) * (-1 if sc else 1)
    if total == 0:
        return POS_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), 1, exp)


def relu(r):
    sign, kind, _, _ = split(r)
    if kind == NAN or sign or kind == ZERO:
        return POS_ZERO
    return r & 0xFFFFFFFF


def lane(a, b, c, use_relu):
    result = fma(a, b, c)
    return relu(result) if use_relu else result


def sub(a, b):
    return fma(b, MINUS_ONE, a)


def mul(a, b):
    return fma(a, b, POS_ZERO)


def rcp(x):
    sign, kind, m, e = split(x)
    if kind == NAN:
        return QNAN
    if kind == ZERO:
        return infinity(sign)
    if kind == INF:
        return zero(sign)
    return round_pack(sign, 1, m, 150 - e)


def fix(v, signed, fraction_bits):
    """Scale by 2**fraction_bits, round to nearest even, saturate; 32-bit encoding."""
    sign, kind, m, e = split(v)
    if signed:
        low, high = -(1 << 31), (1 << 31) - 1
    else:
        low, high = 0, (1 << 32) - 1
    if kind == NAN:
        return 0
    if kind == INF:
        value = low if sign else high
    elif kind == ZERO:
        value = 0
    else:
        exp = e - 150 + fraction_bits
        if exp >= 0:
            magnitude = m << exp
        else:
            magnitude, remainder = divmod(m, 1 << -exp)
            half = 1 << (-exp - 1)
            if remainder > half or (remainder == half and magnitude & 1):
                magnitude += 1
        value = -magnitude if sign else magnitude
        value = max(low, min(high, value))
    return value & 0xFFFFFFFF


def to_rational(x):
    """Exact value of a finite encoding as (numerator, power of two); denormals as zero."""
    sign, kind, m, e = split(x)
    if kind in (NAN, INF):
        raise ValueError("not finite")
    if kind == ZERO:
        return 0, 0
    return (-m if sign else m), e - 150


def floor_scaled(x, bits):
    """floor(x * 2**bits) for a finite positive encoding."""
    numerator, exp = to_rational(x)
    exp += bits
    if exp >= 0:
        return numerator << exp
    return numerator >> -exp


def to_float(x):
    """Python float of an encoding (exact, denormals as signed zero)."""
    sign, kind, m, e = split(x)
    if kind == NAN:
        return float("nan")
    if kind == INF:
        return float("-inf") if sign else float("inf")
    if kind == ZERO:
        return -0.0 if sign else 0.0
    value = m * 2.0 ** (e - 150)
    return -value if sign else value


def from_float(value):
    """Nearest FP32 encoding of a Python float (denormals kept as encoded)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]
