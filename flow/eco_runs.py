#!/usr/bin/env python3
"""Runs the bench runs of an ECO's design file whose test the ECO changes."""

import argparse
import json
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the ECO's design file")
    parser.add_argument("--test", required=True, action="append", help="a test that the ECO's patch changes or adds")
    parser.add_argument("--run", required=True, help="shell command that runs one bench run given its plusargs")
    args = parser.parse_args()

    runs = [run for run in json.load(open(args.design))["bench"]["plusargs"]
            if any(f"+test={test}" in run.split() for test in args.test)]
    if not runs:
        sys.exit(f"eco runs: the design file has no run of {', '.join(args.test)}")

    failed = []
    for run in runs:
        result = subprocess.run(f"{args.run} {run}", shell=True, capture_output=True, text=True)
        line = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        print(line or f"{run}: no result line")
        fields = line.split()
        if result.returncode or len(fields) < 3 or fields[1:3] != ["BENCH", "PASS"]:
            failed.append(run)
    if failed:
        sys.exit(f"eco runs: {len(failed)} of {len(runs)} failed: {', '.join(failed)}")
    print(f"eco runs: {len(runs)} runs passed")


if __name__ == "__main__":
    main()
