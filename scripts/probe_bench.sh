#!/usr/bin/env bash
# Merge probe on bench runs
set -euo pipefail

# usage: scripts/probe_bench.sh [RANKS_PER_CYCLE] [RTL_DIR] [RUN...]
# Copies the RTL with the ranks per cycle set, binds scripts/merge_probe.sv into taree in a separate
# Verilator build, and runs the workload, or each RUN given by its number in design.json
# (scripts/run_bench.sh list) or as one quoted string of plusargs. The bench itself is not changed.
cd "$(dirname "$0")/.."
ranks=${1:-2}
source_rtl=${2:-rtl}
shift $(( $# < 2 ? $# : 2 ))
build=build/probe
threads=${THREADS:-3}
mkdir -p "$build"

# copy the RTL with the ranks per cycle
echo "copying $source_rtl with RANKS_PER_CYCLE = $ranks"
rm -rf "$build/rtl"
cp -r "$source_rtl" "$build/rtl"
sed -i "s/parameter int RANKS_PER_CYCLE = [0-9]*/parameter int RANKS_PER_CYCLE = $ranks/" "$build/rtl/taree.sv"
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
design_files=("${design_files[@]/#rtl\//$build/rtl/}")

# build the bench with the probe bound in
echo "building the probed bench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -j "$threads" --top-module taree_tb --Mdir "$build/obj" -o bench \
  "${design_files[@]}" "$build"/rtl/macros/*.sv scripts/merge_probe.sv scripts/merge_probe_bind.sv \
  tb/taree_port_checks.sv tb/taree_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 20 -E '^%Error' "$build/build.log" || tail -20 "$build/build.log"
  exit 1
}

# run the workload
if [[ $# -eq 0 ]]; then
  echo "running the workload"
  "$build/obj/bench" +test=workload +case=workload +period_ns=1.25 ${PROBE_ARGS:-} > "$build/workload.log" 2>&1 || true
  grep -E '^(FIGURE symbols_per_cycle|PROBE|BENCH)' "$build/workload.log"
  exit 0
fi

# run the named bench runs, each with its own log
failures=0
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
for number in "$@"; do
  if [[ "$number" == +* ]]; then
    run=$number
    number=$(echo "$run" | tr -d '+' | tr ' =' ',_')
  elif [[ "$number" =~ ^[0-9]+$ && $number -ge 1 && $number -le ${#runs[@]} ]]; then
    run=${runs[$((number - 1))]}
  else
    echo "no bench run $number"
    exit 1
  fi
  read -r -a arguments <<< "$run"
  log="$build/run_$number.log"
  echo "running $number: $run"
  begin=$(date +%s.%N)
  timeout 600 "$build/obj/bench" "${arguments[@]}" +period_ns=1.25 ${PROBE_ARGS:-} > "$log" 2>&1 || true
  printf 'finished %s in %.1f s\n' "$number" "$(echo "$(date +%s.%N) - $begin" | bc)"
  grep -E '^(FIGURE symbols_per_cycle|PROBE replay behind|BENCH)' "$log" || echo "no result in $log"
  grep -q -x 'BENCH PASS' "$log" || failures=$((failures + 1))
done
echo "$# runs, $failures without BENCH PASS"
[[ $failures -eq 0 ]]
