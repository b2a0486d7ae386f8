#!/usr/bin/env python3
"""Rows for the scalar bench, from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import attn_model as model  # noqa: E402

KEYS = 128
BIG = 0x6780       # 2^80
NEG_BIG = 0xE780   # -2^80
NAN16 = 0x7FC0


def vector(rng, spread, center=127):
    values = []
    for _ in range(64):
        exponent = min(max(center + round(rng.gauss(0, spread)), 1), 254)
        values.append((rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7))
    return values


def random_row(rng, spread):
    q = vector(rng, spread)
    d_out = vector(rng, spread)
    o = vector(rng, spread)
    keys = [vector(rng, spread) for _ in range(KEYS)]
    values = [vector(rng, spread) for _ in range(KEYS)]
    return q, d_out, o, keys, values


def special_row(rng, index):
    """Rows for the minus-infinity rules and other special scores."""
    q, d_out, o, keys, values = random_row(rng, 1.5)
    kind = index % 8

    # A score of minus infinity from q[0] * k[0] = -2^160 on key 0, key 127 or every key
    if kind in (0, 1, 2):
        q[0] = NEG_BIG
        targets = {0: [0], 1: [KEYS - 1], 2: range(KEYS)}[kind]
        for key in range(KEYS):
            keys[key][0] = BIG if key in targets else 0
    # Plus infinity on one key
    elif kind == 3:
        q[0] = BIG
        for key in range(KEYS):
            keys[key][0] = BIG if key == 40 else 0
    # NaN on one key, from a NaN element
    elif kind == 4:
        keys[77][5] = NAN16
    # Infinite and NaN dP
    elif kind == 5:
        d_out[0] = BIG
        for key in range(KEYS):
            values[key][0] = (BIG if key % 3 == 0 else NAN16 if key % 3 == 1 else 0)
    # Equal keys, so scores tie the running maximum
    elif kind == 6:
        for key in range(1, KEYS):
            keys[key] = list(keys[key % 4])
    # Scores spread far enough to underflow the exponential
    else:
        q, d_out, o, keys, values = random_row(rng, 5)
    return q, d_out, o, keys, values


def main():
    if len(sys.argv) != 3:
        sys.stderr.write("usage: scalar_rows.py ROWS SEED\n")
        return 2
    rows, seed = int(sys.argv[1]), int(sys.argv[2])
    rng = random.Random(seed)
    for index in range(rows):
        if index < 16:
            q, d_out, o, keys, values = special_row(rng, index)
        else:
            q, d_out, o, keys, values = random_row(rng, rng.choice([0.5, 1.5, 3]))
        result = model.row(q, d_out, o, keys, values)
        print(f"R {model.dot(d_out, o):08x}")
        for key in range(KEYS):
            score = model.dot(q, keys[key])
            dp = model.dot(d_out, values[key])
            expected = (result.ds16[key] << 16) | result.p16[key]
            print(f"K {score:08x} {dp:08x} {expected:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
