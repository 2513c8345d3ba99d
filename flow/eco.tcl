source flow/common.tcl
# The typical corner is loaded for a level's own ECO, which may judge the
# clock-pin slew there, as the specification does.
flow_load 5_1_hold {SS FF TT}
set_routing_layers -signal $signal_layers -clock $clock_layers

# VIOLATIONS
proc violation_nets {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set names {}
  set count 0
  foreach line [split $text "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  return [list $count $names]
}

# The router goes on from its own wires when it is called again. A route
# that has violations gets further calls, at most the number given, while
# the count falls. Returns the count left.
proc route_on {report calls} {
  detailed_route -check_only -output_drc $report
  set count [lindex [violation_nets $report] 0]
  for {set call 1} {$call <= $calls && $count > 0} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $::max_layer
    detailed_route -check_only -output_drc $report
    set last $count
    set count [lindex [violation_nets $report] 0]
    puts "eco: further detailed route call $call, $last -> $count violations"
    if {$count >= $last} break
  }
  return $count
}

# LEVEL ECO
# A level's own edits of the routed design come first, so that the routing
# ECO below clears what they leave.
flow_level_source eco

# ROUTING ECO
# The route stage can end with a few violations that its repair rounds left
# (route run 17 of the top: 45, all in the PLB column). The router gets
# further calls on its own wires while the count falls. No net loses its
# wires here: in the top's bank channels, 38 nets taken off and routed again
# turned 24 violations into 1,457 (top route record 12). A clean route
# passes through unchanged.
set before $build/reports/eco_before.rpt
set after $build/reports/eco_drc.rpt
file delete -force $before $after
detailed_route -check_only -output_drc $before
if {![file exists $before]} {
  error "eco: the router wrote no violation report"
}
lassign [violation_nets $before] count names
puts "eco: $count violations on [llength $names] signal nets before the ECO"
file copy $before $after
if {$count > 0} {
  set count [route_on $after 3]
  puts "eco: $count violations after the ECO"
}

flow_save 5_2_eco
