source flow/common.tcl
flow_load 3_3_place {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK TREE
# A level may build its own trunk first (cts_trunk) and name in
# clock_tree_nets the nets below it that the tree builder is to buffer.
set_wire_rc -clock -layer $clock_wire_layer
flow_hook cts
flow_level_source cts_trunk
set tree_nets [expr {[info exists clock_tree_nets] ? [list -clk_nets $clock_tree_nets] : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$tree_nets
flow_level_source cts

# TIMING AGAINST THE TREE
estimate_parasitics -placement
flow_read_sdc 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
# A level's trunk script may move cells on the nets of held ports (at the
# top, the root clock mux), so those nets are repaired again.
if {[info exists repair_held_ports] && [llength $repair_held_ports]} {
  flow_repair_design
  detailed_placement
}
flow_repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

flow_save 4_cts
