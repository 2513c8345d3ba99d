#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count.
# The two levels' function checks and the reset views run beside the flow
# steps, since each is single-threaded most of the time.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >"$log_dir/$name.verdict"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" >"$log_dir/$name.verdict"
  fi
}

report_step() {
  local name=$1
  local verdict
  verdict=$(cat "$log_dir/$name.verdict" 2>/dev/null || echo "FAIL $name (no verdict)")
  echo "=== $verdict"
  if [[ $verdict == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 25 "$log_dir/$name.log"
  fi
  grep -E '^(SIGNOFF|PASS|FAIL|ERROR|OPEN) ' "$log_dir/$name.log" | tail -n 40 || true
}

rm -f "$log_dir"/*.verdict

run_step lock signoff lock
run_step lane_function signoff run signoff/smu_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane_function &
lane_function=$!
run_step top_function signoff run signoff/smu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function &
top_function=$!
{ run_step reset_views make check-reset-views; run_step reset_views_fault make check-reset-views-fault; } &
reset_views=$!

run_step lane_flow make ci-flow
run_step lane_equivalence make ci-equivalence
run_step lane_early make ci-early-lane
run_step top_early make ci-early-top
run_step floorplan_check make ci-floorplan-check
run_step floorplan_fault make ci-floorplan-fault
wait "$lane_function" "$top_function" "$reset_views"

for name in lock lane_function top_function reset_views reset_views_fault lane_flow lane_equivalence lane_early top_early floorplan_check floorplan_fault; do
  report_step "$name"
done

echo "CI steps failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
