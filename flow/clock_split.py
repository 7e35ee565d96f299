#!/usr/bin/env python3
"""Change of core_clk's tap arrivals from the global route to the route stage."""

import argparse
import statistics
import sys

COLUMNS = ["sinks", "pads", "driver", "trunk", "tap_in", "tap_out", "middle"]
BANDS = [(1, 20), (20, 100), (100, 200), (200, 100000)]


def read_split(path):
    taps = {}
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split() != ["tap"] + COLUMNS:
        sys.exit(f"clock-split: {path} has no header line")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 8:
            sys.exit(f"clock-split: {path}: cannot read '{line}'")
        taps[fields[0]] = {
            "sinks": int(fields[1]),
            "pads": int(fields[2]),
            "driver": fields[3],
            "trunk": float(fields[4]),
            "tap_out": float(fields[6]),
            "middle": float(fields[7]),
        }
    if not taps:
        sys.exit(f"clock-split: {path} lists no tap")
    return taps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groute")
    parser.add_argument("route")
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


if __name__ == "__main__":
    main()
