"""Attention backward reference model."""

from collections import namedtuple

import tables

NAN = 0x7FC00000
BF16_NAN = 0x7FC0
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000
NEG_ZERO = 0x80000000
SIGN = 0x80000000


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == 0x7F800000


def flush(x):
    # Flush a subnormal input to the zero of its sign
    if (x >> 23) & 0xFF == 0:
        return x & SIGN
    return x


def decode(x):
    """Sign, significand and exponent of a normal FP32 value (value = m * 2^e)."""
    exponent = (x >> 23) & 0xFF
    significand = (x & 0x7FFFFF) | 0x800000
    return x >> 31, significand, exponent - 150


def round_pack(sign, magnitude, exponent):
    """Round sign * magnitude * 2^exponent to FP32 with RNE, then saturate and flush."""
    if magnitude == 0:
        return sign << 31
    width = magnitude.bit_length()
    shift = width - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    exponent += shift

    # Value is kept * 2^exponent with kept in [2^23, 2^24)
    biased = exponent + 150
    if biased >= 255:
        return (sign << 31) | POS_INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fadd(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return NAN

    # Infinities
    if is_inf(a) and is_inf(b):
        return a if a == b else NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    # Zeros
    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0
    if a_zero and b_zero:
        return a & b & SIGN
    if a_zero:
        return b
    if b_zero:
        return a

    # Exact sum on a common exponent
    sign_a, mant_a, exp_a = decode(a)
    sign_b, mant_b, exp_b = decode(b)
    low = min(exp_a, exp_b)
    value = (-1) ** sign_a * (mant_a << (exp_a - low)) + (-1) ** sign_b * (mant_b << (exp_b - low))
    if value == 0:
        return 0
    return round_pack(1 if value < 0 else 0, abs(value), low)


def fsub(a, b):
    return fadd(a, b ^ SIGN)


def fmul(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return NAN
    sign = (a ^ b) >> 31
    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0

    # Infinities and zeros
    if is_inf(a) or is_inf(b):
        if a_zero or b_zero:
            return NAN
        return (sign << 31) | POS_INF
    if a_zero or b_zero:
        return sign << 31

    _, mant_a, exp_a = decode(a)
    _, mant_b, exp_b = decode(b)
    return round_pack(sign, mant_a * mant_b, exp_a + exp_b)


def bmul(a, b):
    # Widen both BF16 operands. The product of two 8-bit significands is exact in FP32.
    return fmul((a & 0xFFFF) << 16, (b & 0xFFFF) << 16)


def scale8(x):
    exponent = (x >> 23) & 0xFF
    if exponent == 255:
        return NAN if is_nan(x) else x
    if exponent == 0:
        return x & SIGN
    if exponent <= 3:
        return x & SIGN
    return x - (3 << 23)


def bf16(x):
    if is_nan(x):
        return BF16_NAN
    upper = x >> 16
    round_up = (x >> 15) & 1 and ((x & 0x7FFF) != 0 or (x >> 16) & 1)
    return (upper + round_up) & 0xFFFF


def fgt(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return to_key(flush(a)) > to_key(flush(b))


def to_key(x):
    """Integer that orders FP32 patterns by value, with both zeros equal."""
    if x & SIGN:
        return -(x & 0x7FFFFFFF)
    return x


def fexp(x):
    x = flush(x)
    if is_nan(x):
        return NAN
    if x == NEG_INF:
        return 0

    # Treat zero and positive arguments as zero
    if not x & SIGN or x == NEG_ZERO:
        return ONE
    exponent = (x >> 23) & 0xFF
    if exponent >= 134:
        return 0

    # Split |x| log2(e) into n + j/64 + rho
    significand = (x & 0x7FFFFF) | 0x800000
    shift = exponent - 126
    a_fixed = significand << shift if shift >= 0 else significand >> -shift
    t = (a_fixed * tables.L) >> 30
    n = t >> 24
    f = t & 0xFFFFFF
    j = f >> 18
    r = f & 0x3FFFF

    # Evaluate 2^-rho at 2^-30
    term1 = (tables.C1 * r) >> 24
    r2 = (r * r) >> 18
    term2 = (tables.C2 * r2) >> 20
    r3 = (r2 * r) >> 24
    term3 = (tables.C3 * r3) >> 20
    p = (1 << 30) - term1 + term2 - term3

    # Scale by the table entry and round
    return round_pack(0, tables.E[j] * p, -58 - n)


def fln(x):
    x = flush(x)
    if is_nan(x):
        return NAN
    if (x & 0x7FFFFFFF) == 0:
        return NEG_INF
    if x & SIGN:
        return NAN
    if x == POS_INF:
        return POS_INF

    # Sum and round
    s = ln_sum(x)
    if s == 0:
        return 0
    return round_pack(1 if s < 0 else 0, abs(s), -30)


def ln_sum(x):
    """The sum S of the logarithm at 2^-30, for a finite positive normal x."""
    # Split into 2^e (1 + j/64) (1 + delta)
    e = ((x >> 23) & 0xFF) - 127
    fraction = x & 0x7FFFFF
    j = fraction >> 17
    rr = fraction & 0x1FFFF
    d = (rr * tables.R[j]) >> 17

    # Evaluate ln(1 + delta) at 2^-30
    d2 = (d * d) >> 30
    d3 = (d2 * d) >> 30
    d4 = (d2 * d2) >> 30
    poly = d - (d2 >> 1) + ((tables.K3 * d3) >> 20) - (d4 >> 2)

    return e * tables.LN2 + tables.T[j] + poly


def dot(a, b, lanes=4):
    """Dot product of two 64-element BF16 vectors, simulated lane by lane."""
    if lanes not in (2, 4, 8):
        raise ValueError("lanes must be 2, 4 or 8")

    # Accumulate: lane l owns the partial sums p = l (mod lanes)
    partial = [[NEG_ZERO] * 16 for _ in range(lanes)]
    for cycle in range(64 // lanes):
        for lane in range(lanes):
            i = cycle * lanes + lane
            p = i % 16
            partial[lane][p] = fadd(partial[lane][p], bmul(a[i], b[i]))

    # Fold the sixteen sums. Pairs stay inside one lane until width < lanes.
    sums = [partial[p % lanes][p] for p in range(16)]
    width = 8
    while width >= 1:
        for p in range(width):
            sums[p] = fadd(sums[p], sums[p + width])
        width //= 2
    return sums[0]


RowResult = namedtuple("RowResult", "p16 ds16 lse d m l scores")


def row(q, d_out, o, keys, values, lanes=4):
    """P16 and dS16 of one query row, with LSE, D, m, l and the scores for debugging."""
    scores = [scale8(dot(q, k, lanes)) for k in keys]

    # Pass one
    m = NEG_INF
    l = 0
    for s in scores:
        if s == NEG_INF:
            continue
        if fgt(s, m):
            e = fexp(fsub(m, s))
            l = fadd(fmul(l, e), ONE)
            m = s
        else:
            e = fexp(fsub(s, m))
            l = fadd(l, e)
    lse = fadd(m, fln(l))
    d = dot(d_out, o, lanes)

    # Pass two
    p16 = []
    ds16 = []
    for s, v in zip(scores, values):
        if lse == NEG_INF:
            p = 0
            ds = 0
        else:
            p = fexp(fsub(s, lse))
            dp = dot(d_out, v, lanes)
            ds = fmul(p, fsub(dp, d))
        p16.append(bf16(p))
        ds16.append(bf16(ds))
    return RowResult(p16, ds16, lse, d, m, l, scores)


def block(rows, keys, values, lanes=4):
    """Results of every row of a block; rows is a list of (q, dO, O)."""
    return [row(q, d_out, o, keys, values, lanes) for q, d_out, o in rows]
