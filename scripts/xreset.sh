#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/checks/xreset
mkdir -p "$build"

# Collect the design files and the macro models
mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
design_files+=(rtl/macros/*.sv)

# Build with Icarus. Its notes on constant selects in always blocks only widen sensitivity lists.
echo "xreset: building ${#design_files[@]} design files with Icarus"
iverilog -g2012 -s xreset_tb -o "$build/xreset.vvp" tb/xreset_tb.sv "${design_files[@]}" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "XRESET FAIL: build"; exit 1; }

# Run both resets at 40 ns, and the core reset at its own minimum of 20 ns, unless plusargs are given
if [[ $# -gt 0 ]]; then
  runs=("$*")
else
  runs=("+core_reset_ns=40 +ring_reset_ns=40" "+core_reset_ns=20 +ring_reset_ns=40")
fi
failed=0
for run in "${runs[@]}"; do
  echo "xreset: running $run"
  status=0
  read -r -a plusargs <<< "$run"
  timeout 600 vvp -n "$build/xreset.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1 || status=$?
  cat "$build/run.log"
  if [[ $status -ne 0 ]]; then
    echo "xreset: simulation exited with status $status"
    failed=1
  elif ! grep -qx "XRESET PASS" "$build/run.log"; then
    failed=1
  fi
done
if [[ $failed -ne 0 ]]; then
  echo "xreset: FAIL"
  exit 1
fi
echo "xreset: PASS"
