LEVEL_TOP = smu_lane

# RTL
# The lane's units follow the package and the synchronizer wrapper.
LEVEL_RTL ?= \
	rtl/smu_pkg.sv \
	rtl/smu_reset_sync.sv \
	$(sort $(wildcard rtl/smu_lane*.sv))

# MACROS
LEVEL_MACROS =
LEVEL_BLOCKS =
