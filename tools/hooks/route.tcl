# Nets that a level names in route_first_nets (patterns) are routed first and
# kept to the layers in route_first_layers, so that signal nets give way to
# them where the routing is crowded. Each may be at most route_first_slack
# (a share) longer than a comb along its driver's row: the span of its pins
# in x plus each load's distance in y from the driver.
if {[info exists ::route_first_nets]} {
  set first_count 0
  set first_nets {}
  foreach db_net [[ord::get_db_block] getNets] {
    foreach pattern $::route_first_nets {
      if {[string match $pattern [$db_net getName]]} { lappend first_nets $db_net ; break }
    }
  }
  foreach db_net $first_nets {
    set driver ""
    set loads {}
    foreach iterm [$db_net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "route hook: no location for a pin of [$db_net getName]" }
      if {[$iterm isOutputSignal]} { set driver [list $x $y] } else { lappend loads [list $x $y] }
    }
    if {$driver eq "" || ![llength $loads]} { error "route hook: [$db_net getName] has no driver or no load" }
    set xs [concat [lindex $driver 0] [lmap load $loads { lindex $load 0 }]]
    set comb [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    foreach load $loads {
      set comb [expr {$comb + abs([lindex $load 1] - [lindex $driver 1])}]
    }
    set limit [expr {(1.0 + $::route_first_slack) * $comb / 1000.0 + 2.0}]
    set_net_routing -layers $::route_first_layers -max_length $limit [$db_net getName]
    puts [format "route hook: %s first, on %s, at most %.1f um" [$db_net getName] $::route_first_layers $limit]
    incr first_count
  }
  if {!$first_count} { error "route hook: no net matches $::route_first_nets" }
}
