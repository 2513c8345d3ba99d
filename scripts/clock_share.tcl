set platform $::env(PLATFORM)
set corner $::env(CHECK_CORNER)
set report_path $::env(CHECK_REPORT)
set macros $::env(CHECK_MACROS)
set lanes $::env(CHECK_LANES)
set limit $::env(CHECK_LIMIT)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

proc fail {text} {
  puts "clock_share: FAIL $::corner, $text"
  exit 1
}

proc require_file {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

foreach path [list $::env(CHECK_DB) $::env(CHECK_SDC) $::env(CHECK_LANE_LEF) $::env(CHECK_LANE_LIB)] {
  require_file $path
}
if {$spef ne ""} {
  require_file $spef
  if {[file mtime $spef] < [file mtime $::env(CHECK_DB)]} {
    fail "$spef is older than $::env(CHECK_DB)"
  }
}

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(CHECK_LANE_LEF)

foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(CHECK_LANE_LIB)

# DESIGN
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's SPEF of the same database, or else the routed wires extracted
# with the kit's rules as in the flow's route report. That extraction reads
# the lane pins about 20 ps earlier than sign-off's, so it serves only for a
# database that sign-off has not read yet.
if {$spef eq ""} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set source_name "[file tail $::env(CHECK_DB)], extracted"
} else {
  read_spef $spef
  set source_name "[file tail $::env(CHECK_DB)], [file tail $spef]"
}

# ARRIVALS
# A pin's arrival is the mean of its early and late arrival, as in the
# clock report, so the derates do not widen the spread.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

set report [open $report_path w]
puts $report "corner $corner, $source_name"
puts $report [format "%-10s %12s %12s" lane clk_core clk_media]
set figures {}
set problems {}
foreach clock_pin {clk_core clk_media} {
  set values($clock_pin) {}
}
foreach lane $lanes {
  set row [list $lane]
  foreach clock_pin {clk_core clk_media} {
    set pin [get_pins -quiet $lane/$clock_pin]
    if {![llength $pin]} {
      fail "no pin $lane/$clock_pin"
    }
    set value [arrival $pin]
    if {$value eq ""} {
      fail "no clock arrival at $lane/$clock_pin"
    }
    lappend values($clock_pin) $value
    lappend row [format %.1f $value]
  }
  puts $report [format "%-10s %12s %12s" {*}$row]
}

# SUMMARY
foreach clock_pin {clk_core clk_media} {
  set list $values($clock_pin)
  set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  set least [tcl::mathfunc::min {*}$list]
  set most [tcl::mathfunc::max {*}$list]
  puts $report [format "%s: mean %.1f, min %.1f, max %.1f ps over %d lanes" $clock_pin $mean $least $most [llength $list]]
  lappend figures [format "%s mean %.0f min %.0f max %.0f" $clock_pin $mean $least $most]
  if {$most > $limit} {
    lappend problems [format "%s arrival %.1f ps, top's share %.0f" $clock_pin $most $limit]
  }
}
foreach text $problems {
  puts $report "problem: $text"
  puts "clock_share: $text"
}
close $report
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "clock_share: $verdict $corner $source_name, [join $figures {, }] (ps, top's share $limit)"
exit [expr {[llength $problems] ? 1 : 0}]
