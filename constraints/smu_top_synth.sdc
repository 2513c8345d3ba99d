# SYNTHESIS ONLY
# Read by synthesis after smu_top_func.sdc, and by no other step. The RTL
# writes the root mux as logic, and synthesis traces no clock through it, so
# without this clock it sees none at the top's own registers and puts no
# clock gate on their load enables. In the functional mode scan_mode holds
# the mux on clk_core, so clk_root is clk_core itself: a combinational
# generated clock with clk_core's waveform and setup uncertainty. It stands
# on the clock generator's own output net: on the top's net of that name,
# synthesis built a second copy of the mux for the generator's registers. The layout
# and sign-off time the mux's cell with clk_core propagated through it, and
# never read this file.
create_generated_clock -name clk_root -source [get_ports clk_core] -combinational [get_nets u_clkgen.clk_root]
set_clock_uncertainty -setup 30 [get_clocks clk_root]
