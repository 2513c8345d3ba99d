source flow/common.tcl
flow_read_views
# EQUIVALENCE_VERILOG names a netlist to read in place of a checkpoint.
if {[info exists ::env(EQUIVALENCE_VERILOG)] && $::env(EQUIVALENCE_VERILOG) ne ""} {
  read_verilog $::env(EQUIVALENCE_VERILOG)
  link_design $::env(LEVEL_TOP)
} else {
  read_db $build/$::env(EQUIVALENCE_STAGE).odb
}

# The reference has no scan outputs, so this copy of the netlist loses them
# too; their nets stay as wires.
set removed 0
foreach bterm [[flow_block] getBTerms] {
  if {[string match "${scan_out_port}\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "equivalence netlist: $removed scan outputs removed"

# FAULT
# For a fault run, the buffer that drives the named output port becomes the
# inverter of the same drive, which any equivalence check has to find.
if {[info exists ::env(EQUIVALENCE_FAULT_PORT)] && $::env(EQUIVALENCE_FAULT_PORT) ne ""} {
  set port $::env(EQUIVALENCE_FAULT_PORT)
  set bterm [[flow_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "equivalence fault: no port $port"
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "equivalence fault: nothing drives $port"
  }
  set master [[$driver getMaster] getName]
  if {![regsub {^BUF} $master INV inverter]} {
    error "equivalence fault: $port is driven by $master, not a buffer"
  }
  set new [[ord::get_db] findMaster $inverter]
  if {$new eq "NULL"} {
    error "equivalence fault: no cell $inverter"
  }
  $driver swapMaster $new
  puts "equivalence fault: [$driver getName] $master -> $inverter at $port"
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIVALENCE_NETLIST)
