set block [flow_block]

# SRAM CLOCKS
# Each SRAM clock pin that the trunk took off the root joins the leaf of the
# register tree nearest to it, so the macros are clocked with the registers
# that feed and read them.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      set is_leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        } else {
          set is_leaf 1
        }
      }
      if {$is_leaf} { lappend leaves $net }
    }
    set nets $further
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set leaves {}
foreach net [tree_leaves [$block findNet clk_registers]] {
  set driver [net_driver $net]
  if {$driver ne ""} { lappend leaves [list $net {*}[$driver getLocation]] }
}
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "cts: [llength $sram_pins] SRAM clock pins on [llength $leaves] register leaves"

# BRANCH BALANCE
# The lanes' registers lie one lane latency behind their clk_core pins, which
# the lane's slow view gives as its clock tree path. The register tree, the
# host branch and the lane trunk are brought to the latest of the three
# means by delay buffers at the head of each earlier branch.
proc lane_latency {} {
  set lib [lindex [lindex [flow_blocks] 0] 2]
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk_core")} $text]
  set start [string first max_clock_tree_path $text $start]
  regexp -start $start {values\("([0-9.]+)} $text -> first
  return $first
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sta::pin_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_pins {net} {
  set pins {}
  foreach leaf [tree_leaves $net] {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc delay_branch {head count} {
  set input [$head findITerm A]
  set net [$input getNet]
  lassign [$head getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set name [$head getName]_delay_[incr ::delay_buffers]
    set net [clock_buffer $name $::balance_buffer [flow_um $x] [flow_um $y] $net]
  }
  $input disconnect
  $input connect $net
}

# REGISTER TREE ROOT
# The tree builder puts the register tree's root buffer in a bank channel near
# the bottom of the PLB column, where M6 over the SRAMs is fullest, and its
# arms to the two halves of the tree cross the column there. The buffer is
# moved up its channel to register_root_y, where the arms cross on free M6,
# before the branches are balanced.
set register_root [$block findInst clkbuf_0_clk_registers]
if {$register_root eq "NULL"} {
  error "cts: no root buffer clkbuf_0_clk_registers in the register tree"
}
lassign [$register_root getLocation] root_x root_y
$register_root setLocation $root_x [expr {round($register_root_y * [$block getDbUnitsPerMicron])}]
detailed_placement
lassign [$register_root getLocation] moved_x moved_y
puts [format "cts: register tree root moved from (%.3f, %.3f) to (%.3f, %.3f) um" \
  [flow_um $root_x] [flow_um $root_y] [flow_um $moved_x] [flow_um $moved_y]]

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set lane_pins_core [lmap index [lsort -integer [dict keys $lane_pins]] { get_pins u_lane$index/clk_core }]
set register_pins_core [clock_pins [$block findNet clk_registers]]
set host_pins [clock_pins [$block findNet [$host_clock getName]]]
set lane_delay [lane_latency]
set delay_buffers 0

set branches [dict create \
  lanes [list [lmap side {0 1} { $block findInst clk_trunk_${side}_1_buffer }] $lane_pins_core $lane_delay] \
  registers [list [list [$block findInst clk_registers_buffer]] $register_pins_core 0.0] \
  host [list [list [$block findInst clk_host_branch_buffer]] $host_pins 0.0]]

for {set round 0} {$round < 3} {incr round} {
  set means [dict create]
  dict for {name branch} $branches {
    lassign $branch heads pins offset
    dict set means $name [expr {[mean_arrival $pins] + $offset}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "cts: round $round, register means [dict map {name mean} $means { format %.1f $mean }] ps"
  set changed 0
  dict for {name branch} $branches {
    set short [expr {$latest - [dict get $means $name]}]
    set count [expr {int(floor($short / $balance_step))}]
    if {$count > 0} {
      foreach head [lindex $branch 0] {
        delay_branch $head $count
      }
      puts [format "cts: %s %.1f ps early, %d delay buffers at its head" $name $short $count]
      set changed 1
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
}

foreach index [lsort -integer [dict keys $lane_pins]] {
  puts [format "cts: lane %d clk_core %.1f ps, clk_media %.1f ps" $index \
    [sta::pin_property [get_pins u_lane$index/clk_core] arrival_max_rise] \
    [sta::pin_property [get_pins u_lane$index/clk_media] arrival_max_rise]]
}
global_connect
