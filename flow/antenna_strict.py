#!/usr/bin/env python3
"""Antenna check of a GDS, with diffusion counted layer by layer"""

import argparse
import collections
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck judges a gate at the protected ratio as soon as any diffusion
# joins its net, even one that only a higher metal reaches. With these edits
# a diffusion relieves a gate only from the layer on which it joins, and every
# gate is judged at the unprotected ratio. Each edit must match the kit's
# deck, or the run fails.
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def write_deck(kit_deck, deck_dir, out_path):
    with open(kit_deck) as deck_file:
        text = deck_file.read()

    for old, new in EDITS:
        if old not in text:
            sys.exit(f"antenna-strict: FAIL, the kit's deck has no '{old}'")
        text = text.replace(old, new)

    # The copy lives in the build folder, so it must find its includes in the kit
    script_dir_line = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if script_dir_line not in text:
        sys.exit("antenna-strict: FAIL, the kit's deck sets script_dir differently")
    text = text.replace(script_dir_line, f"script_dir = '{deck_dir}'")

    with open(out_path, "w") as out_file:
        out_file.write(text)


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna-strict: FAIL, cannot read {report}: {error}")

    categories = [item.findtext("category") for item in root.iter("item")]
    if None in categories:
        sys.exit(f"antenna-strict: FAIL, a marker in {report} has no rule")
    return collections.Counter(name.strip("'") for name in categories)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"antenna-strict: FAIL, no GDS at {args.gds}")
    deck_dir = os.path.join(os.environ["PDK_ROOT"], DECK_DIR)
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    log = os.path.join(args.work, "antenna_strict.log")
    write_deck(os.path.join(deck_dir, "antenna.drc"), deck_dir, deck)
    if os.path.exists(report):
        os.remove(report)

    # The deck takes a relative report path from the GDS's folder
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as log_file:
        result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"antenna-strict: FAIL, the deck stopped with code {result.returncode} (see {log})")

    markers = read_markers(report)
    for rule, count in sorted(markers.items()):
        print(f"{rule:20s} {count}")
    total = sum(markers.values())
    if total:
        print(f"antenna-strict: FAIL, {total} markers in {args.gds}")
        return 1
    print(f"antenna-strict: PASS, 0 markers in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
