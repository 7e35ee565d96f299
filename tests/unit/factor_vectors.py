#!/usr/bin/env python3
"""Write Gram array and factor unit vectors from the model for the unit benches."""

import argparse
import collections
import os
import random
import sys

parser = argparse.ArgumentParser()
parser.add_argument("output", help="folder for gram.vec and factor.vec")
parser.add_argument("--model", default=os.path.join(os.path.dirname(__file__), "..", "..", "model"))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--random", type=int, default=400, help="random channel tones")
parser.add_argument("--spread", type=int, default=200, help="random tones with layer powers far apart")
parser.add_argument("--matrices", type=int, default=100, help="random A that no channel gives")
args = parser.parse_args()

sys.path.insert(0, os.path.abspath(args.model))
import nve_model as model  # noqa: E402

LAYERS = model.LAYERS
rng = random.Random(args.seed)


def clip(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def pack_h(H):
    return sum(model.pack_row(H[r]) << (96 * r) for r in range(LAYERS))


def pack_a(A):
    word = 0
    for j in range(LAYERS):
        word |= (A[j][j][0] & 0x3FFFF) << (18 * j)
    for n, (j, l) in enumerate(model.OFF_DIAGONAL):
        word |= (A[j][l][0] & 0x3FFFF) << (72 + 36 * n)
        word |= (A[j][l][1] & 0x3FFFF) << (72 + 36 * n + 18)
    return word


def channel(amplitude):
    return [[(clip(round(rng.gauss(0, amplitude)), 12), clip(round(rng.gauss(0, amplitude)), 12))
             for _ in range(LAYERS)] for _ in range(LAYERS)]


def constant(value):
    return [[value] * LAYERS for _ in range(LAYERS)]


# Corner tones
tones = []
zero = constant((0, 0))
for s2 in (0, 1, 400, 65535):
    tones.append((zero, s2))

for diagonal in ((1000, 1000, 1000, 1000), (1000, 1500, 1800, 2000), (1, 2, 3, 4),
                 (-2048, 2047, -1, 0), (2047, 0, 0, 2047)):
    H = [[(diagonal[j] if r == j else 0, 0) for j in range(LAYERS)] for r in range(LAYERS)]
    for s2 in (0, 400, 65535):
        tones.append((H, s2))
H = [[(0, -2048) if r == j else (0, 0) for j in range(LAYERS)] for r in range(LAYERS)]
tones.append((H, 7))

for value in ((-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)):
    for s2 in (0, 65535):
        tones.append((constant(value), s2))
checker = [[(-2048, 2047) if (r + j) % 2 else (2047, -2048) for j in range(LAYERS)] for r in range(LAYERS)]
tones += [(checker, 0), (checker, 65535)]
extreme = [[((-2048, 2047)[rng.getrandbits(1)], (-2048, 2047)[rng.getrandbits(1)])
            for _ in range(LAYERS)] for _ in range(LAYERS)]
tones += [(extreme, 0), (extreme, 12345)]

# Rank-deficient channels, so that pivots floor
for amplitude in (30, 500, 2000):
    for s2 in (0, 1, 3):
        H = channel(amplitude)
        for r in range(LAYERS):
            H[r][2] = H[r][0]
        tones.append((H, s2))
        H = channel(amplitude)
        for r in range(LAYERS):
            H[r][1] = (0, 0)
            H[r][3] = (clip(-H[r][2][0], 12), clip(-H[r][2][1], 12))
        tones.append((H, s2))
        column = [(clip(round(rng.gauss(0, amplitude)), 12), clip(round(rng.gauss(0, amplitude)), 12))
                  for _ in range(LAYERS)]
        tones.append(([[column[r]] * LAYERS for r in range(LAYERS)], s2))
for s2 in (0, 5):
    H = [[(0, 0)] * LAYERS for _ in range(LAYERS)]
    for r in range(LAYERS):
        H[r][3] = (2047, -2048)
    tones.append((H, s2))

# Layers far apart in power, so that every scale and distance is reached
for weak in (20, 4, 1):
    H = [[(2000 if r == j else 0, 0) for j in range(LAYERS)] for r in range(LAYERS)]
    H[3][3] = (weak, 0)
    for s2 in (0, 1, 400, 65535):
        tones.append((H, s2))
for _ in range(args.spread):
    amplitude = rng.choice([100, 1000, 2047])
    H = channel(amplitude)
    for j in range(LAYERS):
        gain = 10 ** rng.uniform(-3.5, 0)
        for r in range(LAYERS):
            H[r][j] = (clip(round(H[r][j][0] * gain), 12), clip(round(H[r][j][1] * gain), 12))
    tones.append((H, rng.choice([0, 1, rng.getrandbits(8), rng.getrandbits(16)])))

# Random channels
for _ in range(args.random):
    amplitude = rng.choice([3, 30, 100, 500, 1000, 2000])
    s2 = min(65535, int(amplitude * amplitude * 4 * rng.choice([0, 0.0001, 0.001, 0.01, 0.1, 1, 10])))
    tones.append((channel(amplitude), s2))

# Gram vectors, and the factor vectors that follow from them. The scale
# field is {kmax, d[3], d[2], d[1], d[0]}.
def pack_scale(kmax, d):
    return kmax << 16 | sum(d[j] << (4 * j) for j in range(LAYERS))


gram_lines = []
factor_cases = []
scales = collections.Counter()
distances = collections.Counter()
for H, s2 in tones:
    model.check_tone(H, s2)
    tag = rng.getrandbits(18)
    A, k = model.gram(H, s2)
    kmax = max(k)
    d = [kmax - k[j] for j in range(LAYERS)]
    scale = pack_scale(kmax, d)
    gram_lines.append(f"{pack_h(H):096x} {s2:04x} {tag:05x} {pack_a(A):072x} {scale:05x}")
    factor_cases.append((A, kmax, d, tag))
    scales.update(k)
    distances.update(d)

# Hermitian A of any sign, for the saturating paths. The factor unit passes
# the distances through, so they take any 4-bit value here.
for _ in range(args.matrices):
    A = model.upper()
    for j in range(LAYERS):
        A[j][j] = (rng.choice([0, 1, rng.getrandbits(8), rng.getrandbits(16)]), 0)
    for j, l in model.OFF_DIAGONAL:
        A[j][l] = (rng.randint(-(1 << 17), (1 << 17) - 1), rng.randint(-(1 << 17), (1 << 17) - 1))
    factor_cases.append((A, rng.randint(0, 15), [rng.randint(0, 15) for _ in range(LAYERS)],
                         rng.getrandbits(18)))

floors = collections.Counter()
factor_lines = []
model.clamps.clear()
for A, kmax, d, tag in factor_cases:
    unit = model.factor(A)
    E = 2 * unit["ef"] + 2 * kmax - 14
    word = model.pack_factor(unit["F"], E, tag >> 8, d)
    floors[unit["floors"]] += 1
    factor_lines.append(f"{pack_a(A):072x} {pack_scale(kmax, d):05x} {tag:05x} {word:080x} {unit['floors']:x}")

os.makedirs(args.output, exist_ok=True)
with open(os.path.join(args.output, "gram.vec"), "w") as out:
    out.write("\n".join(gram_lines) + "\n")
with open(os.path.join(args.output, "factor.vec"), "w") as out:
    out.write("\n".join(factor_lines) + "\n")

print(f"{len(gram_lines)} Gram vectors, {len(factor_lines)} factor vectors")
print("layers by scale k:", dict(sorted(scales.items())))
print("layers by distance d:", dict(sorted(distances.items())))
print("tones by pivot floors:", dict(sorted(floors.items())))
print("factor clamps by site:", dict(sorted(model.clamps.items())))
