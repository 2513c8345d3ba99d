# CLOCK GATES
# Synthesis puts an integrated clock gate (ICG*) on each load enable of a
# bank of registers, at most one leaf buffer's load behind a gate. The gates
# that it inserts have their test enable tied low; the gates of the RTL (the
# divider gates) have theirs on scan_mode and are left alone.

proc clock_gate_is_inserted {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    error "clock_gates: [$inst getName] has no test enable"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# TEST ENABLE
# In shift every gate is to be open, so each inserted gate's SE joins the
# scan enable port. Tie cells left without a load go.
proc clock_gates_join_test_enable {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_gates: no net on port $port"
  }
  set enable [$bterm getNet]
  set joined 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![clock_gate_is_inserted $inst]} continue
    set se [$inst findITerm SE]
    set old [$se getNet]
    $se disconnect
    $se connect $enable
    lappend ties $old
    incr joined
  }
  set removed 0
  foreach net [lsort -unique $ties] {
    set others 0
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr others }
    }
    if {$others == 0 && [llength [$net getBTerms]] == 0 && $tie ne ""} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "clock_gates: $joined gates take their test enable from $port, $removed tie cells removed"
  return $joined
}

# LEAF CLUSTERS
# Synthesis splits a wide bank among its gates by bit, not by place. Once
# the registers are placed, the registers of all gates on one enable are cut
# again into clusters by place, each of at most max_bits registers within
# max_span_um (the level's clock_gate_max_span), and each gate is
# moved to the middle of its cluster, so that it stands at the leaf of the
# tree beside the registers that it drives. Gates on one enable, clock and
# test enable are the same function, so which gate drives which register
# does not change what any register loads.
# A cluster holds at most max_bits registers, and its registers' bounding box
# is at most max_span (dbu, width plus height) unless it holds one register.
# A set is cut across its wider side, in proportion to the clusters that its
# count needs, or in half where only its span is too wide.
proc clock_gate_split {points max_bits max_span} {
  set count [llength $points]
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $max_bits && ($count == 1 || $dx + $dy <= $max_span)} {
    return [list $points]
  }
  set parts [expr {max(2, ($count + $max_bits - 1) / $max_bits)}]
  set low_parts [expr {$parts / 2}]
  set low_count [expr {max(1, int(round(double($count) * $low_parts / $parts)))}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  return [concat [clock_gate_split [lrange $sorted 0 [expr {$low_count - 1}]] $max_bits $max_span] \
            [clock_gate_split [lrange $sorted $low_count end] $max_bits $max_span]]
}

# The port that a net reaches back through buffers and pairs of inverters
# (the scan enable's buffer tree), or "".
proc clock_gate_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_gates_cluster {port max_bits max_span_um report_file} {
  set max_span [expr {int(round($max_span_um * [[ord::get_db_block] getDbUnitsPerMicron]))}]
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    # Inserted gates have their test enable on the scan enable by now, maybe
    # behind the port's buffers.
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[clock_gate_source [[$inst findITerm SE] getNet]] ne $port} continue
    set key [list [[[$inst findITerm ENA] getNet] getName] [[[$inst findITerm CLK] getNet] getName] \
               [[$inst getMaster] getName]]
    dict lappend groups $key $inst
  }
  set report [open $report_file w]
  puts $report "enable gates_before gates_after registers largest"
  set moved 0
  set total_gates 0
  dict for {key gates} $groups {
    set points {}
    foreach gate $gates {
      set gclk [[$gate findITerm GCLK] getNet]
      if {$gclk eq "NULL"} {
        error "clock_gates: [$gate getName] drives nothing"
      }
      foreach iterm [$gclk getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
          error "clock_gates: [$gate getName] drives [$inst getName]/[[$iterm getMTerm] getName], not a register's clock"
        }
        lassign [$inst getLocation] x y
        lappend points [list $iterm $x $y]
      }
    }
    set clusters [clock_gate_split $points $max_bits $max_span]
    # Keep the gates in their order, make copies where there are more
    # clusters than gates, and remove those left without a cluster.
    set gates [lmap pair [lsort -dictionary -index 0 [lmap g $gates {list [$g getName] $g}]] {lindex $pair 1}]
    set master [[lindex $gates 0] getMaster]
    set first [lindex $gates 0]
    set largest 0
    set index 0
    foreach cluster $clusters {
      if {$index < [llength $gates]} {
        set gate [lindex $gates $index]
      } else {
        set gate [odb::dbInst_create $block $master "[$first getName]_leaf$index"]
        foreach pin {ENA CLK SE} {
          [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[[[$first findITerm GCLK] getNet] getName]_leaf$index"]
        [$gate findITerm GCLK] connect $net
      }
      set gclk [[$gate findITerm GCLK] getNet]
      set sx 0
      set sy 0
      foreach point $cluster {
        lassign $point iterm x y
        if {[$iterm getNet] ne $gclk} {
          $iterm disconnect
          $iterm connect $gclk
          incr moved
        }
        incr sx $x
        incr sy $y
      }
      set n [llength $cluster]
      if {$n > $largest} { set largest $n }
      $gate setLocation [expr {$sx / $n}] [expr {$sy / $n}]
      $gate setPlacementStatus PLACED
      incr index
    }
    foreach gate [lrange $gates $index end] {
      set gclk [[$gate findITerm GCLK] getNet]
      odb::dbInst_destroy $gate
      if {$gclk ne "NULL" && [llength [$gclk getITerms]] == 0} {
        odb::dbNet_destroy $gclk
      }
    }
    incr total_gates [llength $clusters]
    puts $report "[lindex $key 0] [llength $gates] [llength $clusters] [llength $points] $largest"
  }
  close $report
  puts "clock_gates: [dict size $groups] enables, $total_gates gates, $moved register clock pins moved to the gate of their cluster"
}
