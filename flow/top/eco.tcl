# ECO OF THE ROUTED TOP
# Edits on the routed database, after the fast-corner hold repair and before
# the routing ECO of flow/eco.tcl:
# - clk_scan gets a port buffer, as clk_core has, since every port that
#   switches is to drive a buffer (the shift clock switches in shift mode);
# - the clock leaves whose register clock pins read over the aim at the
#   typical corner are driven by a larger clock buffer;
# - slew and load limits are repaired on exact extraction of every net,
#   with the west bank channel kept, then once more on the channel's nets
#   that are still over the slew limit;
# - the drivers of nets still over the slew limit take the SLVT flavor.
# The first two change no tree but at the cells named, so the routing stays
# as judged. See the plan, Clock insertion delay.
source $level_dir/queries.tcl

# Slew aimed at on register clock pins at TT, 5% under the specification's
# 60 ps, since the flow's extraction and sign-off's differ by about 1 ps
# there: at the pin that sign-off read at 60.5 ps in release run 1, the
# flow's exact extraction of route run 37 reads 61.3 ps.
set clock_pin_slew_aim 57.0
set clock_pin_slew_limit 60.0
# Leaf drivers, smallest first; the largest is the root's. A clock gate that
# drives its registers in place of a leaf buffer steps through the gate
# sizes of its own Vt.
set clock_leaf_sizes [concat $clock_buffers [list $clock_root_buffer]]
proc clock_gate_sizes {master} {
  if {![regexp {^ICG.*_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    return {}
  }
  return [lmap size {x2 x3 x4 x5 x6p67DC x8DC} { string cat ICG $size _ASAP7_75t_ $vt }]
}

proc eco_register_clock_slews {corner aim} {
  # Register clock pins over aim (ps) at the corner, without the clock
  # gates' own clock pins, as {pin slew} pairs. The report lists every pin
  # over a limit, and the clock path's limit is set to the aim for this.
  set file $::build/reports/eco_clock_slew_$corner.rpt
  # The limit is lifted again at once, so that no repair sees it.
  set_max_transition $aim -clock_path [all_clocks]
  report_check_types -max_slew -violators -corner $corner > $file
  set_max_transition 1e6 -clock_path [all_clocks]
  set stream [open $file]
  set text [read $stream]
  close $stream
  set limit [format %.2f $aim]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)" $line]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> name line_limit slew slack]} {
      error "eco: unread line in $file: $line"
    }
    if {$line_limit ne $limit} continue
    set pin [get_pins $name]
    if {![get_property $pin is_register_clock]} continue
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    lappend pins [list $name $slew]
  }
  return $pins
}

proc eco_pin_driver {name} {
  set net [get_nets -of_objects [get_pins $name]]
  return [get_property [get_pins -of_objects $net -filter "direction==output"] instance]
}

flow_hook eco_extract
flow_read_sdc 1
set block [flow_block]
set db [ord::get_db]
# The fillers give way to the edits and come back at the end.
remove_fillers
global_route -start_incremental

# CLOCK LEAVES
# Each leaf driver over the aim takes the next clock buffer up, until its
# pins meet the aim or it is the largest. The wires stay as extracted, so the
# timer judges each size at once.
set touched {}
set leaf_masters [dict create]
for {set pass 1} {$pass <= [llength $clock_leaf_sizes]} {incr pass} {
  set over [eco_register_clock_slews TT $clock_pin_slew_aim]
  set drivers {}
  foreach entry $over {
    set driver [get_full_name [eco_pin_driver [lindex $entry 0]]]
    if {$driver ni $drivers} {
      lappend drivers $driver
    }
  }
  puts "eco: pass $pass, [llength $over] register clock pins over $clock_pin_slew_aim ps at TT on [llength $drivers] drivers"
  set sized 0
  foreach driver $drivers {
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    set sizes [expr {[string match ICG* $master] ? [clock_gate_sizes $master] : $clock_leaf_sizes}]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      puts "eco: $driver ($master) is not sized up"
      continue
    }
    if {![dict exists $leaf_masters $driver]} {
      dict set leaf_masters $driver $master
    }
    set bigger [lindex $sizes [expr {$index + 1}]]
    replace_cell $driver $bigger
    puts "eco: $driver $master -> $bigger"
    if {$driver ni $touched} {
      lappend touched $driver
    }
    incr sized
  }
  if {!$sized} break
}

# CLK_SCAN PORT BUFFER
# The buffer stands beside the pin and drives the root mux, which keeps its
# other input behind clk_core's own port buffer.
set scan_port [$block findBTerm clk_scan]
set scan_net [$scan_port getNet]
set buffered 0
foreach iterm [$scan_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set buffered 1
  }
}
if {!$buffered} {
  set loads [$scan_net getITerms]
  set cell [$db findMaster $clock_root_buffer]
  set inst [odb::dbInst_create $block $cell clk_scan_port_buffer]
  set net [odb::dbNet_create $block clk_scan_port]
  $net setSigType CLOCK
  if {[$scan_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$scan_net getWire]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $scan_net
  [$inst findITerm Y] connect $net
  set box [$scan_port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$cell getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$cell getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend touched clk_scan_port_buffer
  puts "eco: clk_scan port buffer $clock_root_buffer at [flow_um $x] [flow_um $y] um"
} else {
  puts "eco: clk_scan has a port buffer"
}

# PLACE THE WIDER LEAVES
# A wider leaf stays where it is if the sites it now covers are free, or
# slides along its row to the nearest free stretch within 10 um. No
# other cell moves, so only the leaves' own nets are routed again: in
# release run 10 the legalizer moved 13 neighbours as well, and the 55 nets
# routed again left 63 violations in the bank channels, 26 of them still
# there after three further router calls. A leaf that finds no room goes
# back to its old size.
set leaf_reach 10000
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set leaves {}
foreach name $touched {
  if {$name ne "clk_scan_port_buffer"} {
    lappend leaves [$block findInst $name]
  }
}
set homes {}
foreach leaf $leaves {
  set home [$leaf getBBox]
  lappend homes [list [$leaf getName] [$home yMin] [$home yMax] \
    [expr {[$home xMin] - $leaf_reach}] [expr {[$home xMax] + $leaf_reach}]]
}
set busy [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  foreach home $homes {
    lassign $home leaf_name low high left right
    if {[$box yMax] <= $low || [$box yMin] >= $high} continue
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    if {$name ne $leaf_name} {
      dict lappend busy $leaf_name [list [$box xMin] [$box xMax]]
    }
  }
}
foreach leaf $leaves {
  set name [$leaf getName]
  lassign [$leaf getLocation] x0 y0
  set width [[$leaf getMaster] getWidth]
  set intervals [expr {[dict exists $busy $name] ? [dict get $busy $name] : {}}]
  # Rows stop at the macros' halos, so a place must lie inside one row.
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y0} {
      lappend segments [list [$box xMin] [$box xMax]]
    }
  }
  set placed 0
  for {set step 0} {$step * $site_width <= $leaf_reach && !$placed} {incr step} {
    foreach x [list [expr {$x0 - $step * $site_width}] [expr {$x0 + $step * $site_width}]] {
      set inside 0
      foreach segment $segments {
        if {$x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1]} {
          set inside 1
        }
      }
      if {!$inside} continue
      set free 1
      foreach interval $intervals {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        $leaf setLocation $x $y0
        set placed 1
        foreach home $homes {
          if {[lindex $home 1] == $y0} {
            dict lappend busy [lindex $home 0] [list $x [expr {$x + $width}]]
          }
        }
        puts "eco: $name at [flow_um $x] [flow_um $y0] um, [expr {($x - $x0) / $site_width}] sites from its place"
        break
      }
    }
  }
  if {!$placed} {
    set master [$leaf getMaster]
    set old [dict get $leaf_masters $name]
    replace_cell $name $old
    set touched [lsearch -all -inline -not -exact $touched $name]
    puts "eco: $name finds no room for [$master getName] and stays $old"
  }
}

# A new port buffer is legalized with its neighbours, which then lose their
# wires too.
set moved $touched
if {"clk_scan_port_buffer" in $touched} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation] && $name ni $moved} {
      lappend moved $name
    }
  }
}
check_placement -verbose
set destroyed 0
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
puts "eco: [llength $touched] cells changed, [expr {[llength $moved] - [llength $touched]}] moved, $destroyed nets to route again"
global_route -end_incremental
if {[llength $touched]} {
  detailed_route -output_drc $build/reports/eco_clock_drc.rpt -bottom_routing_layer M2 -top_routing_layer $max_layer
  route_on $build/reports/eco_clock_drc.rpt 3
}

flow_hook eco_extract
flow_read_sdc 1
set over [eco_register_clock_slews TT $clock_pin_slew_limit]
puts "eco: after the clock edits, [llength $over] register clock pins over $clock_pin_slew_limit ps at TT"
foreach entry [lrange $over 0 9] {
  puts "eco:   [lindex $entry 0] [lindex $entry 1] ps"
}

# LIMITS
# The kept channels stay out of this repair too.
set kept_nets [keep_channel_nets eco]
flow_hook eco_repair
if {[llength $kept_nets]} {
  unset_dont_touch $kept_nets
}

# Pins over the slew limit at SS, as the timer reports them.
proc slew_violators {corner} {
  set file $::build/reports/eco_flavor_$corner.rpt
  report_check_types -max_slew -violators -corner $corner > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco: unread slew report line: $line"
    }
  }
  return $pins
}

# CHANNEL NETS OVER THE LIMIT
# On the build of top route record 15 every pin that the limit repair left
# over the slew limit lay on one of 76 nets of the kept channel. Those nets
# alone are freed and the limit repair runs once more, with the rest of the
# channel kept; a round whose reroutes break the route is undone. There this
# took the pins over a slew or load limit at SS from 116 to 1, with no
# routing violation left.
flow_hook eco_extract
flow_read_sdc 1
set over_nets {}
foreach name [slew_violators SS] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [get_full_name $net] ni $over_nets} {
    lappend over_nets [get_full_name $net]
  }
}
set kept_nets [keep_channel_nets eco]
if {[llength $kept_nets] && [llength $over_nets]} {
  unset_dont_touch [get_nets $over_nets]
  puts "eco: [llength $over_nets] nets over the slew limit at SS freed from the kept channel"
  flow_hook eco_repair
}
if {[llength $kept_nets]} {
  unset_dont_touch $kept_nets
}

# SLEW BY FLAVOR
# The limit repair leaves pins over the slew limit on nets whose rounds it
# undid or whose nets it kept, 118 of them at SS in the fourth sign-off run
# (runs/repair_signoff_4.rst). Each driver of such a net that is not SLVT
# takes the SLVT flavor of its cell. A flavor keeps the footprint and the
# pins, so no wire changes, in the kept channel either; on that run's ECO
# database this took the pins over the limit at SS from 140 to 82 (top route
# record 14). Clock cells keep theirs.
flow_hook eco_extract
flow_read_sdc 1
set over [slew_violators SS]
set flavored 0
set drivers {}
foreach name $over {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $inst in $drivers} continue
    # Clock cells keep their flavor, so that the tree stays as balanced.
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    lappend drivers $inst
  }
}
foreach inst $drivers {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L)$} $master]} continue
  set cell [$db findMaster [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]]
  if {$cell eq "NULL"} continue
  $inst swapMaster $cell
  incr flavored
}
puts "eco: [llength $over] pins over the slew limit at SS, $flavored of their [llength $drivers] drivers take SLVT"

# FILL
# As the route stage lays it: each Vt gets fillers of its own flavour.
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

flow_hook eco_extract
flow_read_sdc 1
foreach corner {SS TT FF} {
  set file $build/reports/eco_slew_$corner.rpt
  report_check_types -max_slew -max_capacitance -violators -corner $corner > $file
  set stream [open $file]
  set count [regexp -all -line {\(VIOLATED\)$} [read $stream]]
  close $stream
  puts "eco: $count pins over a slew or load limit at $corner"
}
puts [format "eco: worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
