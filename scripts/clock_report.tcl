set platform $::env(PLATFORM)
set corner $::env(CHECK_CORNER)
set report_path $::env(CHECK_REPORT)
set macros [expr {[info exists ::env(CHECK_MACROS)] ? $::env(CHECK_MACROS) : ""}]

# LIMITS (ps)
set skew_limit 100.0
set crossing_limit 100.0
set insertion_limits {clk_core 590.0 clk_media 710.0 clk_host 710.0}
set divided_clocks {clk_media clk_host}

set problems {}
proc problem {text} {
  lappend ::problems $text
}

proc require_file {path} {
  if {![file exists $path]} {
    puts "clock_report: FAIL $::corner, missing $path"
    exit 1
  }
}

# VIEWS
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
# A placed level is read from its DEF with parasitics estimated from the
# placement. The flat design is read from each level's final netlist, with
# the top's parasitics and each block instance's own.
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  require_file $::env(CHECK_DEF)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(CHECK_DEF)
  source $platform/setRC.tcl
  set source_name [file tail $::env(CHECK_DEF)]
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    require_file $netlist
    read_verilog $netlist
  }
  link_design $::env(CHECK_TOP)
  set source_name "$::env(CHECK_TOP) flat"
}

set ::clock_tree_built 1
require_file $::env(CHECK_SDC)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  estimate_parasitics -placement
} else {
  require_file $::env(CHECK_SPEF)
  read_spef $::env(CHECK_SPEF)
  foreach {instance spef} $::env(CHECK_BLOCK_SPEFS) {
    require_file $spef
    read_spef -path $instance $spef
  }
}

# LATENCY
# A register's clock latency is the mean of its early and late arrival, so
# the derates of the timing run do not count as skew.
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

proc clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc lane_of {name} {
  if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
    return $lane
  }
  return $::env(CHECK_TOP)
}

set report [open $report_path w]
puts $report "corner $corner, $source_name"
set figures {}

# SKEW AND INSERTION DELAY
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock_pins -clock $clock]
  if {![llength $pins]} {
    continue
  }
  set latest -1e9
  set earliest 1e9
  set sum 0.0
  set slew 0.0
  foreach pin $pins {
    set value [latency $pin]
    set sum [expr {$sum + $value}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {$value > $latest} {
      set latest $value
      set latest_pin [get_full_name $pin]
    }
    if {$value < $earliest} {
      set earliest $value
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  puts $report [format "clock %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (%s, %s), worst clock-pin slew %.1f ps" \
    $name [llength $pins] $earliest $latest [expr {$sum / [llength $pins]}] $skew $earliest_pin $latest_pin $slew]
  lappend figures [format "%s skew %.0f insertion %.0f" $name $skew $latest]
  if {$skew > $skew_limit} {
    problem [format "%s skew %.1f ps, limit %.0f" $name $skew $skew_limit]
  }
  if {[dict exists $insertion_limits $name] && $latest > [dict get $insertion_limits $name]} {
    problem [format "%s insertion delay %.1f ps, limit %.0f" $name $latest [dict get $insertion_limits $name]]
  }
}

# CROSSINGS
# Every setup and hold path between clk_core and a divided clock, one per
# endpoint, pairs a launching and a capturing register. The skew of the pair
# is the difference of their latencies, taken per lane.
set pairs 0
foreach divided $divided_clocks {
  if {![llength [get_clocks -quiet $divided]] || ![llength [get_clocks -quiet clk_core]]} {
    continue
  }
  set worst {}
  foreach {from to} [list clk_core $divided $divided clk_core] {
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[get_property $start is_port] || [get_property $end is_port]} {
          continue
        }
        set launch [clock_pin [get_cells -of_objects $start]]
        set capture [clock_pin [get_cells -of_objects $end]]
        if {$launch eq "" || $capture eq ""} {
          continue
        }
        incr pairs
        set skew [expr {abs([latency $launch] - [latency $capture])}]
        set lane [lane_of [get_full_name $capture]]
        if {![dict exists $worst $lane] || $skew > [lindex [dict get $worst $lane] 0]} {
          dict set worst $lane [list $skew [get_full_name $launch] [get_full_name $capture]]
        }
      }
    }
  }
  if {![dict size $worst]} {
    problem "no crossing between clk_core and $divided"
    continue
  }
  set most 0.0
  foreach lane [lsort [dict keys $worst]] {
    lassign [dict get $worst $lane] skew launch capture
    puts $report [format "crossing clk_core and %s in %s: skew %.1f ps (%s, %s)" $divided $lane $skew $launch $capture]
    set most [expr {max($most, $skew)}]
    if {$skew > $crossing_limit} {
      problem [format "clk_core to %s skew %.1f ps in %s, limit %.0f" $divided $skew $lane $crossing_limit]
    }
  }
  lappend figures [format "clk_core-%s crossing skew %.0f over %d lanes" $divided $most [dict size $worst]]
}
puts $report "crossing register pairs: $pairs"

foreach text $problems {
  puts $report "problem: $text"
  puts "clock_report: $text"
}
close $report
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "clock_report: $verdict $corner $source_name, [join $figures {, }] (ps)"
exit [expr {[llength $problems] ? 1 : 0}]
