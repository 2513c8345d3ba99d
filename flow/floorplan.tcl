source flow/common.tcl

# NETLIST
flow_read_views
read_verilog $build/1_synth.v
link_design $::env(LEVEL_TOP)
flow_read_sdc

# LEVEL FLOORPLAN
flow_level_source floorplan

flow_save 2_1_floorplan
