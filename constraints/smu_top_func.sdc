set_units -time ps -capacitance fF

# MODE
# Functional mode holds the root mux on clk_core and every clock gate under
# its own enable. The tester holds the scan clock low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_scan]

# Each lane gates its scan outputs with scan_mode, which its timing view does
# not model, so they are held low here as the lane holds them in this mode.
set_case_analysis 0 [get_pins {u_lane*/scan_out[*]}]

# CLK_CORE
create_clock -name clk_core -period 1000 [get_ports clk_core]

# DIVIDED CLOCKS
# The divided clocks are gated copies of clk_core, high for half a core period.
# clk_media rises on every second core edge and clk_host on every fourth, so
# both are defined on the gate outputs by edges of clk_core. The divider
# gates are the RTL's own (u_gate in each divided clock); the clock gates that
# synthesis puts on load enables stay under the clock that reaches them.
set media_gates [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *u_media_clock.u_gate*"]
set host_gates [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *_clock.u_gate* && full_name !~ *u_media_clock*"]
create_generated_clock -name clk_media -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins -of_objects $media_gates -filter "direction == output"]
create_generated_clock -name clk_host -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins -of_objects $host_gates -filter "direction == output"]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_media]
set_clock_uncertainty -setup 120 [get_clocks clk_host]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so they carry 10% each way.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# HOST INTERFACE
set host_inputs [get_ports {host_in_valid host_in_data[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*] host_phase}]
set host_outside [at_mean_arrival clk_host]
set_input_delay {*}$host_outside -max 1800 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 1800 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# MEDIA LINKS
set media_inputs [get_ports {media*_tx_credit media*_rx_valid media*_rx_last media*_rx_data[*]}]
set media_outputs [get_ports {media*_tx_valid media*_tx_last media*_tx_data[*] media*_rx_credit media*_phase}]
set media_outside [at_mean_arrival clk_media]
set_input_delay {*}$media_outside -max 800 $media_inputs
set_input_delay {*}$media_outside -min 0 $media_inputs
set_output_delay {*}$media_outside -max 800 $media_outputs
set_output_delay {*}$media_outside -min 0 $media_outputs

# PHASE OUTPUTS ON CLK_CORE
# A neighbour on clk_core samples host_phase and mediaN_phase. Each toggle
# must be captured at the first core edge after the divided edge that made it,
# never at that edge itself. The default relation gives exactly these edges:
# setup at the next core edge, with 500 ps left outside, and hold at the
# launching edge, which the toggle must follow.
set phase_outputs [get_ports {host_phase media*_phase}]
set core_outside [at_mean_arrival clk_core]
set_output_delay {*}$core_outside -max 500 -add_delay $phase_outputs
set_output_delay {*}$core_outside -min 0 -add_delay $phase_outputs

# SCAN PORTS
# The tester holds the scan clock low in this mode, and the chains hold
# still. The chain ports are still timed as core ports, which keeps the hold
# check at each chain head and bounds the lanes' scan outputs, whose views do
# not know that scan_mode holds them low. The test inputs carry a delay for
# the flow, which lifts the case analysis on scan_en to build and repair its
# tree.
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
# scan_en is held low in this mode, so no scan flop takes its scan input,
# and a path from a scan_in port has no functional meaning. Its setup check
# is removed and its hold check kept. The proof is the equivalence of the
# final netlist with scan_en and scan_mode at 0 against the RTL, and a bench
# run on that netlist with scan_in random in every cycle (the plan, Scan).
set_false_path -setup -from [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 0 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_mode scan_en}]

# RESETS
# The resets are asserted asynchronously and released through a synchronizer
# in each domain. Assertion must reach every synchronizer within one core
# period. Hold does not apply, because the synchronizer itself absorbs the
# release edge.
set resets [get_ports {rst_core_n rst_media_n rst_host_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
