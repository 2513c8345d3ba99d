source $level_dir/queries.tcl
set block [flow_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height 0.270

# Places a new clock buffer NAME_buffer at x, y (um) on the net from_net and
# returns its output net NAME. A netlist cannot give a cell and a net one name.
proc clock_buffer {name master x y from_net} {
  set block [flow_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $net
  place_cell $inst $x $y
  return $net
}

proc place_cell {inst x y} {
  set core [[flow_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max([flow_dbu $x], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([flow_dbu $y], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ROOT MUX
# clk_core drives the scan mux alone, which synthesis built from plain logic.
# It takes the shared stages' flavor (clock_shared_flavor) and stands under
# the clk_core pin.
set port [$block findBTerm clk_core]
set port_loads [lsort -unique [lmap iterm [[$port getNet] getITerms] { $iterm getInst }]]
if {[llength $port_loads] != 1} {
  error "cts_trunk: clk_core drives [llength $port_loads] cells, not the root mux alone"
}
set root_mux [lindex $port_loads 0]
set mux_master [[$root_mux getMaster] getName]
$root_mux swapMaster [$db findMaster [regsub {_ASAP7_75t_(R|L|SL)$} $mux_master _ASAP7_75t_$clock_shared_flavor]]
set root_x [flow_um [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]]
set root_y [expr {[flow_um [$core yMax]] - 2 * $row_height}]
place_cell $root_mux [expr {$root_x - 0.5}] $root_y
set root_net ""
foreach iterm [$root_mux getITerms] {
  if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
}

# PORT BUFFER
# clk_core gets a buffer of its own between the port and the root mux, as
# every other port has, so the mux's input sees the buffer's drive and not the
# wire from the pin.
# Synthesis built the mux with clk_core on more than one of its inputs, and
# all of them move behind the buffer.
set port_net [$port getNet]
set port_iterms [$port_net getITerms]
set port_buffered [clock_buffer clk_core_port $clock_shared_buffer $root_x [expr {$root_y + $row_height}] $port_net]
foreach iterm $port_iterms {
  $iterm disconnect
  $iterm connect $port_buffered
}

# SINKS OF THE ROOT
# The root feeds the lanes' clk_core pins, the divider gates, the SRAMs and the
# top's own registers. All are taken off it and fed from the branches below.
# The clock gates that synthesis put on load enables count as registers: they
# hang on the register tree, at its leaves beside their registers.
set lane_pins [dict create]
set media_gates [dict create]
set table_gates [dict create]
set host_gates {}
set sram_pins {}
set register_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "smu_lane"} {
    regexp {([0-9]+)$} [$inst getName] -> index
    dict set lane_pins $index $iterm
  } elseif {[string match ICG* $master] && [regexp {g_lane_clock\[([0-9]+)\]\.u_media_clock} $name -> index]} {
    dict set media_gates $index $inst
  } elseif {[string match ICG* $master] && [regexp {g_lane_clock\[([0-9]+)\]\.u_table_clock} $name -> index]} {
    dict set table_gates $index $inst
  } elseif {[string match ICG* $master] && [regexp {^u_host_clock\.} $name]} {
    lappend host_gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat [dict values $lane_pins] [lmap gate [concat [dict values $media_gates] [dict values $table_gates] $host_gates] {
    $gate findITerm CLK }] $sram_pins $register_pins] {
  $iterm disconnect
}
puts [format "cts_trunk: root %s (%s) feeds %d lanes, %d media gates, %d table gates, %d host gates, %d SRAM pins, %d registers" \
  [$root_mux getName] [[$root_mux getMaster] getName] [dict size $lane_pins] [dict size $media_gates] \
  [dict size $table_gates] [llength $host_gates] [llength $sram_pins] [llength $register_pins]]
if {[dict size $lane_pins] != $lane_count || [dict size $media_gates] != $lane_count || [llength $host_gates] != 1} {
  error "cts_trunk: the root's sinks do not match $lane_count lanes and one host gate"
}

set trunk [clock_buffer clk_trunk $clock_shared_buffer $root_x [expr {$root_y - $row_height}] $root_net]

# REGISTER TREE
# The top's own registers hang on one net from the root, which the tree
# builder buffers. The SRAMs join its leaves once it is built.
set registers [clock_buffer clk_registers $clock_trunk_buffer $root_x [expr {$root_y - 2 * $row_height}] $trunk]
foreach iterm $register_pins {
  $iterm connect $registers
}

# HOST GATE
# The clk_host gate stands among the host registers that it clocks, on its
# own branch from the root. It is kept north of the PLB column.
set host_gate [lindex $host_gates 0]
set host_clock [[$host_gate findITerm GCLK] getNet]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [$host_clock getITerms] {
  if {[$iterm isOutputSignal]} continue
  set location [[$iterm getInst] getLocation]
  set sum_x [expr {$sum_x + [flow_um [lindex $location 0]]}]
  set sum_y [expr {$sum_y + [flow_um [lindex $location 1]]}]
  incr count
}
set host_x [expr {$sum_x / $count}]
set host_y [expr {$sum_y / $count}]
lassign [plb_column] column_low column_high
if {$host_x > $column_low - $macro_halo && $host_x < $column_high + $macro_halo} {
  set host_y [expr {max($host_y, [flow_um [$core yMax]] - 4 * $row_height)}]
}
place_cell $host_gate $host_x $host_y
set host_branch [clock_buffer clk_host_branch $clock_trunk_buffer $root_x [expr {$root_y - 3 * $row_height}] $trunk]
[$host_gate findITerm CLK] connect $host_branch
puts [format "cts_trunk: host gate at %.1f, %.1f um for %d registers" $host_x $host_y $count]

# LANE TRUNK
# An H-tree from the root to the clock entries of the eight lanes. Lanes 0 to
# 3 and 4 to 7 form two mirrored halves, each split into pairs, so every
# entry lies behind the same buffers and the same length of wire. The tree's
# nodes stand just above the lanes, and the arm from the root to each half is
# repeated at most every trunk_span um.
set lane_top 0.0
foreach lane [insts_of_master smu_lane] {
  set lane_top [expr {max($lane_top, [flow_um [[$lane getBBox] yMax]])}]
}
set entry_y [expr {$lane_top + $macro_halo}]
set lanes [lsort -integer [dict keys $lane_pins]]

# TRUNK ROW
# The trunk's M6 wire runs at the height of its buffers' pins. Each mask-table
# bank has M6 straps of its own, 2.7 um below the core's, so a wire on the
# first row above the lanes meets one at every bank that it crosses and has to
# leave M6 there. The buffers go to the first row whose M6 is free of supply
# straps along the whole trunk.
set trunk_low [flow_dbu [expr {[pin_x [dict get $lane_pins [lindex $lanes 0]]] - 1.0}]]
set trunk_high [flow_dbu [expr {[pin_x [dict get $lane_pins [lindex $lanes end]]] + 1.0}]]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box xMax] < $trunk_low || [$box xMin] > $trunk_high} continue
      lappend straps [list [flow_um [$box yMin]] [flow_um [$box yMax]]]
    }
  }
}
set trunk_clearance 0.15            ;# um from a buffer's row to a strap
set core_low [flow_um [$core yMin]]
set entry_row [expr {$core_low + ceil(($entry_y - $core_low) / $row_height - 1e-6) * $row_height}]
set node_y ""
for {set step 2} {$step < 40} {incr step} {
  set y [expr {$entry_row + $step * $row_height}]
  set free 1
  foreach strap $straps {
    lassign $strap low high
    if {$y + $row_height + $trunk_clearance > $low && $y - $trunk_clearance < $high} {
      set free 0
      break
    }
  }
  if {$free} {
    set node_y $y
    break
  }
}
if {$node_y eq ""} {
  error "cts_trunk: no row above the lanes has M6 free of straps along the trunk"
}
puts [format "cts_trunk: trunk row at %.3f um, %d rows above the lane entries" $node_y $step]
set halves [list [lrange $lanes 0 [expr {$lane_count / 2 - 1}]] [lrange $lanes [expr {$lane_count / 2}] end]]

proc entry_x {index} {
  return [pin_x [dict get $::lane_pins $index]]
}

set leaf_nets [dict create]
set side 0
foreach half $halves {
  set half_x [expr {([entry_x [lindex $half 0]] + [entry_x [lindex $half end]]) / 2}]
  set length [expr {abs($half_x - $root_x) + ($root_y - $node_y)}]
  set steps [expr {int(ceil($length / $trunk_span))}]
  set net $trunk
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {$step * $length / $steps}]
    set run [expr {abs($half_x - $root_x)}]
    if {$along <= $run} {
      set x [expr {$root_x + ($half_x > $root_x ? $along : -$along)}]
      set y $root_y
    } else {
      set x $half_x
      set y [expr {$root_y - ($along - $run)}]
    }
    set net [clock_buffer clk_trunk_${side}_$step $lane_trunk_buffer $x $y $net]
  }
  foreach pair [list [lrange $half 0 1] [lrange $half 2 3]] {
    set pair_x [expr {([entry_x [lindex $pair 0]] + [entry_x [lindex $pair 1]]) / 2}]
    set pair_net [clock_buffer clk_pair_[join $pair _] $lane_trunk_buffer $pair_x $node_y $net]
    foreach index $pair {
      dict set leaf_nets $index $pair_net
    }
  }
  incr side
}

# LANE CLOCK ENTRIES
# Each lane's clk_media gate stands at the lane's clock pins, and its core
# pin is fed through a buffer whose delay equals the gate's, so that core and
# media latency match at every lane. The mask-table bank's clk_host gate
# stands at the bank's write clock pin and hangs on the same leaf.
set core_buffers [dict create]
foreach index $lanes {
  set leaf [dict get $leaf_nets $index]
  set gate [dict get $media_gates $index]
  set gate_master [[$gate getMaster] getName]
  $gate swapMaster [$db findMaster [regsub {_ASAP7_75t_(R|L|SL)$} $gate_master _ASAP7_75t_$lane_entry_flavor]]
  [$gate findITerm CLK] connect $leaf
  place_cell $gate [expr {[entry_x $index] - 1.0}] $entry_y
  set lane_pin [dict get $lane_pins $index]
  set buffer_net [clock_buffer clk_lane_core_$index [lindex $core_buffer_choices 0] [expr {[entry_x $index] + 0.5}] $entry_y $leaf]
  $lane_pin connect $buffer_net
  dict set core_buffers $index [$block findInst clk_lane_core_${index}_buffer]
  if {[dict exists $table_gates $index]} {
    set table_gate [dict get $table_gates $index]
    set bank_pin ""
    foreach iterm [[[$table_gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { set bank_pin $iterm }
    }
    [$table_gate findITerm CLK] connect $leaf
    place_cell $table_gate [pin_x $bank_pin] [pin_y $bank_pin]
  }
}

# EQUAL DELAY
# The core buffer is chosen by the arrival it gives at the lane's clk_core pin
# against the gate's at clk_media, on lane 0 with estimated wires.
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set best ""
foreach master $core_buffer_choices {
  foreach buffer [dict values $core_buffers] {
    $buffer swapMaster [$db findMaster $master]
  }
  set core_arrival [sta::pin_property [get_pins u_lane0/clk_core] arrival_max_rise]
  set media_arrival [sta::pin_property [get_pins u_lane0/clk_media] arrival_max_rise]
  set gap [expr {abs($core_arrival - $media_arrival)}]
  puts [format "cts_trunk: %s at the core pin %.1f ps, gate at the media pin %.1f ps" $master $core_arrival $media_arrival]
  if {$best eq "" || $gap < $best_gap} {
    set best $master
    set best_gap $gap
  }
}
foreach buffer [dict values $core_buffers] {
  $buffer swapMaster [$db findMaster $best]
}
foreach index $lanes {
  puts [format "cts_trunk: lane %d clk_core %.1f ps, clk_media %.1f ps" $index \
    [sta::pin_property [get_pins u_lane$index/clk_core] arrival_max_rise] \
    [sta::pin_property [get_pins u_lane$index/clk_media] arrival_max_rise]]
}
unset_propagated_clock [all_clocks]

set clock_tree_nets [list [$registers getName] [$host_clock getName]]
global_connect
