source flow/common.tcl
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

flow_read_views
read_db $build/3_2_scan_stitch.odb
set block [flow_block]
set mode $::env(CHECK_MODE)
set sdc constraints/${level}_$mode.sdc

# UNMATCHED CONSTRAINTS
# Every query of the SDC must find something, so the queries are wrapped
# while it is read, and no warning of the timer may come up.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::flow_strict_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::flow_strict_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
with_output_to_variable messages {
  read_sdc $sdc
}
foreach command $queries {
  rename ::$command {}
  rename ::flow_strict_$command ::$command
}
foreach query $unmatched {
  fail "$sdc: constraint matches nothing: $query"
}
foreach line [split $messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    fail "$sdc: $line"
  }
}
source $platform/setRC.tcl

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $report] ne ""} {
  fail "$sdc: check_setup:\n$report"
}

# Only the asynchronous inputs may lack an input delay.
with_output_to_variable report {check_setup -verbose -no_input_delay}
set missing {}
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $async_inputs} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "$sdc: inputs without an input delay: $missing"
}

# SUPPLY PINS AND MACROS
# The layout is checked once, with the functional SDC.
if {$mode eq "func"} {
  global_connect
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    fail "[llength $open] supply pins unconnected, first: [lrange $open 0 9]"
  }

  # The cells are only globally placed, so a scratch legalization puts them on
  # the rails before the grid is traced. Nothing of it is saved.
  detailed_placement
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net: $message"
    }
  }

  # MACROS
  # A macro is fixed, inside the core, on the manufacturing grid, in R0 or MY,
  # and overlaps no other macro.
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} {
      fail "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "flow_checks: [llength $macros] macros checked"
}

# REPORT
set report [open $build/reports/flow_checks_$mode.rpt.tmp w]
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  close $report
  error "flow_checks: [llength $failures] checks failed"
}
puts $report "PASS $mode: constraints and endpoints[expr {$mode eq "func" ? ", supply pins and [llength $macros] macros" : ""}]"
close $report
file rename -force $build/reports/flow_checks_$mode.rpt.tmp $build/reports/flow_checks_$mode.rpt
puts "flow_checks: $mode passed"
