source flow/common.tcl
set stage $::env(REPORT_STAGE)
set reports $build/reports

# STAGE
# Before the tree clocks are ideal and only the slow corner is read. From the
# tree on, setup is read at SS and hold at SS and FF, with propagated clocks.
switch $stage {
  place {
    flow_load 3_3_place
    set corners SS
  }
  cts {
    flow_load 4_cts {SS FF}
    set_wire_rc -clock -layer $clock_wire_layer
    set corners {SS FF}
  }
  route {
    flow_load 5_route {SS FF}
    set corners {SS FF}
  }
  default {
    error "report: no stage $stage"
  }
}
set block [flow_block]

# PARASITICS
# Routed wires are extracted, with the kit's rules. Before that the wires are
# estimated from the placement.
proc parasitics {} {
  if {$::stage eq "route"} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
}
parasitics
if {$stage ne "place"} {
  flow_read_sdc 1
  if {$stage eq "cts"} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  parasitics
}

# A session with one corner names it "default".
proc at {corner} {
  if {[llength $::corners] == 1} {
    return {}
  }
  return [list -corner $corner]
}

# TIMING
# Derates, uncertainty, scan flops and clock gates are in place.
set setup_corner [lindex $corners 0]
report_checks -path_delay max {*}[at $setup_corner] -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_timing.rpt.tmp
report_checks -path_delay max {*}[at $setup_corner] -group_path_count 200 -format end -digits 1 \
  > $reports/${stage}_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
set stream [open $reports/${stage}_hold.rpt w]
close $stream
foreach corner $corners {
  report_checks -path_delay min {*}[at $corner] -group_path_count 5 -format full_clock_expanded -digits 1 \
    >> $reports/${stage}_hold.rpt
}

set metrics [dict create]
foreach path [find_timing_paths -path_delay max {*}[at $setup_corner] -group_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  if {$clock ne ""} {
    set key wns_[get_name $clock]
    if {![dict exists $metrics $key]} {
      dict set metrics $key [format %.1f [get_property $path slack]]
    }
  }
}
dict set metrics wns [format %.1f [worst_slack -max {*}[at $setup_corner]]]
dict set metrics tns [format %.1f [total_negative_slack -max {*}[at $setup_corner]]]
foreach corner $corners {
  dict set metrics hold_wns_$corner [format %.1f [worst_slack -min {*}[at $corner]]]
  dict set metrics hold_tns_$corner [format %.1f [total_negative_slack -min {*}[at $corner]]]
}

# CLOCKS
# Mean arrival at the registers of each clock, as the port budgets count it,
# and the gap between the core and media means.
if {$stage ne "place"} {
  set stream [open $reports/${stage}_clocks.rpt w]
  close $stream
  foreach corner $corners {
    report_clock_latency -corner $corner -digits 1 >> $reports/${stage}_clocks.rpt
    report_clock_skew -setup -corner $corner -digits 1 >> $reports/${stage}_clocks.rpt
    report_clock_skew -hold -corner $corner -digits 1 >> $reports/${stage}_clocks.rpt
    set means {}
    foreach clock {clk_core clk_media} {
      set mean [mean_clock_arrival $clock $corner]
      dict set metrics latency_${clock}_$corner [format %.1f $mean]
      lappend means $mean
    }
    dict set metrics latency_gap_$corner [format %.1f [expr {abs([lindex $means 0] - [lindex $means 1])}]]
  }
}

# ROUTING
if {$stage eq "route"} {
  detailed_route -check_only -output_drc $reports/route_check.rpt
  set violations 0
  if {[file exists $reports/route_check.rpt]} {
    set stream [open $reports/route_check.rpt]
    foreach line [split [read $stream] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $stream
  }
  dict set metrics drc_violations $violations
  set length 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + [flow_um [$wire getLength]]}]
    }
  }
  dict set metrics wire_length_um [format %.0f $length]
}

# AREA AND CELLS
set core [$block getCoreArea]
set core_area [expr {[flow_um [$core dx]] * [flow_um [$core dy]]}]
set cell_area 0.0
set counts [dict create cells 0 flops 0 scan_flops 0 taps 0 buffers 0 clock_buffers 0 R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[$master isSequential]} { dict incr counts flops }
  if {[string match SDFH* $name]} { dict incr counts scan_flops }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
  if {[string match clkbuf* [$inst getName]]} { dict incr counts clock_buffers }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr counts $vt }
}
set die [$block getDieArea]
dict set metrics die_um [format "%.3f x %.3f" [flow_um [$die dx]] [flow_um [$die dy]]]
dict set metrics core_area_um2 [format %.1f $core_area]
dict set metrics cell_area_um2 [format %.1f $cell_area]
dict set metrics utilization_pct [format %.1f [expr {100 * $cell_area / $core_area}]]
dict for {key value} $counts {
  dict set metrics $key $value
}
set slvt_share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]
dict set metrics slvt_pct [format %.1f $slvt_share]

set stream [open $reports/${stage}_metrics.rpt w]
dict for {key value} $metrics {
  puts $stream [format "%-22s %s" $key $value]
  puts [format "$stage: %-22s %s" $key $value]
}
close $stream
file rename -force $reports/${stage}_timing.rpt.tmp $reports/${stage}_timing.rpt

# SLVT may take at most a quarter of the cells.
if {$slvt_share > 25.0} {
  error "$stage: SLVT share [format %.1f $slvt_share]% is over 25%"
}
