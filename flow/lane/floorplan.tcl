set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# Flops are counted as the scan twins that replace them after the floorplan,
# so that the utilization holds for the design as laid out.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
}
set core_area [expr {$cell_area / $utilization}]

# OUTLINE
# With the die height H, the 6:1 die is 6H wide, so a lane is
# (6H - 7 channels) / 8 wide and H - strip - band high. Find H for the core area.
proc lane_core_area {height} {
  set width [expr {($::outline_aspect * $height - ($::lane_count - 1) * $::lane_channel) / $::lane_count}]
  set lane_height [expr {$height - $::strip_height - $::media_band}]
  return [expr {($width - 2 * $::core_margin) * ($lane_height - 2 * $::core_margin)}]
}

set low [expr {$strip_height + $media_band + 2 * $core_margin + 1}]
set high [expr {$low + 1000.0}]
for {set step 0} {$step < 60} {incr step} {
  set middle [expr {($low + $high) / 2}]
  if {[lane_core_area $middle] < $core_area} {
    set low $middle
  } else {
    set high $middle
  }
}
set die_height $high
set lane_width [expr {($outline_aspect * $die_height - ($lane_count - 1) * $lane_channel) / $lane_count}]
set lane_height [expr {$die_height - $strip_height - $media_band}]

# Snap the core to whole sites and rows, rounding up.
set site_width 0.054
set row_height 0.270
set sites [expr {int(ceil(($lane_width - 2 * $core_margin) / $site_width))}]
set rows [expr {int(ceil(($lane_height - 2 * $core_margin) / $row_height))}]
# A fixed outline (lane_core_sites and lane_core_rows in the settings)
# takes the place of the derived one.
if {[info exists lane_core_sites]} {
  set sites $lane_core_sites
  set rows $lane_core_rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $rows $die_width $die_height \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# PINS
# Buses keep their bit order and interfaces follow the list in the settings.
proc ordered_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach name $names {
      if {[string match $pattern $name] && $name ni $ordered} {
        regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $name -> base index
        if {$index eq ""} { set index -1 }
        lappend group [list $base $index $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -index 1 -integer $group]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Pins go on every few M5 tracks between x_from and x_to, as evenly as whole
# tracks allow.
proc place_pin_row {names edge x_from x_to} {
  set pitch 0.048
  set offset 0.012
  set first [expr {int(ceil(($x_from - $offset) / $pitch))}]
  set last [expr {int(floor(($x_to - $offset) / $pitch))}]
  set count [llength $names]
  set step [expr {($last - $first) / $count}]
  if {$step < 2} {
    error "place_pin_row: $count pins do not fit between $x_from and $x_to um"
  }
  set track [expr {$first + ($last - $first - $step * ($count - 1)) / 2}]
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [flow_um [$die yMax]] : [flow_um [$die yMin]]}]
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list [expr {$offset + $track * $pitch}] $y] \
      -force_to_die_boundary
    incr track $step
  }
}

# Pins are snapped inward onto the track grid, which the placer reports for each one.
suppress_message PPL 70
set north [ordered_ports $top_facing_pins]
set south [ordered_ports $south_pins]
set window_width [expr {max($pin_window_share * $core_width, ([llength $north] + 2) * 2 * 0.048)}]
set window_end [expr {min($core_margin + $window_width, $die_width - $core_margin)}]
puts [format "floorplan: pin window %.3f to %.3f um on the north edge" $core_margin $window_end]
place_pin_row $north north $core_margin $window_end
place_pin_row $south south $core_margin [expr {$die_width - $core_margin}]

set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports outside the pin lists: $unplaced"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
