#!/usr/bin/env python3
"""Write reciprocal square root vectors from the model for the unit bench."""

import argparse
import os
import random
import sys

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--model", default=os.path.join(os.path.dirname(__file__), "..", "..", "model"))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--random", type=int, default=20000)
args = parser.parse_args()

sys.path.insert(0, os.path.abspath(args.model))
from nve_model import rsqrt

rng = random.Random(args.seed)
operands = []

# Every mantissa, at shifts 0 to 8
for top in range(1 << 14, 1 << 16):
    shift = 2 * (top % 9)
    operands.append(((top << 16) | rng.getrandbits(16)) >> shift)

# Edges of each octave
for bit in range(32):
    for p in ((1 << bit), (1 << bit) - 1, (1 << (bit + 1)) - 1, 3 << bit):
        if 1 <= p < (1 << 32):
            operands.append(p)

# Random widths
for _ in range(args.random):
    width = rng.randint(1, 32)
    operands.append(rng.getrandbits(width) | (1 << (width - 1)))

with open(args.output, "w") as out:
    for p in operands:
        y, h = rsqrt(p)
        out.write(f"{p:08x} {y:05x} {h:x}\n")
print(f"{len(operands)} vectors")
