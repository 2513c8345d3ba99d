source $level_dir/queries.tcl
set kept_nets [keep_channel_nets hold]

# TRUNK FLAVOR
# Flat timing of the fourth sign-off run read clk_core at the lanes' latest
# registers 598 ps after the port at SS, over the specification's 590 ps, and
# at the lanes' clock pins 442 ps after it, over the plan's 420 ps; the lanes
# were also the latest branch of the tree, and lane 3's rsp_valid reached the
# crossbar 17.8 ps late (runs/repair_signoff_4.rst). The stages that every
# register shares (clk_core's port buffer, the root mux and the trunk's root)
# and each lane's clock entry (its clk_core buffer and clk_media gate, which
# keep equal delays) take the SLVT flavor of their cells. A flavor keeps a
# cell's footprint and pins, so the routing stands as it is, and the
# fast-corner repair below sees the clock as it will be. On that run's
# database with sign-off's parasitics this brought the lanes' pins 29.6 ps
# earlier at SS and the rsp_valid path to -6.1 ps. The lane trunk's repeaters
# and pair buffers keep LVT: the mask-table gates hang on the pair nets, and
# the PLB's registers answer the lanes' shadow reads in one cycle, so with
# those swapped too 39 endpoints missed setup, the worst PLB to lane 7's
# shd_rsp_data by 34.6 ps (route record 14).
proc fast_flavor {inst} {
  set master [[$inst getMaster] getName]
  set fast [regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_SL]
  set cell [[ord::get_db] findMaster $fast]
  if {$cell eq "NULL"} {
    error "hold: no SLVT flavor $fast of [$inst getName]"
  }
  $inst swapMaster $cell
  return "[$inst getName] $master -> $fast"
}
set trunk_cells {}
foreach name {clk_core_port_buffer clk_trunk_buffer} {
  set inst [[flow_block] findInst $name]
  if {$inst eq "NULL"} {
    error "hold: no clock cell $name"
  }
  lappend trunk_cells $inst
}
set root_net [[[lindex $trunk_cells 1] findITerm A] getNet]
set root_mux ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_mux [$iterm getInst]
  }
}
if {$root_mux eq ""} {
  error "hold: no driver of the trunk's root"
}
lappend trunk_cells $root_mux
set entries 0
set gates 0
foreach inst [[flow_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^clk_lane_core_[0-9]+_buffer$} $name]} {
    lappend trunk_cells $inst
    incr entries
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [regexp {^g_lane_clock\[[0-9]+\]\.u_media_clock\.} $name]} {
    lappend trunk_cells $inst
    incr gates
  }
}
if {$entries != $lane_count || $gates != $lane_count} {
  error "hold: $entries lane clk_core buffers and $gates clk_media gates, not $lane_count each"
}
foreach inst $trunk_cells {
  puts "hold: clock cell [fast_flavor $inst]"
}
