#!/usr/bin/env bash
# Faulty RTL copies for the rate check
set -euo pipefail

# usage: tests/rate_faults.sh
# Each fault lowers the rate and keeps the output exact, so every bench run passes with it, and
# scripts/rate_check.py must fail on it. The copies stay in build/rate_faults; rtl/ is not changed.
#   lane_table  every hand-out of the scheduler also writes bit 1 of lane 2's table number
#   chain       the packer never spends a second entry in a beat
cd "$(dirname "$0")/.."
folder=build/rate_faults
missed=0

# Copy the RTL and apply one edit
plant() {
  local name=$1 file=$2 expression=$3
  rm -rf "$folder/rtl_$name"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl_$name"
  sed -i -E "$expression" "$folder/rtl_$name/$file"
  if cmp -s "rtl/$file" "$folder/rtl_$name/$file"; then
    echo "faults: the edit of $name does not match rtl/$file"
    exit 1
  fi
  diff "rtl/$file" "$folder/rtl_$name/$file" | sed 's/^/faults:   /' || true
}

# Run the check, which must fail on the rate
check() {
  local name=$1
  echo "faults: $name"
  status=0
  python3 scripts/rate_check.py --rtl "$folder/rtl_$name" --build "$folder/build_$name" | tee "$folder/$name.log" || status=$?
  if [[ $status -ne 0 ]] && grep -q -E '^rate: FAIL, [0-9]+ of [0-9]+ runs over their floors' "$folder/$name.log"; then
    echo "faults: $name caught"
  else
    echo "faults: $name MISSED"
    missed=$((missed + 1))
  fi
}

plant lane_table group_scheduler.sv \
  's/^( +)lane_table\[next_lane\] <= held_selector;$/&\n\1lane_table[2][1] <= held_selector[1];/'
check lane_table

plant chain byte_packer.sv \
  's/^  assign chain = head_done & !entry_end\[0\] & entry_valid\[1\];$/  assign chain = 1'"'"'b0 \& entry_valid[1];/'
check chain

if [[ $missed -ne 0 ]]; then
  echo "faults: FAIL, $missed missed"
  exit 1
fi
echo "faults: PASS, both caught"
