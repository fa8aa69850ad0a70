#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

cd "$(dirname "$0")/.."
db=${1:-build/flow/final/taree.odb}
build=build/checks/scan_shift
mkdir -p "$build"
fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}
[[ -f $db ]] || fail "no database $db"

# Write the netlist, trace the chains and write the stand-in cells
echo "scan_shift: exporting $db"
SCAN_DB=$db SCAN_OUT=$build openroad -no_init -exit scripts/scan_shift/export.tcl > "$build/export.log" 2>&1 \
  || { cat "$build/export.log"; fail "export"; }
grep "^scan_shift:" "$build/export.log"

# A netlist given in SCAN_NETLIST replaces the written one, and is checked against the database's chains.
netlist=${SCAN_NETLIST:-$build/taree_scan.v}
echo "scan_shift: simulating $netlist"

# Model the kit's cells from their Liberty functions
liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
reads=""
for vt in LVT RVT SLVT; do
  for library in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
    OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    reads+="read_liberty -ignore_miss_func $liberty/asap7sc7p5t_$library; "
  done
done
echo "scan_shift: modelling cells from the Liberty files"
yosys -q -l "$build/cells.log" -p "$reads write_verilog -noattr $build/cells.v" > /dev/null \
  || fail "cell models"

# Build and run with Icarus, four-state, so that a flop left unknown fails its chain
echo "scan_shift: building with Icarus"
iverilog -g2012 -s scan_shift_tb -o "$build/scan_shift.vvp" scripts/scan_shift/scan_shift_tb.sv \
  "$netlist" "$build/cells.v" "$build/stubs.v" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; fail "build"; }
echo "scan_shift: running"
status=0
timeout 3600 vvp -n "$build/scan_shift.vvp" +chains="$build/chains.txt" 2>&1 | tee "$build/run.log" || status=$?
[[ $status -eq 0 ]] || fail "simulation exited with status $status"
grep -qx "SCAN SHIFT PASS" "$build/run.log" || exit 1
