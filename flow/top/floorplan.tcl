source $level_dir/queries.tcl
set block [ord::get_db_block]
set row_height 0.270

# Lanes and macros are placed on a grid of whole sites and M5 tracks (0.432 um)
# in x, and of M4 tracks (0.048 um) in y, so that their pins meet the top's
# tracks.
set x_grid 0.432
set y_grid 0.048

proc snap {value grid mode} {
  set steps [expr {$value / $grid}]
  switch $mode {
    down { set steps [expr {floor($steps + 1e-6)}] }
    up { set steps [expr {ceil($steps - 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $grid}]
}

# Instances of a master, ordered by the last number in their names (lane,
# bank or bank pair index).
proc indexed_insts {master_name} {
  set indexed {}
  foreach inst [insts_of_master $master_name] {
    if {![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index]} {
      error "floorplan: no index in [$inst getName]"
    }
    lappend indexed [list [scan $index %d] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $indexed] { lindex $entry 1 }]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# The SRAMs' M4 pins are 0.024 um wide at the macro's edge, with supply strips
# 0.024 um inside them. Where an M5 track crosses a pin, the router drops its
# via on the pin and the via's M4 end reaches the strip: the four R0 mask-table
# banks had about 290 violations each, their mirrored twins none. Each SRAM
# is therefore moved east by less than one M5 pitch, until the nearest M5
# track lies 0.004 um outside its pin edge, as on the mirrored banks. Returns
# the x (um) at which the macro was placed.
proc place_sram {inst x y orientation} {
  set pitch 48
  set offset 12
  set width [[$inst getMaster] getWidth]
  set x_dbu [flow_dbu $x]
  if {$orientation eq "R0"} {
    set edge_offset 0
    set beyond -4
  } else {
    set edge_offset $width
    set beyond 4
  }
  set target [expr {(($offset - $beyond) % $pitch + $pitch) % $pitch}]
  set shift [expr {(($target - ($x_dbu + $edge_offset)) % $pitch + $pitch) % $pitch}]
  set x [flow_um [expr {$x_dbu + $shift}]]
  place_fixed $inst $x $y $orientation
  return $x
}

# OUTLINE
# The lane's size comes from its abstract. The channel is the largest one up
# to the limit that keeps the lane pitch on the placement grid, and the die
# is then as high as the 6:1 outline allows.
set lanes [indexed_insts smu_lane]
if {[llength $lanes] != $lane_count} {
  error "floorplan: found [llength $lanes] lanes, expected $lane_count"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [flow_um [$lane_master getWidth]]
set lane_height [flow_um [$lane_master getHeight]]
set lane_pitch [snap [expr {$lane_width + $lane_channel}] $x_grid down]
set channel [expr {$lane_pitch - $lane_width}]
set die_width [expr {($lane_count - 1) * $lane_pitch + $lane_width}]
set core_rows [expr {int(round([snap [expr {$die_width / $outline_aspect - 2 * $row_margin}] $row_height down] / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2 * $row_margin}]
set lane_y [expr {$row_margin + [snap [expr {$media_band - $row_margin}] $row_height up]}]
set lane_top [expr {$lane_y + $lane_height}]
set strip_height [expr {$die_height - $lane_top}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $row_margin [expr {$die_width - $core_margin}] [expr {$die_height - $row_margin}]]
source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# LANES
# Lanes 0 to 3 are placed R0 and lanes 4 to 7 MY, so every lane's top-facing
# pin window lies at its outer end, away from the PLB column at the centre.
set index 0
foreach lane $lanes {
  set orientation [expr {$index < $lane_count / 2 ? "R0" : "MY"}]
  place_fixed $lane [expr {$index * $lane_pitch}] $lane_y $orientation
  incr index
}

# Top-facing pin window of each lane, from its pins on the north edge.
proc lane_window {lane} {
  set low 1e9
  set high -1e9
  set top [flow_um [[$lane getBBox] yMax]]
  foreach iterm [$lane getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[flow_um [$box yMax]] < $top - 1.0} continue
    set low [expr {min($low, [flow_um [$box xMin]])}]
    set high [expr {max($high, [flow_um [$box xMax]])}]
  }
  return [list $low $high]
}

# PLB COLUMN
# Four data macros and two stacks of two check macros stand in one row at the
# centre, under the host band. Pins face outwards at both ends and into one
# channel in each half:
#   data0 R0 | check0/check1 MY | channel | data1 R0 || data2 MY | channel | check2/check3 R0 | data3 MY
set data [indexed_insts fakeram_256x128]
set checks [indexed_insts fakeram7_256x34]
set data_width [flow_um [[[lindex $data 0] getMaster] getWidth]]
set data_height [flow_um [[[lindex $data 0] getMaster] getHeight]]
set check_width [flow_um [[[lindex $checks 0] getMaster] getWidth]]
set check_height [flow_um [[[lindex $checks 0] getMaster] getHeight]]
set back_gap $macro_halo
set column_width [expr {4 * $data_width + 2 * $check_width + 2 * $bank_channel + 3 * $back_gap}]
set column_x [snap [expr {($die_width - $column_width) / 2}] $x_grid nearest]
set column_y [snap [expr {$lane_top + $macro_halo}] $y_grid up]
set check_top [expr {$column_y + 2 * $check_height + $check_gap}]
set column_top [expr {max($column_y + $data_height, $check_top)}]
if {$die_height - $column_top < $host_band} {
  error [format "floorplan: the strip (%.2f um) leaves %.2f um above the PLB column" \
    $strip_height [expr {$die_height - $column_top}]]
}

set x [place_sram [lindex $data 0] $column_x $column_y R0]
set column_x $x
set x [expr {$x + $data_width + $back_gap}]
set x [place_sram [lindex $checks 0] $x [expr {$check_top - $check_height}] MY]
place_sram [lindex $checks 1] $x $column_y MY
set x [expr {$x + $check_width + $bank_channel}]
set x [place_sram [lindex $data 1] $x $column_y R0]
set x [expr {$x + $data_width + $back_gap}]
set x [place_sram [lindex $data 2] $x $column_y MY]
set x [expr {$x + $data_width + $bank_channel}]
set x [place_sram [lindex $checks 2] $x [expr {$check_top - $check_height}] R0]
place_sram [lindex $checks 3] $x $column_y R0
set x [expr {$x + $check_width + $back_gap}]
set x [place_sram [lindex $data 3] $x $column_y MY]
set column_end [expr {$x + $data_width}]

# MASK TABLE
# Bank N stands above lane N, beside the lane's pin window on the side towards
# the centre, with its pins facing the window, where the lane's crossbar stage
# is placed.
set banks [indexed_insts fakeregfile_128x64]
set bank_width [flow_um [[[lindex $banks 0] getMaster] getWidth]]
set bank_y [snap [expr {$lane_top + $macro_halo}] $y_grid up]
set index 0
foreach bank $banks lane $lanes {
  lassign [lane_window $lane] window_low window_high
  if {$index < $lane_count / 2} {
    set x [snap [expr {$window_high + $macro_halo}] $x_grid up]
    set x [place_sram $bank $x $bank_y R0]
    set clear [expr {$x + $bank_width + $macro_halo <= $column_x}]
  } else {
    set x [snap [expr {$window_low - $macro_halo - $bank_width}] $x_grid down]
    set x [place_sram $bank [expr {$x - 0.047}] $bank_y MY]
    set clear [expr {$x - $macro_halo >= $column_end}]
  }
  if {!$clear} {
    error "floorplan: mask-table bank $index overlaps the PLB column"
  }
  incr index
}

puts [format "floorplan: die %.3f x %.3f um, lanes %.3f x %.3f um at pitch %.3f (channels %.3f um), strip %.3f um, PLB column %.3f to %.3f um" \
  $die_width $die_height $lane_width $lane_height $lane_pitch $channel $strip_height $column_x $column_end]
foreach lane $lanes {
  lassign [lane_window $lane] low high
  puts [format "floorplan: %s window %.3f to %.3f um" [$lane getName] $low $high]
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $name -> base bit
        lappend group [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $group]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Places the ports on consecutive pin slots of the north or south edge, every
# few M5 tracks from x_start on, and returns the x after the last one.
proc place_port_row {names edge x_start step} {
  set pitch 0.048
  set offset 0.012
  set y [expr {$edge eq "north" ? [flow_um [[[ord::get_db_block] getDieArea] yMax]] : 0.0}]
  set track [expr {int(ceil(($x_start - $offset) / $pitch))}]
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list [expr {$offset + $track * $pitch}] $y] \
      -force_to_die_boundary
    incr track $step
  }
  return [expr {$offset + $track * $pitch}]
}

proc row_length {count step} {
  return [expr {$count * $step * 0.048}]
}

# Host ports north centre, ingress just west and egress just east of the PLB
# column, so that the host logic sits beside the column and not in the thin
# band above it. clk_core enters at the centre line.
set centre [expr {$die_width / 2}]
set host_in [port_names {host_in_valid host_in_ready host_in_data*}]
set host_out [port_names {host_out_valid host_out_ready host_out_data* host_phase}]
set host_in_start [expr {$column_x - $host_gap - [row_length [llength $host_in] $host_pin_step]}]
place_port_row $host_in north $host_in_start $host_pin_step
place_port_row {clk_core} north [expr {$centre - 0.03}] 1
set host_out_end [place_port_row $host_out north [expr {$column_end + $host_gap}] $host_pin_step]

# Resets, scan control and the top's own chains west of the host ports, and
# the top's scan outputs east of them.
set scan_top_in [lmap bit {32 33 34 35 36 37 38 39} { string cat "scan_in\[$bit\]" }]
set scan_top_out [lmap bit {32 33 34 35 36 37 38 39} { string cat "scan_out\[$bit\]" }]
set control [concat {rst_core_n rst_media_n rst_host_n scan_mode scan_en clk_scan} $scan_top_in]
place_port_row $control north [expr {$host_in_start - 2.0 - [row_length [llength $control] 4]}] 4
place_port_row $scan_top_out north [expr {$host_out_end + 2.0}] 4

# Each lane's scan ports on the north edge above its pin window.
set index 0
foreach lane $lanes {
  set bits [lmap chain {0 1 2 3} { expr {4 * $index + $chain} }]
  set names [concat [lmap bit $bits { string cat "scan_in\[$bit\]" }] [lmap bit $bits { string cat "scan_out\[$bit\]" }]]
  lassign [lane_window $lane] low high
  place_port_row $names north [expr {($low + $high) / 2 - [row_length [llength $names] 4] / 2}] 4
  incr index
}

# Media ports on the south edge, each straight below the lane pin that it
# feeds or is fed by.
set index 0
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match media_* $pin]} continue
    set port [string map [list media_ media${index}_] $pin]
    set box [$iterm getBBox]
    set x [snap [expr {([flow_um [$box xMin]] + [flow_um [$box xMax]]) / 2 - 0.012}] 0.048 nearest]
    place_pin -pin_name $port -layer $media_pin_layer -location [list [expr {$x + 0.012}] 0.0] \
      -force_to_die_boundary
  }
  incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: [lrange $unplaced 0 20]"
}

# TAPS
# Rows are cut around every macro by its halo and slivers are removed. Every
# remaining piece of a row gets a tap at each end, so the short rows in the
# lane channels and the PLB channels have theirs too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# CHANNEL UNDER THE COLUMN
# The PLB column caps the channel between the two centre lanes. Its macros
# block M1 to M4 and the lanes M1 to M6, so cells in that channel could only
# be reached on M5, and the global route overflowed there. The channel's rows
# and their taps are removed, so no cell is placed in it.
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  set low [[$west getBBox] xMax]
  set high [[$east getBBox] xMin]
  if {$high <= [flow_dbu $column_x] || $low >= [flow_dbu $column_end]} continue
  set bottom [flow_dbu $lane_y]
  set top [flow_dbu $column_y]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $low && [$box xMax] <= $high && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
  set taps 0
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $low && [$box xMax] <= $high && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      odb::dbInst_destroy $inst
      incr taps
    }
  }
  puts [format "floorplan: channel %.3f to %.3f um under the PLB column, %d rows and %d taps removed" \
    [flow_um $low] [flow_um $high] $rows $taps]
}
