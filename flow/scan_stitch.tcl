source flow/common.tcl
flow_load 3_1_global_place

set block [flow_block]
set db [ord::get_db]

# CLOCK GATE CLUSTERS
# Each inserted gate takes a cluster of placed registers of its enable
# (flow/clock_gates.tcl), before the chains are cut by place.
source flow/clock_gates.tcl
clock_gates_cluster $scan_enable_port $::env(CLOCK_GATE_MAX_BITS) $clock_gate_max_span $build/reports/clock_gates.rpt

# CLOCK DOMAINS
# A flop's domain is the port that its clock pin reaches back through
# buffers, inverters and clock gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $pin] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  error "scan_stitch: clock of [$net getName] not traced"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    dict lappend flops $domain $inst
  }
}
set domains [lsort [dict keys $flops]]
set total 0
foreach domain $domains {
  set count [llength [dict get $flops $domain]]
  incr total $count
  puts "scan_stitch: domain $domain, $count flops"
}
if {[llength $domains] > $scan_chains} {
  error "scan_stitch: [llength $domains] clock domains for $scan_chains chains"
}

# CHAINS PER DOMAIN
# Chains never mix clock domains, so no lockup latch is needed. Each domain
# gets chains in proportion to its flops, at least one.
set shares {}
set left $scan_chains
foreach domain $domains {
  dict set shares $domain 1
  incr left -1
}
while {$left > 0} {
  set best ""
  foreach domain $domains {
    set length [expr {double([llength [dict get $flops $domain]]) / [dict get $shares $domain]}]
    if {$best eq "" || $length > $best_length} {
      set best $domain
      set best_length $length
    }
  }
  dict incr shares $best
  incr left -1
}

# ORDER BY LOCATION
# A domain's flops are cut into vertical stripes of equal count, one a chain.
# Each stripe is walked in rows of about 2 um, alternating direction, from the
# north edge down.
proc flop_x {inst} { return [lindex [$inst getLocation] 0] }
proc flop_y {inst} { return [lindex [$inst getLocation] 1] }

proc serpentine {insts} {
  set band [flow_dbu 2.0]
  set rows {}
  foreach inst $insts {
    dict lappend rows [expr {-([flop_y $inst] / $band)}] $inst
  }
  set ordered {}
  set forward 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -command compare_x [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc compare_x {a b} {
  set difference [expr {[flop_x $a] - [flop_x $b]}]
  if {$difference == 0} {
    return [string compare [$a getName] [$b getName]]
  }
  return [expr {$difference < 0 ? -1 : 1}]
}

# A flop whose data pin is driven straight by a flop of another domain is the
# first stage of a crossing, and a chain must not end there.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set source [[$iterm getInst] findITerm CLK]
      if {$source ne "NULL" && [clock_source [$source getNet]] ne $domain} {
        return 1
      }
    }
  }
  return 0
}

set chains {}
foreach domain $domains {
  set members [lsort -command compare_x [dict get $flops $domain]]
  set count [dict get $shares $domain]
  set size [expr {int(ceil(double([llength $members]) / $count))}]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set chain [serpentine [lrange $members [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]]
    for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [first_stage [lindex $chain $last] $domain]} {incr last -1} {}
    if {$last != [llength $chain] - 1} {
      set tail [lindex $chain $last]
      set chain [lreplace $chain $last $last]
      lappend chain $tail
    }
    lappend chains [list $domain $chain]
  }
}

# STITCH
# Chain c runs from scan_in[c] through the SI pins and leaves by an AND with
# scan_mode, so scan_out stays low in functional mode. Where the RTL already
# gates scan_in[c] onto scan_out[c], that gate takes the chain's end in place
# of scan_in[c]; else a gate is added. The flops' QN feeds the next SI, so
# every second flop holds the inverted shift value.
proc port_net {name} {
  set bterm [[flow_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a net comes from through buffers and inverters, with the
# number of inversions on the way, or nothing.
proc port_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver [output_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

proc from_port {net port} {
  lassign [port_behind $net] found inversions
  return [expr {$found eq $port && $inversions % 2 == 0}]
}

# The input pin of the RTL's gate that scan_in[c] reaches, if scan_out[c] is
# driven by a two-input AND of scan_in[c] and scan_mode. Timing-driven
# placement may have buffered either input, or fed it through two inverters.
proc rtl_gate_pin {out_net in_port mode_port} {
  set driver [output_driver $out_net]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  if {![string match AND2* [[$inst getMaster] getName]]} { return "" }
  set a [$inst findITerm A]
  set b [$inst findITerm B]
  if {[from_port [$a getNet] $in_port] && [from_port [$b getNet] $mode_port]} { return $a }
  if {[from_port [$b getNet] $in_port] && [from_port [$a getNet] $mode_port]} { return $b }
  return ""
}

# Buffers or inverters left driving nothing once the gate pin is taken off
# scan_in[c].
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [output_driver $net]
    if {$loads || $driver eq ""} return
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc free_output {net} {
  set driver [output_driver $net]
  if {$driver eq ""} return
  set inst [$driver getInst]
  $driver disconnect
  foreach other [$inst getITerms] {
    if {[$other getNet] ne "NULL" && ![$other isSpecial]} {
      error "scan_stitch: [$inst getName] drives [$net getName] and has other connections"
    }
  }
  odb::dbInst_destroy $inst
}

set enable [port_net $scan_enable_port]
set mode [port_net $scan_mode_port]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set report [open $build/reports/scan_chains.rpt w]
puts $report "chain domain length first last gate"

# A level whose lower chain bits belong to its blocks starts at scan_first_chain.
set index [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
foreach entry $chains {
  lassign $entry domain chain
  set in_net [port_net "${scan_in_port}\[$index\]"]
  set out_net [port_net "${scan_out_port}\[$index\]"]
  set gate_pin [rtl_gate_pin $out_net "${scan_in_port}\[$index\]" $scan_mode_port]
  if {$gate_pin ne ""} {
    set old_net [$gate_pin getNet]
    $gate_pin disconnect
    remove_dead_buffers $old_net
  }

  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      $output connect $previous
    }
  }

  if {$gate_pin ne ""} {
    $gate_pin connect $previous
    set gate [$gate_pin getInst]
  } else {
    free_output $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $mode
    [$gate findITerm Y] connect $out_net
    set box [[lindex [[$block findBTerm "${scan_out_port}\[$index\]"] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }

  puts $report "$index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] [$gate getName]"
  puts "scan_stitch: chain $index, $domain, [llength $chain] flops"
  incr index
}
close $report
global_connect

set stitched 0
foreach entry $chains {
  incr stitched [llength [lindex $entry 1]]
}
if {$stitched != $total} {
  error "scan_stitch: $stitched of $total scan flops are on a chain"
}

# The whole netlist after stitching is the one that equivalence proves.
write_verilog -remove_cells {TAPCELL*} $build/3_2_scan_stitch.v
flow_save 3_2_scan_stitch
