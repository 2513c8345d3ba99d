source flow/common.tcl
flow_load 3_2_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
flow_hook place
flow_level_source place

# PORT BUFFERS
# Every port that switches gets its own buffer, next to the pin. The scan
# outputs are constant under the functional case analysis, which buffer_ports
# passes over, so each output that it left gets a buffer by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [flow_um [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [flow_dbu 1.0])}]]
  set y [flow_um [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [flow_dbu 0.3])}]]
  set name output_[string map {[ _ ] {}} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name $name -net_name $name]
  set_dont_touch $buffer
}

# DESIGN RULES
flow_repair_design
detailed_placement

# SETUP
estimate_parasitics -placement
flow_repair_setup
detailed_placement
improve_placement
check_placement -verbose

flow_save 3_3_place
