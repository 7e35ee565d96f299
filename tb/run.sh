#!/usr/bin/env bash
# Builds the testbench with Verilator and runs it as sign-off does
#
# Usage: tb/run.sh [build|run|all] [plusargs of one run]
# The RTL files and the runs come from design.json. RTL="files" and
# BUILD=folder override them, and RUNS=own runs the list below instead.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build/tb/verilator}
step=${1:-all}
shift || true

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $(ls tb/models/*.sv 2>/dev/null | tr '\n' ' ')"
bench="tb/nve_tb_pkg.sv tb/nve_tb_source.sv tb/nve_tb_sink.sv tb/nve_tb_ring_master.sv tb/nve_tb_scoreboard.sv tb/nve_tb.sv"

design_field() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print($1)" 2>/dev/null || true
}

rtl=${RTL:-$(design_field "' '.join(d['files'])")}
period=$(design_field "d['clocks'][0]['period_ns']")
period=${period:-7.142}

if [ "$step" = build ] || [ "$step" = all ]; then
  if [ -z "$rtl" ]; then
    echo "no RTL: set RTL or write design.json" >&2
    exit 2
  fi
  mkdir -p "$build"
  # Warnings are not errors here, as in sign-off
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --top-module nve_tb --Mdir "$build/obj" -o bench \
    -j 4 --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Irtl -Itb $rtl $models $bench > "$build/build.log" 2>&1 \
    || { grep -m5 '%Error' "$build/build.log" >&2; exit 1; }
fi

run_one() {
  local name log result
  name=$(echo "$*" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  "$build/obj/bench" +verilator+seed+1 "$@" "+period_ns=$period" > "$log" 2>&1 || true
  # A failed assertion stops the simulator before the bench prints a result
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  result=${result:-BENCH FAIL}
  printf '%-40s %-12s %-12s %s\n' "$name" "$result" "$(grep -oE 'cpu [0-9.]+ s' "$log" | tail -1)" \
    "$(grep -m1 -E '%Error|^ERROR' "$log" || true)"
}

if [ "$step" = run ] || [ "$step" = all ]; then
  if [ $# -gt 0 ]; then
    run_one "$@"
  else
    [ -n "${RUNS:-}" ] || design_field "'\n'.join(d['bench']['plusargs'])" > "$build/runs.txt"
    if [ -n "${RUNS:-}" ] || [ ! -s "$build/runs.txt" ]; then
      printf '%s\n' "+test=workload" "+test=random +seed=1" "+test=random +seed=2" "+test=corners" \
        "+test=core_reset +seed=1" "+test=ring_reset +seed=1" "+test=registers +seed=1" \
        "+test=framing +seed=1" "+test=soak +seed=1" "+test=soak +seed=2 +period_ns=19.7" \
        "+test=ring_reset +seed=2 +period_ns=5.3" "+test=core_reset +seed=2 +period_ns=11.1" > "$build/runs.txt"
    fi
    while read -r words; do
      # shellcheck disable=SC2086
      run_one $words &
      while [ "$(jobs -rp | wc -l)" -ge 4 ]; do sleep 0.2; done
    done < "$build/runs.txt"
    wait
  fi
fi
