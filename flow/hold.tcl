source flow/common.tcl

# HOLD AT THE FAST CORNER, MODE BY MODE
# The route stage repairs hold with the slow and fast corners loaded together,
# where a generated clock gets the slow corner's latency up to its divider at
# the fast corner too, and in the functional mode alone, with scan_en free.
# Sign-off times each corner alone and the shift mode on its own clock. Here
# the fast corner is loaded alone and each mode that the level names in
# hold_modes is read in turn and repaired on extracted wires. A level that
# names none passes the routed database through unchanged.
set modes [expr {[info exists ::hold_modes] ? $::hold_modes : {}}]
if {![llength $modes]} {
  flow_read_views SS
  read_db $build/5_route.odb
  puts "hold: no modes named, database passed through"
} else {
  flow_read_views FF
  read_db $build/5_route.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# A level may keep nets out of the repair (kept_nets).
set kept_nets {}
flow_level_source hold
foreach mode $modes {
  switch $mode {
    func {
      flow_read_sdc 1
    }
    shift {
      # The shift constraints replace the functional ones in this session.
      set ::clock_tree_built 1
      read_sdc -mode shift constraints/${level}_shift.sdc
      set_propagated_clock [all_clocks]
      source $platform/setRC.tcl
      flow_hook parasitics
      # A level may tighten the shift mode's budgets for this repair.
      flow_level_source hold_shift
    }
    default {
      error "hold: unknown mode $mode"
    }
  }
  extract_parasitics -for_timing {*}$extract_args
  puts [format "hold: %s mode at FF before repair, worst hold slack %.1f ps" $mode [expr {[sta::worst_slack_cmd min] * 1e12}]]
  flow_hook hold_repair
  extract_parasitics -for_timing {*}$extract_args
  puts [format "hold: %s mode at FF after repair, worst hold slack %.1f ps" $mode [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

if {[llength $kept_nets]} {
  unset_dont_touch $kept_nets
}
flow_save 5_1_hold
