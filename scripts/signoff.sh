#!/usr/bin/env bash
# Rebuilds both levels from this checkout to GDS and their hand-off views,
# runs sign-off on each, then the project's own checks. Every step runs even
# after a failure, and the script fails unless both levels pass.
set -uo pipefail
cd "$(dirname "$0")/.."

# With --release each level's run is the release run, which holds every
# check and the release bars, and compares its figures with runs/signoff.csv
# instead of recording them.
run_flags=(--record)
if [ "${1:-}" = "--release" ]; then
  run_flags=(--release)
elif [ $# -gt 0 ]; then
  echo "usage: scripts/signoff.sh [--release]" >&2
  exit 2
fi

log_dir=build/signoff_logs
mkdir -p "$log_dir"
failed=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $log_dir/$name.log)"
    failed+=("$name")
  fi
  tail -n 3 "$log_dir/$name.log"
}

verdict() {
  local level=$1
  if ! grep -q "^SIGNOFF PASS" "$log_dir/signoff_$level.log"; then
    failed+=("verdict_$level")
  fi
}

# LANE
step lane_build make lane-handoff
step signoff_smu_lane signoff run signoff/smu_lane.toml "${run_flags[@]}" --out build/signoff/smu_lane
verdict smu_lane

# TOP
# The top's levels check wants the lane's passing run on the same GDS, so the
# lane goes first.
step top_build make top-handoff
step signoff_smu_top signoff run signoff/smu_top.toml "${run_flags[@]}" --out build/signoff/smu_top
verdict smu_top

# PROJECT CHECKS
step checks make -k checks
step check_faults make -k checks-faults
step floorplan_lane make lane-floorplan-check
step floorplan_top make top-floorplan-check
step equivalence_lane make lane-equivalence-final
step equivalence_top make top-equivalence-final
step equivalence_fault_top make top-equivalence-final-fault
step host_rows make formal-host-rows
step host_rows_fault make formal-host-rows-fault
step equivalence_layout_top make top-equivalence-layout
step equivalence_layout_fault_top make top-equivalence-layout-fault

echo "failed: ${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
