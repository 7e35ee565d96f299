#!/usr/bin/env python3
"""Four-state runs of the RTL from reset, idle and in traffic, with no unknown control output."""

import argparse
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
BENCH = os.path.join(HERE, "xcheck_tb.sv")
CLOCK_GATE_MODEL = os.path.join(HERE, "..", "..", "tb", "models", "sg13g2_slgcp_1.sv")


def stop(text):
    print(f"FAIL {text}")
    print("xcheck: could not run")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the RTL from reset in four states, idle and in traffic, and look for X on its outputs.")
    parser.add_argument("rtl", nargs="+", help="RTL files, top last")
    parser.add_argument("--simulate", required=True, help="simulator command line, run from the project root")
    parser.add_argument("--files", required=True, help="file list that the simulator command reads")
    parser.add_argument("--log", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
    parser.add_argument("--cycles", type=int, default=2000, help="core cycles after the reset, idle")
    parser.add_argument("--traffic-cycles", type=int, default=20000, help="core cycles the traffic may take at most")
    parser.add_argument("--seed", type=int, default=1, help="seed of the traffic run")
    parser.add_argument("--timeout", type=float, default=300, help="seconds")
    args = parser.parse_args()

    # The SRAM models come from the kit and the clock gate from the testbench's own model
    sram = os.path.join(args.kit, "sg13g2_sram", "verilog")
    models = [os.path.join(sram, name) for name in ("RM_IHPSG13_1P_256x48_c2_bm_bist.v",
                                                     "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
                                                     "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models.append(os.path.normpath(CLOCK_GATE_MODEL))
    for path in args.rtl + models:
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    print(f"rtl            {len(args.rtl)} files, {' '.join(args.rtl[:2])} ... {args.rtl[-1]}")

    os.makedirs(os.path.dirname(os.path.abspath(args.files)), exist_ok=True)
    with open(args.files, "w") as listing:
        listing.write("\n".join(models + args.rtl + [BENCH]) + "\n")

    # Idle from reset, then traffic with every data input unknown while its valid is low
    stem, suffix = os.path.splitext(args.log)
    runs = [("idle", [f"+cycles={args.cycles}"], args.log),
            ("traffic", ["+traffic", f"+seed={args.seed}", f"+cycles={args.traffic_cycles}"], f"{stem}_traffic{suffix}")]
    problems = []
    for name, plusargs, log_path in runs:
        problems += simulate(name, shlex.split(args.simulate) + plusargs, log_path, args.timeout)
    for line in problems:
        print(f"FAIL {line}")
    print(f"xcheck: {len(problems)} failed" if problems else "xcheck: no unknown output after reset, idle or in traffic")
    return 1 if problems else 0


def simulate(name, command, log_path, timeout):
    started = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            stop(f"the simulator did not start: {error}")
    seconds = time.time() - started

    problems = []
    report = [line for line in open(log_path).read().splitlines()
              if line.startswith(("XCHECK", "signal ", "unknown "))]
    print(f"{name} run")
    for line in report:
        print(f"  {line}")
    if code is None:
        problems.append(f"{name}: the simulator ran past {timeout:g} s")
    elif code != 0:
        problems.append(f"{name}: the simulator exited with {code}, see {log_path}")
    if not any(line.startswith("XCHECK PASS") for line in report):
        problems.append(f"{name}: the bench did not pass, see {log_path}")
    print(f"  simulation {seconds:.1f} s")
    return problems

if __name__ == "__main__":
    sys.exit(main())
