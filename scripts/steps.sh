#!/usr/bin/env bash
# Runs make targets in order and keeps going after a failure, so that one run
# shows every miss. With no targets it runs the landing checks. Each step's log
# is in STEP_LOGS (build/ci/ by default).
set -uo pipefail
cd "$(dirname "$0")/.."

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(test-model test-units fourstate gate_idle response_hold bench bench_lanes4 bench_eco1 early_eco1 ci_flow scan_shift)
fi
logs=${STEP_LOGS:-build/ci}
label=${STEP_LABEL:-ci}

mkdir -p "$logs"
exec > >(tee "$logs/summary.txt")
echo "$label from commit $(git describe --always --abbrev=12 --dirty=+uncommitted 2>/dev/null || echo unknown)"
passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $step  $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "FAIL  $step  $(( $(date +%s) - start )) s, last lines of $logs/$step.log:"
    tail -n 40 "$logs/$step.log" | sed 's/^/      /'
  fi
done

echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
