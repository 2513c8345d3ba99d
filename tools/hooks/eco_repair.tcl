# Slew and load limits are repaired once more on exact extraction of every
# net, rerouting what changes; rounds that bring violations are undone. Hold
# is left to the fast-corner stage, and setup is repaired only where it
# misses, or falls short of the slack in hand that a level asks for
# (eco_setup_margin, ps).
if {[info exists ::route_noise_repair] && !$::route_noise_repair} {
  set_signoff_parts -noise_cures 0
}
set margin [expr {[info exists ::eco_setup_margin] ? [list -setup_margin $::eco_setup_margin] : {}}]
repair_routed_timing -skip_hold {*}$margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact]
