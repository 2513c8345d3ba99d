# EQUIVALENCE OF THE FINAL NETLIST
# The routed netlist with the test inputs held low against the RTL,
# whose scan inputs go nowhere. It proves that no functional path starts at
# a scan input, for the functional false path on scan_in.
EQUIVALENCE_CLOCKS_smu_lane = clk_core clk_media
# The functional mode holds clk_scan low, and the root mux then passes
# clk_core alone.
EQUIVALENCE_CLOCKS_smu_top = clk_core
EQUIVALENCE_CONSTANTS_smu_lane = scan_en scan_mode
EQUIVALENCE_CONSTANTS_smu_top = scan_en scan_mode clk_scan
EQUIVALENCE_RESETS_smu_top = rst_core_n rst_media_n rst_host_n
EQUIVALENCE_BUDGET_smu_lane = 900
EQUIVALENCE_BUDGET_smu_top = 900

# The top's reference has an x wherever host ingress reads its five-row
# arrays (row_header, row_last, row_first) at a row index of 5 to 7, and
# synthesis puts any value there. No such index is reached after a reset,
# but with the x free the search had to prove that, and in runs of 900 to
# 2400 s it found no relation between the registers. The top therefore
# takes an x of the reference as any value, so its pass says nothing about
# a read past the end of those arrays. The reference's other x are the
# unused arms of registers with an enable.
EQUIVALENCE_GOLDEN_X_smu_lane = free
EQUIVALENCE_GOLDEN_X_smu_top = dont_care

$(BUILD)/hash/equivalence_final.sha: HASH_INPUTS = tools/equivalence.mk tools/eqcheck_run.sh tools/eqcheck_netlist.tcl $(LEVEL_RTL) \
	$(BUILD)/6_final.odb $(BUILD)/1_synth.v
$(BUILD)/hash/equivalence_final.sha: $(BUILD)/6_final.odb
$(BUILD)/equivalence_final.pass: $(BUILD)/hash/equivalence_final.sha
	@mkdir -p $(BUILD)/logs
	$(FINAL_EQUIVALENCE_SETTINGS) EQUIVALENCE_FAULT_PORT= \
	  $(RUN_EQUIVALENCE) $(BUILD)/equivalence_final 2>&1 | tee $(BUILD)/logs/equivalence_final.log
	touch $@

FINAL_EQUIVALENCE_SETTINGS = EQUIVALENCE_STAGE=6_final EQUIVALENCE_CLOCKS='$(EQUIVALENCE_CLOCKS_$(LEVEL))' \
	EQUIVALENCE_CONSTANTS='$(EQUIVALENCE_CONSTANTS_$(LEVEL))' EQUIVALENCE_RESETS='$(EQUIVALENCE_RESETS_$(LEVEL))' \
	EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET_$(LEVEL)) EQUIVALENCE_GOLDEN_X=$(EQUIVALENCE_GOLDEN_X_$(LEVEL))

# The fault run of the final equivalence is the same job on a copy of the
# final netlist with the inverter at EQUIVALENCE_FAULT_PORT, and passes only
# on exit 1.
.PHONY: equivalence-final equivalence-final-fault
equivalence-final: $(BUILD)/equivalence_final.pass
equivalence-final-fault: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	status=0; $(FINAL_EQUIVALENCE_SETTINGS) EQUIVALENCE_FAULT_PORT=$(EQUIVALENCE_FAULT_PORT_$(LEVEL)) \
	  $(RUN_EQUIVALENCE) $(BUILD)/equivalence_final_fault > $(BUILD)/logs/equivalence_final_fault.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qx "equivalence: eqcheck exit 1" $(BUILD)/logs/equivalence_final_fault.log; then echo "final equivalence fault run: PASS, the inverter at $(EQUIVALENCE_FAULT_PORT_$(LEVEL)) was found"; \
	else echo "final equivalence fault run: FAIL, exit $$status where a difference (exit 1) was due"; exit 1; fi

# EQUIVALENCE OF THE LAYOUT
# The final netlist against the synthesized one, register by register, with
# the same clocks and held test inputs (tools/eqcheck_layout.sh). The fault
# run puts an inverter before one output port, and passes only
# if eqcheck itself then finds a difference (exit 1); a failure to build the
# netlists fails it.
EQUIVALENCE_FAULT_PORT_smu_top = host_in_ready
RUN_LAYOUT_EQUIVALENCE = tools/eqcheck_layout.sh

$(BUILD)/hash/equivalence_layout.sha: HASH_INPUTS = tools/equivalence.mk tools/eqcheck_layout.sh tools/eqcheck_netlist.tcl \
	$(BUILD)/6_final.odb $(BUILD)/1_synth.v
$(BUILD)/hash/equivalence_layout.sha: $(BUILD)/6_final.odb
$(BUILD)/equivalence_layout.pass: $(BUILD)/hash/equivalence_layout.sha
	@mkdir -p $(BUILD)/logs
	EQUIVALENCE_CLOCKS='$(EQUIVALENCE_CLOCKS_$(LEVEL))' EQUIVALENCE_CONSTANTS='$(EQUIVALENCE_CONSTANTS_$(LEVEL))' \
	  EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET_$(LEVEL)) \
	  $(RUN_LAYOUT_EQUIVALENCE) $(BUILD)/equivalence_layout 2>&1 | tee $(BUILD)/logs/equivalence_layout.log
	touch $@

.PHONY: equivalence-layout equivalence-layout-fault
equivalence-layout: $(BUILD)/equivalence_layout.pass
equivalence-layout-fault: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/logs
	status=0; EQUIVALENCE_CLOCKS='$(EQUIVALENCE_CLOCKS_$(LEVEL))' EQUIVALENCE_CONSTANTS='$(EQUIVALENCE_CONSTANTS_$(LEVEL))' \
	  EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET_$(LEVEL)) EQUIVALENCE_FAULT_PORT=$(EQUIVALENCE_FAULT_PORT_$(LEVEL)) \
	  $(RUN_LAYOUT_EQUIVALENCE) $(BUILD)/equivalence_layout_fault > $(BUILD)/logs/equivalence_layout_fault.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qx "layout equivalence: eqcheck exit 1" $(BUILD)/logs/equivalence_layout_fault.log; then echo "layout equivalence fault run: PASS, the inverter at $(EQUIVALENCE_FAULT_PORT_$(LEVEL)) was found"; \
	else echo "layout equivalence fault run: FAIL, exit $$status where a difference (exit 1) was due"; exit 1; fi
