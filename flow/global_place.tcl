source flow/common.tcl
flow_load 2_3_scan_swap

# GLOBAL PLACEMENT
# A first, timing-driven placement gives the flops the places by which the
# scan chains are stitched.
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook global_place
global_placement -timing_driven -density $place_density

flow_save 3_1_global_place
