# EQUIVALENCE OF THE FINAL NETLIST
# The routed netlist with scan_en and scan_mode held low against the RTL,
# whose scan inputs go nowhere. It proves that no functional path starts at
# a scan input, for the functional false path on scan_in.
EQUIVALENCE_CLOCKS_smu_lane = clk_core clk_media
EQUIVALENCE_CLOCKS_smu_top = clk_core clk_scan

$(BUILD)/hash/equivalence_final.sha: HASH_INPUTS = tools/eqcheck_run.sh tools/eqcheck_netlist.tcl $(LEVEL_RTL) \
	$(BUILD)/6_final.odb $(BUILD)/1_synth.v
$(BUILD)/hash/equivalence_final.sha: $(BUILD)/6_final.odb
$(BUILD)/equivalence_final.pass: $(BUILD)/hash/equivalence_final.sha
	@mkdir -p $(BUILD)/logs
	EQUIVALENCE_STAGE=6_final EQUIVALENCE_CLOCKS='$(EQUIVALENCE_CLOCKS_$(LEVEL))' \
	  EQUIVALENCE_CONSTANTS='scan_en scan_mode' \
	  $(RUN_EQUIVALENCE) $(BUILD)/equivalence_final 2>&1 | tee $(BUILD)/logs/equivalence_final.log
	touch $@

.PHONY: equivalence-final
equivalence-final: $(BUILD)/equivalence_final.pass
