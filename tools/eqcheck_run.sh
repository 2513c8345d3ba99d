#!/usr/bin/env bash
set -euo pipefail

# WORK FOLDER
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder behind build/, with its inputs in in/ below it.
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
ref_libs=()
for lib in $SYNTH_LIBS $MACRO_LIBS; do
  ref_libs+=(--lib "$lib")
done
"$GATESYN" ref --top "$LEVEL_TOP" "${ref_libs[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $LEVEL_RTL
touch "$work/in/ref.v.boxes"

# CANDIDATE
# EQUIVALENCE_STAGE names the checkpoint (the stitched one unless given), and
# the clocks, held test inputs and reading of the reference's x follow the
# level. EQUIVALENCE_FAULT_PORT, if set, reaches the netlist writer.
stage=${EQUIVALENCE_STAGE:-3_2_scan_stitch}
clocks=${EQUIVALENCE_CLOCKS:-clk_core clk_media}
constants=${EQUIVALENCE_CONSTANTS:-scan_en}
resets=${EQUIVALENCE_RESETS:-}
budget=${EQUIVALENCE_BUDGET:-900}
golden_x=${EQUIVALENCE_GOLDEN_X:-free}
EQUIVALENCE_STAGE=$stage EQUIVALENCE_NETLIST="$work/in/net.v" "$LAYPNR" -exit -no_init -no_splash -threads "$THREADS" \
  tools/eqcheck_netlist.tcl

cp -r "$BUILD/synth_stages" "$work/in/stages"

# JOB
# Each library clock gate of the candidate is read as the enable of the
# registers behind it (clock_gates: as_enables).
# The job runs in the work folder, so every library is named by its real path.
libs=$(for lib in $SYNTH_LIBS $MACRO_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
clock_list=$(printf "'%s', " $clocks)
constant_list=$(printf "%s: 0, " $constants)
reset_lines=""
if [ -n "$resets" ]; then
  reset_list=$(printf "%s: 0, " $resets)
  reset_lines="reset: {${reset_list%, }}
reset_cycles: 4"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$LEVEL_TOP'
verilog_design2_top: '$LEVEL_TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
constants: {${constant_list%, }}
$reset_lines
control_rule: off
clock_gates: as_enables
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
JOB

# Only exit 0 passes. Exit 2 is no answer, which can hide a real fault.
cd "$work"
status=0
"$EQCHECK" --config job.yaml || status=$?
echo "equivalence: eqcheck exit $status"
exit $status
