#!/usr/bin/env python3
"""Runs the bench runs that an ECO's design file adds to the released one."""

import argparse
import json
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the ECO's design file")
    parser.add_argument("--base", required=True, help="the released design file")
    parser.add_argument("--run", required=True, help="shell command that runs one bench run given its plusargs")
    args = parser.parse_args()

    released = set(json.load(open(args.base))["bench"]["plusargs"])
    added = [run for run in json.load(open(args.design))["bench"]["plusargs"] if run not in released]
    if not added:
        sys.exit("eco runs: the ECO's design file adds no bench run")

    failed = []
    for run in added:
        result = subprocess.run(f"{args.run} {run}", shell=True, capture_output=True, text=True)
        line = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        print(line or f"{run}: no result line")
        fields = line.split()
        if result.returncode or len(fields) < 3 or fields[1:3] != ["BENCH", "PASS"]:
            failed.append(run)
    if failed:
        sys.exit(f"eco runs: {len(failed)} of {len(added)} failed: {', '.join(failed)}")
    print(f"eco runs: {len(added)} runs passed")


if __name__ == "__main__":
    main()
