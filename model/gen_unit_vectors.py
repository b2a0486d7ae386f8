#!/usr/bin/env python3
"""Unit test vector generator."""

import random
import struct
import sys

import attn_model as model

FP32_SPECIALS = [
    0x00000000, 0x80000000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,
    0x00000001, 0x007FFFFF, 0x80400000, 0x80000001,
    0x00800000, 0x80800000, 0x00800001,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF,
    0x33800000, 0xB3800000, 0x34000000,
]

BF16_SPECIALS = [
    0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81,
    0x0001, 0x007F, 0x8040, 0x0080, 0x8080, 0x0081,
    0x7F7F, 0xFF7F, 0x3F80, 0xBF80, 0x3F81, 0x3F7F,
    0x5F80, 0x1F80, 0x2000, 0x6000,
]


def fp32_random(rng):
    """FP32 pattern from a mix of full-range, moderate and short-significand values."""
    choice = rng.randrange(4)
    if choice == 0:
        return rng.getrandbits(32)
    sign = rng.getrandbits(1) << 31
    if choice == 1:
        exponent = rng.randrange(100, 155)
        return sign | (exponent << 23) | rng.getrandbits(23)
    if choice == 2:
        exponent = rng.randrange(1, 255)
        return sign | (exponent << 23) | (rng.getrandbits(11) << 12)
    exponent = rng.choice([1, 2, 3, 4, 5, 250, 252, 253, 254])
    return sign | (exponent << 23) | rng.getrandbits(23)


def fp32_operand(rng):
    if rng.random() < 0.15:
        return rng.choice(FP32_SPECIALS)
    return fp32_random(rng)


def bf16_operand(rng):
    if rng.random() < 0.15:
        return rng.choice(BF16_SPECIALS)
    if rng.random() < 0.5:
        return rng.getrandbits(16)
    exponent = rng.randrange(100, 155)
    return (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)


def with_exponent(x, exponent):
    return (x & 0x807FFFFF) | (exponent << 23)


def add_pair(rng):
    a = fp32_random(rng)
    kind = rng.randrange(8)

    # Cancellation, exact and within a few ulp
    if kind == 0:
        return a, a ^ 0x80000000
    if kind == 1:
        return a, (a ^ 0x80000000) + rng.randrange(-3, 4)

    # Ties: an addend of exactly half an ulp, or a little more
    if kind == 2:
        exponent = (a >> 23) & 0xFF
        if exponent > 24:
            fraction = 0 if rng.random() < 0.7 else rng.getrandbits(23)
            return a, (rng.getrandbits(1) << 31) | ((exponent - 24) << 23) | fraction

    # Overflow edge near the largest normal
    if kind == 3:
        big = 0x7F7FFFFF - rng.randrange(4)
        small = with_exponent(rng.getrandbits(32) & 0x7FFFFF, rng.choice([229, 230, 231, 253, 254]))
        return big | (a & 0x80000000), small | (a & 0x80000000)

    # Underflow edge: close operands around the smallest normal
    if kind == 4:
        low = 0x00800000 + rng.randrange(0x1000)
        return low | (a & 0x80000000), (low + rng.randrange(-4, 5)) ^ 0x80000000 ^ (a & 0x80000000)

    # Close exponents with random fractions
    if kind == 5:
        exponent = (a >> 23) & 0xFF
        if 2 < exponent < 253:
            b = with_exponent(rng.getrandbits(32), exponent + rng.randrange(-2, 3))
            return a, b
    return a, fp32_operand(rng)


def mul_pair(rng):
    kind = rng.randrange(6)
    sign_a = rng.getrandbits(1) << 31
    sign_b = rng.getrandbits(1) << 31

    # Overflow edge: exponents summing near 2^128
    if kind == 0:
        ea = rng.randrange(128, 254)
        eb = 254 + 127 - ea + rng.randrange(-1, 2)
        eb = min(max(eb, 1), 254)
        return sign_a | (ea << 23) | rng.getrandbits(23), sign_b | (eb << 23) | rng.getrandbits(23)

    # Underflow edge: exponents summing near 2^-126
    if kind == 1:
        ea = rng.randrange(1, 127)
        eb = 1 + 127 - ea + rng.randrange(-1, 2)
        eb = min(max(eb, 1), 254)
        fraction_a = rng.choice([0, 0x7FFFFF, rng.getrandbits(23)])
        fraction_b = rng.choice([0, 0x7FFFFF, 0x7FFFFE, rng.getrandbits(23)])
        return sign_a | (ea << 23) | fraction_a, sign_b | (eb << 23) | fraction_b

    # Short significands, which make exact ties common
    if kind == 2:
        ea = rng.randrange(90, 165)
        eb = rng.randrange(90, 165)
        return (sign_a | (ea << 23) | (rng.getrandbits(12) << 11),
                sign_b | (eb << 23) | (rng.getrandbits(13) << 10))
    return fp32_operand(rng), fp32_operand(rng)


def bf16_vector(rng, spread):
    vector = []
    for _ in range(64):
        exponent = 127 + round(rng.gauss(0, spread))
        exponent = min(max(exponent, 1), 254)
        vector.append((rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7))
    return vector


def dot_pair(rng, index):
    kind = index % 8

    # Design review case: products 1, 2^-24 and 2^-24 on elements 0, 8 and 24
    if kind == 0:
        a = [0] * 64
        a[0] = 0x3F80
        a[8] = 0x39800000 >> 16
        a[24] = 0x39800000 >> 16
        return a, list(a)

    # Exact cancellation of matching products
    if kind == 1:
        a = bf16_vector(rng, 3)
        b = bf16_vector(rng, 3)
        for i in range(32, 64):
            a[i] = a[i - 32] ^ 0x8000
            b[i] = b[i - 32]
        return a, b

    # Specials sprinkled into random data
    if kind == 2:
        a = bf16_vector(rng, 4)
        b = bf16_vector(rng, 4)
        for _ in range(rng.randrange(1, 4)):
            a[rng.randrange(64)] = rng.choice(BF16_SPECIALS)
        return a, b

    # Large products near overflow
    if kind == 3:
        a = [(rng.getrandbits(1) << 15) | (rng.randrange(190, 200) << 7) | rng.getrandbits(7) for _ in range(64)]
        b = [(rng.getrandbits(1) << 15) | (rng.randrange(190, 200) << 7) | rng.getrandbits(7) for _ in range(64)]
        return a, b

    # Tiny products near underflow
    if kind == 4:
        a = [(rng.getrandbits(1) << 15) | (rng.randrange(60, 68) << 7) | rng.getrandbits(7) for _ in range(64)]
        b = [(rng.getrandbits(1) << 15) | (rng.randrange(60, 68) << 7) | rng.getrandbits(7) for _ in range(64)]
        return a, b

    # Wide spread of magnitudes, which exercises rounding ties
    if kind == 5:
        return bf16_vector(rng, 12), bf16_vector(rng, 12)
    return bf16_vector(rng, 1.5), bf16_vector(rng, 1.5)


def exp_operand(rng):
    kind = rng.randrange(10)
    if kind == 0:
        return rng.choice(FP32_SPECIALS + [0xC3000000, 0xC2FFFFFF, 0xC2AEAC50, 0xC2AEAC4F, 0xC2AEAC51,
                                           0x80800000, 0xB3800000, 0xB4000000, 0x3F000000])
    if kind == 1:
        return rng.getrandbits(32)

    # Underflow edge of the result, near -87.34
    if kind == 2:
        return 0xC2AEAC50 + rng.randrange(-64, 65)

    # Small arguments, where the fixed-point split truncates
    if kind == 3:
        return 0x80000000 | (rng.randrange(90, 127) << 23) | rng.getrandbits(23)
    magnitude = rng.uniform(0, 128) if kind < 7 else rng.uniform(0, 16)
    return float_bits(-magnitude)


def ln_operand(rng):
    kind = rng.randrange(8)
    if kind == 0:
        return rng.choice(FP32_SPECIALS + [0x3F800000, 0x3F800001, 0x3F7FFFFF, 0x43000000, 0x40000000,
                                           0x3F810000, 0x3F80FFFF, 0xC3000000])
    if kind == 1:
        return rng.getrandbits(32)

    # Realistic running sums, 1 to 128
    if kind < 5:
        return (rng.randrange(127, 134) << 23) | rng.getrandbits(23)

    # Near 1, where the result loses its leading bits
    if kind == 5:
        return 0x3F800000 + rng.randrange(-2000, 2000)
    return (rng.randrange(1, 255) << 23) | rng.getrandbits(23)


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def scale8_operand(rng):
    if rng.random() < 0.4:
        exponent = rng.choice([0, 1, 2, 3, 4, 5, 254, 255])
        return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    return fp32_operand(rng)


def bf16_operand_fp32(rng):
    x = fp32_operand(rng)
    kind = rng.randrange(4)

    # Exact ties on odd and even results
    if kind == 0:
        return (x & 0xFFFF0000) | 0x8000
    if kind == 1:
        return (x & 0xFFFF0000) | rng.choice([0x7FFF, 0x8001, 0xFFFF, 0x0001])
    if kind == 2:
        return rng.choice([0x7F7F8000, 0x7F7FFFFF, 0xFF7F8000, 0x7F7F7FFF, 0x3F80FFFF, 0x3F818000])
    return x


def special_pair(index):
    """Every pair of specials, on the even vectors until all are used."""
    count = len(FP32_SPECIALS)
    if index % 2 or index // 2 >= count * count:
        return None
    return FP32_SPECIALS[index // 2 % count], FP32_SPECIALS[index // 2 // count]


def line(*fields):
    return " ".join(fields)


def generate(op, count, seed):
    rng = random.Random(seed)
    for index in range(count):
        if op == "fadd":
            a, b = special_pair(index) or add_pair(rng)
            a &= 0xFFFFFFFF
            b &= 0xFFFFFFFF
            yield line(f"{a:08x}", f"{b:08x}", f"{model.fadd(a, b):08x}")
        elif op == "fmul":
            a, b = special_pair(index) or mul_pair(rng)
            yield line(f"{a:08x}", f"{b:08x}", f"{model.fmul(a, b):08x}")
        elif op == "bmul":
            a, b = bf16_operand(rng), bf16_operand(rng)
            yield line(f"{a:04x}", f"{b:04x}", f"{model.bmul(a, b):08x}")
        elif op == "scale8":
            x = scale8_operand(rng)
            yield line(f"{x:08x}", f"{model.scale8(x):08x}")
        elif op == "bf16":
            x = bf16_operand_fp32(rng)
            yield line(f"{x:08x}", f"{model.bf16(x):04x}")
        elif op == "exp":
            x = exp_operand(rng)
            yield line(f"{x:08x}", f"{model.fexp(x):08x}")
        elif op == "ln":
            x = ln_operand(rng)
            yield line(f"{x:08x}", f"{model.fln(x):08x}")
        elif op == "dot":
            a, b = dot_pair(rng, index)
            fields = [f"{x:04x}" for x in a + b]
            yield line(*fields, f"{model.dot(a, b):08x}")
        else:
            raise ValueError(op)


OPS = ("fadd", "fmul", "bmul", "scale8", "bf16", "exp", "ln", "dot")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in OPS:
        sys.stderr.write(f"usage: gen_unit_vectors.py OP COUNT SEED (OP one of {' '.join(OPS)})\n")
        return 2
    op, count, seed = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    for text in generate(op, count, seed):
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
