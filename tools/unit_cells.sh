#!/usr/bin/env bash
set -euo pipefail

out=$1
flat=$2
top_sdc=$3
gatesyn=${GATESYN:-gatesyn}

fail() {
  echo "unit_cells: FAIL $*"
  exit 1
}

for path in "$flat" "$top_sdc" tools/synth.tcl; do
  [[ -f $path ]] || fail "missing $path"
done

# UNITS
# label|module|parameters|black boxes|clock ports|instances in the top|group
# Each crossbar stage is synthesized with its own LANE. The top's own logic
# is the top with every unit a black box, so no cell is counted twice.
units=(
  "host ingress|smu_host_rx|||clk_core=clk_core clk_host=clk_host|u_host_rx|"
  "host egress|smu_host_tx|||clk_core=clk_core clk_host=clk_host|u_host_tx|"
)
for lane in 0 1 2 3 4 5 6 7; do
  units+=("crossbar stage $lane|smu_xbar_stage|LANE=$lane||clk=clk_core|u_xbar.g_stage[$lane].u_stage|crossbar stages")
done
gates="u_host_clock"
for lane in 0 1 2 3 4 5 6 7; do
  gates+=" g_lane_clock[$lane].u_media_clock g_lane_clock[$lane].u_table_clock"
done
boxes="smu_host_rx smu_host_tx smu_cfg smu_mask_table smu_plb smu_xbar smu_clkgen smu_divided_clock ${LEVEL_BLACK_BOXES:-}"
units+=(
  "crossbar without stages|smu_xbar||smu_xbar_stage|clk=clk_core|u_xbar|"
  "mask table|smu_mask_table|||clk=clk_core clk_host_bank[*]=clk_host|u_mask_table|"
  "PLB|smu_plb|||clk=clk_core|u_plb|"
  "configuration|smu_cfg|||clk=clk_core|u_cfg|"
  "clock generation|smu_clkgen|||clk_core=clk_core|u_clkgen|"
  "divided clock gates|smu_divided_clock|||clk_root=clk_core|$gates|"
  "top's own logic|smu_top||$boxes||smu_top|"
)

# CLOCKS OF THE TOP
# name, period and high time of every clock, the generated ones from their
# edges on the master clock's period
clock_table=$(awk '
  /^create_clock/ {
    for (i = 1; i < NF; i++) {
      if ($i == "-name") name = $(i + 1)
      if ($i == "-period") period = $(i + 1)
    }
    port = $NF; gsub(/[\[\]]/, "", port)
    master[port] = period
    print name, period, period / 2
  }
  /^create_generated_clock/ {
    line = $0; gsub(/[{}\[\]]/, " ", line); n = split(line, word, " ")
    for (i = 1; i < n; i++) {
      if (word[i] == "-name") name = word[i + 1]
      if (word[i] == "-source") port = word[i + 2]
      if (word[i] == "-edges") { first = word[i + 1]; second = word[i + 2]; third = word[i + 3] }
    }
    base = master[port]
    print name, (third - first) / 2 * base, (second - first) / 2 * base
  }' "$top_sdc")
[[ -n $clock_table ]] || fail "no clock in $top_sdc"

# unit_sdc CLOCK_PORTS MODULE: the top's clocks on the unit's clock ports, with
# the top's uncertainty, derates, drivers and loads, and its test ports held
unit_sdc() {
  local clocks=$1 module=$2 pair port clock period high names=""
  grep '^set_units' "$top_sdc"
  for pair in $clocks; do
    port=${pair%%=*}
    clock=${pair#*=}
    read -r period high < <(awk -v name="$clock" '$1 == name { print $2, $3 }' <<< "$clock_table")
    [[ -n ${period:-} ]] || fail "no clock $clock in $top_sdc"
    echo "create_clock -name $clock -period $period -waveform {0 $high} [get_ports {$port}]"
    names+=" $clock"
  done
  for clock in $names; do
    grep -E "^set_clock_uncertainty .*\[get_clocks $clock\]" "$top_sdc" || true
  done
  grep -E '^set_clock_uncertainty .*\[all_clocks\]|^set_timing_derate|^set memories|^set_driving_cell|^set_load' "$top_sdc"
  for port in $(awk '/^set_case_analysis 0 \[get_ports [a-z_]+\]$/ { sub(/\]$/, "", $NF); print $NF }' "$top_sdc"); do
    if grep -Eq "^\s*input\s+logic\s+$port\b" "rtl/$module.sv"; then
      echo "set_case_analysis 0 [get_ports $port]"
    fi
  done
}

# count_cells NETLIST: standard cells, registers, SRAMs and other instances
count_cells() {
  awk '
    $NF == "(" && $1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && $1 != "module" {
      if ($1 ~ /_ASAP7_75t_/) {
        cells++
        if ($1 ~ /^(DFF|SDF|ASYNC_DFF|DHL|DLL)/) registers++
      } else if ($1 ~ /^fake/) {
        macros++
      } else {
        others++
      }
    }
    END { printf "%d %d %d %d\n", cells, registers, macros, others }' "$1"
}

# SYNTHESIS OF EACH UNIT
mkdir -p "$out"
rm -f "$out"/*/unit.rpt "$out/unit_cells.rpt"
names=()
for entry in "${units[@]}"; do
  IFS='|' read -r label module parameters unit_boxes clocks instances group <<< "$entry"
  name=${module#smu_}${parameters:+_${parameters#*=}}
  dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir/reports"

  if [[ $module == smu_top ]]; then
    sdc=$top_sdc
  else
    sdc=$dir/$name.sdc
    unit_sdc "$clocks" "$module" > "$sdc"
  fi
  command=(tools/synth.tcl)
  if [[ -n $parameters ]]; then
    command=(-e "read_rtl -parameter $parameters" "source tools/synth.tcl")
  fi
  if ! LEVEL_TOP=$module BUILD=$dir FLOW_SDC=$sdc LEVEL_BLACK_BOXES="$unit_boxes" \
      "$gatesyn" "${command[@]}" > "$dir/synth.log" 2>&1; then
    grep -m 3 'ERROR' "$dir/synth.log" || tail -3 "$dir/synth.log"
    fail "synthesis of $label ($module) failed, see $dir/synth.log"
  fi

  # The netlist's count must agree with the synthesis log's own figures.
  [[ -f $dir/1_synth.v ]] || fail "$label: no netlist $dir/1_synth.v"
  read -r cells registers macros others < <(count_cells "$dir/1_synth.v")
  logged_cells=$(awk '$1 == "cells" { print $2 }' "$dir/synth.log")
  logged_registers=$(awk '$1 == "registers" { print $2 }' "$dir/synth.log")
  area=$(awk '$1 == "area" { print $2 }' "$dir/synth.log")
  [[ -n $logged_cells && -n $logged_registers && -n $area ]] || fail "$label: $dir/synth.log has no cell figures"
  if (( logged_cells != cells + macros + others || logged_registers != registers )); then
    fail "$label: netlist has $cells cells, $registers registers, log $logged_cells and $logged_registers"
  fi

  count=$(wc -w <<< "$instances")
  {
    echo "label $label"
    echo "module $module"
    echo "parameters ${parameters:--}"
    echo "instances $count"
    echo "cells $cells"
    echo "registers $registers"
    echo "combinational $((cells - registers))"
    echo "srams $macros"
    echo "area $area"
    echo "group ${group:--}"
    echo "paths $instances"
  } > "$dir/unit.rpt"
  names+=("$name")
done

# FLAT NETLIST
# Registers keep their hierarchical names, so each flat register goes to
# the unit of its longest instance prefix, and the rest to the top itself.
read -r flat_cells flat_registers flat_macros flat_others < <(count_cells "$flat")
(( flat_cells > 0 )) || fail "no standard cells in $flat"
for name in "${names[@]}"; do
  for path in $(awk '$1 == "paths" { $1 = ""; print }' "$out/$name/unit.rpt"); do
    [[ $path == smu_top ]] || echo "$name $path."
  done
done > "$out/prefixes.txt"
awk -v top="top" '
  NR == FNR { prefix[NR] = $2; owner[NR] = $1; total = NR; next }
  $NF == "(" && $1 ~ /_ASAP7_75t_/ && $1 ~ /^(DFF|SDF|ASYNC_DFF|DHL|DLL)/ {
    register = $2; sub(/^\\/, "", register)
    best = top; length_best = 0
    for (i = 1; i <= total; i++) {
      if (index(register, prefix[i]) == 1 && length(prefix[i]) > length_best) {
        best = owner[i]; length_best = length(prefix[i])
      }
    }
    count[best]++
  }
  END { for (name in count) print name, count[name] }' "$out/prefixes.txt" "$flat" > "$out/flat_registers.txt"

# TABLE
figure() {
  awk -v key="$2" '$1 == key { print $2 }' "$1"
}
{
  echo "Cells of smu_top by unit, each unit synthesized alone (SRAMs and lanes not counted)"
  printf "%-26s %5s %10s %10s %10s %10s\n" unit count registers comb cells flat_regs
  sum_cells=0 sum_registers=0 group_cells=0 group_registers=0 group_flat=0
  last_group=-
  for name in "${names[@]}"; do
    report=$out/$name/unit.rpt
    for key in cells registers combinational instances; do
      [[ $(figure "$report" $key) =~ ^[0-9]+$ ]] || fail "$report has no $key figure"
    done
    label=$(sed -n 's/^label //p' "$report")
    group=$(sed -n 's/^group //p' "$report")
    count=$(figure "$report" instances)
    cells=$(figure "$report" cells)
    registers=$(figure "$report" registers)
    flat_count=$(awk -v name="$name" '$1 == name { print $2 }' "$out/flat_registers.txt")
    flat_count=${flat_count:-0}

    if [[ $last_group != - && $group != "$last_group" ]]; then
      printf "%-26s %5s %10d %10d %10d %10d\n" "$last_group, total" "" \
        $group_registers $((group_cells - group_registers)) $group_cells $group_flat
      group_cells=0 group_registers=0 group_flat=0
    fi
    last_group=$group

    if (( count > 1 )); then
      printf "%-26s %5s %10d %10d %10d %10s\n" "$label, each" 1 $registers $((cells - registers)) $cells ""
      printf "%-26s %5d %10d %10d %10d %10d\n" "$label, all" $count \
        $((count * registers)) $((count * (cells - registers))) $((count * cells)) $flat_count
    else
      printf "%-26s %5d %10d %10d %10d %10d\n" "$label" 1 $registers $((cells - registers)) $cells $flat_count
    fi
    sum_cells=$((sum_cells + count * cells))
    sum_registers=$((sum_registers + count * registers))
    if [[ $group != - ]]; then
      group_cells=$((group_cells + cells))
      group_registers=$((group_registers + registers))
      group_flat=$((group_flat + flat_count))
    fi
  done
  if [[ $last_group != - ]]; then
    printf "%-26s %5s %10d %10d %10d %10d\n" "$last_group, total" "" \
      $group_registers $((group_cells - group_registers)) $group_cells $group_flat
  fi
  printf "%-26s %5s %10d %10d %10d\n" "sum of units" "" $sum_registers $((sum_cells - sum_registers)) $sum_cells
  printf "%-26s %5s %10d %10d %10d %10d\n" "flat synthesis" "" $flat_registers $((flat_cells - flat_registers)) \
    $flat_cells $flat_registers
  printf "%-26s %5s %10d %10d %10d\n" "sum less flat" "" $((sum_registers - flat_registers)) \
    $((sum_cells - sum_registers - flat_cells + flat_registers)) $((sum_cells - flat_cells))
  echo "flat netlist $flat: $flat_cells cells, $flat_macros SRAMs, $flat_others lanes"
  awk -v sum=$sum_cells -v flat=$flat_cells \
    'BEGIN { printf "unit_cells: %d cells in the units, %d flat, %+.1f%%\n", sum, flat, 100 * (sum - flat) / flat }'
} | tee "$out/unit_cells.rpt"
