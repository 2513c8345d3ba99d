# Units are ps and fF.

# CLK_CORE
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLK_MEDIA
# The top gates clk_core on every second edge, so clk_media is high for half a
# core period and its rising edges coincide with clk_core's. Crossings are
# timed edge to edge with no exception.
create_clock -name clk_media -period 2000 -waveform {0 500} [get_ports clk_media]
set_clock_uncertainty -setup 60 [get_clocks clk_media]
set_clock_uncertainty -hold 8 [get_clocks clk_media]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Functional mode holds both test inputs low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set media [at_mean_arrival clk_media]

# Commands, responses, retires and static configuration
set top_inputs [get_ports {cmd_valid cmd_read cmd_line* cmd_mask* cmd_slot* cmd_epoch* cmd_home* cmd_shadow* cmd_tag* cmd_pin rsp_ready retire_ready cfg_*}]
set top_outputs [get_ports {cmd_ready rsp_valid rsp_kind rsp_tag* rsp_line* rsp_error* rsp_tag_error rsp_slot* rsp_pin rsp_data* rsp_last retire_valid retire_line* retire_slot* retire_flip retire_home* retire_shadow* retire_error_count* retire_tag_error}]
set_input_delay {*}$core -max 250 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set_output_delay {*}$core -max 250 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Partial-line buffer reads
# Requests and read data cross the strip to the centre column, so most of the
# cycle belongs to the top.
set plb_requests [get_ports {shd_req_valid shd_req_slot* shd_req_beat*}]
set plb_data [get_ports {shd_rsp_valid shd_rsp_data* shd_rsp_tag*}]
set_output_delay {*}$core -max 650 $plb_requests
set_output_delay {*}$core -min 0 $plb_requests
set_input_delay {*}$core -max 600 $plb_data
set_input_delay {*}$core -min 0 $plb_data

# Scan
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core -max 250 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 250 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Media link
set media_inputs [get_ports {media_tx_credit media_rx_valid media_rx_last media_rx_data*}]
set media_outputs [get_ports {media_tx_valid media_tx_last media_tx_data* media_rx_credit media_phase}]
set_input_delay {*}$media -max 840 $media_inputs
set_input_delay {*}$media -min 0 $media_inputs
set_output_delay {*}$media -max 840 $media_outputs
set_output_delay {*}$media -min 0 $media_outputs

# A clk_core neighbour reads media_phase to align its divider, so the toggle
# must also be settled at the first clk_core edge after the clk_media edge.
set_output_delay {*}$core -max 840 -add_delay [get_ports media_phase]
set_output_delay {*}$core -min 0 -add_delay [get_ports media_phase]

# RESETS
# Both resets are asynchronous. Assertion must reach the synchronizers and the
# forced-low handshake outputs within one core cycle, and release is timed by
# the synchronizers themselves, so hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_media_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_media_n}]
