# SYNTHESIS
# The same inputs give the same netlist at any thread count, but the count is
# pinned anyway so that logs compare.
GATESYN ?= gatesyn
RUN_SYNTH = $(GATESYN) tools/synth.tcl

# CLOCK GATES
# Synthesis turns the registers' load enables into the kit's integrated clock
# gate, LVT like the clock buffers, for banks of at least CLOCK_GATE_MIN_BITS
# registers on one enable and at most CLOCK_GATE_MAX_BITS behind one gate,
# at the levels in CLOCK_GATE_LEVELS. The most is one leaf buffer's load: the
# lane's release 1.1 tree drove 20 registers a leaf net on average (495 leaf
# nets, at most 32) from BUFx6f, and the gate is the weaker cell, so a gate
# takes 16. ICGx4 is the size that synthesis starts from: at 16 loads at SS
# it is 9 ps faster than ICGx2, which put the lane's mean insertion 4 ps
# later, and the tree builder sizes each gate again by its load. The larger
# DC gates, with 2.7 times the clock pin load, gave no earlier tree. Not
# gated: the reset synchronizers, and at the top the divider (phase counter,
# divider gates and the registers that feed them).
#
# Only the lane gates. With the top's own registers gated, the top's
# detailed route did not close in the PLB column in any of four runs (all
# gated, the PLB's read registers ungated, the PLB ungated, and on release
# 1.1's outline), where the same top ungated closes (the top's route record
# of release 1.2). The top's settings stay below for the next attempt: the
# PLB's read registers were excepted in the second and fourth run.
CLOCK_GATE_LEVELS = smu_lane
CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
CLOCK_GATE_MIN_BITS = 8
CLOCK_GATE_MAX_BITS = 16
CLOCK_GATE_EXCEPT_smu_lane = u_core_reset.* u_media_reset.* u_core_reset_media.* u_media_reset_core.*
CLOCK_GATE_EXCEPT_smu_top = u_clkgen.* u_host_clock.* g_lane_clock*.* u_host_reset.* u_core_reset_host.* \
	u_plb.bank_data_q* u_plb.bank_check_q*
CLOCK_GATE_EXCEPT = $(CLOCK_GATE_EXCEPT_$(LEVEL))
CLOCK_GATE_ON = $(filter $(LEVEL),$(CLOCK_GATE_LEVELS))
export CLOCK_GATE_ON CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS CLOCK_GATE_MAX_BITS CLOCK_GATE_EXCEPT

# Constraints that synthesis alone reads after the level's SDC, where the
# level gates: at the top, the clock at the root mux's output, without which
# synthesis sees no clock at the top's registers and gates none.
SYNTH_SDC_smu_lane =
SYNTH_SDC_smu_top = constraints/smu_top_synth.sdc
export SYNTH_SDC = $(if $(CLOCK_GATE_ON),$(SYNTH_SDC_$(LEVEL)))

# PLACE AND ROUTE
LAYPNR ?= laypnr
# A stage may run at a thread count of its own (PNR_THREADS), since its
# result repeats exactly only at the count that it was judged at.
PNR_THREADS = $(THREADS)
RUN_PNR = $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS)

# PICTURES
# The layout tool draws none, so pictures come from OpenROAD's viewer.
OPENROAD ?= openroad
RUN_VIEWER = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

# EQUIVALENCE
EQCHECK ?= eqcheck
RUN_EQUIVALENCE = tools/eqcheck_run.sh
export GATESYN LAYPNR EQCHECK

# HOOKS
# Layout scripts source tools/hooks/NAME.tcl at named points, so that commands
# of the layout tool's own stay in this folder.
export FLOW_HOOKS = tools/hooks

# EQUIVALENCE OF THE STITCHED NETLIST
# The reference comes from the RTL without scan outputs, the candidate is the
# netlist after scan stitching with scan_en held low.
$(BUILD)/hash/equivalence.sha: HASH_INPUTS = tools/eqcheck_run.sh tools/eqcheck_netlist.tcl $(LEVEL_RTL) \
	$(BUILD)/3_2_scan_stitch.odb $(BUILD)/1_synth.v
$(BUILD)/hash/equivalence.sha: $(BUILD)/3_2_scan_stitch.odb
$(BUILD)/equivalence.pass: $(BUILD)/hash/equivalence.sha
	@mkdir -p $(BUILD)/logs
	$(RUN_EQUIVALENCE) $(BUILD)/equivalence 2>&1 | tee $(BUILD)/logs/equivalence.log
	touch $@
