source flow/common.tcl
flow_load 3_3_place {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
flow_hook cts
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
flow_level_source cts

# TIMING AGAINST THE TREE
estimate_parasitics -placement
flow_read_sdc 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

flow_save 4_cts
