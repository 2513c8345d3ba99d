# HOST OUTPUTS IN SHIFT MODE
# Port budgets count from the mean clock arrival at the registers. In shift
# mode clk_scan clocks every register, and five sixths of them are the lanes',
# one lane tree behind the lanes' clock pins, while this level's own timing
# sees only those pins. The flat mean at FF lies about 97 ps after the one
# that the top's constraints count from: host_out_data[199] met hold by
# 58.0 ps at the top's sign-off and missed it by 38.8 ps in flat timing, as
# did 515 other host outputs, whose registers lie early on the host branch
# (runs/repair_signoff_4.rst). The faster lane entries (flow/top/hold.tcl)
# take about 4 ps of that gap at FF. For this repair the host outputs' hold
# budget counts flat_output_hold_offset before the top's mean. With 65 ps
# the repair kept its first two rounds and ended 19 ps under its aim at the
# host outputs; with 90 ps its rounds needed up to 1,579 hold buffers and
# were undone for the routing they broke, which left the shift mode's other
# hold misses too (top route record 14). The offset narrows the host
# outputs' flat miss; it does not close it.
set flat_output_hold_offset 65.0   ;# ps
set outside [at_mean_arrival clk_scan]
set_output_delay {*}$outside -min [expr {-$flat_output_hold_offset}] \
  [get_ports {host_in_ready host_out_valid host_out_data[*] host_phase}]
puts [format "hold: host outputs' shift hold counted %.1f ps before the top's mean clock arrival" $flat_output_hold_offset]
