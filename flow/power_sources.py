#!/usr/bin/env python3
"""Supply feed points of the block for sign-off's drop analysis, read from the routed DEF.

The chip's TopMetal2 straps cross the block's upright TopMetal1 straps, so each
supply is fed where a strap of its own net meets one of the chip's straps.
"""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--layer", default="TopMetal1")
parser.add_argument("--pitch", type=float, default=150.0, help="pitch of each net's chip straps, um")
parser.add_argument("--offset", type=float, nargs=2, metavar=("VDD", "VSS"), default=(75.0, 150.0),
                    help="height of each net's first chip strap above the die's south edge, um")
parser.add_argument("--check", help="configuration whose [power] sources must equal these")
arguments = parser.parse_args()

text = Path(arguments.def_file).read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)

# Upright straps of each supply, as x and the span in y
straps = {}
for net_text in re.split(r"^\s*- ", section, flags=re.M)[1:]:
    net = net_text.split()[0]
    pattern = rf"{arguments.layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
    for width, x0, y0, x1, y1 in re.findall(pattern, net_text):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 == x1 and y0 != y1:
            low, high = sorted((int(y0) / units, int(y1) / units))
            straps.setdefault(net, []).append((int(x0) / units, low, high))

points = {}
for net, offset in zip(("VDD", "VSS"), arguments.offset):
    if not straps.get(net):
        sys.exit(f"power sources: {net} has no upright {arguments.layer} strap in {arguments.def_file}")
    for x, low, high in sorted(straps[net]):
        y = offset
        while y <= high:
            if y >= low:
                points.setdefault(net, []).append((x, y))
            y += arguments.pitch

# One line of the configuration for each strap
lines = []
for net, found in points.items():
    lines.append(f"sources.{net} = [")
    for x in sorted({x for x, y in found}):
        lines.append("    " + ", ".join(f'["{arguments.layer}", {x:.2f}, {y:.1f}]' for at, y in found if at == x) + ",")
    lines.append("]")

if arguments.check:
    import tomllib
    stated = tomllib.loads(Path(arguments.check).read_text()).get("power", {}).get("sources", {})
    expected = {net: [[arguments.layer, round(x, 3), round(y, 3)] for x, y in found] for net, found in points.items()}
    given = {net: [[layer, round(x, 3), round(y, 3)] for layer, x, y in entries] for net, entries in stated.items()}
    if given != expected:
        sys.exit(f"power sources: {arguments.check} differs from the points of {arguments.def_file}")
    print(f"power sources: {arguments.check} agrees with {arguments.def_file}, "
          + ", ".join(f"{len(found)} points on {net}" for net, found in points.items()))
else:
    print("\n".join(lines))
