SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

LEVEL ?= smu_lane
LEVEL_DIR = $(patsubst smu_%,%,$(LEVEL))
BUILD ?= build/$(LEVEL)
THREADS ?= 8
PLATFORM ?= /opt/orfs/flow/platforms/asap7
PYTHON ?= python3
FLOW_SDC = constraints/$(LEVEL)_func.sdc

include tools/tools.mk
include tools/units.mk
include tools/equivalence.mk
include flow/$(LEVEL_DIR)/config.mk
-include formal/model.mk
-include signoff/signoff.mk
-include scripts/checks.mk

LEVEL_BLACK_BOXES ?=
# A level whose config sets SIGNOFF_HOLD = 1 puts the delay cells of its
# list from sign-off's parasitics in a stage of its own before the final one.
FINAL_FROM = $(if $(SIGNOFF_HOLD),5_3_signoff_hold,5_2_eco)
export LEVEL LEVEL_DIR BUILD THREADS PLATFORM FLOW_SDC LEVEL_TOP LEVEL_RTL LEVEL_MACROS LEVEL_BLOCKS LEVEL_BLACK_BOXES FINAL_FROM

.DEFAULT_GOAL := all
.PHONY: all help FORCE
all: place

help:
	@echo "make [LEVEL=smu_lane|smu_top] STAGE     synth floorplan pdn scan_swap global_place scan_stitch place cts route hold eco signoff_hold final views"
	@echo "make [LEVEL=...] report-place report-cts report-route reports and picture of a stage"
	@echo "make lane-STAGE, top-STAGE              one stage of one level"
	@echo "make handoff                             both levels' GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff/LEVEL"
	@echo "make lane-handoff, top-handoff           one level; LEVEL-handoff-views writes the views without a flow stage"
	@echo "make signoff                             both levels from synthesis to GDS, sign-off and the project checks"
	@echo "make ci-flow ci-equivalence ci-early ci-floorplan-check ci-floorplan-fault"
	@echo "make clean-level                         remove build/LEVEL"

# LIBRARIES
SS_LIBS = $(foreach vt,R L SL,\
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
MACRO_LIBS = $(foreach macro,$(LEVEL_MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib) \
	$(foreach block,$(LEVEL_BLOCKS),$(lastword $(subst :, ,$(block))))

# Flops without a scan twin, the scan flops themselves and latches are barred,
# beside the kit's own list of cells that crowd the routing. The integrated
# clock gates are free: synthesis puts them on load enables, and repair sizes
# them.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*
export SYNTH_LIBS = $(SS_LIBS)
export MACRO_LIBS SYNTH_DONT_USE

# CONTENT HASHES
# A stage depends on its hash file, which is rewritten only when the content of
# the stage's inputs or settings changes, so touching a file redoes nothing.
HASH = $(PYTHON) scripts/content_hash.py
SETTINGS = LEVEL=$(LEVEL) THREADS=$(THREADS) PLATFORM=$(PLATFORM)
BLOCK_FILES = $(foreach block,$(LEVEL_BLOCKS),$(subst :, ,$(lastword $(subst =, ,$(block)))))
FLOW_COMMON = flow/common.tcl flow/clock_gates.tcl flow/$(LEVEL_DIR)/settings.tcl flow/$(LEVEL_DIR)/config.mk $(FLOW_SDC) \
	tools/tools.mk $(wildcard tools/hooks/*.tcl) $(BLOCK_FILES) $(wildcard flow/$(LEVEL_DIR)/queries.tcl)
LEVEL_FILES = $(wildcard flow/$(LEVEL_DIR)/$(1).tcl flow/$(LEVEL_DIR)/$(1)_*.tcl)

$(BUILD)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(HASH_INPUTS) -- $(SETTINGS) $(HASH_SETTINGS)

# SYNTHESIS
$(BUILD)/hash/synth.sha: HASH_INPUTS = tools/synth.tcl tools/tools.mk $(LEVEL_RTL) $(FLOW_SDC) $(SYNTH_SDC) flow/$(LEVEL_DIR)/config.mk $(BLOCK_FILES)
$(BUILD)/hash/synth.sha: HASH_SETTINGS = DONT_USE='$(SYNTH_DONT_USE)' RTL='$(LEVEL_RTL)' MACROS='$(LEVEL_MACROS)'
$(BUILD)/1_synth.v: $(BUILD)/hash/synth.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(RUN_SYNTH) 2>&1 | tee $(BUILD)/logs/synth.log

.PHONY: synth
synth: $(BUILD)/1_synth.v

# CLOCK GATING REPORT
# Registers gated and ungated by unit, with the ungated banks, from the
# synthesized netlist and its register record. The fault run drops a field
# from one record line, which the report must refuse.
CLOCK_GATING_REPORT = $(PYTHON) scripts/clock_gating_report.py --netlist $(BUILD)/1_synth.v \
	--log $(BUILD)/logs/synth.log --except-patterns '$(CLOCK_GATE_EXCEPT)'
.PHONY: clock-gating clock-gating-fault
clock-gating: $(BUILD)/1_synth.v
	$(CLOCK_GATING_REPORT) --registers $(BUILD)/reports/synth_registers.tsv --out $(BUILD)/reports/clock_gating.rpt

clock-gating-fault: $(BUILD)/1_synth.v
	@mkdir -p $(BUILD)/fault
	awk -F'\t' -v OFS='\t' 'NR == 10 { NF = 5 } { print }' $(BUILD)/reports/synth_registers.tsv > $(BUILD)/fault/synth_registers.tsv
	if $(CLOCK_GATING_REPORT) --registers $(BUILD)/fault/synth_registers.tsv > $(BUILD)/fault/clock_gating.log 2>&1; then \
	  echo "clock-gating-fault: the report passed a record with a short line"; exit 1; fi
	grep "^clock_gating_report: FAIL register record line not read" $(BUILD)/fault/clock_gating.log
	@echo "clock-gating-fault: the report refused the short line, as it must"

# LAYOUT STAGES
# stage NAME, SCRIPT, INPUT, OUTPUT CHECKPOINT
# A level may pin a stage's thread count in THREADS_NAME.
define stage
$(BUILD)/hash/$(1).sha: HASH_INPUTS = $(2) $(FLOW_COMMON) $(call LEVEL_FILES,$(1)) $(3)
$(BUILD)/hash/$(1).sha: HASH_SETTINGS = STAGE_THREADS=$(THREADS_$(1))
$(BUILD)/hash/$(1).sha: $(3)
$(BUILD)/$(4).odb: private PNR_THREADS = $(or $(THREADS_$(1)),$(THREADS))
$(BUILD)/$(4).odb: $(BUILD)/hash/$(1).sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$$(RUN_PNR) $(2) 2>&1 | tee $(BUILD)/logs/$(1).log
$(BUILD)/$(4).def: $(BUILD)/$(4).odb ;
.PHONY: $(1)
$(1): $(BUILD)/$(4).odb
endef

$(eval $(call stage,floorplan,flow/floorplan.tcl,$(BUILD)/1_synth.v,2_1_floorplan))
$(eval $(call stage,pdn,flow/pdn.tcl,$(BUILD)/2_1_floorplan.odb,2_2_pdn))
$(eval $(call stage,scan_swap,flow/scan_swap.tcl,$(BUILD)/2_2_pdn.odb,2_3_scan_swap))
$(eval $(call stage,global_place,flow/global_place.tcl,$(BUILD)/2_3_scan_swap.odb,3_1_global_place))
$(eval $(call stage,scan_stitch,flow/scan_stitch.tcl,$(BUILD)/3_1_global_place.odb,3_2_scan_stitch))
$(eval $(call stage,place,flow/place.tcl,$(BUILD)/3_2_scan_stitch.odb,3_3_place))
$(eval $(call stage,cts,flow/cts.tcl,$(BUILD)/3_3_place.odb,4_cts))
$(eval $(call stage,route,flow/route.tcl,$(BUILD)/4_cts.odb,5_route))
$(eval $(call stage,hold,flow/hold.tcl,$(BUILD)/5_route.odb constraints/$(LEVEL)_shift.sdc,5_1_hold))
$(eval $(call stage,eco,flow/eco.tcl,$(BUILD)/5_1_hold.odb,5_2_eco))
$(eval $(call stage,signoff_hold,flow/signoff_hold.tcl,$(BUILD)/5_2_eco.odb,5_3_signoff_hold))
$(eval $(call stage,final,flow/final.tcl,$(BUILD)/$(FINAL_FROM).odb,6_final))
$(BUILD)/6_final.gds $(BUILD)/6_final.lef $(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

# VIEWS
# Liberty views of the hardened level, one corner a session, timed from a copy
# of the SDC without its driving cells.
VIEW_CORNERS = SS TT FF
$(BUILD)/views/$(LEVEL)_views.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

define view
$(BUILD)/hash/view_$(1).sha: HASH_INPUTS = flow/views.tcl $(FLOW_COMMON) $(BUILD)/6_final.odb $(BUILD)/views/$(LEVEL)_views.sdc
$(BUILD)/hash/view_$(1).sha: $(BUILD)/6_final.odb $(BUILD)/views/$(LEVEL)_views.sdc
$(BUILD)/views/$(LEVEL)_$(1).lib: $(BUILD)/hash/view_$(1).sha
	VIEW_CORNER=$(1) FLOW_SDC=$(BUILD)/views/$(LEVEL)_views.sdc $(RUN_PNR) flow/views.tcl 2>&1 | tee $(BUILD)/logs/view_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view,$(corner))))

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(LEVEL)_$(corner).lib) $(BUILD)/6_final.lef $(BUILD)/6_final.gds
$(BUILD)/views/$(LEVEL).spef: $(BUILD)/views/$(LEVEL)_SS.lib ;

# HAND-OFF
# Every view that the chip needs, from the level's final database, in
# build/handoff/LEVEL under the level's name. handoff builds both levels
# first. handoff-views takes the final database as it stands and runs no
# stage of the flow.
HANDOFF_DIR = build/handoff/$(LEVEL)
HANDOFF_WORK = build/handoff/work/$(LEVEL)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
BLOCK_NAMES = $(foreach block,$(LEVEL_BLOCKS),$(firstword $(subst =, ,$(block))))
BLOCK_LEFS = $(foreach block,$(LEVEL_BLOCKS),$(lastword $(subst =, ,$(firstword $(subst :, ,$(block))))))
BLOCK_LIBS = $(foreach block,$(LEVEL_BLOCKS),$(lastword $(subst :, ,$(block))))

# The top's flow reads the lane's own views, so the lane's hand-off brings
# them up to date, and its Liberty must equal them.
HANDOFF_BLOCK_LEVELS = smu_lane
HANDOFF_IS_BLOCK = $(filter $(LEVEL),$(HANDOFF_BLOCK_LEVELS))

HANDOFF_FILES = $(foreach view,gds lef v spef,$(HANDOFF_DIR)/$(LEVEL).$(view)) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(LEVEL)_$(corner).lib) \
	$(foreach mode,func shift,$(HANDOFF_DIR)/$(LEVEL)_$(mode).sdc)
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py $(LEVEL) $(1) $(addprefix --block ,$(BLOCK_NAMES)) \
	$(if $(HANDOFF_IS_BLOCK),--same-libs $(BUILD)/views)

$(HANDOFF_WORK)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(HASH_INPUTS) -- $(SETTINGS)

# Liberty by corner, and the parasitics from the slow corner's session.
$(HANDOFF_WORK)/views.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

define handoff_view
$(HANDOFF_WORK)/hash/view_$(1).sha: HASH_INPUTS = flow/views.tcl $(FLOW_COMMON) $(BUILD)/6_final.odb $(HANDOFF_WORK)/views.sdc \
	$(subst _SS.lib,_$(1).lib,$(BLOCK_LIBS))
$(HANDOFF_WORK)/hash/view_$(1).sha: $(HANDOFF_WORK)/views.sdc
$(HANDOFF_DIR)/$(LEVEL)_$(1).lib: $(HANDOFF_WORK)/hash/view_$(1).sha
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF_DIR) FLOW_SDC=$(HANDOFF_WORK)/views.sdc $(RUN_PNR) flow/views.tcl 2>&1 | \
	  tee $(HANDOFF_WORK)/logs/view_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_view,$(corner))))
$(HANDOFF_DIR)/$(LEVEL).spef: $(HANDOFF_DIR)/$(LEVEL)_SS.lib ;

# GDS. A top gets its blocks' layouts merged in from their own GDS, and its
# SRAMs stay the kit's empty abstracts. A level without blocks is copied.
$(HANDOFF_WORK)/hash/gds.sha: HASH_INPUTS = scripts/merge_gds.py $(BUILD)/6_final.gds $(BLOCK_LEFS:.lef=.gds)
$(HANDOFF_DIR)/$(LEVEL).gds: $(HANDOFF_WORK)/hash/gds.sha
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(if $(LEVEL_BLOCKS),$(GDS_PYTHON) scripts/merge_gds.py $(BUILD)/6_final.gds \
	  $(addprefix --block ,$(join $(addsuffix =,$(BLOCK_NAMES)),$(BLOCK_LEFS:.lef=.gds))) $(addprefix --abstract ,$(LEVEL_MACROS)) \
	  -o $@ 2>&1 | tee $(HANDOFF_WORK)/logs/gds.log,cp $(BUILD)/6_final.gds $@)

# handoff_copy VIEW, SOURCES: the sources one after another
define handoff_copy
$(HANDOFF_WORK)/hash/$(notdir $(1)).sha: HASH_INPUTS = $(2)
$(1): $(HANDOFF_WORK)/hash/$(notdir $(1)).sha
	@mkdir -p $$(@D)
	cat $(2) > $$@
endef

# The netlist holds the scan chains, and a top's its blocks' netlists too.
$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(LEVEL).lef,$(BUILD)/6_final.lef))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(LEVEL).v,$(BUILD)/6_final.v $(BLOCK_LEFS:.lef=.v)))
$(foreach mode,func shift,$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(LEVEL)_$(mode).sdc,constraints/$(LEVEL)_$(mode).sdc)))

.PHONY: handoff lane-handoff top-handoff level-handoff handoff-views handoff-fault
handoff:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane level-handoff
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_top level-handoff

lane-handoff:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane level-handoff

top-handoff:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_top level-handoff

level-handoff: $(BUILD)/6_final.odb $(if $(HANDOFF_IS_BLOCK),views)
	$(MAKE) handoff-views

handoff-views: $(HANDOFF_FILES)
	$(call HANDOFF_CHECK,$(HANDOFF_DIR))
	ls -l $(HANDOFF_DIR)

# A copy of the views with an empty SPEF must fail.
HANDOFF_FAULT = build/handoff/fault/$(LEVEL)
handoff-fault: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(dir $(HANDOFF_FAULT))
	cp -al $(HANDOFF_DIR) $(HANDOFF_FAULT)
	rm $(HANDOFF_FAULT)/$(LEVEL).spef
	touch $(HANDOFF_FAULT)/$(LEVEL).spef
	if $(call HANDOFF_CHECK,$(HANDOFF_FAULT)) > $(HANDOFF_FAULT).log; then \
	  echo "handoff-fault: the check passed an empty SPEF"; exit 1; fi
	grep -q "^FAIL $(LEVEL).spef is empty" $(HANDOFF_FAULT).log
	grep "^FAIL\|^check_handoff" $(HANDOFF_FAULT).log
	@echo "handoff-fault: the check failed the empty SPEF, as it must"

# PIN TABLES
# doc/pins_LEVEL.rst from the routed DEF and both modes' SDC, with the
# ordering rules checked on the same DEF. A top reads its blocks' DEFs and
# its macros' sizes too.
PIN_TABLE = $(PYTHON) scripts/pin_table.py --level $(LEVEL) \
	--sdc func=constraints/$(LEVEL)_func.sdc --sdc shift=constraints/$(LEVEL)_shift.sdc \
	$(addprefix --block ,$(join $(addsuffix =,$(BLOCK_NAMES)),$(BLOCK_LEFS:.lef=.def))) \
	$(foreach macro,$(LEVEL_MACROS),--lef $(PLATFORM)/lef/$(macro).lef)

.PHONY: pin-tables pin-table pin-rules-fault
pin-tables:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane pin-table
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_top pin-table

pin-table:
	$(PIN_TABLE) --def $(BUILD)/6_final.def --out doc/pins_$(LEVEL).rst

# A copy of the routed DEF with FAULT_PIN moved to the south edge must fail.
PIN_FAULT = build/handoff/fault/pins_$(LEVEL)
pin-rules-fault:
	@mkdir -p $(dir $(PIN_FAULT))
	$(PYTHON) scripts/move_def_pin.py $(BUILD)/6_final.def $(PIN_FAULT).def $(FAULT_PIN)
	if $(PIN_TABLE) --def $(PIN_FAULT).def --out $(PIN_FAULT).rst --check > $(PIN_FAULT).log; then \
	  echo "pin-rules-fault: the rules passed $(FAULT_PIN) on the south edge"; exit 1; fi
	grep -q "^FAIL .*$(FAULT_PIN)" $(PIN_FAULT).log
	grep "^FAIL" $(PIN_FAULT).log
	@echo "pin-rules-fault: the rules failed $(FAULT_PIN) on the south edge, as they must"

# REPORTS
# report STAGE, CHECKPOINT
define report
$(BUILD)/hash/report_$(1).sha: HASH_INPUTS = flow/report.tcl flow/image.tcl $(FLOW_COMMON) $(BUILD)/$(2).odb
$(BUILD)/hash/report_$(1).sha: $(BUILD)/$(2).odb
$(BUILD)/reports/$(1)_timing.rpt: $(BUILD)/hash/report_$(1).sha
	REPORT_STAGE=$(1) $(RUN_PNR) flow/report.tcl 2>&1 | tee $(BUILD)/logs/report_$(1).log
	IMAGE_STAGE=$(1) IMAGE_DEF=$(BUILD)/$(2).def $(RUN_VIEWER) flow/image.tcl 2>&1 | tee $(BUILD)/logs/image_$(1).log
.PHONY: report-$(1)
report-$(1): $(BUILD)/reports/$(1)_timing.rpt
endef

$(eval $(call report,place,3_3_place))
$(eval $(call report,cts,4_cts))
$(eval $(call report,route,5_route))

.PHONY: report
report: report-place

# CHECKS
# The placed design is held to the constraints of both modes, its supply pins,
# its macros and the floorplan and scan targets.
$(BUILD)/hash/flow_checks.sha: HASH_INPUTS = flow/checks.tcl $(FLOW_COMMON) constraints/$(LEVEL)_shift.sdc \
	$(BUILD)/3_2_scan_stitch.odb
$(BUILD)/hash/flow_checks.sha: $(BUILD)/3_2_scan_stitch.odb
$(BUILD)/reports/flow_checks.rpt: $(BUILD)/hash/flow_checks.sha
	CHECK_MODE=func $(RUN_PNR) flow/checks.tcl 2>&1 | tee $(BUILD)/logs/flow_checks_func.log
	CHECK_MODE=shift $(RUN_PNR) flow/checks.tcl 2>&1 | tee $(BUILD)/logs/flow_checks_shift.log
	cat $(BUILD)/reports/flow_checks_func.rpt $(BUILD)/reports/flow_checks_shift.rpt > $@

CHECK_DEF ?= $(BUILD)/3_2_scan_stitch.def
RUN_FLOORPLAN_CHECK = $(RUN_PNR) scripts/check_floorplan.tcl

.PHONY: flow-checks equivalence floorplan-check floorplan-fault
flow-checks: $(BUILD)/reports/flow_checks.rpt

equivalence: $(BUILD)/equivalence.pass

floorplan-check: $(CHECK_DEF)
	@mkdir -p $(BUILD)/logs
	FLOORPLAN_DEF=$(CHECK_DEF) $(RUN_FLOORPLAN_CHECK) 2>&1 | tee $(BUILD)/logs/floorplan_check.log

# A copy of the DEF with one north pin on the south edge must fail.
FAULT_PIN ?= cmd_valid
floorplan-fault: $(CHECK_DEF)
	@mkdir -p $(BUILD)/logs $(BUILD)/fault
	$(PYTHON) scripts/move_def_pin.py $(CHECK_DEF) $(BUILD)/fault/pin_moved.def $(FAULT_PIN)
	if FLOORPLAN_DEF=$(BUILD)/fault/pin_moved.def $(RUN_FLOORPLAN_CHECK) > $(BUILD)/logs/floorplan_fault.log 2>&1; then \
	  echo "floorplan-fault: the check passed a DEF with $(FAULT_PIN) on the south edge"; exit 1; fi
	grep -q "^FAIL pin sides" $(BUILD)/logs/floorplan_fault.log
	grep "^FAIL" $(BUILD)/logs/floorplan_fault.log
	@echo "floorplan-fault: the check failed on the moved pin, as it must"

# LEVELS
# BUILD and LEVEL_RTL are exported with this level's values, and a make for
# another level would take them from the environment, so they are dropped.
LEVEL_ENV = env -u BUILD -u LEVEL_RTL

.PHONY: lane-% top-%
lane-%:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane $*
top-%:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_top $*

# CI
# The lane runs through global placement and scan stitching. signoff's early
# run reads the stitched DEF that ci-early builds.
.PHONY: ci-flow ci-equivalence ci-early ci-floorplan-check ci-floorplan-fault
ci-flow:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane scan_stitch
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane flow-checks

ci-equivalence:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane equivalence

ci-early:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane scan_stitch
	@echo "placed lane DEF: build/smu_lane/3_2_scan_stitch.def"

ci-floorplan-check:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane scan_stitch
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane floorplan-check

ci-floorplan-fault:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane scan_stitch
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_lane floorplan-fault

# CLEAN
.PHONY: clean-level
clean-level:
	rm -rf $(BUILD)
