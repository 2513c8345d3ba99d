# Hold is repaired on extracted parasitics at the fast corner, rerouting what
# changes. Slew and load limits were repaired at the slow corner in the route
# stage and are left alone here, as is setup, which has ample slack at this
# corner.
repair_routed_timing -skip_design -hold_margin $::fast_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
