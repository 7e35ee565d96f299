#!/usr/bin/env python3
"""Change of core_clk's tap arrivals from the global route to the route stage."""

import argparse
import statistics
import sys

import numpy

COLUMNS = ["sinks", "pads", "driver", "trunk", "tap_in", "tap_out", "middle", "leg", "height"]
BANDS = [(1, 20), (20, 100), (100, 200), (200, 100000)]


def read_split(path):
    taps = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split() != ["tap"] + COLUMNS:
        sys.exit(f"clock-split: {path} has no header line")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(COLUMNS) + 1:
            sys.exit(f"clock-split: {path}: cannot read '{line}'")
        taps[fields[0]] = {
            "sinks": int(fields[1]),
            "pads": int(fields[2]),
            "driver": fields[3],
            "trunk": float(fields[4]),
            "tap_out": float(fields[6]),
            "middle": float(fields[7]),
            "leg": float(fields[8]),
            "height": float(fields[9]),
        }
    if not taps:
        sys.exit(f"clock-split: {path} lists no tap")
    return taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groute")
    parser.add_argument("route")
    parser.add_argument("--leg-delay", type=float, default=0.0, help="the balance's correction in ns per um of leg")
    parser.add_argument("--height-delay", type=float, default=0.0, help="the balance's correction in ns per um of height")
    parser.add_argument("--leaf-factor", type=float, default=1.0, help="the balance's factor on the leaf trees")
    args = parser.parse_args()
    before = read_split(args.groute)
    after = read_split(args.route)
    if before.keys() != after.keys():
        sys.exit("clock-split: the two stages have different taps")

    # Trunk: root to the first pad's input. Leaf: tap output to the sinks' middle.
    print("sinks a tap     taps  leaf tree at groute  leaf change  trunk change")
    for low, high in BANDS:
        names = [name for name in before if low <= before[name]["sinks"] < high]
        if not names:
            continue
        leaf = [before[name]["middle"] - before[name]["tap_out"] for name in names]
        leaf_change = [(after[name]["middle"] - after[name]["tap_out"]) - (before[name]["middle"] - before[name]["tap_out"])
                       for name in names]
        trunk_change = [after[name]["trunk"] - before[name]["trunk"] for name in names]
        band = f"{low} to {high - 1}" if high < 100000 else f"{low} and more"
        print(f"{band:14s} {len(names):5d}  {1000 * statistics.mean(leaf):13.0f} ps"
              f"  {1000 * statistics.mean(leaf_change):+8.1f} ps  {1000 * statistics.mean(trunk_change):+9.1f} ps")
    kept = [name for name in before
            if before[name]["pads"] == after[name]["pads"] and before[name]["driver"] == after[name]["driver"]]
    print(f"taps whose pads and driver the route stage kept: {len(kept)} of {len(before)}")

    # Estimate error of the parts that the route stage's balance leaves alone,
    # the trunk up to the first pad and the leaf tree, and its fit to the
    # tap's leg, its height and its leaf tree's delay
    names = list(before)
    error = numpy.array([(after[name]["trunk"] - before[name]["trunk"])
                         + (after[name]["middle"] - after[name]["tap_out"])
                         - (before[name]["middle"] - before[name]["tap_out"]) for name in names])
    terms = numpy.array([[before[name]["leg"], before[name]["height"],
                          before[name]["middle"] - before[name]["tap_out"], 1.0] for name in names])
    fit = numpy.linalg.lstsq(terms, error, rcond=None)[0]
    print(f"fit of trunk and leaf error: {1e6 * fit[0]:+.1f} ps per mm of leg, {1e6 * fit[1]:+.1f} ps per mm of height,"
          f" leaf factor {1 + fit[2]:.3f}")

    # The same error after the balance's own correction
    used = numpy.array([args.leg_delay, args.height_delay, args.leaf_factor - 1, 0.0])
    left = error - terms @ used
    left = left - left.mean()
    print(f"correction used: {1e6 * args.leg_delay:+.1f} ps per mm of leg, {1e6 * args.height_delay:+.1f} ps per mm"
          f" of height, leaf factor {args.leaf_factor:.3f}")
    print(f"estimate error over {len(names)} taps: spread {1000 * (error.max() - error.min()):.0f} ps,"
          f" sd {1000 * error.std():.1f} ps; after the correction: spread {1000 * (left.max() - left.min()):.0f} ps,"
          f" sd {1000 * left.std():.1f} ps")


if __name__ == "__main__":
    main()
