#!/usr/bin/env python3
"""Bit-accurate model of the Catbird-NVE nulling-vector engine."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rsqrt_seed import seed_table  # noqa: E402

LAYERS = 4
PIVOT_FLOOR = 2**14
SEED = seed_table()
OFF_DIAGONAL = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

# Clamps seen by sat(), by site name. Only for coverage reports.
clamps = collections.Counter()


# Integer helpers

def rnd(x, s):
    if s < 0:
        raise ValueError(f"rnd shift {s}")
    return (x + (1 << (s - 1))) >> s if s > 0 else x


def sat(x, n, site=None):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if x < low:
        clamps[site] += 1
        return low
    if x > high:
        clamps[site] += 1
        return high
    return x


def width(x):
    return (x if x >= 0 else -x - 1).bit_length() + 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Complex helpers, (re, im) pairs

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cscale(a, y):
    return (a[0] * y, a[1] * y)


def crnd(a, s):
    return (rnd(a[0], s), rnd(a[1], s))


def csat(a, n, site=None):
    return (sat(a[0], n, site), sat(a[1], n, site))


def cshift(a, s):
    # right by s, or left by -s
    if s >= 0:
        return (a[0] >> s, a[1] >> s)
    return (a[0] << -s, a[1] << -s)


def upper():
    return [[None] * LAYERS for _ in range(LAYERS)]


# Reciprocal square root

def rsqrt(p):
    if not 1 <= p < 2**32:
        raise ValueError(f"rsqrt operand {p}")
    z = 32 - p.bit_length()
    z -= z & 1
    m = p << z
    y = SEED[m >> 25]
    s = (y * y) >> 15
    q = ((m >> 16) * s) >> 16
    d = 3 * 2**15 - q
    y = (y * d) >> 16
    return y, z // 2


# Gram array

def gram(H, s2):
    s2e = max(s2, 1)
    G = upper()
    for j in range(LAYERS):
        for l in range(j, LAYERS):
            total = (0, 0)
            for r in range(LAYERS):
                total = cadd(total, cmul(conj(H[r][j]), H[r][l]))
            G[j][l] = total
        G[j][j] = (G[j][j][0] + s2e, G[j][j][1])

    # Each layer gets its own power-of-two scale, so that every diagonal
    # entry of A lands in [2**14, 2**16) however far apart the layers are.
    k = [(G[j][j][0].bit_length() - 1) >> 1 for j in range(LAYERS)]
    A = upper()
    for j in range(LAYERS):
        for l in range(j, LAYERS):
            A[j][l] = cshift(G[j][l], k[j] + k[l] - 14)
    return A, k


# Factor unit

def factor(A):
    U = upper()
    n = upper()
    t = upper()
    F = upper()
    p = [0] * LAYERS
    y = [0] * LAYERS
    h = [0] * LAYERS
    floors = 0

    # Cholesky rows and pivot reciprocals
    for j in range(LAYERS):
        pivot = A[j][j][0] << 16
        for i in range(j):
            pivot -= U[i][j][0] ** 2 + U[i][j][1] ** 2
        if pivot < PIVOT_FLOOR:
            pivot = PIVOT_FLOOR
            floors += 1
        p[j] = pivot
        y[j], h[j] = rsqrt(pivot)
        for l in range(j + 1, LAYERS):
            total = (A[j][l][0] << 16, A[j][l][1] << 16)
            for i in range(j):
                total = csub(total, cmul(conj(U[i][j]), U[i][l]))
            n[j][l] = csat(crnd(total, 12), 24, "n")
            U[j][l] = csat(crnd(cscale(n[j][l], y[j]), 19 - h[j]), 18, "U")

    # Inverse, column by column
    hs = max(h)
    ef = 21 - hs
    for j in range(LAYERS):
        F[j][j] = (rnd(y[j], hs + 2 - h[j]), 0)
    for l in range(1, LAYERS):
        for j in range(l):
            total = cmul(F[j][j], U[j][l])
            for m in range(j + 1, l):
                total = cadd(total, cmul(F[j][m], U[m][l]))
            t[j][l] = csat(crnd(total, 8), 24, "t")
            F[j][l] = csat(crnd(cscale(t[j][l], -y[l]), 23 - h[l]), 18, "F")

    return {"p": p, "y": y, "h": h, "n": n, "U": U, "t": t, "F": F,
            "ef": ef, "floors": floors}


# Factor store word

def pack_factor(F, E, index, d):
    fields = [(F[j][j][0], 18, True) for j in range(LAYERS)]
    for j, l in OFF_DIAGONAL:
        fields += [(F[j][l][0], 18, True), (F[j][l][1], 18, True)]
    fields += [(E, 6, False), (index, 10, False)] + [(d[j], 4, False) for j in range(LAYERS)]

    word = 0
    position = 0
    for value, bits, is_signed in fields:
        low, high = (-(1 << (bits - 1)), 1 << (bits - 1)) if is_signed else (0, 1 << bits)
        if not low <= value < high:
            raise ValueError(f"factor word field {value} does not fit {bits} bits")
        word |= (value & ((1 << bits) - 1)) << position
        position += bits
    return word


def unpack_factor(word):
    F = upper()
    for j in range(LAYERS):
        F[j][j] = (signed(word >> (18 * j), 18), 0)
    for number, (j, l) in enumerate(OFF_DIAGONAL):
        base = 72 + 36 * number
        F[j][l] = (signed(word >> base, 18), signed(word >> (base + 18), 18))
    E = (word >> 288) & 0x3F
    index = (word >> 294) & 0x3FF
    d = [(word >> (304 + 4 * j)) & 0xF for j in range(LAYERS)]
    return F, E, index, d


# Deflation array

def load(F):
    PQ = upper()
    for j in range(LAYERS):
        for l in range(j, LAYERS):
            total = (0, 0)
            for m in range(l, LAYERS):
                total = cadd(total, cmul(F[j][m], conj(F[l][m])))
            PQ[j][l] = total

    b = max(PQ[j][j][0] for j in range(LAYERS)).bit_length()
    sp = max(0, b - 17)
    P = upper()
    for j in range(LAYERS):
        for l in range(j, LAYERS):
            P[j][l] = cshift(PQ[j][l], sp)
    return P, sp


def deflate(P, sp, E, d, H):
    P = [row[:] for row in P]

    def entry(j, l):
        return P[j][l] if j <= l else conj(P[l][j])

    Hd = [[cshift(H[r][j], -d[j]) for j in range(LAYERS)] for r in range(LAYERS)]
    remaining = list(range(LAYERS))
    steps = []
    floors = 0
    for _ in range(LAYERS):
        k = min(remaining, key=lambda j: (max(P[j][j][0], 0) << 2 * d[j], j))

        # nulling vector of layer k
        w = []
        for r in range(LAYERS):
            total = (0, 0)
            for j in remaining:
                total = cadd(total, cmul(entry(k, j), conj(Hd[r][j])))
            w.append(total)
        nb = max(width(part) for value in w for part in value)
        ek = E - d[k]
        ex = min(15, max(0, ek - sp - nb))
        shift = ek - sp - 16 - ex
        out = [csat(cshift(value, shift), 16, "out") for value in w]
        step = {"k": k, "w": w, "nb": nb, "ex": ex, "R": shift, "out": out}

        # downdate
        remaining.remove(k)
        if remaining:
            pk = P[k][k][0]
            if pk < 1:
                pk = 1
                floors += 1
            y, h = rsqrt(pk << 14)
            v = {j: csat(crnd(cscale(entry(j, k), y), 16 - h), 18, "v") for j in remaining}
            for j in remaining:
                for l in remaining:
                    if j <= l:
                        product = crnd(cmul(v[j], conj(v[l])), 16)
                        P[j][l] = csat(csub(P[j][l], product), 18, "P")
            step.update(pk=pk, y=y, h=h, v=v,
                        P={(j, l): P[j][l] for j in remaining for l in remaining if j <= l})
        steps.append(step)
    return steps, floors


# Port packing

def pack_row(row):
    data = 0
    for j, (re, im) in enumerate(row):
        data |= (re & 0xFFF) << (24 * j + 12) | (im & 0xFFF) << (24 * j)
    return data


def unpack_row(data):
    return [(signed(data >> (24 * j + 12), 12), signed(data >> (24 * j), 12))
            for j in range(LAYERS)]


def pack_vector(out):
    data = 0
    for r, (re, im) in enumerate(out):
        data |= (re & 0xFFFF) << (32 * r + 16) | (im & 0xFFFF) << (32 * r)
    return data


def unpack_vector(data):
    return [(signed(data >> (32 * r + 16), 16), signed(data >> (32 * r), 16))
            for r in range(LAYERS)]


def pack_tuser(index, layer, ex):
    return index | layer << 10 | ex << 12


# Tone and stream

def check_tone(H, s2):
    if not 0 <= s2 < 2**16:
        raise ValueError(f"s2 {s2} is not 16-bit unsigned")
    for row in H:
        for re, im in row:
            if not (-2048 <= re < 2048 and -2048 <= im < 2048):
                raise ValueError(f"channel entry {(re, im)} is not 12-bit")


def tone_trace(H, s2, index=0):
    """Every intermediate value of one tone, keyed by the names of the arithmetic."""
    check_tone(H, s2)
    A, k = gram(H, s2)
    unit = factor(A)
    kmax = max(k)
    E = 2 * unit["ef"] + 2 * kmax - 14
    d = [kmax - k[j] for j in range(LAYERS)]
    word = pack_factor(unit["F"], E, index, d)
    F, _, _, _ = unpack_factor(word)
    P, sp = load(F)
    steps, deflate_floors = deflate(P, sp, E, d, H)
    for step in steps:
        step["tdata"] = pack_vector(step["out"])
        step["tuser"] = pack_tuser(index, step["k"], step["ex"])

    trace = {"H": H, "s2": s2, "index": index, "A": A, "k": k, "d": d, "E": E,
             "word": word, "P": P, "sp": sp, "steps": steps,
             "floors": unit["floors"] + deflate_floors}
    trace.update((name, unit[name]) for name in ("p", "y", "h", "n", "U", "t", "F", "ef"))
    trace["factor_floors"] = unit["floors"]
    return trace


def tone(H, s2, index=0):
    """Output beats of one tone as (tdata, tuser, tlast), and its pivot floors."""
    trace = tone_trace(H, s2, index)
    beats = [(step["tdata"], step["tuser"], int(n == LAYERS - 1))
             for n, step in enumerate(trace["steps"])]
    return beats, trace["floors"]


def tone_indices(starts):
    index = 0
    for number, start in enumerate(starts):
        index = 0 if start or number == 0 else (index + 1) % 1024
        yield index


def input_beats(tones, starts=None):
    """s_axis beats (tdata, tuser, tlast) of a list of (H, s2) tones."""
    starts = starts or [n == 0 for n in range(len(tones))]
    beats = []
    for (H, _), start in zip(tones, starts):
        for r in range(LAYERS):
            beats.append((pack_row(H[r]), int(start and r == 0), int(r == LAYERS - 1)))
    return beats


def stream(tones, starts=None):
    """m_axis beats (tdata, tuser, tlast) of a list of (H, s2) tones.

    starts flags the start-of-slot tones, by default only the first one.
    """
    starts = starts or [n == 0 for n in range(len(tones))]
    beats = []
    for (H, s2), index in zip(tones, tone_indices(starts)):
        beats += tone(H, s2, index)[0]
    return beats


# Case files

def read_cases(path):
    """(H, s2) of every tone line of a case file."""
    tones = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            s2 = int(fields[0], 16)
            H = [unpack_row(int(field, 16)) for field in fields[1:5]]
            tones.append((H, s2))
    return tones


def hexs(value, bits):
    digits = (bits + 3) // 4
    return format(value & ((1 << (4 * digits)) - 1), f"0{digits}x")


def dump_lines(trace):
    lines = []

    def put(name, value, bits):
        if isinstance(value, tuple):
            lines.append(f"{name} {hexs(value[0], bits)} {hexs(value[1], bits)}")
        else:
            lines.append(f"{name} {hexs(value, bits)}")

    put("s2", trace["s2"], 16)
    for r in range(LAYERS):
        put(f"tdata_in[{r}]", pack_row(trace["H"][r]), 96)
    for j in range(LAYERS):
        put(f"k[{j}]", trace["k"][j], 4)
    for j, l in upper_pairs():
        put(f"A[{j}][{l}]", trace["A"][j][l], 18)

    for j in range(LAYERS):
        put(f"p[{j}]", trace["p"][j], 32)
        put(f"y[{j}]", trace["y"][j], 17)
        put(f"h[{j}]", trace["h"][j], 4)
    for j, l in OFF_DIAGONAL:
        put(f"n[{j}][{l}]", trace["n"][j][l], 24)
        put(f"U[{j}][{l}]", trace["U"][j][l], 18)
    for j, l in OFF_DIAGONAL:
        put(f"t[{j}][{l}]", trace["t"][j][l], 24)
    for j, l in upper_pairs():
        put(f"F[{j}][{l}]", trace["F"][j][l], 18)
    put("ef", trace["ef"], 5)
    put("E", trace["E"], 6)
    for j in range(LAYERS):
        put(f"d[{j}]", trace["d"][j], 4)
    put("factor_floors", trace["factor_floors"], 8)
    put("word", trace["word"], 320)

    put("sp", trace["sp"], 5)
    for j, l in upper_pairs():
        put(f"P[{j}][{l}]", trace["P"][j][l], 18)
    for number, step in enumerate(trace["steps"]):
        name = f"step{number}"
        put(f"{name}.k", step["k"], 2)
        for r in range(LAYERS):
            put(f"{name}.w[{r}]", step["w"][r], 33)
        put(f"{name}.nb", step["nb"], 6)
        put(f"{name}.ex", step["ex"], 4)
        put(f"{name}.tdata", step["tdata"], 128)
        put(f"{name}.tuser", step["tuser"], 16)
        if "v" in step:
            put(f"{name}.pk", step["pk"], 18)
            put(f"{name}.y", step["y"], 17)
            put(f"{name}.h", step["h"], 4)
            for j, value in step["v"].items():
                put(f"{name}.v[{j}]", value, 18)
            for (j, l), value in step["P"].items():
                put(f"{name}.P[{j}][{l}]", value, 18)
    put("floors", trace["floors"], 8)
    return lines


def upper_pairs():
    return [(j, l) for j in range(LAYERS) for l in range(j, LAYERS)]


def main():
    parser = argparse.ArgumentParser(description="Bit-accurate model of the nulling-vector engine.")
    parser.add_argument("--dump", metavar="CASEFILE",
                        help="print one tone's intermediate values in hex, one per line")
    parser.add_argument("--tone", type=int, default=0,
                        help="tone line of the case file to dump, from 0")
    parser.add_argument("--index", type=int, default=0, help="tone index in the factor word and TUSER")
    args = parser.parse_args()

    if not args.dump:
        parser.error("nothing to do, give --dump CASEFILE")
    tones = read_cases(args.dump)
    if not 0 <= args.tone < len(tones):
        parser.error(f"{args.dump} has {len(tones)} tones")
    H, s2 = tones[args.tone]
    print("\n".join(dump_lines(tone_trace(H, s2, args.index))))


if __name__ == "__main__":
    main()
