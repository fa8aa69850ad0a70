#!/usr/bin/env bash
# Memory map check
set -euo pipefail

cd "$(dirname "$0")/.."
build=${MEMORY_MAP_BUILD:-build/memory_map}
threads=${THREADS:-4}
mkdir -p "$build"
start=$(date +%s)

# Regenerate the map beside the committed page, which must be current
echo "memory map: regenerating the map"
python3 scripts/memory_map.py --output "$build/memory_map.rst" --locations "$build/locations.txt" > "$build/generate.log"
if ! cmp -s doc/memory_map.rst "$build/memory_map.rst"; then
  diff doc/memory_map.rst "$build/memory_map.rst" | head -20 || true
  echo "MEMORY MAP FAIL: doc/memory_map.rst is not what scripts/memory_map.py writes; run make memory-map"
  exit 1
fi

# Hold the RTL to the generated locations, or to a map named on the command line
map=${1:-$build/locations.txt}
if [[ ! -r "$map" ]]; then
  echo "MEMORY MAP FAIL: cannot read $map"
  exit 1
fi

# Build the bench from the design files and the macro models
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
echo "memory map: building memory_map_tb from ${#design_files[@]} design files"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -j "$threads" --top-module memory_map_tb --Mdir "$build/obj" -o bench \
  "${design_files[@]}" rtl/macros/*.sv tb/memory_map_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 20 -E '^%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "MEMORY MAP FAIL: the bench did not build, see $build/build.log"
  exit 1
}

# Load the entries through the table port and read them back from the macro models
echo "memory map: loading entries through the table port, map $map"
status=0
timeout 120 "$build/obj/bench" +map="$map" | tee "$build/run.log" || status=$?
if [[ $status -ne 0 ]] || [[ "$(grep -v -E '^(- |$)' "$build/run.log" | tail -1)" != "MEMORY MAP PASS" ]]; then
  echo "MEMORY MAP FAIL: see $build/run.log"
  exit 1
fi
echo "memory map: done in $(( $(date +%s) - start )) s"
