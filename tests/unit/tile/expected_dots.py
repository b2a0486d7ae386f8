#!/usr/bin/env python3
"""Expected dot products of a tile case, in the order the tile forms them."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import attn_model as model  # noqa: E402


def read_words(path):
    words = []
    with open(path) as file:
        for text in file:
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            words.append(int(text, 16))
    return words


def elements(words):
    vector = []
    for word in words:
        vector.extend((word >> (16 * e)) & 0xFFFF for e in range(8))
    return vector


def main():
    if len(sys.argv) != 2:
        sys.stderr.write("usage: expected_dots.py NAME.bus.hex\n")
        return 2
    words = read_words(sys.argv[1])
    if len(words) != 2072:
        sys.stderr.write(f"{sys.argv[1]}: {len(words)} words, expected 2072\n")
        return 1
    q = elements(words[0:8])
    d_out = elements(words[8:16])
    o = elements(words[16:24])
    keys = [elements(words[24 + 8 * j:32 + 8 * j]) for j in range(128)]
    values = [elements(words[1048 + 8 * j:1056 + 8 * j]) for j in range(128)]

    # Kinds: 0 score in pass one, 1 score in pass two, 2 dP, 3 D
    print(f"3 {model.dot(d_out, o):08x}")
    for k in keys:
        print(f"0 {model.dot(q, k):08x}")
    for k, v in zip(keys, values):
        print(f"1 {model.dot(q, k):08x}")
        print(f"2 {model.dot(d_out, v):08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
