#!/usr/bin/env bash
# Workload activity of a netlist
set -euo pipefail

usage() {
  echo "usage: scripts/activity/workload.sh NETLIST FOLDER"
  echo "Simulates NETLIST in the testbench's workload run and writes FOLDER/workload.saif."
  echo "LIBS_SS names the Liberty files that give the cell functions, THREADS the build's jobs."
}
if [[ $# -ne 2 ]]; then
  usage
  exit 1
fi
netlist=$1
folder=$2
threads=${THREADS:-2}
cd "$(dirname "$0")/../.."
mkdir -p "$folder"

# Read the testbench from design.json
design_entry() {
  python3 -c 'import json, sys
entry = json.load(open("design.json"))["bench"]
for key in sys.argv[1:]:
    entry = entry[key]
print("\n".join(entry) if isinstance(entry, list) else entry)' "$@"
}
mapfile -t bench_files < <(design_entry files)
bench_top=$(design_entry top)

# Write the cell models
read -r -a liberty_files <<< "${LIBS_SS:?LIBS_SS names no Liberty file}"
python3 scripts/activity/cell_models.py "$netlist" "$folder/cells.v" "${liberty_files[@]}"

# Build the netlist into the testbench
# Synthesis names most cells and nets with a leading underscore, which Verilator leaves out of a trace unless asked.
echo "activity: building $bench_top on $netlist, log in $folder/build.log"
start=$(date +%s)
rm -rf "$folder/obj"
verilator --cc --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
  --trace-saif --trace-underscore --output-split 20000 --output-split-cfuncs 1000 -j "$threads" \
  --top-module "$bench_top" --prefix Vbench --Mdir "$folder/obj" -o bench \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  scripts/activity/main.cpp "$folder/cells.v" rtl/macros/*.sv "$netlist" \
  "${bench_files[@]}" > "$folder/build.log" 2>&1 || {
  grep -m 20 -E '^%Error' "$folder/build.log" || tail -20 "$folder/build.log"
  echo "activity: build failed"
  exit 1
}
echo "activity: built in $(( $(date +%s) - start )) s"

# Run the workload and keep its toggle counts
echo "activity: workload run, log in $folder/run.log"
start=$(date +%s)
rm -f "$folder/workload.saif"
status=0
"$folder/obj/bench" +test=workload +case=workload +period_ns=1.25 +saif="$folder/workload.saif.new" \
  > "$folder/run.log" 2>&1 || status=$?
echo "activity: ran in $(( $(date +%s) - start )) s"
grep '^FIGURE ' "$folder/run.log" || true

# Keep the counts only from a passing run
last=$(grep -v -E '^(FIGURE |- |$)' "$folder/run.log" | tail -1)
if [[ $status -ne 0 || "$last" != "BENCH PASS" ]] || grep -q -E 'BENCH FAIL|%Error|%Fatal' "$folder/run.log"; then
  tail -5 "$folder/run.log"
  echo "activity: workload run failed"
  exit 1
fi
if ! grep -q '(INSTANCE dut' "$folder/workload.saif.new"; then
  echo "activity: no design instance in the SAIF file"
  exit 1
fi
mv "$folder/workload.saif.new" "$folder/workload.saif"
echo "activity: $(du -h "$folder/workload.saif" | cut -f1) in $folder/workload.saif"
