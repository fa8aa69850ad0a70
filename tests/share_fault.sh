#!/usr/bin/env bash
# Beat sum fault of the run counter for the errors run
set -euo pipefail

# usage: tests/share_fault.sh
# The fault takes the run digit's kind in the beat sum of a rank and a run digit from the rank's symbol instead of
# the digit's, so the run counter counts such a pair one byte short whenever the two symbols' low bits differ. The
# case errors_pairs is built for it: its first block passes the level 1 limit by one byte, and only a count that is
# never short ends it with run_overflow. The errors run must fail on the copy and pass on rtl/.
# The copy stays in build/share_fault; rtl/ is not changed.
cd "$(dirname "$0")/.."
folder=build/share_fault
run="+test=errors +case=errors_decode,errors_stream,errors_run,errors_late,errors_abort,errors_overflow,errors_pairs"
log=build/tb/run.$(echo "$run" | tr -d '+' | tr ' ' ',').log
mkdir -p "$folder"

# The run must be one of the bench's runs
python3 -c 'import json, sys
sys.exit(0 if sys.argv[1] in json.load(open("design.json"))["bench"]["plusargs"] else 1)' "$run" || {
  echo "share: FAIL, design.json has no run $run"
  exit 1
}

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
  sed 's/^/share:   /' "$folder/$name.out"
  cp "$log" "$folder/$name.log"
  return $status
}

# Check that rtl/ itself passes the run
echo "share: rtl, $run"
if ! bench rtl rtl || ! grep -q -x 'BENCH PASS' "$folder/rtl.log"; then
  echo "share: FAIL, rtl/ does not pass the run"
  exit 1
fi
echo "share: rtl passes"

# Plant the fault in a copy
rm -rf "$folder/rtl_fault"
cp -r rtl "$folder/rtl_fault"
sed -i -E 's/^( +\| \(symbol_rank\[0\] & symbol_run\[1\] & ~symbol_runb\[)1(\]\))$/\10\2/' \
  "$folder/rtl_fault/run_counter.sv"
if cmp -s rtl/run_counter.sv "$folder/rtl_fault/run_counter.sv"; then
  echo "share: the edit does not match rtl/run_counter.sv"
  exit 1
fi
diff rtl/run_counter.sv "$folder/rtl_fault/run_counter.sv" | sed 's/^/share:   /' || true

# The copy must fail on a block of errors_pairs, the errors run's last case; the bench numbers blocks over all cases
first=0
for name in errors_decode errors_stream errors_run errors_late errors_abort errors_overflow; do
  first=$((first + $(wc -l < "tests/cases/$name/blocks.hex")))
done
last=$((first + $(wc -l < tests/cases/errors_pairs/blocks.hex) - 1))
echo "share: fault, $run"
status=0
bench fault "$folder/rtl_fault" || status=$?
block=$(sed -n -E 's/^BENCH FAIL: block ([0-9]+) .*/\1/p' "$folder/fault.log" | head -1)
if [[ $status -ne 0 && -n "$block" ]] && (( block >= first && block <= last )); then
  grep -m 1 'BENCH FAIL' "$folder/fault.log" | sed 's/^/share:   /'
  echo "share: PASS, the fault is caught in errors_pairs (blocks $first to $last)"
else
  echo "share: FAIL, the fault is not caught in errors_pairs (blocks $first to $last); see $folder/fault.log"
  exit 1
fi
