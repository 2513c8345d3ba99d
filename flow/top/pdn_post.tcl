source $level_dir/queries.tcl
set block [flow_block]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]

# WIDE STRAPS OVER THE PLB
lassign [plb_column] column_low column_high
# The column draws most of the top's current in a small area, so the M9
# straps that cross it are widened about their centre line.
set widened 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set centre [expr {([flow_um [$box xMin]] + [flow_um [$box xMax]]) / 2}]
      if {$centre < $column_low || $centre > $column_high} continue
      set half [expr {[flow_dbu $plb_strap_width] / 2}]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m9 [expr {$middle - $half}] $y0 [expr {$middle + $half}] $y1 $shape
      incr widened
    }
  }
}
puts "pdn: $widened M9 straps over the PLB column widened to $plb_strap_width um"

# SUPPLY PINS
# The core spans the die's full width, so pdngen also makes supply pins where
# the rails and the M5, M6 and M8 straps meet the die edge. The top is fed at
# its bumps on M9 alone, so only the M9 shapes stay.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $kept {
    odb::dbBox_create $bpin $m9 {*}$box
  }
  $bpin setPlacementStatus $status
  puts "pdn: $net_name keeps [llength $kept] pin shapes on M9"
}

# BUMP SOURCES
# Bumps stand in rows half a bump pitch apart, VDD and VSS alternating, so
# that each rail has a bump every bump pitch in x and y. Each bump feeds the
# M9 strap under its pad at five points along the pad.
set die [$block getDieArea]
set die_height [flow_um [$die dy]]
set rows [expr {int(floor(($die_height - $bump_pad) / ($bump_pitch / 2))) + 1}]
set first_row [expr {($die_height - ($rows - 1) * $bump_pitch / 2) / 2}]
set sources [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} parity {0 1} {
  set net [$block findNet $net_name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      lappend columns [expr {([flow_um [$box xMin]] + [flow_um [$box xMax]]) / 2}]
    }
  }
  foreach x [lsort -real -unique $columns] {
    for {set row $parity} {$row < $rows} {incr row 2} {
      set y [expr {$first_row + $row * $bump_pitch / 2}]
      foreach offset {-7.0 -3.5 0.0 3.5 7.0} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
}

set stream [open $build/reports/power_sources.toml w]
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \["
  puts $stream "  [join [dict get $sources $net_name] ",\n  "],"
  puts $stream "\]"
}
close $stream
puts "pdn: [expr {[llength [dict get $sources VDD]] / 5}] VDD and [expr {[llength [dict get $sources VSS]] / 5}] VSS bumps written to $build/reports/power_sources.toml"
