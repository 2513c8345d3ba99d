set_units -time ps -capacitance fF

# MODE
# Shift mode selects clk_scan at the root mux, holds every clock gate open and
# the synchronizer outputs inactive.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds clk_core low while it shifts, as it holds clk_scan low in
# functional mode. The root mux passes clk_scan only, and clk_core would
# otherwise be a data input into the clock path ahead of every register that
# the port budgets count from.
set_case_analysis 0 [get_ports clk_core]

# CLK_SCAN
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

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

# PORTS
# Every port has 30% of the scan period outside.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]
set inputs [get_ports {host_in_valid host_in_data[*] host_out_ready media*_tx_credit media*_rx_valid
  media*_rx_last media*_rx_data[*] scan_in[*] scan_mode scan_en}]
set_input_delay {*}$scan_outside -max 3000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# RESETS
# The synchronizer outputs are held inactive, but their flops still see the
# raw resets, so assertion keeps its bound of 30% of the scan period. Hold does
# not apply, because the synchronizer absorbs the release edge.
set resets [get_ports {rst_core_n rst_media_n rst_host_n}]
set_max_delay 3000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
