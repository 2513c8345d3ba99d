# Setup and hold are repaired on extracted parasitics, rerouting what changes.
# Input ports need most of the hold buffers, since their minimum delay is 0.
# A level that sets route_noise_repair to 0 buffers no net for its neighbours'
# switching, which no limit asks for. A level may set route_area_per_period,
# the share of area that one percent of period is worth in the repair.
if {[info exists ::route_noise_repair] && !$::route_noise_repair} {
  set_signoff_parts -noise_cures 0
}
if {[info exists ::route_area_per_period]} {
  set_opt_config -area_per_period $::route_area_per_period
}
set gains [expr {[info exists ::route_all_gains] && $::route_all_gains ? {-all_gains} : {}}]
repair_routed_timing {*}$gains -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
