"""Shared helpers for the model tests."""

import math
import os
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODEL = os.path.join(ROOT, "model")
if MODEL not in sys.path:
    sys.path.insert(0, MODEL)


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def ulp(value):
    """Spacing of FP32 values at the binade of a nonzero double."""
    return 2.0 ** (math.frexp(abs(value))[1] - 24)
