proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Outline of the PLB column, from its SRAMs.
proc plb_column {} {
  set low 1e9
  set high -1e9
  foreach inst [concat [insts_of_master fakeram_256x128] [insts_of_master fakeram7_256x34]] {
    set box [$inst getBBox]
    set low [expr {min($low, [flow_um [$box xMin]])}]
    set high [expr {max($high, [flow_um [$box xMax]])}]
  }
  return [list $low $high]
}

# KEPT CHANNELS
# The nets of every cell whose origin lies in one of the boxes named in
# kept_channel_boxes (um) are kept out of the repairs after the route, so
# that neither their buffers nor their reroutes enter a channel whose wires
# already fill it. Returns the nets, for unset_dont_touch.
proc keep_channel_nets {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  set boxes [expr {[info exists ::kept_channel_boxes] ? $::kept_channel_boxes : {}}]
  foreach box $boxes {
    lassign $box low_x low_y high_x high_y
    set pins 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set x [expr {double([[$inst getBBox] xMin]) / $dbu}]
      set y [expr {double([[$inst getBBox] yMin]) / $dbu}]
      if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend names [$net getName]
        incr pins
      }
    }
    puts "$stage: nets of $pins pins in the channel at $box um kept out of the repair"
  }
  if {![llength $names]} {
    return {}
  }
  set nets [get_nets [lsort -unique $names]]
  set_dont_touch $nets
  return $nets
}
