# SYNTHESIS
# The same inputs give the same netlist at any thread count, but the count is
# pinned anyway so that logs compare.
GATESYN ?= gatesyn
RUN_SYNTH = $(GATESYN) tools/synth.tcl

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
