source flow/common.tcl
flow_load 4_cts {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook route

# GLOBAL ROUTE
# A few short gcell edges are left to the detailed router, which reports
# whatever it cannot clear.
global_route -allow_congestion -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
flow_read_sdc 1
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -allow_congestion -congestion_report_file $build/reports/route_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_layer

# ROUTED REPAIR
# The port budgets are read once more on extracted wires, since the register
# nearest the mean arrival moves with them, and the input ports' hold follows
# that register.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
flow_read_sdc 1
flow_hook route_repair

# FILL
# Each Vt has its own implant, so each gets fillers of its own flavour.
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

flow_save 5_route
