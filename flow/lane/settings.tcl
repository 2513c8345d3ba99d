# FLOORPLAN
# The die is 6:1 with the top strip above a row of eight lanes, so the lane's
# width and height both follow from its area.
set utilization 0.58
# Release 1.2 keeps release 1.1's lane core, 2,313 sites by 305 rows
# (124.902 x 82.350 um in a die of 127.062 x 84.510 um), in place of the one
# derived from the gated netlist (116.748 x 71.550 um). On the derived
# outline the top's detailed route stopped at 511 to 18,656 violations in
# the PLB column in four runs, with and without the top's own clock gates,
# where release 1.1's outline closes (the top's route record of release
# 1.2). The lane's utilization at the floorplan is then 47%, not 58%.
set lane_core_sites 2313
set lane_core_rows 305
# The floorplan check prints the placed utilization as a listed miss.
set floorplan_listed_misses {utilization "release 1.2 keeps release 1.1's lane core, which the gated netlist fills to about 47%; on the outline derived at 58% the top did not route (runs/top_route_9.rst)"}
set outline_aspect 6.0
set lane_count 8
set lane_channel 12.0           ;# um between lanes
set strip_height 95.0           ;# um, PLB data macro and host band
set media_band 4.0              ;# um, rows for the top's media port buffers
set core_margin 1.08            ;# um between die and core on every side

# PINS
# Top-facing pins sit in a window at the west end of the north edge. Lanes 4
# to 7 are mirrored, which puts their window at the east end.
set pin_window_share 0.5
set pin_layer M5
set top_facing_pins {cmd_* shd_* rsp_* retire_* cfg_* scan_* clk_core clk_media rst_core_n rst_media_n}
set south_pins {media_*}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set max_layer M6

# POWER
set supply_pin_layer M6

# PLACEMENT
set place_density 0.66

# SCAN
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_mode_port scan_mode

# CONSTRAINTS
# Inputs that carry no input delay, each bounded by set_max_delay instead.
set async_inputs {rst_core_n rst_media_n}

# CLOCK TREE
# LVT cells, which the insertion limit of 260 ps from the lane's clock pins
# needs. The trunk is estimated on M5.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set clock_wire_layer M5
set hold_margin 10

# CLOCK GATES
# A gate's cluster of registers spans at most this (um, width plus height of
# its bounding box). The lane's clusters of 16 span 17.5 um at the median and
# 48 um at most, and its worst clock-pin slew was 46 ps with estimated wires,
# so the bound cuts none of them.
set clock_gate_max_span 50.0
