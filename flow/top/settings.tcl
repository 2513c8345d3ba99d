# FLOORPLAN
# The die is 6:1, eight lanes wide plus seven channels. Its height then leaves
# the strip above the lanes and the media band below them. See the plan,
# Floorplan.
set outline_aspect 6.0
set lane_count 8
set lane_channel 12.0           ;# um between lanes, largest allowed
set media_band 4.0              ;# um, rows for the media port buffers
set core_margin 0.0             ;# um, the outer lanes stand on the east and west die edges
set row_margin 1.08             ;# um between the north and south die edges and the rows
set macro_halo 1.08             ;# um kept free of cells around every macro
set host_band 8.1               ;# um, least distance from the PLB column to the north edge
# Each PLB channel takes the pins of three SRAMs and the buffers of the nets
# that cross the column. The router fails on M6 over the data SRAMs' pin
# edges where those nets turn into the channel: at 8.64 um on the frozen RTL,
# and at 12.96 um on the mended RTL (845 violations after the route stage's
# first detailed route, against 105 at 17.28 um). 17.28 um keeps about 5 um
# between the column and the mask-table banks beside it.
set bank_channel 17.28           ;# um between PLB macros whose pins face each other
# The two check SRAMs of a stack stand one above the other. Abutting, the
# wires to the top pin of the lower one broke M4 spacing to the upper one
# (route run 26), so the upper one stands 0.48 um (ten M4 pitches) higher.
set check_gap 0.48              ;# um between the two check SRAMs of a stack
set min_row_width 2.0           ;# um, shorter pieces of rows are removed

# PINS
set pin_layer M5
set host_pin_step 2             ;# M5 tracks per host pin
set host_gap 1.0                ;# um between the host pin rows and the PLB column
set media_pin_layer M5

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set max_layer M7

# POWER
set supply_pin_layer M9
set lane_supply_layer M6
set bump_pitch 40.0             ;# um between bumps of one rail
set bump_pad 16.0               ;# um, side of a bump pad
set plb_strap_width 2.0         ;# um, M9 straps over the PLB column

# PLACEMENT
set place_density 0.60

# SCAN
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_mode_port scan_mode
set scan_first_chain 32         ;# chains 0 to 31 run through the lanes

# CONSTRAINTS
# Inputs that carry no input delay, each bounded by set_max_delay instead.
set async_inputs {rst_core_n rst_media_n rst_host_n}

# The flow times scan_en free to build its tree. scan_mode stays held, since
# it selects the root clock and forces the handshake outputs.
set free_test_ports {scan_en}
# scan_mode reaches the root clock mux and every scan output gate, and is
# repaired for slew with its case analysis lifted.
set repair_held_ports {scan_mode}
# The port buffers are kept out of buffer removal (flow_repair_setup).
set keep_port_buffers 1

# CLOCK TREE
# The trees that the tree builder makes below the trunk use LVT cells. Clock
# wires are estimated on M5, whose resistance the kit's default for clocks
# overstates by a factor of 2.7.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set clock_wire_layer M5
set hold_margin 10
# Modes whose hold is repaired once more at the fast corner alone, after the
# route stage (flow/hold.tcl). The shift mode is timed on clk_scan there.
set hold_modes {func shift}
# Hold margin of that repair. At route run 19, the flow's own fast-corner
# timing read the functional hold 14 ps better than sign-off did.
set fast_hold_margin 25
# Outputs whose shift hold the fast-corner repair counts from the lanes'
# mean register arrival (flow/top/hold_shift.tcl).
set host_output_ports {host_in_ready host_out_valid host_out_data[*] host_phase}
# The west bank channel of the PLB column, with the host band above it, has
# more nets than M6 tracks. The route stage closes there, but the hold
# repair's reroutes left 62 violations in it that no later route cleared.
# With the nets of its cells kept out of that repair the stage left none
# (top route record 13), and they stay out of the ECO's limit repair too.
set kept_channel_boxes {{512.0 85.0 539.0 183.0}}
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_span 130.0            ;# um, longest unrepeated arm of the lane trunk
# With the whole trunk in LVT, clk_core reached the lanes' latest registers
# 598 ps after its port at SS in flat timing, over the specification's
# 590 ps, and the lanes' clock pins 442 ps after it on the mean, over the
# top's 420 ps share (runs/repair_signoff_5.rst). The stages that every
# register shares (clk_core's port buffer, the root mux and the trunk's root)
# and each lane's clock entry (its clk_media gate and the clk_core buffer of
# equal delay) therefore take SLVT, 19 cells in all. On the placed top this
# brings the lanes' clock pins from 426 to 398 ps at SS, and the branch
# balance below the trunk keeps every branch in its place against the
# others. The lane trunk's repeaters and pair buffers stay LVT: in SLVT they
# took the lanes' pins to 363 ps at SS, but the lanes' clock then kept less
# of that lead at FF than the LVT register and host trees, and the route
# stage's first extraction read -212.7 ps of setup, against -105.8 ps with
# the LVT trunk and -63.7 ps with these 19 cells.
set clock_shared_flavor SL
set clock_shared_buffer BUFx16f_ASAP7_75t_SL
set lane_trunk_buffer BUFx16f_ASAP7_75t_L
set lane_entry_flavor SL
set core_buffer_choices {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL}
set balance_buffer BUFx2_ASAP7_75t_L
set balance_step 18.0           ;# ps, a little over one balance buffer's delay

# ROUTED REPAIR
# The routed repair of route run 33 found 6,071 nets over the lanes and SRAMs
# that neighbours could disturb and gave them over 5,000 repeaters in each
# round. Those rounds left thousands of violations and were undone, so the
# slew and setup repairs that came with them were lost. No limit asks for
# that buffering, and it is turned off at the top.
set route_noise_repair 0
# The late nets run 600 um from the PLB to the outer lanes. The repair may
# shorten nets that go round and move the clocks of late registers, and one
# percent of period is worth ten of area, since the die is fixed and the core
# has room (80,000 um2 free at route run 33).
set route_all_gains 1
set route_area_per_period 10
# The routed ECO's limit repair aims at 10 ps of setup in hand: in the fifth
# sign-off run of the mended RTL sign-off's extraction read the worst setup
# 7.3 ps below the flow's (-17.8 against -10.5 ps, runs/repair_signoff_5.rst).
set eco_setup_margin 10.0
# Hold cells from sign-off's parasitics (flow/top/signoff_hold_list.tcl):
# endpoints under signoff_hold_target ps of hold at FF get one
# signoff_hold_cell for each signoff_hold_step ps they lack, the step a
# little under that cell's delay at FF.
set signoff_hold_target 5.0
set signoff_hold_cell HB1xp67_ASAP7_75t_R
set signoff_hold_step 10.0
# Nets that sign-off finds over the slew limit get this buffer after their
# driver in the same stage.
set signoff_slew_buffer BUFx4f_ASAP7_75t_R

# CONGESTION
# Nets with more pins than this (clocks and scan_en) get their trees later and
# are left out of the placement's global route.
set unbuffered_fanout 1000

# ROUTING ORDER
# The lane trunk's arms run just above the lanes, across the mask-table banks'
# pin fields. Routed among the signal nets in route run 38, the arm to lanes
# 2 and 3 went up to 35 um round them on M7 and arrived 23 ps after the arm to
# lanes 0 and 1. The arms and the pair nets are routed first, on M6 and M7.
# Routing the whole trunk first (route run 41) also moved the nets round the
# PLB column, whose slew the ECO could then no longer repair within setup.
set route_first_nets {clk_trunk_*_3 clk_pair_*}

# REGISTER TREE ROOT
# The root buffer of the top's register tree stands this high (um) in its bank
# channel. Left by the tree builder near y = 101 um, where the detailed route's
# violations gather, its west arm came out 539.6 um long for a span of 218 um
# and reached 720 ps of slew; routed first on M6 and M7 it came out worse. At
# y = 155 um the route stage's first extraction read setup -103 ps against
# -261 ps (top route record 11).
set register_root_y 155.0
set route_first_layers M6-M7
set route_first_slack 0.1

# CLOCK GATES
# A gate's cluster of registers spans at most this (um, width plus height of
# its bounding box). Cut by count alone, 38 of the top's clusters spanned
# over 40 um, up to 256 um across the crossbar's lane-wide banks, and gave
# clock-pin slews of up to 165 ps behind the largest gate.
set clock_gate_max_span 40.0
