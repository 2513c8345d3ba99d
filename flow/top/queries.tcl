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
