source flow/common.tcl

# HOLD CELLS FROM SIGN-OFF'S PARASITICS
# Sign-off extracts the routed layout with its own via resistances, and its
# fast-corner hold can differ from the flow's by over 20 ps on the lane
# trunk. A level may list delay cells for the endpoints that sign-off found
# short of hold, and buffers for the nets that it found over the slew limit
# (signoff_hold_cells.tcl, written by the level's signoff_hold_list.tcl from
# a sign-off run's fast-corner SPEF). Each hold entry puts its cells in front
# of one endpoint pin, beside it, and each slew entry a buffer right after
# its net's driver; only the new cells are legalized, and the router joins
# the nets they split to the wires that stay. A level without a list passes
# the database through unchanged.
flow_read_views FF
read_db $build/5_2_eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set list_file $level_dir/signoff_hold_cells.tcl
if {![file exists $list_file]} {
  puts "signoff_hold: no list of hold cells, database passed through"
  flow_save 5_3_signoff_hold
  return
}
set signoff_hold_cells {}
set signoff_slew_buffers {}
source $list_file
set block [flow_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental
set added {}
set count 0
foreach entry $signoff_hold_cells {
  lassign $entry pin_name cell cells
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "signoff_hold: no pin $pin_name"
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set step 0} {$step < $cells} {incr step} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name signoff_hold -net_name signoff_hold]
    lappend added [get_full_name $buffer]
    incr count
  }
}
foreach entry $signoff_slew_buffers {
  lassign $entry net_name cell
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    error "signoff_hold: no net $net_name"
  }
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "signoff_hold: net $net_name has [llength $driver] drivers"
  }
  set box [[sta::sta_to_db_pin $driver] getBBox]
  set x [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set buffer [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
    -buffer_name signoff_slew -net_name signoff_slew]
  lappend added [get_full_name $buffer]
  incr count
}
# Only the new cells move: every other cell is locked for the legalizer.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED" && [dict get $before $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "signoff_hold: $count cells for [llength $signoff_hold_cells] endpoints short of hold and [llength $signoff_slew_buffers] nets over the slew limit"
# The incremental global route routes the nets that the new cells changed,
# and the detailed router joins them to the wires that they keep.
global_route -end_incremental
set report $build/reports/signoff_hold_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $max_layer
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -check_only -output_drc $report
  set stream [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  puts "signoff_hold: $violations violations after router call $call"
  if {!$violations} break
  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $max_layer
}

set faults [check_wiring]
if {$faults > 0} {
  error "signoff_hold: $faults wiring faults after the route"
}

# FILL
# As the route stage lays it: each Vt gets fillers of its own flavour.
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
flow_save 5_3_signoff_hold
