LEVEL_TOP = smu_top

# RTL
# Every unit but the lane's, which enters as a hardened block.
LEVEL_RTL ?= \
	rtl/smu_pkg.sv \
	$(filter-out rtl/smu_pkg.sv rtl/smu_lane%.sv,$(wildcard rtl/smu_*.sv))

# MACROS
LEVEL_MACROS = fakeregfile_128x64 fakeram_256x128 fakeram7_256x34

# THREADS
# The route stage and those after it were judged at 4 threads (route run 35,
# which met setup at sign-off), and the result repeats only at that count.
THREADS_route = 4
THREADS_hold = 4
THREADS_eco = 4
THREADS_final = 4
THREADS_signoff_hold = 4

# HOLD CELLS FROM SIGN-OFF'S PARASITICS
# The stage before the final one puts the delay cells of
# flow/top/signoff_hold_cells.tcl in front of the endpoints that a sign-off
# run of the same layout found short of hold, and buffers for the nets that
# it found over the slew limit. make signoff-hold-list writes
# that list from the sign-off run's fast-corner SPEF and its slew report at SS.
SIGNOFF_HOLD = 1
SIGNOFF_SPEF ?= build/signoff/smu_top/parasitics/FF.spef
SIGNOFF_SLEW_REPORT ?= build/signoff/smu_top/timing/func/SS/max_slew.rpt
.PHONY: signoff-hold-list
signoff-hold-list:
	@mkdir -p $(BUILD)/logs
	SIGNOFF_SPEF=$(SIGNOFF_SPEF) SIGNOFF_SLEW_REPORT=$(SIGNOFF_SLEW_REPORT) \
	  $(RUN_PNR) flow/top/signoff_hold_list.tcl 2>&1 | tee $(BUILD)/logs/signoff_hold_list.log

# BLOCKS
# The lane's abstract and slow-corner timing view from the lane flow. The
# other corners' views lie beside the slow one.
LANE_LEF ?= build/smu_lane/6_final.lef
LANE_LIB ?= build/smu_lane/views/smu_lane_SS.lib

# In a checkout where the lane has no views yet, synthesis keeps the lane as a
# black box of its RTL ports. That netlist serves the early sign-off of the
# constraints only, since layout needs the lane's abstract.
ifeq ($(wildcard $(LANE_LIB)),)
LEVEL_BLACK_BOXES = smu_lane
LEVEL_RTL += rtl/smu_lane.sv
else
LEVEL_BLOCKS = smu_lane=$(LANE_LEF):$(LANE_LIB)
endif

# FLOORPLAN CHECK
# The top is held to its targets on the legal placement, since the globally
# placed cells still lie in the macros' halos. The negative case moves a host
# port to the south edge.
CHECK_DEF = $(BUILD)/3_3_place.def
FAULT_PIN = host_in_valid

# CONGESTION AND PICTURES
# Global routing of the placed top gives the overflow by layer and region and
# the congestion map. The layout picture comes from OpenROAD's viewer.
$(BUILD)/hash/congestion.sha: HASH_INPUTS = flow/top/congestion.tcl flow/top/congestion_map.py \
	flow/top/queries.tcl $(FLOW_COMMON) $(BUILD)/3_3_place.odb
$(BUILD)/hash/congestion.sha: $(BUILD)/3_3_place.odb
$(BUILD)/reports/congestion.rpt: $(BUILD)/hash/congestion.sha
	$(RUN_PNR) flow/top/congestion.tcl 2>&1 | tee $(BUILD)/logs/congestion.log
	$(PYTHON) flow/top/congestion_map.py 2>&1 | tee -a $(BUILD)/logs/congestion.log

$(BUILD)/hash/top_image.sha: HASH_INPUTS = flow/top/image.tcl $(FLOW_COMMON) $(BUILD)/3_3_place.odb
$(BUILD)/hash/top_image.sha: $(BUILD)/3_3_place.odb
$(BUILD)/reports/top_place.png: $(BUILD)/hash/top_image.sha
	$(RUN_VIEWER) flow/top/image.tcl 2>&1 | tee $(BUILD)/logs/top_image.log

# The floorplan picture names the lanes and SRAMs over the final DEF's wires.
$(BUILD)/hash/floorplan_picture.sha: HASH_INPUTS = flow/top/floorplan_picture.py $(BUILD)/6_final.def
$(BUILD)/hash/floorplan_picture.sha: $(BUILD)/6_final.def
$(BUILD)/reports/top_floorplan.png: $(BUILD)/hash/floorplan_picture.sha
	PICTURE_WIDTH=2000 $(GDS_PYTHON) flow/top/floorplan_picture.py 2>&1 | tee $(BUILD)/logs/floorplan_picture.log

.PHONY: congestion top-picture floorplan-picture
congestion: $(BUILD)/reports/congestion.rpt
top-picture: $(BUILD)/reports/top_place.png
floorplan-picture: $(BUILD)/reports/top_floorplan.png
