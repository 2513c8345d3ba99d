#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log"
  fi
  grep -E '^(SIGNOFF|PASS|FAIL|OPEN) ' "$log_dir/$name.log" | tail -n 40 || true
}

step lock            signoff lock
step lane_function   signoff run signoff/smu_lane.toml --only lock,design,bench,mutants --out build/signoff/ci_lane_function
step top_function    signoff run signoff/smu_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top_function
step lane_flow       make ci-flow
step lane_eqcheck    make ci-eqcheck
step lane_early      make ci-early-lane
step top_early       make ci-early-top
step floorplan_check make ci-floorplan-check

echo "CI steps: ${failures[*]:-none} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
