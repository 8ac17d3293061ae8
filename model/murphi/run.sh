#!/bin/sh
# Check the Murphi models; with "variants", also check that every broken variant fails.
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../../build/murphi}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$work"
failures=0

# build: model name, run name, sed expression for the constants (or empty), threads
build() {
  model=$1
  name=$2
  edit=$3
  jobs=$4
  if [ -n "$edit" ]; then
    sed "$edit" "$here/$model.m" > "$work/$name.m"
    if cmp -s "$here/$model.m" "$work/$name.m"; then
      echo "$name: the edit '$edit' changed nothing"
      return 1
    fi
  else
    cp "$here/$model.m" "$work/$name.m"
  fi
  rumur --quiet --deadlock-detection stuck --threads "$jobs" \
    --output "$work/$name.c" "$work/$name.m" || return 1
  cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c" || return 1
}

# run: name; leaves the log in $work/name.log and prints a summary
run() {
  name=$1
  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "$name: timed out after ${limit}s"
    return 2
  fi
  echo "$name: exit $status, ${seconds}s, $states"
  return 0
}

check_pass() {
  model=$1
  if ! build "$model" "$model" "" "$threads"; then
    echo "$model: FAILED to build"
    failures=$((failures + 1))
    return
  fi
  run "$model" || { failures=$((failures + 1)); return; }
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$work/$model.log"; then
    grep -E 'failed|violated|deadlock|rror' "$work/$model.log" | head -3
    echo "$model: FAILED"
    failures=$((failures + 1))
  else
    echo "$model: passed"
  fi
}

# check_fail: model, variant name, sed expression, text that the failure must show.
# Safety variants run on one thread, so that the first error found is always the same.
check_fail() {
  model=$1
  name=$model-$2
  jobs=1
  case "$4" in liveness*) jobs=$threads ;; esac
  if ! build "$model" "$name" "$3" "$jobs"; then
    echo "$name: FAILED to build"
    failures=$((failures + 1))
    return
  fi
  run "$name" || { failures=$((failures + 1)); return; }
  if grep -q 'No error found' "$work/$name.log" || ! grep -q "$4" "$work/$name.log"; then
    echo "$name: FAILED, expected '$4'"
    failures=$((failures + 1))
  else
    echo "$name: fails as expected ($4)"
  fi
}

check_pass messages
check_pass pipeline

if [ "${1:-}" = variants ]; then
  check_fail messages no-fence 's/USE_FENCE: true/USE_FENCE: false/' 'accepted out of order'
  check_fail messages origin-takes-every-event \
    's/ORIGIN_COUNTS_COPIES: true/ORIGIN_COUNTS_COPIES: false/; s/CREDITS: 2;/CREDITS: 3;/' \
    'accepted twice'
  check_fail messages early-wait-done 's/WAIT_FOR_RETIRE: true/WAIT_FOR_RETIRE: false/' \
    'WAIT_DONE before an operation'
  check_fail messages unposted-as-written \
    's/UNPOSTED_RETRIES_ALL: true/UNPOSTED_RETRIES_ALL: false/' 'origin got STALE or CLOSED'
  check_fail messages fw-done-by-tag 's/FW_DONE_BY_SLOT: true/FW_DONE_BY_SLOT: false/' \
    'retired before it was applied'
  check_fail messages overflow-takes-entry \
    's/OVERFLOW_RETRY_SKIPS_FENCE: true/OVERFLOW_RETRY_SKIPS_FENCE: false/' \
    'liveness property .* violated'
  check_fail messages never-clean 's/USE_CLEAN: true/USE_CLEAN: false/' \
    'liveness property .* violated'
  check_fail messages clear-fence-at-post \
    's/CLEAR_FENCE_AT_POST: false/CLEAR_FENCE_AT_POST: true/' 'accepted out of order'

  check_fail pipeline no-snoop 's/SNOOP_BANK_WRITES: true/SNOOP_BANK_WRITES: false/' \
    'two operations on one line at once'
  check_fail pipeline no-forwarding 's/FORWARD_FROM_QUEUE: true/FORWARD_FROM_QUEUE: false/' \
    'two operations on one line at once'
  check_fail pipeline newest-released 's/RELEASE_OLDEST: true/RELEASE_OLDEST: false/' \
    'operations on one line out of order'
  check_fail pipeline retire-reads-count 's/RETIRE_READS_COUNT: false/RETIRE_READS_COUNT: true/' \
    'count of every key is granted plus waiting'
  check_fail pipeline no-queue-room 's/QUEUE_ROOM_HOLDS: true/QUEUE_ROOM_HOLDS: false/' \
    'bank write queue overflow'
  check_fail pipeline same-key-retire \
    's/QUEUE_SIZE: 2;/QUEUE_SIZE: 3;/; s/SAME_KEY_RETIRE_HOLDS: true/SAME_KEY_RETIRE_HOLDS: false/' \
    'count of every key is granted plus waiting'
  check_fail pipeline no-window-bypass 's/WINDOW_BYPASS: true/WINDOW_BYPASS: false/' \
    'WAIT_DONE posted twice'
  check_fail pipeline active-count-lost \
    's/QUEUE_SIZE: 2;/QUEUE_SIZE: 3;/; s/ACTIVE_BOTH_UPDATES: true/ACTIVE_BOTH_UPDATES: false/' \
    'window count is zero exactly when no operation is in flight'
  check_fail pipeline ahb-behind-stall 's/AHB_PASSES_STALL: true/AHB_PASSES_STALL: false/' \
    'liveness property .* violated'
fi

if [ "$failures" -ne 0 ]; then
  echo "model check: $failures failure(s)"
  exit 1
fi
echo "model check: passed"
