#!/bin/sh
# Faulted protocol models

RUMUR=${RUMUR:-rumur}
CC=${CC:-cc}
THREADS=${MODEL_THREADS:-2}
TIME_LIMIT=${TIME_LIMIT:-300}
BUILD=${BUILD:-../build/protocol}

cd "$(dirname "$0")"
mkdir -p "$BUILD/faults"
failures=0
count=0

# Each fault is a sed edit of one model, and passes only when its copy fails on the named property.
fault() {
  name=$1
  model=$2
  expected=$3
  edit=$4
  count=$((count + 1))
  copy=$BUILD/faults/$name.m
  log=$BUILD/faults/$name.log

  # make the faulted copy
  sed -e "$edit" "$model.m" > "$copy"
  if cmp -s "$model.m" "$copy"; then
    echo "fault $name: FAIL, the edit matched nothing in $model.m"
    failures=$((failures + 1))
    return
  fi

  # build and run the verifier
  echo "fault $name: checking $model, expecting \"$expected\""
  if ! "$RUMUR" --threads "$THREADS" --output "$BUILD/faults/$name.c" "$copy" > "$log" 2>&1 ||
     ! "$CC" -O2 -mcx16 -o "$BUILD/faults/$name" "$BUILD/faults/$name.c" -lpthread >> "$log" 2>&1; then
    echo "fault $name: FAIL, the verifier could not be built, see $log"
    failures=$((failures + 1))
    return
  fi
  start=$(date +%s)
  timeout "$TIME_LIMIT" "$BUILD/faults/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  found=$(grep -A2 "error trace for the error" "$log" | sed -n 3p | sed "s/^[[:space:]]*//")
  states=$(grep -E "states, .* rules fired" "$log" | sed "s/^[[:space:]]*//")
  echo "fault $name: $states"

  # pass only on the named property
  if [ $status -eq 124 ]; then
    echo "fault $name: FAIL, stopped after $TIME_LIMIT s"
    failures=$((failures + 1))
  elif [ $status -ne 0 ] && echo "$found" | grep -qF "$expected"; then
    echo "fault $name: PASS in $seconds s, found: $found"
  else
    echo "fault $name: FAIL, found: ${found:-no error}"
    failures=$((failures + 1))
  fi
}

fault pipeline_aliased_compare lane_pipeline \
  "rejoin at an end that is not a recorded true end" \
  's/if recorded\[j\] = compare_end then/if recorded[j] % 4 = compare_end % 4 then/'

fault pipeline_pair_past_store lane_pipeline \
  "replay store overflowed" \
  's/if i = 1 & store_count + 1 = STORE then/if false then/'

fault pipeline_replay_before_older_read lane_pipeline \
  "stored symbol overwritten before the merge read it" \
  's/start_replay := lane_phase = Missed & store_free() & trip = NoTrip;/start_replay := lane_phase = Missed \& trip = NoTrip;/'

fault pipeline_merge_past_safe lane_pipeline \
  "merge passed a replayed symbol that a rejoin may drop" \
  's/available := store_safe;/available := store_count;/'

fault pipeline_pair_second_kept lane_pipeline \
  "merged symbol differs from the true symbol" \
  's/rejoin_prefix := store_count - 1;/rejoin_prefix := store_count;/'

fault pipeline_prefix_counted_twice lane_pipeline \
  "group ended with symbols lost" \
  's/if kind != Normal | keep - first + prefix = GROUP then/if kind != Normal | keep - first + 2 * prefix >= GROUP then/'

fault messages_aliased_compare messages \
  "rejoin at an end that is not a recorded true end" \
  '/^procedure compare_replayed/,/^end;/s/if lane\[l\].buffer\[slot\].ending = e then/if lane[l].buffer[slot].ending % 2 = e % 2 then/'

fault messages_store_not_closed messages \
  "replay store overflowed" \
  's/elsif lane\[l\].store_count = STORE then/elsif false then/'

if [ $failures -ne 0 ]; then
  echo "faults: FAIL, $failures of $count faulted models not caught as expected"
  exit 1
fi
echo "faults: PASS, all $count faulted models fail on the named property"
