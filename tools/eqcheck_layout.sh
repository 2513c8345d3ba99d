#!/usr/bin/env bash
set -euo pipefail

# LAYOUT EQUIVALENCE
# The final netlist against the synthesized one, register by register, with
# the test inputs held low. Both lose their scan outputs, as in the final
# equivalence. A pass says that no layout step (scan swap and stitching,
# repair, clock tree, hold buffers, ECO) changed the function that synthesis
# built; it says nothing of the synthesized netlist against the RTL.
# EQUIVALENCE_FAULT_PORT, if given, puts an inverter between that output
# port of the final netlist and its driver, for the fault run.
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"

clocks=${EQUIVALENCE_CLOCKS:-clk_core clk_media}
constants=${EQUIVALENCE_CONSTANTS:-scan_en}
budget=${EQUIVALENCE_BUDGET:-900}

EQUIVALENCE_STAGE=6_final EQUIVALENCE_NETLIST="$work/in/net.v" \
  EQUIVALENCE_FAULT_PORT="${EQUIVALENCE_FAULT_PORT:-}" \
  "$LAYPNR" -exit -no_init -no_splash -threads "$THREADS" tools/eqcheck_netlist.tcl
EQUIVALENCE_VERILOG="$BUILD/1_synth.v" EQUIVALENCE_NETLIST="$work/in/synth.v" EQUIVALENCE_FAULT_PORT= \
  "$LAYPNR" -exit -no_init -no_splash -threads "$THREADS" tools/eqcheck_netlist.tcl
touch "$work/in/boxes"

# The layout moves registers between the clock gates of one enable (leaf
# clusters), so each library clock gate is read as an enable, and a paired
# register may sit behind another gate of the same enable.
libs=$(for lib in $SYNTH_LIBS $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
clock_list=$(printf "'%s', " $clocks)
constant_list=$(printf "%s: 0, " $constants)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/synth.v', 'in/boxes']
  - ['in/net.v', 'in/boxes']
verilog_design1_top: '$LEVEL_TOP'
verilog_design2_top: '$LEVEL_TOP'
liberty_files: [${libs%, }]
registers: paired
clock: [${clock_list%, }]
constants: {${constant_list%, }}
control_rule: off
clock_gates: as_enables
cloned_gates: allow
threads: $THREADS
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

# Only exit 0 passes; exit 1 is a difference and 2 no answer.
cd "$work"
status=0
"$EQCHECK" --config job.yaml || status=$?
echo "layout equivalence: eqcheck exit $status"
exit $status
