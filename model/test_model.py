#!/usr/bin/env python3
"""Checks of the bit-accurate model against the specification and floating point."""

import glob
import math
import os
import random
import subprocess
import sys
import tempfile
import unittest

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import nve_model as model  # noqa: E402
import rsqrt_seed  # noqa: E402

FLOAT_SEED = 7
FLOAT_TONES = 2000
TYPICAL_SEED = 8
TYPICAL_TONES = 1000
LAYER_SEED = 9
LAYER_TONES = 500
SPREAD_SEED = 10
SPREAD_TONES = 1000


def diagonal(values):
    return [[(values[j], 0) if r == j else (0, 0) for j in range(4)] for r in range(4)]


def as_array(H):
    return np.array([[complex(*H[r][j]) for j in range(4)] for r in range(4)])


def vectors(beats):
    """(vector in true units, layer) of each output beat."""
    result = []
    for tdata, tuser, _ in beats:
        ex = tuser >> 12
        out = model.unpack_vector(tdata)
        result.append((np.array([complex(*x) for x in out]) * 2.0 ** (-16 - ex), (tuser >> 10) & 3))
    return result


def mmse_sic(H, s2, order=None):
    """Floating-point MMSE-SIC: (nulling vector, layer, remaining set, diagonal) per step.

    With order given, the layers are taken in that order instead of by the smallest
    diagonal entry of the inverse.
    """
    Hc = as_array(H)
    remaining = [0, 1, 2, 3]
    steps = []
    for step in range(4):
        Hs = Hc[:, remaining]
        P = np.linalg.inv(Hs.conj().T @ Hs + max(s2, 1) * np.eye(len(remaining)))
        norms = np.real(np.diag(P))
        i = int(np.argmin(norms)) if order is None else remaining.index(order[step])
        steps.append(((P @ Hs.conj().T)[i], remaining[i], list(remaining), norms))
        remaining.remove(remaining[i])
    return steps


def sinr(w, H, s2, layer, remaining):
    Hc = as_array(H)
    gains = w @ Hc
    interference = sum(abs(gains[j]) ** 2 for j in remaining if j != layer)
    return abs(gains[layer]) ** 2 / (interference + max(s2, 1) * np.linalg.norm(w) ** 2)


def random_channel(rng, amplitude, column_gains=None):
    sigma = amplitude / math.sqrt(2)
    gains = column_gains or [1.0] * 4

    def part(j):
        return min(2047, max(-2048, round(rng.gauss(0, sigma * gains[j]))))

    return [[(part(j), part(j)) for j in range(4)] for r in range(4)]


def compare(rng, count, draw, active=4):
    """Fixed-point loss against floating-point MMSE-SIC over count tones from draw(rng).

    Only the vectors of layers below active are measured.
    """
    errors = []
    losses = []
    by_step = [[] for _ in range(4)]
    agree = 0
    gaps = []
    model.clamps.clear()
    for _ in range(count):
        H, s2 = draw(rng)
        fixed = vectors(model.tone(H, s2)[0])
        order = [layer for _, layer in fixed]
        reference = mmse_sic(H, s2)
        if order == [layer for _, layer, _, _ in reference]:
            agree += 1
        else:
            step = next(n for n in range(4) if order[n] != reference[n][1])
            norms = sorted(reference[step][3])
            gaps.append((norms[1] - norms[0]) / norms[0])

        # Follow the model's order, so that a swapped near-tie does not count as loss.
        for step, ((w, layer), (exact, _, remaining, _)) in enumerate(
                zip(fixed, mmse_sic(H, s2, order))):
            if layer >= active:
                continue
            error = np.linalg.norm(w - exact) / np.linalg.norm(exact)
            errors.append(error)
            by_step[step].append(error)
            losses.append(10 * math.log10(sinr(exact, H, s2, layer, remaining)
                                          / sinr(w, H, s2, layer, remaining)))

    def db(x):
        return 20 * math.log10(x)

    figures = {"median": db(np.median(errors)), "p99": db(np.percentile(errors, 99)),
               "loss_p99": np.percentile(losses, 99), "agree": agree / count,
               "gap": max(gaps, default=0.0), "clamps": dict(model.clamps)}
    print(f"  vector relative error: median {figures['median']:.1f} dB, 99th percentile "
          f"{figures['p99']:.1f} dB, worst {db(max(errors)):.1f} dB")
    print("  by step, median and 99th percentile: " + ", ".join(
        f"{db(np.median(e)):.1f} {db(np.percentile(e, 99)):.1f}" for e in by_step if e) + " dB")
    print(f"  SINR loss: median {np.median(losses):.4f} dB, 99th percentile "
          f"{figures['loss_p99']:.3f} dB, 99.9th {np.percentile(losses, 99.9):.2f} dB, "
          f"worst {max(losses):.2f} dB")
    print(f"  order agreement {agree}/{count} = {100 * figures['agree']:.2f} %"
          + (f", floating-point gap at the first difference {figures['gap']:.1e} or less"
             if gaps else ""))
    print(f"  clamps {figures['clamps'] or 'none'}")
    return figures


class WorkedExample(unittest.TestCase):

    def test_identity(self):
        H = diagonal([1000] * 4)
        trace = model.tone_trace(H, 400)
        step = trace["steps"][0]
        print(f"\nworked example: k {trace['k']} A {trace['A'][0][0][0]} "
              f"y {trace['y'][0]} h {trace['h'][0]} ef {trace['ef']} F {trace['F'][0][0][0]} "
              f"E {trace['E']} sp {trace['sp']} P {trace['P'][0][0][0]} "
              f"w {step['w'][0][0]} nb {step['nb']} ex {step['ex']} R {step['R']} "
              f"out {step['out'][0][0]} = {step['out'][0][0] * 2.0 ** (-16 - step['ex']):.7f} "
              f"(exact {1000 / 1000400:.7f})")

        self.assertEqual(trace["k"], [9, 9, 9, 9])
        self.assertEqual(trace["d"], [0, 0, 0, 0])
        for j in range(4):
            self.assertEqual(trace["A"][j][j], (62525, 0))
            self.assertEqual(trace["p"][j], 62525 * 2**16)
            self.assertEqual((trace["y"][j], trace["h"][j]), (33548, 0))
            self.assertEqual(trace["F"][j][j], (8387, 0))
            self.assertEqual(trace["P"][j][j], (68693, 0))
        self.assertEqual(trace["ef"], 21)
        self.assertEqual(trace["E"], 46)
        self.assertEqual(trace["sp"], 10)
        self.assertEqual(step["k"], 0)
        self.assertEqual(step["w"][0], (68693000, 0))
        self.assertEqual((step["nb"], step["ex"], step["R"]), (28, 8, 12))
        self.assertEqual(step["out"], [(16770, 0), (0, 0), (0, 0), (0, 0)])
        self.assertEqual(trace["floors"], 0)

    def test_dump(self):
        row = [model.pack_row(r) for r in diagonal([1000] * 4)]
        with tempfile.NamedTemporaryFile("w", suffix=".vec") as case:
            case.write("# worked example\n0190 " + " ".join(f"{b:024x}" for b in row) + "\n")
            case.flush()
            run = subprocess.run([sys.executable, os.path.join(HERE, "nve_model.py"),
                                  "--dump", case.name], capture_output=True, text=True)
        self.assertEqual(run.returncode, 0, run.stderr)
        lines = run.stdout.splitlines()
        for expected in ("k[0] 9", "d[3] 0", "A[0][0] 0f43d 00000", "y[3] 0830c", "F[2][2] 020c3 00000",
                         "E 2e", "sp 0a", "P[1][1] 10c55 00000", "step0.k 0", "step0.ex 8",
                         "step0.tdata 00000000000000000000000041820000", "step3.tuser 8c00"):
            self.assertIn(expected, lines)
        word = next(line for line in lines if line.startswith("word ")).split()[1]
        self.assertEqual(len(word), 80)
        self.assertEqual(model.unpack_factor(int(word, 16))[1], 46)


class ReciprocalSquareRoot(unittest.TestCase):

    def test_seed_rule(self):
        table = rsqrt_seed.seed_table()
        self.assertEqual(sorted(table), list(range(32, 128)))
        for index, n in table.items():
            self.assertLessEqual((2 * n - 1) ** 2 * (2 * index + 1), 2**40)
            self.assertGreater((2 * n + 1) ** 2 * (2 * index + 1), 2**40)
            self.assertEqual(n, round(2**19 / math.sqrt(2 * index + 1)))

    def test_generated_verilog(self):
        path = os.path.join(ROOT, "rtl", "nve_rsqrt_seed.sv")
        with open(path) as handle:
            self.assertEqual(handle.read(), rsqrt_seed.verilog())

    def test_error_bound(self):
        # The result depends on m >> 16 only, so both ends of every such bucket
        # bound the error over the whole input range.
        worst = 0.0
        for top in range(1 << 14, 1 << 16):
            for m in (top << 16, (top << 16) | 0xFFFF):
                y, h = model.rsqrt(m)
                self.assertEqual(h, 0)
                worst = max(worst, abs(y * 2.0**-31 * math.sqrt(m) - 1))
        for p in (1, 2, 3, 2**14, 2**14 + 1, 2**31 - 1, 2**31, 2**32 - 1):
            y, h = model.rsqrt(p)
            worst = max(worst, abs(y * 2.0 ** (h - 31) * math.sqrt(p) - 1))
        print(f"\nrsqrt worst relative error {worst:.3e} = 2**{math.log2(worst):.2f}")
        self.assertLess(worst, 2**-13)


class FactorWord(unittest.TestCase):

    def test_fields(self):
        F = model.upper()
        for j in range(4):
            F[j][j] = (0x1FFFF - j, 0)
        for n, (j, l) in enumerate(model.OFF_DIAGONAL):
            F[j][l] = (-(n + 1), n - 2**17)
        word = model.pack_factor(F, 53, 1023, [12, 0, 5, 10])
        self.assertEqual(word >> 320, 0)
        self.assertEqual(word & 0x3FFFF, 0x1FFFF)
        self.assertEqual((word >> 54) & 0x3FFFF, 0x1FFFC)
        self.assertEqual((word >> 72) & 0x3FFFF, 0x3FFFF)
        self.assertEqual((word >> 90) & 0x3FFFF, 0x20000)
        self.assertEqual((word >> 288) & 0x3F, 53)
        self.assertEqual((word >> 294) & 0x3FF, 1023)
        self.assertEqual((word >> 304) & 0xFFFF, 0xA50C)
        self.assertEqual(model.unpack_factor(word), (F, 53, 1023, [12, 0, 5, 10]))

    def test_ports(self):
        rng = random.Random(1)
        for _ in range(200):
            row = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(4)]
            self.assertEqual(model.unpack_row(model.pack_row(row)), row)
            out = [(rng.randrange(-2**15, 2**15), rng.randrange(-2**15, 2**15)) for _ in range(4)]
            self.assertEqual(model.unpack_vector(model.pack_vector(out)), out)
        self.assertEqual(model.pack_row([(1, -1), (0, 0), (0, 0), (-2048, 2047)]),
                         0x8007FF_000000_000000_001FFF)
        self.assertEqual(model.pack_tuser(5, 3, 15), 0xFC05)


class Corners(unittest.TestCase):

    def test_reviewed_diagonal(self):
        beats = model.tone(diagonal([1000, 1500, 1800, 2000]), 400)[0]
        layers = [(tuser >> 10) & 3 for _, tuser, _ in beats]
        print(f"\ndiag(1000, 1500, 1800, 2000), s2 400: order {layers}, "
              f"ex {[tuser >> 12 for _, tuser, _ in beats]}")
        self.assertEqual(layers, [3, 2, 1, 0])
        for tdata, tuser, _ in beats:
            self.assertNotEqual(tdata, 0)
            self.assertLess(tuser >> 12, 15)

    def test_zero_channel(self):
        for s2 in (0, 1, 400, 65535):
            beats, floors = model.tone(diagonal([0] * 4), s2)
            self.assertEqual([(tdata, tuser >> 12) for tdata, tuser, _ in beats], [(0, 15)] * 4)
            self.assertEqual([(tuser >> 10) & 3 for _, tuser, _ in beats], [0, 1, 2, 3])
            self.assertEqual(floors, 0)

    def test_tie_goes_to_lowest_layer(self):
        beats = model.tone(diagonal([1500, 2000, 1000, 2000]), 400)[0]
        self.assertEqual([(tuser >> 10) & 3 for _, tuser, _ in beats], [1, 3, 0, 2])

    def test_layer_powers_far_apart(self):
        # Three strong layers beside one 40 or 54 dB down. A single exponent per
        # tone left the strong layers' entries of P a few LSBs wide.
        for weak in (20, 4):
            H = diagonal([2000, 2000, 2000, weak])
            fixed = vectors(model.tone(H, 1)[0])
            order = [layer for _, layer in fixed]
            errors = [np.linalg.norm(w - exact) / np.linalg.norm(exact)
                      for (w, _), (exact, _, _, _) in zip(fixed, mmse_sic(H, 1, order))]
            print(f"\ndiag(2000, 2000, 2000, {weak}), s2 1: order {order}, "
                  f"relative errors {', '.join(f'{e:.1e}' for e in errors)}")
            self.assertEqual(sorted(order), [0, 1, 2, 3])
            self.assertLess(max(errors), 1e-3)

    def test_identical_layers(self):
        # Layers 2 and 3 identical and s2 at its floor: the placed layers must
        # never be picked again however the remaining norms compare.
        rng = random.Random(3)
        H = random_channel(rng, 1200)
        for row in H:
            row[3] = row[2]
        for s2 in (0, 1):
            trace = model.tone_trace(H, s2)
            order = [step["k"] for step in trace["steps"]]
            print(f"\nlayers 2 and 3 identical, s2 {s2}: order {order}, "
                  f"norms {[trace['P'][j][j][0] for j in range(4)]}")
            self.assertEqual(sorted(order), [0, 1, 2, 3])

    def test_reduced_norms_set_the_order(self):
        # Full-row norms put layer 0 ahead of layer 1 in the last two steps, the
        # downdated norms put layer 1 first.
        H = [[(0, 0), (1000, 0), (1500, 0), (0, 0)],
             [(-500, 0), (0, 0), (0, 0), (0, 0)],
             [(500, 0), (0, 0), (-1000, 0), (-1000, 0)],
             [(0, 0), (0, 0), (0, 0), (1000, 0)]]
        trace = model.tone_trace(H, 400)
        full = sorted(range(4), key=lambda j: (trace["P"][j][j][0] << 2 * trace["d"][j], j))
        order = [step["k"] for step in trace["steps"]]
        reference = [layer for _, layer, _, _ in mmse_sic(H, 400)]
        print(f"\nfull-row norm order {full}, model order {order}, MMSE-SIC order {reference}")
        self.assertEqual(full, [3, 2, 0, 1])
        self.assertEqual(reference, [3, 2, 1, 0])
        self.assertEqual(order, reference)


class FloatingPoint(unittest.TestCase):

    def test_full_range(self):
        # rms entry 20 to 2047 LSB, SNR per entry 0 to 40 dB, a quarter with
        # column powers spread over 30 dB
        def draw(rng):
            amplitude = 10 ** rng.uniform(math.log10(20), math.log10(2047))
            gains = None
            if rng.random() < 0.25:
                gains = [10 ** rng.uniform(-1.5, 0) for _ in range(4)]
            H = random_channel(rng, amplitude, gains)
            s2 = min(65535, int(amplitude**2 / 10 ** (rng.uniform(0, 40) / 10)))
            return H, s2

        print(f"\n{FLOAT_TONES} channels over the full range against floating-point MMSE-SIC:")
        figures = compare(random.Random(FLOAT_SEED), FLOAT_TONES, draw)
        self.assertLess(figures["median"], -65)
        self.assertLess(figures["p99"], -35)
        self.assertLess(figures["loss_p99"], 0.5)
        self.assertGreaterEqual(figures["agree"], 0.99)
        self.assertLess(figures["gap"], 1e-2)
        self.assertNotIn("out", figures["clamps"])

    def test_typical(self):
        # rms entry 300 to 1500 LSB, SNR per entry 10 to 30 dB
        def draw(rng):
            amplitude = 10 ** rng.uniform(math.log10(300), math.log10(1500))
            H = random_channel(rng, amplitude)
            s2 = min(65535, int(amplitude**2 / 10 ** (rng.uniform(10, 30) / 10)))
            return H, s2

        print(f"\n{TYPICAL_TONES} typical channels against floating-point MMSE-SIC:")
        figures = compare(random.Random(TYPICAL_SEED), TYPICAL_TONES, draw)
        self.assertLess(figures["median"], -65)
        self.assertLess(figures["p99"], -40)
        self.assertLess(figures["loss_p99"], 0.1)
        self.assertGreaterEqual(figures["agree"], 0.99)
        self.assertNotIn("out", figures["clamps"])

    def test_layer_spread(self):
        # Column powers up to 60 dB apart, half of them with two columns 90 %
        # correlated, and an SNR of 10 to 40 dB on the strongest column
        def draw(rng):
            # redrawn until every column has a nonzero entry
            while True:
                amplitude = 10 ** rng.uniform(math.log10(1000), math.log10(2047))
                gains = [10 ** rng.uniform(-3, 0) for _ in range(4)]
                H = random_channel(rng, amplitude, gains)
                if all(any(H[r][j] != (0, 0) for r in range(4)) for j in range(4)):
                    break
            if rng.random() < 0.5:
                a, b = rng.sample(range(4), 2)
                for row in H:
                    row[b] = (max(-2048, min(2047, round(0.9 * row[a][0] * gains[b] / gains[a]
                                                         + row[b][0] * 0.44))),
                              max(-2048, min(2047, round(0.9 * row[a][1] * gains[b] / gains[a]
                                                         + row[b][1] * 0.44))))
            s2 = min(65535, max(1, int(amplitude**2 * max(gains) ** 2 / 10 ** (rng.uniform(10, 40) / 10))))
            return H, s2

        print(f"\n{SPREAD_TONES} channels with layer powers up to 60 dB apart "
              "against floating-point MMSE-SIC:")
        figures = compare(random.Random(SPREAD_SEED), SPREAD_TONES, draw)
        self.assertLess(figures["median"], -60)
        self.assertLess(figures["p99"], -40)
        self.assertLess(figures["loss_p99"], 0.1)
        self.assertGreaterEqual(figures["agree"], 0.99)
        self.assertNotIn("out", figures["clamps"])

    def test_fewer_layers(self):
        # Typical channels with columns 2 and 3, or column 3, zero
        for active, bound in ((2, -60), (3, -60)):
            def draw(rng):
                amplitude = 10 ** rng.uniform(math.log10(300), math.log10(1500))
                H = random_channel(rng, amplitude, [1.0] * active + [0.0] * (4 - active))
                s2 = min(65535, int(amplitude**2 / 10 ** (rng.uniform(10, 30) / 10)))
                return H, s2

            print(f"\n{LAYER_TONES} typical channels with {active} layers "
                  "against floating-point MMSE-SIC:")
            figures = compare(random.Random(LAYER_SEED), LAYER_TONES, draw, active)
            self.assertLess(figures["median"], bound)
            self.assertLess(figures["p99"], -40)
            self.assertLess(figures["loss_p99"], 0.1)
            self.assertGreaterEqual(figures["agree"], 0.99)


class CaseFiles(unittest.TestCase):

    def test_vectors_match_model(self):
        paths = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.vec")))
        self.assertEqual([os.path.basename(path) for path in paths],
                         ["corners.vec", "random.vec", "workload.vec"])
        for path in paths:
            with open(path) as handle:
                lines = handle.read().splitlines()
            self.assertEqual(lines[0], "# generated by model/gen_cases.py, do not edit")
            count = 0
            for number, line in enumerate(lines):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                s2 = int(fields[0], 16)
                H = [model.unpack_row(int(field, 16)) for field in fields[1:5]]
                beats, floors = model.tone(H, s2)
                expected = [f"{s2:04x}"] + fields[1:5]
                expected += [f"{tdata:032x}" for tdata, _, _ in beats]
                expected += [f"{tuser >> 10:02x}" for _, tuser, _ in beats]
                expected.append(f"{floors:02x}")
                self.assertEqual(fields, expected, f"{os.path.basename(path)} line {number + 1}")
                count += 1
            self.assertGreater(count, 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
