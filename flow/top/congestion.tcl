source flow/common.tcl
source $level_dir/queries.tcl
flow_load 3_3_place
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The clock and scan enable nets have no tree yet and are left out.
tee -variable route_log [list global_route -verbose -allow_congestion -skip_large_fanout_nets $unbuffered_fanout \
  -congestion_report_file $reports/congestion_markers.rpt]

# OVERFLOW BY REGION
# Each marker is one gcell edge short of tracks. The PLB column is split off
# from the rest of the strip, since only M6 and the host band cross it.
lassign [plb_column] column_low column_high
set lane_top 0.0
foreach lane [insts_of_master smu_lane] {
  set lane_top [expr {max($lane_top, [flow_um [[$lane getBBox] yMax]])}]
}

set regions {column beside_column strip lanes}
foreach region $regions {
  dict set edges $region 0
  dict set tracks $region 0
}
set stream [open $reports/congestion_markers.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {congestion:([0-9]+)} $line -> short]} {
    continue
  }
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$y < $lane_top} {
    set region lanes
  } elseif {$x >= $column_low && $x <= $column_high} {
    set region column
  } elseif {$x >= $column_low - 50.0 && $x <= $column_high + 50.0} {
    set region beside_column
  } else {
    set region strip
  }
  dict incr edges $region
  dict incr tracks $region $short
}
close $stream

set table_start [string first "Final congestion report" $route_log]
set table_end [string first "\n" $route_log [string first "\nTotal " $route_log $table_start]+1]
set text [string range $route_log $table_start $table_end]
append text [format "PLB column from %.1f to %.1f um, lanes below %.1f um\n" $column_low $column_high $lane_top]
append text [format "%-14s %12s %12s\n" region gcell_edges tracks_short]
foreach region $regions {
  append text [format "%-14s %12d %12d\n" $region [dict get $edges $region] [dict get $tracks $region]]
}
foreach line [split $route_log "\n"] {
  if {[regexp {GRT-90(11|12)} $line]} {
    append text "$line\n"
  }
}
set report [open $reports/congestion.rpt w]
puts -nonewline $report $text
close $report
puts -nonewline $text
