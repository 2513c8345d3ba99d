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
# For a fault run, an inverter is put between the named output port and the
# cell that drives it, whichever cell that is (a buffer, a hold delay cell or
# a register), and any equivalence check has to find it.
if {[info exists ::env(EQUIVALENCE_FAULT_PORT)] && $::env(EQUIVALENCE_FAULT_PORT) ne ""} {
  set port $::env(EQUIVALENCE_FAULT_PORT)
  set block [flow_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "equivalence fault: no port $port"
  }
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "equivalence fault: nothing drives $port"
  }
  set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
  if {$inverter_master eq "NULL"} {
    error "equivalence fault: no cell INVx2_ASAP7_75t_R"
  }
  set inverter [odb::dbInst_create $block $inverter_master equivalence_fault_inverter]
  set inverted [odb::dbNet_create $block equivalence_fault_net]
  $bterm disconnect
  $bterm connect $inverted
  [$inverter findITerm A] connect $port_net
  [$inverter findITerm Y] connect $inverted
  if {[[$bterm getNet] getName] ne "equivalence_fault_net"} {
    error "equivalence fault: $port is not on the inverter's output"
  }
  puts "equivalence fault: inverter after [$driver getName] ([[$driver getMaster] getName]) at $port"
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIVALENCE_NETLIST)
