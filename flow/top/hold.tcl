source $level_dir/queries.tcl
set kept_nets [keep_channel_nets hold]

# TRUNK FLAVOR
# Flat timing of the fourth sign-off run read clk_core at the lanes' latest
# registers 598 ps after the port at SS, over the specification's 590 ps, and
# at the lanes' clock pins 442 ps after it, over the plan's 420 ps; the lanes
# were also the latest branch of the tree, so their outputs reached the top's
# registers late (runs/repair_signoff_4.rst). The stages that every register
# shares (clk_core's port buffer, the root mux and the trunk's root) and the
# lane trunk's repeaters and pair buffers take the SLVT flavor of their cells.
# A flavor keeps a cell's footprint and pins, so the routing stands as it is,
# and the fast-corner repair below sees the clock as it will be. The lanes'
# entry buffers and clk_media gates keep theirs, so that clk_core and
# clk_media still reach each lane together.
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
set repeaters 0
set pairs 0
foreach inst [[flow_block] getInsts] {
  if {[regexp {^clk_trunk_[0-9]+_[0-9]+_buffer$} [$inst getName]]} {
    lappend trunk_cells $inst
    incr repeaters
  } elseif {[regexp {^clk_pair_[0-9_]+_buffer$} [$inst getName]]} {
    lappend trunk_cells $inst
    incr pairs
  }
}
if {$repeaters < 2 || $pairs != $lane_count / 2} {
  error "hold: the lane trunk has $repeaters repeaters and $pairs pair buffers"
}
foreach inst $trunk_cells {
  puts "hold: clock cell [fast_flavor $inst]"
}
