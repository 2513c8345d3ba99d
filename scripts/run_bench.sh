#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=build/bench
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

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module smu_tb -f tb/smu_tb.f -Mdir "$build/obj" -o smu_tb -j 4 > "$build/build.log" 2>&1
if [ ! -x "$build/obj/smu_tb" ]; then
  grep -E "%Error|error:" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=$(echo "${args//+/}" | tr ' =' ',=')
  log="$build/${name//[,=]/_}.log"
  start=$(date +%s.%N)
  # Word splitting of $args is wanted: each plusarg is its own argument.
  # shellcheck disable=SC2086
  "$build/obj/smu_tb" $args +period_ns=1.0 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  last=$(grep -v "^- " "$log" | tail -1)
  figure=$(grep -h "^FIGURE" "$log" | tr '\n' ' ')
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    verdict="${verdict:-BENCH FAIL (no verdict)}"
  fi
  printf "%-22s %-12s %6.2f s  %s\n" "$name" "${verdict:-none}" "$seconds" "$figure"
done
printf "total %.1f s, %d of %d runs failed\n" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
