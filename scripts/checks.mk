# PROJECT CHECKS
# What sign-off does not check: scan shift, four-state reset, reset views, SLVT
# share, channels, clock skew and insertion, flat timing and the summed IR drop.
# Each check prints one verdict line and writes under build/checks.
CHECKS_DIR = build/checks
CHECK_THREADS = 4
FOUR_STATE_SIM ?= tools/four_state.sh

LANE_INSTANCES = $(foreach lane,0 1 2 3 4 5 6 7,u_lane$(lane))
TOP_MACROS = fakeregfile_128x64 fakeram_256x128 fakeram7_256x34
TOP_MACRO_MODELS = $(foreach macro,$(TOP_MACROS),--models tb/models/$(macro).sv)

.PHONY: checks checks-faults
checks: check-scan-lane check-scan-top check-four-state-lane check-four-state-top check-reset-views \
	check-slvt-lane check-slvt-top check-utilization-lane check-clocks check-clock-share check-flat-timing check-ir \
	check-scan-noise
checks-faults: check-scan-fault check-four-state-fault check-reset-views-fault check-slvt-fault check-channels-fault check-ir-fault \
	check-scan-noise-fault

# SCAN SHIFT
# In shift mode the lane's two clock inputs both carry the scan clock, and the
# top's root mux selects clk_scan. The top's chains run through the lanes, so
# the lane's netlist is read with the top's.
LANE_SCAN_NETLIST ?= build/smu_lane/3_2_scan_stitch.v
LANE_SCAN_REPORT ?= build/smu_lane/reports/scan_chains.rpt
TOP_SCAN_NETLIST ?= build/smu_top/3_2_scan_stitch.v
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py --simulator $(FOUR_STATE_SIM)

.PHONY: check-scan-lane check-scan-top check-scan-fault
check-scan-lane:
	$(SCAN_SIM) --top smu_lane --netlist $(LANE_SCAN_NETLIST) --clocks clk_core,clk_media \
	  --expect $(LANE_SCAN_REPORT) --out $(CHECKS_DIR)/scan_smu_lane

check-scan-top:
	$(SCAN_SIM) --top smu_top --netlist $(TOP_SCAN_NETLIST) --netlist $(LANE_SCAN_NETLIST) --clocks clk_scan \
	  $(TOP_MACRO_MODELS) --out $(CHECKS_DIR)/scan_smu_top

# Chain 2's first flop is moved from scan_in[2] to scan_in[1] in a copy of
# the lane's netlist, and the simulation must fail that chain.
check-scan-fault:
	@mkdir -p $(CHECKS_DIR)/scan_fault
	grep -q '\.SI(scan_in\[2\])' $(LANE_SCAN_NETLIST)
	sed 's/\.SI(scan_in\[2\])/.SI(scan_in[1])/' $(LANE_SCAN_NETLIST) > $(CHECKS_DIR)/scan_fault/smu_lane.v
	if $(SCAN_SIM) --top smu_lane --netlist $(CHECKS_DIR)/scan_fault/smu_lane.v --clocks clk_core,clk_media \
	  --out $(CHECKS_DIR)/scan_fault > $(CHECKS_DIR)/scan_fault/check.log; then \
	  echo "check-scan-fault: the check passed a netlist with chain 2 cut from scan_in[2]"; exit 1; fi
	grep -q '^CHAIN 2 .*FAIL$$' $(CHECKS_DIR)/scan_fault/sim.log
	grep '^CHAIN 2' $(CHECKS_DIR)/scan_fault/sim.log
	tail -1 $(CHECKS_DIR)/scan_fault/check.log
	@echo "check-scan-fault: the simulation failed chain 2, as it must"

# FOUR-STATE RESET
FOUR_STATE = $(PYTHON) scripts/four_state_sim.py --simulator $(FOUR_STATE_SIM)

.PHONY: check-four-state-lane check-four-state-top check-four-state-fault
check-four-state-lane:
	$(FOUR_STATE) --design designs/smu_lane.json --bench tests/cases/four_state_lane_tb.sv \
	  --models tb/models/kit_cells.sv --out $(CHECKS_DIR)/four_state_smu_lane

check-four-state-top:
	$(FOUR_STATE) --design designs/smu_top.json --bench tests/cases/four_state_top_tb.sv \
	  --models tb/models/kit_cells.sv $(TOP_MACRO_MODELS) --out $(CHECKS_DIR)/four_state_smu_top

# The patch takes the reset off the lane's media phase register in a copy of
# the RTL, and media_phase must then be seen unknown.
check-four-state-fault:
	@mkdir -p $(CHECKS_DIR)/four_state_fault
	if $(FOUR_STATE) --design designs/smu_lane.json --bench tests/cases/four_state_lane_tb.sv \
	  --models tb/models/kit_cells.sv --patch tests/cases/four_state_no_phase_reset.patch \
	  --out $(CHECKS_DIR)/four_state_fault > $(CHECKS_DIR)/four_state_fault/check.log; then \
	  echo "check-four-state-fault: the check passed the lane without its phase reset"; exit 1; fi
	grep -q '^OUTPUT media_phase unknown' $(CHECKS_DIR)/four_state_fault/sim.log
	grep '^OUTPUT media_phase' $(CHECKS_DIR)/four_state_fault/sim.log
	@echo "check-four-state-fault: media_phase was unknown after reset, as it must be"

# RESET VIEWS
# Read from the RTL of the whole block, lanes included. No register or macro
# input that a reset does not clear may take data from that reset's
# asynchronous synchronizer output, and no output may be driven through logic
# by one. The exceptions are resets whose far end restarts with them: the host
# ports and host framing with rst_host_n, and each media link's ports with
# rst_media_n.
RESET_VIEWS = $(PYTHON) scripts/check_reset_views.py --design designs/smu_top.json \
	--models tb/models/kit_cells.sv $(TOP_MACRO_MODELS) \
	--own-reset host_=rst_host_n --own-reset media=rst_media_n --front-end-reset rst_host_n

.PHONY: check-reset-views check-reset-views-fault
check-reset-views:
	$(RESET_VIEWS) --out $(CHECKS_DIR)/reset_views

# The patch gives host ingress the core reset's asynchronous output in place
# of its first clocked stage, which must fail both at host_in_ready and at
# the row enables.
check-reset-views-fault:
	@mkdir -p $(CHECKS_DIR)/reset_views_fault
	if $(RESET_VIEWS) --patch tests/cases/reset_views_async_ready.patch --out $(CHECKS_DIR)/reset_views_fault \
	  > $(CHECKS_DIR)/reset_views_fault/check.log; then \
	  echo "check-reset-views-fault: the check passed host ingress cut by the asynchronous core reset"; exit 1; fi
	grep -q '^FAIL output host_in_ready is driven through logic by u_core_reset_host.rst_async_n' $(CHECKS_DIR)/reset_views_fault/check.log
	grep -q '^FAIL register u_host_rx.row_data.* takes EN from u_core_reset_host.rst_async_n' $(CHECKS_DIR)/reset_views_fault/check.log
	grep '^FAIL\|^reset_views' $(CHECKS_DIR)/reset_views_fault/check.log
	@echo "check-reset-views-fault: the check failed the asynchronous core reset at host ingress, as it must"

# SLVT SHARE, UTILIZATION AND CHANNELS
# The SLVT share is read on the final layout, and for the whole block it
# counts every lane instance. The lane's starting utilization is read after
# scan stitching, before repair adds its buffers.
LANE_START_DEF ?= build/smu_lane/3_2_scan_stitch.def
LANE_FINAL_DEF ?= build/smu_lane/6_final.def
TOP_FINAL_DEF ?= build/smu_top/6_final.def
CHECK_SLVT = $(PYTHON) scripts/check_slvt.py --platform $(PLATFORM)

.PHONY: check-slvt-lane check-slvt-top check-utilization-lane check-slvt-fault check-channels-case check-channels-fault
check-slvt-lane:
	$(CHECK_SLVT) $(LANE_FINAL_DEF) --report $(CHECKS_DIR)/slvt_smu_lane.rpt

check-slvt-top:
	$(CHECK_SLVT) $(TOP_FINAL_DEF) --block smu_lane=$(LANE_FINAL_DEF) --report $(CHECKS_DIR)/slvt_smu_top.rpt

# Release 1.2 keeps release 1.1's lane core, which the gated lane fills to
# about 47%: the utilization target is a listed miss (the plan, Outline of
# release 1.2).
LANE_UTILIZATION_MISS = release 1.2 keeps release 1.1's lane core; on the outline derived at 58% the top did not route (runs/top_route_9.rst)
check-utilization-lane:
	$(CHECK_SLVT) $(LANE_START_DEF) --utilization 58 --utilization-listed-miss "$(LANE_UTILIZATION_MISS)" \
	  --report $(CHECKS_DIR)/utilization_smu_lane.rpt

# A copy of the stitched lane with its three most common RVT cells in SLVT,
# counted on the DEF itself, since the cell mix follows the netlist (the
# gated lane has fewer multiplexers).
check-slvt-fault:
	@mkdir -p $(CHECKS_DIR)/slvt_fault
	cells=$$(grep -oE ' [A-Za-z0-9]+_ASAP7_75t_R ' $(LANE_START_DEF) | grep -v TAPCELL | sort | uniq -c | sort -rn | \
	  head -3 | awk '{print $$2}' | sed 's/_ASAP7_75t_R$$//' | paste -sd'|'); \
	echo "check-slvt-fault: $$cells to SLVT"; \
	sed -E "s/ ($$cells)_ASAP7_75t_R / \1_ASAP7_75t_SL /" $(LANE_START_DEF) > $(CHECKS_DIR)/slvt_fault/smu_lane.def
	if $(CHECK_SLVT) $(CHECKS_DIR)/slvt_fault/smu_lane.def --report $(CHECKS_DIR)/slvt_fault/slvt.rpt \
	  > $(CHECKS_DIR)/slvt_fault/check.log; then \
	  echo "check-slvt-fault: the check passed a lane with most cells in SLVT"; exit 1; fi
	grep -q 'limit 25%' $(CHECKS_DIR)/slvt_fault/check.log
	cat $(CHECKS_DIR)/slvt_fault/check.log
	@echo "check-slvt-fault: the check failed the SLVT share, as it must"

check-channels-case:
	$(CHECK_SLVT) tests/cases/slvt_top_channels.def --block smu_lane=tests/cases/slvt_lane_outline.def \
	  --report $(CHECKS_DIR)/channels_case.rpt

# The last lane of the test floorplan is moved 3 um east, which widens its
# channel to 15 um.
check-channels-fault:
	@mkdir -p $(CHECKS_DIR)/channels_fault
	grep -q 'u_lane7 smu_lane + PLACED ( 867648 ' tests/cases/slvt_top_channels.def
	sed 's/u_lane7 smu_lane + PLACED ( 867648 /u_lane7 smu_lane + PLACED ( 870648 /' tests/cases/slvt_top_channels.def \
	  > $(CHECKS_DIR)/channels_fault/top.def
	if $(CHECK_SLVT) $(CHECKS_DIR)/channels_fault/top.def --block smu_lane=tests/cases/slvt_lane_outline.def \
	  --report $(CHECKS_DIR)/channels_fault/channels.rpt > $(CHECKS_DIR)/channels_fault/check.log; then \
	  echo "check-channels-fault: the check passed a 15 um channel"; exit 1; fi
	grep -q 'channel u_lane6 to u_lane7 15.000 um, limit 12 um' $(CHECKS_DIR)/channels_fault/check.log
	cat $(CHECKS_DIR)/channels_fault/check.log
	@echo "check-channels-fault: the check failed the wide channel, as it must"

# CLOCKS AND FLAT TIMING
# Both read each level's final netlist as sign-off wrote it, the top's
# parasitics and the lane's for every lane instance, one corner a session.
# A target name ends in its mode and corner, e.g. flat-timing-shift-FF.
SIGNOFF_DIR = build/signoff
SPEF_SS ?= SS
SPEF_FF ?= FF
FLAT_NETLISTS = $(SIGNOFF_DIR)/smu_top/layout/final.v $(SIGNOFF_DIR)/smu_lane/layout/final.v
mode_of = $(word 1,$(subst -, ,$(1)))
corner_of = $(lastword $(subst -, ,$(1)))
FLAT_DESIGN = CHECK_TOP=smu_top CHECK_MACROS="$(TOP_MACROS)" CHECK_NETLISTS="$(FLAT_NETLISTS)" \
	CHECK_SPEF=$(SIGNOFF_DIR)/smu_top/parasitics/$(SPEF_$(1)).spef \
	CHECK_BLOCK_SPEFS="$(foreach lane,$(LANE_INSTANCES),$(lane) $(SIGNOFF_DIR)/smu_lane/parasitics/$(SPEF_$(1)).spef)"

# A level alone is read from its DEF: the lane's with its tree for the clock
# report, and its placed DEF with ideal clocks for timing until it has one.
LANE_CLOCK_DEF ?= build/smu_lane/4_cts.def
LANE_TIMING_DEF ?= build/smu_lane/3_3_place.def
LANE_TIMING_CLOCKS ?= ideal

.PHONY: check-clocks check-clocks-lane check-flat-timing check-flat-timing-lane
check-clocks: $(foreach mode,func shift,$(foreach corner,SS FF,clocks-top-$(mode)-$(corner)))
check-clocks-lane: $(foreach mode,func shift,$(foreach corner,SS FF,clocks-lane-$(mode)-$(corner)))
check-flat-timing: $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
check-flat-timing-lane: $(foreach mode,func shift,$(foreach corner,SS FF,lane-timing-$(mode)-$(corner)))

clocks-top-% clocks-lane-% flat-timing-% lane-timing-%: THREADS = $(CHECK_THREADS)

# verdict LOG PREFIX: the script's verdict line, or its last lines when it stopped without one
verdict = grep '^$(2):' $(1) || { tail -5 $(1); exit 1; }

clocks-top-%:
	@mkdir -p $(CHECKS_DIR)
	$(call FLAT_DESIGN,$(call corner_of,$*)) CHECK_CORNER=$(call corner_of,$*) \
	  CHECK_SDC=constraints/smu_top_$(call mode_of,$*).sdc CHECK_REPORT=$(CHECKS_DIR)/clocks_top_$*.rpt \
	  $(RUN_PNR) scripts/clock_report.tcl > $(CHECKS_DIR)/clocks_top_$*.log 2>&1 || \
	  { $(call verdict,$(CHECKS_DIR)/clocks_top_$*.log,clock_report); exit 1; }
	$(call verdict,$(CHECKS_DIR)/clocks_top_$*.log,clock_report)

clocks-lane-%:
	@mkdir -p $(CHECKS_DIR)
	CHECK_TOP=smu_lane CHECK_DEF=$(LANE_CLOCK_DEF) CHECK_CORNER=$(call corner_of,$*) \
	  CHECK_SDC=constraints/smu_lane_$(call mode_of,$*).sdc CHECK_REPORT=$(CHECKS_DIR)/clocks_lane_$*.rpt \
	  $(RUN_PNR) scripts/clock_report.tcl > $(CHECKS_DIR)/clocks_lane_$*.log 2>&1 || \
	  { $(call verdict,$(CHECKS_DIR)/clocks_lane_$*.log,clock_report); exit 1; }
	$(call verdict,$(CHECKS_DIR)/clocks_lane_$*.log,clock_report)

flat-timing-%:
	@mkdir -p $(CHECKS_DIR)
	$(call FLAT_DESIGN,$(call corner_of,$*)) CHECK_CORNER=$(call corner_of,$*) CHECK_MODE=$(call mode_of,$*) \
	  CHECK_SDC=constraints/smu_top_$(call mode_of,$*).sdc CHECK_REPORT=$(CHECKS_DIR)/flat_timing_$*.rpt \
	  $(RUN_PNR) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_$*.log 2>&1 || \
	  { $(call verdict,$(CHECKS_DIR)/flat_timing_$*.log,flat_timing); exit 1; }
	$(call verdict,$(CHECKS_DIR)/flat_timing_$*.log,flat_timing)

lane-timing-%:
	@mkdir -p $(CHECKS_DIR)
	CHECK_TOP=smu_lane CHECK_DEF=$(LANE_TIMING_DEF) CHECK_IDEAL_CLOCKS=$(if $(filter ideal,$(LANE_TIMING_CLOCKS)),1,0) \
	  CHECK_CORNER=$(call corner_of,$*) CHECK_MODE=$(call mode_of,$*) \
	  CHECK_SDC=constraints/smu_lane_$(call mode_of,$*).sdc CHECK_REPORT=$(CHECKS_DIR)/lane_timing_$*.rpt \
	  $(RUN_PNR) scripts/flat_timing.tcl > $(CHECKS_DIR)/lane_timing_$*.log 2>&1 || \
	  { $(call verdict,$(CHECKS_DIR)/lane_timing_$*.log,flat_timing); exit 1; }
	$(call verdict,$(CHECKS_DIR)/lane_timing_$*.log,flat_timing)

# CLOCK SHARE
# The top's share of the clk_core insertion, read at every lane's clk_core
# and clk_media pins on the routed database in the functional mode. The
# parasitics are sign-off's SPEF of the corner, which must be newer than the
# database. CLOCK_SHARE_PARASITICS=extract extracts them in the session
# instead, for a database that sign-off has not read yet.
CLOCK_SHARE_DB ?= build/smu_top/6_final.odb
CLOCK_SHARE_LANE_LEF ?= build/smu_lane/6_final.lef
CLOCK_SHARE_LANE_VIEWS ?= build/smu_lane/views
CLOCK_SHARE_PARASITICS ?= signoff
CLOCK_SHARE_LIMIT ?= 420

.PHONY: check-clock-share
check-clock-share: clock-share-SS clock-share-FF

clock-share-%: THREADS = $(CHECK_THREADS)
clock-share-%:
	@mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(CLOCK_SHARE_DB) CHECK_CORNER=$* CHECK_MACROS="$(TOP_MACROS)" CHECK_LANES="$(LANE_INSTANCES)" \
	  CHECK_LANE_LEF=$(CLOCK_SHARE_LANE_LEF) CHECK_LANE_LIB=$(CLOCK_SHARE_LANE_VIEWS)/smu_lane_$*.lib \
	  CHECK_SPEF=$(if $(filter extract,$(CLOCK_SHARE_PARASITICS)),,$(SIGNOFF_DIR)/smu_top/parasitics/$(SPEF_$*).spef) \
	  CHECK_SDC=constraints/smu_top_func.sdc CHECK_LIMIT=$(CLOCK_SHARE_LIMIT) CHECK_REPORT=$(CHECKS_DIR)/clock_share_$*.rpt \
	  $(RUN_PNR) scripts/clock_share.tcl > $(CHECKS_DIR)/clock_share_$*.log 2>&1 || \
	  { $(call verdict,$(CHECKS_DIR)/clock_share_$*.log,clock_share); exit 1; }
	$(call verdict,$(CHECKS_DIR)/clock_share_$*.log,clock_share)

# STATIC IR DROP
# The lane's drop and the top's drop to the lane pins add, and the sum is
# held to the requirement's 3%.
.PHONY: check-ir check-ir-case check-ir-fault
check-ir:
	$(PYTHON) scripts/ir_sum.py --lane $(SIGNOFF_DIR)/smu_lane/report.json --top $(SIGNOFF_DIR)/smu_top/report.json \
	  --report $(CHECKS_DIR)/ir_sum.rpt

check-ir-case:
	$(PYTHON) scripts/ir_sum.py --lane tests/cases/ir_lane_report.json --top tests/cases/ir_top_report.json \
	  --report $(CHECKS_DIR)/ir_case.rpt

check-ir-fault:
	@mkdir -p $(CHECKS_DIR)/ir_fault
	sed 's/"ir_drop_pct": 2.4/"ir_drop_pct": 2.7/' tests/cases/ir_top_report.json > $(CHECKS_DIR)/ir_fault/top.json
	if $(PYTHON) scripts/ir_sum.py --lane tests/cases/ir_lane_report.json --top $(CHECKS_DIR)/ir_fault/top.json \
	  --report $(CHECKS_DIR)/ir_fault/ir.rpt > $(CHECKS_DIR)/ir_fault/check.log; then \
	  echo "check-ir-fault: the check passed a 3.1% sum"; exit 1; fi
	cat $(CHECKS_DIR)/ir_fault/check.log
	@echo "check-ir-fault: the check failed the 3.1% sum, as it must"

# SCAN NOISE
# A functional run of the top bench on the final netlists, with scan_in
# changing at random in every core cycle and scan_en and scan_mode low. It
# backs the false path on scan_in in the functional mode.
LANE_FINAL_NETLIST ?= build/smu_lane/6_final.v
TOP_FINAL_NETLIST ?= build/smu_top/6_final.v
SCAN_NOISE_RUN ?= +test=workload
SCAN_NOISE = $(PYTHON) tb/scan_noise_sim.py --simulator $(FOUR_STATE_SIM) --design designs/smu_top.json \
	$(TOP_MACRO_MODELS) --run "$(SCAN_NOISE_RUN)"

.PHONY: check-scan-noise check-scan-noise-fault
check-scan-noise:
	$(SCAN_NOISE) --netlist $(TOP_FINAL_NETLIST) --netlist $(LANE_FINAL_NETLIST) --out $(CHECKS_DIR)/scan_noise

# Every scan flop of a copy of the lane's netlist has scan_en tied high, so
# it takes its scan input, and the bench must then fail.
check-scan-noise-fault:
	@mkdir -p $(CHECKS_DIR)/scan_noise_fault
	awk '/^ SDF[HL]x[0-9]+_ASAP7_75t_/ { flop = 1 } flop && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b1)") } /;/ { flop = 0 } { print }' \
	  $(LANE_FINAL_NETLIST) > $(CHECKS_DIR)/scan_noise_fault/smu_lane.v
	test "$$(grep -c "SE(1'b1)" $(CHECKS_DIR)/scan_noise_fault/smu_lane.v)" -eq "$$(grep -c '^ SDF[HL]x[0-9]*_ASAP7_75t_' $(LANE_FINAL_NETLIST))"
	if $(SCAN_NOISE) --netlist $(TOP_FINAL_NETLIST) --netlist $(CHECKS_DIR)/scan_noise_fault/smu_lane.v \
	  --out $(CHECKS_DIR)/scan_noise_fault > $(CHECKS_DIR)/scan_noise_fault/check.log; then \
	  echo "check-scan-noise-fault: the check passed a lane whose flops take scan_in"; exit 1; fi
	grep -q 'bench verdict BENCH FAIL' $(CHECKS_DIR)/scan_noise_fault/check.log
	grep -m 3 '^ERROR' $(CHECKS_DIR)/scan_noise_fault/sim.log
	tail -1 $(CHECKS_DIR)/scan_noise_fault/check.log
	@echo "check-scan-noise-fault: the bench failed the lane with scan_en tied high, as it must"
