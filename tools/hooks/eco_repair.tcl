# Slew and load limits are repaired once more on exact extraction of every
# net, rerouting what changes; rounds that bring violations are undone. Hold
# is left to the fast-corner stage, and setup is repaired only if it fails.
if {[info exists ::route_noise_repair] && !$::route_noise_repair} {
  set_signoff_parts -noise_cures 0
}
repair_routed_timing -skip_hold \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact]
