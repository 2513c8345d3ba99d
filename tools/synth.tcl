set top $::env(LEVEL_TOP)
set build $::env(BUILD)
set platform $::env(PLATFORM)

set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells at the slow corner in every Vt, macros last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
source $platform/setRC.tcl

# Scan swap needs a twin for every flop, so flops without one are barred, and
# the scan flops themselves are left for the swap.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names and are never merged or inverted, so that the
# equivalence and sign-off checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# A hardened block whose views are not built yet stays a black box with the
# ports of its RTL.
set boxes {}
foreach module $::env(LEVEL_BLACK_BOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(LEVEL_RTL)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)
# A level may add constraints for synthesis alone (SYNTH_SDC).
if {$::env(SYNTH_SDC) ne ""} {
  read_sdc $::env(SYNTH_SDC)
}

# CLOCK GATES
# At the levels that gate, load enables become clock gates (settings in
# tools/tools.mk). An enable that
# arrives late, or a bank under the least, keeps its feedback multiplexer.
# The gate's test enable comes out tied low; the scan swap joins it to
# scan_en.
if {$::env(CLOCK_GATE_ON) ne ""} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) \
    -min_bits $::env(CLOCK_GATE_MIN_BITS) -max_bits $::env(CLOCK_GATE_MAX_BITS) \
    -except $::env(CLOCK_GATE_EXCEPT)
}

# SYNTHESIS
synthesize -stages $build/synth_stages
report_results
report_cell_usage > $build/reports/synth_cells.rpt
report_design_area > $build/reports/synth_area.rpt
report_checks -path_count 20 > $build/reports/synth_paths.rpt
# Each register bit with its cell and the clock gate before it, for the
# clock gating report.
write_register_record -flat $build/reports/synth_registers.tsv
write_netlist $build/1_synth.v
