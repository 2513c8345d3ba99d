# Units are ps and fF.

# CLK_SCAN
# The top's root mux sends the scan clock down both lane clock inputs.
create_clock -name clk_scan -period 10000 -waveform {0 5000} [get_ports {clk_core clk_media}]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Shift mode holds both test inputs high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]
set inputs [get_ports {cmd_valid cmd_read cmd_line* cmd_mask* cmd_slot* cmd_epoch* cmd_home* cmd_shadow* cmd_tag* cmd_pin rsp_ready retire_ready cfg_* shd_rsp_* scan_mode scan_en scan_in* media_tx_credit media_rx_valid media_rx_last media_rx_data*}]

set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# RESETS
# Both resets are asynchronous. Shift holds the synchronizer outputs inactive,
# but the synchronizer flops still see the raw inputs, so their bound stays.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {rst_core_n rst_media_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_media_n}]
