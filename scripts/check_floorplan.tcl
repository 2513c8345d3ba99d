set platform $::env(PLATFORM)
set level_dir flow/$::env(LEVEL_DIR)
source $level_dir/settings.tcl

# TARGETS
# From the requirements and the plan's floorplan, not from the flow's settings.
set targets [dict create \
  smu_lane {utilization 0.58 max_layer M6 chains 4 north {cmd_* shd_* rsp_* retire_* cfg_* scan_* clk_core clk_media rst_core_n rst_media_n} south {media_*} window 0.5} \
  smu_top {utilization "" max_layer M7 supply_layer M9 chains 8 first_chain 32 north {host_* clk_core clk_scan rst_* scan_*} south {media*}
    centre {host_* clk_core} centre_share 0.34 lane_orients {R0 R0 R0 R0 MY MY MY MY} max_channel 12.0}]
if {![dict exists $targets $::env(LEVEL)]} {
  puts "check_floorplan: no targets for $::env(LEVEL)"
  exit 1
}
set target [dict get $targets $::env(LEVEL)]
set utilization_tolerance 0.02
set macro_orients {R0 MY}

# LISTED MISSES
# A level may list a target that it misses, by name and with its reason,
# in floorplan_listed_misses (its settings). Such an item prints MISS with
# the reason and does not fail the check; a listed item that passes fails,
# so that the list stays true. Items: utilization.
set listed [expr {[info exists floorplan_listed_misses] ? $floorplan_listed_misses : {}}]
set misses 0

set failures 0
proc check {ok text {item ""}} {
  if {$item ne "" && [dict exists $::listed $item]} {
    if {$ok} {
      puts "FAIL $text, but $item is listed as a miss: take it off the list"
      incr ::failures
    } else {
      puts "MISS $text (listed: [dict get $::listed $item])"
      incr ::misses
    }
    return
  }
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(LEVEL_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach entry $::env(LEVEL_BLOCKS) {
  regexp {^[^=]+=([^:]+):} $entry -> lef
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# SETTINGS
set wanted [dict get $target utilization]
if {$wanted ne ""} {
  check [expr {abs($utilization - $wanted) < 1e-6}] [format "utilization setting %.2f, target %.2f" $utilization $wanted]
}
set setting_top [lindex [split $signal_layers -] 1]
check [expr {$setting_top eq [dict get $target max_layer] && $max_layer eq [dict get $target max_layer]}] \
  "routing layers end at [dict get $target max_layer] (signal $signal_layers, max $max_layer)"
set clock_top [lindex [split $clock_layers -] 1]
check [expr {[[$tech findLayer $clock_top] getRoutingLevel] <= [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]}] \
  "clock layers $clock_layers end at or below [dict get $target max_layer]"
check [expr {$scan_chains == [dict get $target chains]}] "scan chain setting $scan_chains"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set placed [expr {$cell_area / $core_area}]
if {$wanted ne ""} {
  check [expr {abs($placed - $wanted) <= $utilization_tolerance}] \
    [format "placed utilization %.1f%% within %.0f points of %.0f%%" [expr {100 * $placed}] \
      [expr {100 * $utilization_tolerance}] [expr {100 * $wanted}]] utilization
}

# KEEP-OUTS
# The core keeps its margin to the die on every side, no cell leaves the
# core, and no cell enters a macro's halo.
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set least [um [tcl::mathfunc::min {*}$margins]]
check [expr {$least >= $core_margin - 1e-6}] [format "core margin %.3f um, setting %.3f um" $least $core_margin]

set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
check [expr {$outside == 0}] "$outside cells outside the core"

set halo_um [expr {[info exists macro_halo] ? $macro_halo : 0.0}]
set halo [expr {round($halo_um * [$tech getDbUnitsPerMicron])}]
set intruders 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "[llength $macros] macros, $intruders cells inside their $halo_um um halos"

# MACRO ORIENTATION
foreach macro $macros {
  check [expr {[$macro getOrient] in $macro_orients}] "macro [$macro getName] in [$macro getOrient]"
}

# LANES
# Lane N stands N-th from the west, in its own orientation, with channels no
# wider than the target between neighbours.
if {[dict exists $target lane_orients]} {
  set lanes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "smu_lane" && [regexp {([0-9]+)$} [$macro getName] -> index]} {
      lappend lanes [list $index $macro]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set orients [dict get $target lane_orients]
  check [expr {[llength $lanes] == [llength $orients]}] "[llength $lanes] lanes, target [llength $orients]"
  set previous ""
  foreach entry $lanes wanted $orients {
    if {$entry eq ""} break
    lassign $entry index lane
    set box [$lane getBBox]
    check [expr {[$lane getOrient] eq $wanted}] "lane $index in [$lane getOrient], target $wanted"
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      check [expr {$channel >= 0 && $channel <= [dict get $target max_channel] + 1e-6}] \
        [format "channel west of lane %d is %.3f um, at most %.1f um" $index $channel [dict get $target max_channel]]
    }
    set previous $box
  }
}

# PINS
# Top-facing pins lie on the north edge inside one window at one end of it,
# the media pins on the south edge, and no pin is above the top layer.
set top_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set north_x {}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "$name unplaced"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend wrong "$name on [$layer getName]"
  }
  set side ""
  foreach pattern [dict get $target north] {
    if {[string match $pattern $name]} { set side north }
  }
  foreach pattern [dict get $target south] {
    if {[string match $pattern $name]} { set side south }
  }
  if {$side eq "north"} {
    if {[$shape yMax] != [$die yMax]} {
      lappend wrong "$name not on the north edge"
    }
    lappend north_x [$shape xMin] [$shape xMax]
  } elseif {$side eq "south"} {
    if {[$shape yMin] != [$die yMin]} {
      lappend wrong "$name not on the south edge"
    }
  }
}
check [expr {![llength $wrong]}] "pin sides and layers ([llength $wrong] wrong: [lrange $wrong 0 4])"

if {[dict exists $target window] && [llength $north_x]} {
  set window [expr {[dict get $target window] * [$die dx]}]
  set low [tcl::mathfunc::min {*}$north_x]
  set high [tcl::mathfunc::max {*}$north_x]
  set west [expr {$high <= [$die xMin] + $window}]
  set east [expr {$low >= [$die xMax] - $window}]
  check [expr {$west || $east}] [format "north pins span %.2f to %.2f um, one end within %.2f um" \
    [um $low] [um $high] [um $window]]
}

# Ports that enter mid-north lie within the middle share of the north edge.
if {[dict exists $target centre]} {
  set half [expr {[dict get $target centre_share] * [$die dx] / 2}]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set count 0
  set outside {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern [dict get $target centre] {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched || ![llength [$bterm getBPins]]} continue
    incr count
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {abs(([$shape xMin] + [$shape xMax]) / 2 - $middle) > $half} {
      lappend outside $name
    }
  }
  check [expr {$count > 0 && ![llength $outside]}] [format "%d centre pins within %.1f um of the middle (%d outside: %s)" \
    $count [um $half] [llength $outside] [lrange $outside 0 4]]
}

# Media channel N lies beneath lane N.
if {[dict exists $target lane_orients]} {
  set astray {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^media([0-9]+)_} [$bterm getName] -> index]} continue
    incr count
    set lane [$block findInst u_lane$index]
    set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$lane eq "NULL" || [$shape xMin] < [[$lane getBBox] xMin] || [$shape xMax] > [[$lane getBBox] xMax]} {
      lappend astray [$bterm getName]
    }
  }
  check [expr {$count > 0 && ![llength $astray]}] "$count media pins beneath their lanes ([llength $astray] astray: [lrange $astray 0 4])"
}

set supply_layer [expr {[dict exists $target supply_layer] ? [dict get $target supply_layer] : $supply_pin_layer}]
set supply_pins 0
set supply_wrong 0
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      incr supply_pins
      if {[[$shape getTechLayer] getName] ne $supply_layer} { incr supply_wrong }
    }
  }
}
check [expr {$supply_pins > 0 && $supply_wrong == 0}] "$supply_pins supply pin shapes, $supply_wrong off $supply_layer"

# SCAN CHAINS
# Each chain runs from scan_in[c] through SI pins, possibly through buffers,
# to an AND with scan_mode that drives scan_out[c]. Every scan flop is on
# exactly one chain, and a chain stays in one clock domain.
# The next flop's SI pin, or the scan_mode gate at the chain's end, reached
# from a net through buffers alone.
proc buffered_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc chain_step {net mode_port} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          return [list flop $inst]
        } elseif {[string match AND2* $master]} {
          set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
          if {[buffered_source [$other getNet]] eq $mode_port} {
            return [list end [[$inst findITerm Y] getNet]]
          }
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend further $output }
        }
      }
    }
    set nets $further
  }
  return {}
}

# The port that a net reaches through buffers alone, such as the output
# buffers of the placed design, or nothing.
proc port_ahead {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG)} $master]} { return "[$inst getName]" }
    set net [[$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
# A level whose lower chain bits pass through its blocks has its own chains
# from first_chain on.
set visited [dict create]
set chains 0
set chain_faults {}
set first_chain [expr {[dict exists $target first_chain] ? [dict get $target first_chain] : 0}]
for {set index $first_chain} {[$block findBTerm "${scan_in_port}\[$index\]"] ne "NULL"} {incr index} {
  incr chains
  set net [[$block findBTerm "${scan_in_port}\[$index\]"] getNet]
  set length 0
  set domains {}
  set end ""
  while {1} {
    lassign [chain_step $net $scan_mode_port] kind found
    if {$kind eq "end"} {
      set end $found
      break
    } elseif {$kind ne "flop"} {
      break
    }
    if {[dict exists $visited [$found getName]]} {
      lappend chain_faults "[$found getName] on two chains"
      break
    }
    dict set visited [$found getName] $index
    incr length
    set domain [clock_port [[$found findITerm CLK] getNet]]
    if {$domain ni $domains} { lappend domains $domain }
    set net [[$found findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set closed [expr {$end ne "" && [port_ahead $end] eq "${scan_out_port}\[$index\]"}]
  check [expr {$closed && [llength $domains] == 1 && $length > 0}] \
    "chain $index: $length flops, domain [join $domains ,], [expr {$closed ? "ends at scan_out through the scan_mode gate" : "does not reach scan_out"}]"
}
check [expr {$chains == [dict get $target chains]}] "$chains chains"
check [expr {[dict size $visited] == $scan_flops && ![llength $chain_faults]}] \
  "[dict size $visited] of $scan_flops scan flops on a chain [lrange $chain_faults 0 2]"

# RESULT
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
if {$misses} {
  puts "check_floorplan: all checks passed but $misses listed misses"
} else {
  puts "check_floorplan: all checks passed"
}
