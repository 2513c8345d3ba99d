source flow/common.tcl
flow_read_views
read_db $build/$::env(EQUIVALENCE_STAGE).odb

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
write_verilog -remove_cells {TAPCELL*} $::env(EQUIVALENCE_NETLIST)
