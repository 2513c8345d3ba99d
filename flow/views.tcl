source flow/common.tcl

# One corner a session, since a session with several gives every view the
# clock-to-output of the slowest. The SDC is a copy without set_driving_cell,
# because the port's driver would be counted into every arc of the view.
set corner $::env(VIEW_CORNER)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
flow_load 6_final $corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
flow_read_sdc 1

# The test ports are left free, so that the view has the chains' arcs
# (scan_in setup, clk_core to scan_out) by which the level above times them.
unset_case_analysis [get_ports [list $scan_enable_port $scan_mode_port]]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# The kit's extraction rules have a single corner, so one SPEF serves every view.
if {$corner eq "SS"} {
  write_spef $view_dir/$level.spef
}
