# UNIT CELL COUNTS
# Each unit of the top synthesized alone, with the top's libraries, dont-use
# list and clocks, and the sum set against the flat netlist. The units are
# synthesized at the top's level, which gives its libraries and RTL list.
UNITS_DIR ?= build/units
UNITS_FLAT ?= build/smu_top/1_synth.v
UNITS_SDC ?= constraints/smu_top_func.sdc
UNITS_THREADS ?= 4

.PHONY: unit-cells unit-cells-level
unit-cells:
	$(LEVEL_ENV) $(MAKE) LEVEL=smu_top unit-cells-level

unit-cells-level:
	THREADS=$(UNITS_THREADS) tools/unit_cells.sh $(UNITS_DIR) $(UNITS_FLAT) $(UNITS_SDC)
