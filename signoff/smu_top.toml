include = ["signoff/smu_top.limits.toml", "signoff/smu_top_power.toml"]
design = "designs/smu_top.json"
patience = 4

# clk_media and clk_host are gated copies of clk_core, so every crossing
# between the three is timed edge to edge.
related_clocks = [["clk_core", "clk_media", "clk_host"]]

[files]
synth = "build/smu_top/1_synth.v"
def = "build/smu_top/6_final.def"
gds = "build/smu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "smu_lane"
lef = "build/smu_lane/6_final.lef"
gds = "build/smu_lane/6_final.gds"
lib = { slow = "build/smu_lane/views/smu_lane_SS.lib", fast = "build/smu_lane/views/smu_lane_FF.lib", typical = "build/smu_lane/views/smu_lane_TT.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

# Each lane takes rst_core_n and rst_media_n raw and releases them through
# its own synchronizers, which the lane's sign-off checks as reset crossings.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_media_n"]
to = ["u_lane*.rst_core_n", "u_lane*.rst_media_n"]
reason = "reset inputs of the hardened lanes, synchronized inside each lane"

# The functional SDC takes the setup check off the scan inputs, so the
# crossing search counts them as asynchronous. In func scan_en is held low
# and no scan flop takes its scan input (the plan, Scan).
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan inputs, which no flop takes while scan_en is held low in the functional mode; a bench run on the final netlists with scan_in random in every cycle matches the reference model, and the lane's final netlist with the test inputs held low is proved equal to the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_media_n", "rst_host_n"]
reason = "asynchronous resets, each taken only by the asynchronous clears of a synchronizer in each clock domain and released through it. The asynchronous output of the core reset reaches no register and no port. That of the host reset forces the host ports low and gates host ingress with host_in_ready, and that of the media reset forces its link's ports low, because the far end restarts with the same reset (make check-reset-views)"

# PORT BUDGETS
# Scan ports are held by case analysis in the functional mode, but the flow
# and sign-off both want a delay on them there too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# POWER TARGET
# The top draws at most 225 mW on the workload at TT (the plan, Release 1.2:
# clock gating for power). Sign-off's figure counts each lane at the power of
# the lane's own sign-off run and adds the top's own part; the power record
# in runs/ gives that part, which the plan holds to 136.2 mW.
[[goal]]
figure = "power_mw"
max = 225
