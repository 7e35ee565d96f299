#!/usr/bin/env python3
"""Write deflation array vectors from the model: factor word, H and the four output beats."""

import argparse
import os
import random
import sys

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--model", default=os.path.join(os.path.dirname(__file__), "..", "..", "model"))
parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "cases"))
parser.add_argument("--random", type=int, default=300)
parser.add_argument("--synthetic", type=int, default=300)
parser.add_argument("--search", type=int, default=4000)
parser.add_argument("--ties", type=int, default=60)
parser.add_argument("--seed", type=int, default=7)
args = parser.parse_args()

sys.path.insert(0, os.path.abspath(args.model))
import nve_model as model  # noqa: E402

rng = random.Random(args.seed)
tones = model.read_cases(os.path.join(args.cases, "corners.vec"))
tones += model.read_cases(os.path.join(args.cases, "random.vec"))[:100]

# Worked example of the specification
tones.append(([[(1000 if r == j else 0, 0) for j in range(4)] for r in range(4)], 400))

# Random channels over a wide range of power and noise, some with dead layers
for _ in range(args.random):
    amplitude = rng.choice([3, 30, 300, 1000, 2047])
    dead = rng.random() < 0.15
    H = []
    for r in range(4):
        row = []
        for j in range(4):
            if dead and j >= 2:
                row.append((0, 0))
            else:
                row.append(tuple(max(-2048, min(2047, round(rng.gauss(0, amplitude)))) for _ in range(2)))
        H.append(row)
    s2 = rng.choice([0, 1, rng.randrange(1 << 16), min(65535, amplitude * amplitude // 10)])
    tones.append((H, s2))



def from_channel(H, s2, index):
    trace = model.tone_trace(H, s2, index)
    return trace["word"], H, trace["steps"], trace["floors"] - trace["factor_floors"]


def from_factor(F, E, d, H, index):
    """A factor word that the factor unit need not produce, for the corners of the downdate."""
    word = model.pack_factor(F, E, index, d)
    P, sp = model.load(model.unpack_factor(word)[0])
    steps, floors = model.deflate(P, sp, E, d, H)
    for step in steps:
        step["tdata"] = model.pack_vector(step["out"])
        step["tuser"] = model.pack_tuser(index, step["k"], step["ex"])
    return word, H, steps, floors


def random_factor(rng):
    scale = rng.choice([4, 12, 15, 17])
    part = lambda: max(-(1 << 17), min((1 << 17) - 1, round(rng.gauss(0, 1 << scale) / 2)))
    F = model.upper()
    for j in range(4):
        F[j][j] = (min(abs(part()), (1 << 17) - 1) if rng.random() < 0.9 else part(), 0)
        for l in range(j + 1, 4):
            F[j][l] = (part(), part())

    if rng.random() < 0.3:
        d = [0] * 4
    else:
        d = [rng.randint(0, 12) for _ in range(4)]
        d[rng.randrange(4)] = 0
    return F, rng.randrange(26, 54), d, scaled_channel(rng, d)


def scaled_channel(rng, d):
    """H with each column small enough to fit 14 bits once shifted left by its d, as the Gram scales ensure."""
    H = [[None] * 4 for _ in range(4)]
    for j in range(4):
        bound = min(2048, 1 << (13 - d[j]))
        for r in range(4):
            H[r][j] = (rng.randrange(-bound, bound), rng.randrange(-bound, bound))
    return H


def tied_factor(rng):
    """Diagonal F built so that the norms times 4**d tie across distances, unless the load shift sp cuts them."""
    d = [rng.randint(0, 3) for _ in range(4)]
    d[rng.randrange(4)] = 0
    base = rng.randrange(1, 64) << rng.randint(0, 6)
    F = model.upper()
    for j in range(4):
        F[j][j] = (base << (max(d) + rng.randint(0, 1) - d[j]), 0)
        for l in range(j + 1, 4):
            F[j][l] = (0, 0)
    return F, rng.randrange(26, 54), d, scaled_channel(rng, d)


def half_rounding(steps):
    """Downdate products whose low 16 bits are exactly one half."""
    count = 0
    for step in steps:
        v = step.get("v", {})
        for j in v:
            for l in v:
                if j <= l:
                    product = model.cmul(v[j], model.conj(v[l]))
                    count += (product[0] & 0xFFFF) == 0x8000
                    count += j != l and (product[1] & 0xFFFF) == 0x8000
    return count


def scaled_ties(word, steps):
    """Selects whose winning key P[j][j] * 4**d[j] is positive and shared by a layer at another distance."""
    F, _, _, d = model.unpack_factor(word)
    P, _ = model.load(F)
    norm = [P[j][j][0] for j in range(4)]
    remaining = list(range(4))
    count = 0
    for step in steps:
        keys = {j: max(norm[j], 0) << (2 * d[j]) for j in remaining}
        tied = [j for j in remaining if keys[j] == keys[step["k"]]]
        count += keys[step["k"]] > 0 and len({d[j] for j in tied}) > 1
        remaining.remove(step["k"])
        for j in remaining:
            norm[j] = step["P"][(j, j)][0]
    return count


cases = [from_channel(H, s2, number % 1024) for number, (H, s2) in enumerate(tones)]
for _ in range(args.synthetic):
    F, E, d, H = random_factor(rng)
    cases.append(from_factor(F, E, d, H, len(cases) % 1024))

# Products that round exactly at one half are rare, so search for a few
halves = 0
for _ in range(args.search):
    F, E, d, H = random_factor(rng)
    case = from_factor(F, E, d, H, len(cases) % 1024)
    if half_rounding(case[2]):
        cases.append(case)
        halves += 1

# Equal keys from layers at different distances, where only the tag decides
ties = 0
for _ in range(args.ties):
    F, E, d, H = tied_factor(rng)
    case = from_factor(F, E, d, H, len(cases) % 1024)
    if scaled_ties(case[0], case[2]):
        cases.append(case)
        ties += 1

floored = 0
with open(args.output, "w") as out:
    for number, (word, H, steps, floors) in enumerate(cases):
        floored += floors != 0
        h = sum(model.pack_row(H[r]) << (96 * r) for r in range(4))
        fields = [f"{word:080x}", f"{h:096x}", f"{number % 256:02x}", f"{floors:02x}"]
        for step in steps:
            fields += [f"{step['tdata']:032x}", f"{step['tuser']:04x}"]
        out.write(" ".join(fields) + "\n")
print(f"{len(cases)} tones, {floored} with a floored downdate pivot, {halves} with a product at one half, "
      f"{ties} with equal keys at different distances")
