#!/bin/bash
# Runs every bench run in the four-state simulator. The clock generator alone
# starts in two states from a random value, because its phase counter has no
# reset by design and silicon gives it some value; every other register starts
# unknown.
set -u
cd "$(dirname "$0")/.."

runs=(
  "+test=workload"
  "+test=strided"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=directed"
  "+test=reset_core"
  "+test=reset_media"
  "+test=reset_host"
  "+test=reset_block"
  "+test=reset_cross"
  "+test=errors"
  "+test=limits"
)

failed=0
for run in "${runs[@]}"; do
  if tools/four_state_run.sh "$run" 1 --two-state=random:1 --two-state-module smu_clkgen > /dev/null 2>&1; then
    echo "PASS four-state $run"
  else
    echo "FAIL four-state $run"
    failed=$((failed + 1))
  fi
done
echo "$((${#runs[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
