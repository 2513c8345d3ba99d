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
# The top's search found no relation between its registers from an unknown
# start in 900 s, nor from the reset of all three domains in 2400 s, nor
# with the registers that no reset sets chosen after the reset in 1800 s
# (unset_registers: chosen_after_reset). It starts from the reset and keeps
# the lane's 900 s, and its verdict stays open until the search is given
# hints.
EQUIVALENCE_RESETS_smu_top = rst_core_n rst_media_n rst_host_n
EQUIVALENCE_BUDGET_smu_lane = 900
EQUIVALENCE_BUDGET_smu_top = 900

$(BUILD)/hash/equivalence_final.sha: HASH_INPUTS = tools/equivalence.mk tools/eqcheck_run.sh tools/eqcheck_netlist.tcl $(LEVEL_RTL) \
	$(BUILD)/6_final.odb $(BUILD)/1_synth.v
$(BUILD)/hash/equivalence_final.sha: $(BUILD)/6_final.odb
$(BUILD)/equivalence_final.pass: $(BUILD)/hash/equivalence_final.sha
	@mkdir -p $(BUILD)/logs
	EQUIVALENCE_STAGE=6_final EQUIVALENCE_CLOCKS='$(EQUIVALENCE_CLOCKS_$(LEVEL))' \
	  EQUIVALENCE_CONSTANTS='$(EQUIVALENCE_CONSTANTS_$(LEVEL))' EQUIVALENCE_RESETS='$(EQUIVALENCE_RESETS_$(LEVEL))' \
	  EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET_$(LEVEL)) \
	  $(RUN_EQUIVALENCE) $(BUILD)/equivalence_final 2>&1 | tee $(BUILD)/logs/equivalence_final.log
	touch $@

.PHONY: equivalence-final
equivalence-final: $(BUILD)/equivalence_final.pass

# EQUIVALENCE OF THE LAYOUT
# The final netlist against the synthesized one, register by register, with
# the same clocks and held test inputs (tools/eqcheck_layout.sh). The fault
# run turns the buffer at one output port into an inverter, and passes only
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
