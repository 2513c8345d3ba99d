#!/bin/bash
set -u
cd "$(dirname "$0")/.."

args=${1:-+test=workload}
seed=${2:-1}
mkdir -p build/bench
log=build/bench/poppy_$(echo "${args//+/}" | tr ' =' '__').log

# Further arguments go to the simulator, for example --x-initial 0.
# shellcheck disable=SC2086
poppy sim -f tb/smu_tb.f --top smu_tb --seed "$seed" --timescale 1ns/1ps "${@:3}" $args +period_ns=1.0 > "$log" 2>&1
status=$?
grep -E "^(ERROR|FIGURE|BENCH)" "$log" | head -40
last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  echo "poppy run $args failed, see $log"
  exit 1
fi
