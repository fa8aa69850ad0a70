#!/usr/bin/env bash
# Build and run the testbench
set -euo pipefail

usage() {
  echo "usage: scripts/run_bench.sh [all | list | NUMBER... | +PLUSARGS...]"
  echo "  all      every run of the bench in design.json (the default)"
  echo "  list     the runs with their numbers"
  echo "  NUMBER   a run by its number in the list"
  echo "  +ARGS    one run with these plusargs"
  echo "RTL_FILES replaces the design files of design.json and the macro models."
  echo "RANKS_PER_CYCLE builds a copy of rtl/taree.sv with that default."
}

cd "$(dirname "$0")/.."
build=build/tb
threads=${THREADS:-4}
mkdir -p "$build"

# Read the files and runs from design.json
design_entry() {
  python3 -c 'import json, sys
entry = json.load(open("design.json"))
for key in sys.argv[1:]:
    entry = entry[key]
print("\n".join(entry) if isinstance(entry, list) else entry)' "$@"
}
mapfile -t runs < <(design_entry bench plusargs)
mapfile -t bench_files < <(design_entry bench files)
bench_top=$(design_entry bench top)
if [[ -n "${RTL_FILES:-}" ]]; then
  read -r -a design_files <<< "$RTL_FILES"
else
  mapfile -t design_files < <(design_entry files)
  shopt -s nullglob
  design_files+=(rtl/macros/*.sv rtl/macros/*.v)
  shopt -u nullglob
fi

case "${1:-all}" in
  -h | --help) usage; exit 0 ;;
esac

# Build a run-time copy of the top at another RANKS_PER_CYCLE, in a build folder of its own
if [[ -n "${RANKS_PER_CYCLE:-}" ]]; then
  [[ "$RANKS_PER_CYCLE" =~ ^[1-3]$ ]] || { echo "RANKS_PER_CYCLE must be 1, 2 or 3"; exit 1; }
  build="$build/ranks_$RANKS_PER_CYCLE"
  mkdir -p "$build"
  top_copy="$build/taree.sv"
  sed -E "s/^(  parameter int RANKS_PER_CYCLE = )[0-9]+\$/\1$RANKS_PER_CYCLE/" rtl/taree.sv > "$top_copy"
  grep -q -x "  parameter int RANKS_PER_CYCLE = $RANKS_PER_CYCLE" "$top_copy" || {
    echo "cannot set RANKS_PER_CYCLE to $RANKS_PER_CYCLE in rtl/taree.sv"
    exit 1
  }
  for index in "${!design_files[@]}"; do
    [[ "${design_files[$index]}" == rtl/taree.sv ]] && design_files[$index]=$top_copy
  done
  echo "RANKS_PER_CYCLE $RANKS_PER_CYCLE"
fi
if [[ "${1:-all}" == list ]]; then
  for index in "${!runs[@]}"; do
    echo "$((index + 1)) ${runs[$index]}"
  done
  exit 0
fi

# Build
echo "building $bench_top from ${#design_files[@]} design files"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -j "$threads" --top-module "$bench_top" --Mdir "$build/obj" -o bench \
  "${design_files[@]}" "${bench_files[@]}" > "$build/build.log" 2>&1 || {
  grep -m 20 -E '^%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}
echo "built in $(( $(date +%s) - start )) s"

# Choose the runs
selected=()
if [[ $# -eq 0 || "$1" == all ]]; then
  selected=("${runs[@]}")
elif [[ "$1" == +* ]]; then
  selected=("$*")
else
  for number in "$@"; do
    selected+=("${runs[$((number - 1))]}")
  done
fi

# Run each from the project's root, with the core clock period last
failures=0
total=0
for run in "${selected[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  read -r -a arguments <<< "$run"
  begin=$(date +%s.%N)
  status=0
  timeout 600 "$build/obj/bench" "${arguments[@]}" +period_ns=1.25 > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -E '^(FIGURE |- |$)' "$log" | tail -1)
  figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    printf 'PASS %6.1f s  %s  %s\n' "$seconds" "$run" "$figures"
  else
    failures=$((failures + 1))
    printf 'FAIL %6.1f s  %s\n' "$seconds" "$run"
    grep -m 3 -E 'BENCH FAIL|%Error|%Fatal' "$log" | sed 's/^/      /' || tail -3 "$log" | sed 's/^/      /'
  fi
done
printf '%d runs, %d failed, %.1f s in all\n' "${#selected[@]}" "$failures" "$total"
[[ $failures -eq 0 ]]
