#!/usr/bin/env python3
"""Copies of the RTL, the testbench and the design file with an ECO's patches applied."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "tests/cases", "design.json"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copies")
    parser.add_argument("--design", required=True, help="design file to write, with paths from the project's root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = pathlib.Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            (out / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, out / name)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco sources: {patch} does not apply")
        if list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
            sys.exit(f"eco sources: {patch} left rejected or fuzzy hunks")

    # The copy's own design file keeps its paths, so the testbench script runs
    # inside the copy. The one for sign-off names the copies from the root.
    design = json.loads((out / "design.json").read_text())

    def moved(path):
        return str(out / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
    pathlib.Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco sources: {len(args.patches)} patches applied in {out}, design file {args.design}")


if __name__ == "__main__":
    main()
