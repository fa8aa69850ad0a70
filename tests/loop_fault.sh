#!/usr/bin/env bash
# Slow lane loop copies for the loop assertion
set -euo pipefail

# usage: tests/loop_fault.sh
# Each fault makes the lane's peek-to-peek loop take 3 cycles after a decoded trip and keeps the output exact, so
# every bench run passes on its data (the workload falls to 1.50 symbols a cycle, which the bench prints but does
# not judge), and the loop_two_cycles assertion of rtl/decode_lane.sv must stop the run.
#   retire_wait   the next peek also waits for the retiring entry to leave
#   stall_retire  the compare stall also holds the peek while an entry retires, with no compare owed; a check
#                 that accepts any named stall passes this one
# The copies stay in build/loop_fault; rtl/ is not changed.
cd "$(dirname "$0")/.."
folder=build/loop_fault
run="+test=latency +case=first_short,first_long,first_run"
log=build/tb/run.$(echo "$run" | tr -d '+' | tr ' ' ',').log
missed=0
mkdir -p "$folder"

# List the design files of an RTL folder, macro models included
design_files() {
  local rtl=$1
  python3 -c 'import json, sys
print(" ".join(sys.argv[1] + name[3:] for name in json.load(open("design.json"))["files"]))' "$rtl"
  ls "$rtl"/macros/*.sv
}

# Run the bench on an RTL folder and keep its log
bench() {
  local name=$1 rtl=$2
  local status=0
  RTL_FILES="$(design_files "$rtl" | tr '\n' ' ')" scripts/run_bench.sh $run > "$folder/$name.out" 2>&1 || status=$?
  sed 's/^/loop:   /' "$folder/$name.out"
  cp "$log" "$folder/$name.log"
  return $status
}

# Copy the RTL and apply one edit
plant() {
  local name=$1 expression=$2
  rm -rf "$folder/rtl_$name"
  cp -r rtl "$folder/rtl_$name"
  sed -i -E "$expression" "$folder/rtl_$name/decode_lane.sv"
  if cmp -s rtl/decode_lane.sv "$folder/rtl_$name/decode_lane.sv"; then
    echo "loop: the edit of $name does not match rtl/decode_lane.sv"
    exit 1
  fi
  diff rtl/decode_lane.sv "$folder/rtl_$name/decode_lane.sv" | sed 's/^/loop:   /' || true
}

# Run the copy, which must stop on the loop assertion
check() {
  local name=$1
  echo "loop: $name, $run"
  bench "$name" "$folder/rtl_$name" || true
  if grep -q -E '%Error: .*Assertion failed in .*loop_two_cycles' "$folder/$name.log"; then
    echo "loop: $name caught by loop_two_cycles"
  else
    echo "loop: $name MISSED, no loop_two_cycles failure in $folder/$name.log"
    missed=$((missed + 1))
  fi
}

# Check that rtl/ itself passes the run
echo "loop: rtl, $run"
if ! bench rtl rtl || ! grep -q -x 'BENCH PASS' "$folder/rtl.log" || grep -q 'loop_two_cycles' "$folder/rtl.log"; then
  echo "loop: FAIL, rtl/ does not pass the run"
  exit 1
fi
echo "loop: rtl passes"

plant retire_wait \
  's/^  assign trip_issue = running & !trip_pending & bits_ready & space_ready & !stall_check;$/  assign trip_issue = running \& !trip_pending \& bits_ready \& space_ready \& !stall_check \& !retire_valid;/'
check retire_wait

plant stall_retire \
  's/^  assign stall_check = running & !trip_pending & need_check & !check_now;$/  assign stall_check = running \& !trip_pending \& (need_check | retire_valid) \& !check_now;/'
check stall_retire

if [[ $missed -ne 0 ]]; then
  echo "loop: FAIL, $missed missed"
  exit 1
fi
echo "loop: PASS, both caught"
