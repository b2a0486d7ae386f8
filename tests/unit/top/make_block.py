#!/usr/bin/env python3
"""Load beats of one random block and the P/dS beats the reference model expects."""

import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import attn_model as model  # noqa: E402


def bf16_of(value):
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    return model.bf16(bits)


def vector(rng):
    return [bf16_of(rng.uniform(-2.0, 2.0)) for _ in range(64)]


def beat(elements):
    word = 0
    for index, element in enumerate(elements):
        word |= element << (16 * index)
    return word


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_block.py SEED BEATS_FILE EXPECT_FILE")
    seed = int(sys.argv[1])
    rng = random.Random(seed)
    rows = [(vector(rng), vector(rng), vector(rng)) for _ in range(16)]
    keys = [vector(rng) for _ in range(128)]
    values = [vector(rng) for _ in range(128)]

    # Write the load beats in stream order
    beats = []
    for q, d_out, o in rows:
        for vec in (q, d_out, o):
            for part in range(4):
                beats.append(beat(vec[16 * part:16 * part + 16]))
    for matrix in (keys, values):
        for key in matrix:
            for part in range(4):
                beats.append(beat(key[16 * part:16 * part + 16]))
    with open(sys.argv[2], "w") as handle:
        for word in beats:
            handle.write("%064x\n" % word)
    print("make_block: %d load beats in %s" % (len(beats), sys.argv[2]))

    # Run the reference model and write four beats a key, tiles 0 to 3 first
    results = model.block(rows, keys, values)
    with open(sys.argv[3], "w") as handle:
        for key in range(128):
            for part in range(4):
                word = 0
                for slot in range(4):
                    tile = 4 * part + slot
                    pair = (results[tile].ds16[key] << 16) | results[tile].p16[key]
                    word |= pair << (32 * slot)
                handle.write("%032x\n" % word)
    print("make_block: 512 expected beats in %s" % sys.argv[3])


if __name__ == "__main__":
    main()
