# HOST OUTPUTS' SHIFT HOLD
# In shift mode clk_scan clocks every register. Port budgets count from the
# mean clock arrival at the registers, and in flat timing five sixths of
# them are the lanes', one lane tree behind the lanes' clock pins, while this
# level's own timing counts from its own registers alone. The host egress
# registers lie on the host branch, whose delay buffers shrink at the fast
# corner more than the wires of the register tree and the lane trunk do. On
# the build of top route record 15, repaired against this level's budget
# alone, the host outputs met hold at the top and missed it by up to 7.9 ps
# in flat timing. For this repair their hold budget counts from the lanes'
# mean register arrival at the fast corner (the lanes' clock pins plus the
# fast view's latest clock tree path), which lies at or after the flat mean.
source $level_dir/queries.tcl
extract_parasitics -for_timing {*}$extract_args

proc lane_fast_latency {} {
  set lib [flow_block_view [lindex [lindex [flow_blocks] 0] 2] FF]
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk_core")} $text]
  set start [string first max_clock_tree_path $text $start]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)} $text -> first]} {
    error "hold: no max_clock_tree_path of clk_core in $lib"
  }
  return $first
}

# Late arrivals, as for the register that a budget counts from.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sta::pin_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set top_clock_pins {}
foreach inst [[flow_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend top_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set lane_clock_pins [lmap lane [insts_of_master smu_lane] { get_pins [$lane getName]/clk_core }]
if {![llength $top_clock_pins] || [llength $lane_clock_pins] != $lane_count} {
  error "hold: [llength $top_clock_pins] register clock pins and [llength $lane_clock_pins] lanes"
}
set top_mean [mean_arrival $top_clock_pins]
set lane_mean [expr {[mean_arrival $lane_clock_pins] + [lane_fast_latency]}]
set flat_output_hold_offset [expr {max(0.0, $lane_mean - $top_mean)}]
set outside [at_mean_arrival clk_scan]
set_output_delay {*}$outside -min [expr {-$flat_output_hold_offset}] [get_ports $host_output_ports]
puts [format "hold: clk_scan at FF, the top's registers %.1f ps on the mean, the lanes' %.1f ps; host outputs' hold counted %.1f ps later" \
  $top_mean $lane_mean $flat_output_hold_offset]
