"""Exact rational oracle for FP32 arithmetic."""

from fractions import Fraction

CANONICAL_NAN = 0x7FC00000


def classify(bits, exponent_bits, fraction_bits):
    """Return ('nan',), ('inf', sign) or ('num', Fraction) with subnormals read as signed zero."""
    sign = bits >> (exponent_bits + fraction_bits)
    exponent = (bits >> fraction_bits) & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    top = (1 << exponent_bits) - 1
    bias = (1 << (exponent_bits - 1)) - 1
    if exponent == top:
        return ("nan",) if fraction else ("inf", sign)
    if exponent == 0:
        return ("zero", sign)
    value = Fraction((1 << fraction_bits) + fraction, 1 << fraction_bits) * Fraction(2) ** (exponent - bias)
    return ("num", -value if sign else value)


def ilog2(value):
    """Largest e with 2^e <= value for a positive Fraction."""
    e = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** e > value:
        e -= 1
    while Fraction(2) ** (e + 1) <= value:
        e += 1
    return e


def to_binary32(value, zero_sign):
    """Round an exact Fraction to binary32: RNE with unbounded exponent, then overflow and flush."""
    if value == 0:
        return zero_sign << 31
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    e = ilog2(magnitude)
    scaled = magnitude / Fraction(2) ** (e - 23)
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole //= 2
        e += 1
    if e > 127:
        return (sign << 31) | 0x7F800000
    if e < -126:
        return sign << 31
    return (sign << 31) | ((e + 127) << 23) | (whole - (1 << 23))


def add(a, b):
    x = classify(a, 8, 23)
    y = classify(b, 8, 23)
    if x[0] == "nan" or y[0] == "nan":
        return CANONICAL_NAN
    if x[0] == "inf" and y[0] == "inf":
        return CANONICAL_NAN if x[1] != y[1] else (x[1] << 31) | 0x7F800000
    for item in (x, y):
        if item[0] == "inf":
            return (item[1] << 31) | 0x7F800000
    if x[0] == "zero" and y[0] == "zero":
        return (x[1] & y[1]) << 31
    value_x = Fraction(0) if x[0] == "zero" else x[1]
    value_y = Fraction(0) if y[0] == "zero" else y[1]
    total = value_x + value_y
    return to_binary32(total, 0)


def multiply(a, b, exponent_bits=8, fraction_bits=23):
    x = classify(a, exponent_bits, fraction_bits)
    y = classify(b, exponent_bits, fraction_bits)
    width = exponent_bits + fraction_bits
    sign = ((a >> width) ^ (b >> width)) & 1
    if x[0] == "nan" or y[0] == "nan":
        return CANONICAL_NAN
    if x[0] == "inf" or y[0] == "inf":
        if x[0] == "zero" or y[0] == "zero":
            return CANONICAL_NAN
        return (sign << 31) | 0x7F800000
    if x[0] == "zero" or y[0] == "zero":
        return sign << 31
    return to_binary32(x[1] * y[1], sign)
