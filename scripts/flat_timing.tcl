set platform $::env(PLATFORM)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set report_path $::env(CHECK_REPORT)
set macros [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : ""}]
set placed [expr {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""}]

proc require_file {path} {
  if {![file exists $path]} {
    puts "flat_timing: FAIL $::mode $::corner, missing $path"
    exit 1
  }
}

# VIEWS
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
# The flat design is every level's final netlist, linked at the top, with
# the top's parasitics and each block instance's own. A placed level alone
# is read from its DEF with parasitics estimated from the placement.
if {$placed} {
  require_file $::env(CHECK_DEF)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(CHECK_DEF)
  source $platform/setRC.tcl
  set source_name "[file tail $::env(CHECK_DEF)] placed"
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    require_file $netlist
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
  set source_name "$::env(CHECK_TOP) flat"
}

# A placed level without its tree can be timed with ideal clocks, which is
# what the flow's own placement report shows.
set ideal [expr {[info exists ::env(CHECK_IDEAL_CLOCKS)] && $::env(CHECK_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
require_file $::env(CHECK_SDC)
read_sdc $::env(CHECK_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Parasitics are read after the SDC, because a load set later is timed
# wrongly until the SPEF is read again.
if {$placed} {
  estimate_parasitics -placement
} else {
  require_file $::env(CHECK_SPEF)
  read_spef $::env(CHECK_SPEF)
  foreach {instance spef} $::env(CHECK_BLOCK_SPEFS) {
    require_file $spef
    read_spef -path $instance $spef
  }
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
set setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

set report [open $report_path w]
puts $report "mode $mode, corner $corner, $source_name"
puts $report [format "setup: worst %.1f ps, total %.1f ps, %d endpoints failing" $setup $setup_total $setup_failing]
puts $report [format "hold: worst %.1f ps, total %.1f ps, %d endpoints failing" $hold $hold_total $hold_failing]
close $report

# Worst paths, one per clock group
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_path
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_path

set problems {}
if {$setup < 0} {
  lappend problems [format "setup %.1f ps at %d endpoints" $setup $setup_failing]
}
if {$hold < 0} {
  lappend problems [format "hold %.1f ps at %d endpoints" $hold $hold_failing]
}
foreach text $problems {
  puts "flat_timing: $text"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts [format "flat_timing: %s %s %s %s, setup %.1f ps, hold %.1f ps" $verdict $mode $corner $source_name $setup $hold]
exit [expr {[llength $problems] ? 1 : 0}]
