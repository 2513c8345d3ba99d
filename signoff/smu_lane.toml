include = "signoff/smu_lane.limits.toml"
design = "designs/smu_lane.json"

# The lane's divided clock comes from a gate on clk_core at the top, so the
# two clocks have a fixed phase and their crossings are timed edge to edge.
related_clocks = [["clk_core", "clk_media"]]

[files]
synth = "build/smu_lane/1_synth.v"
def = "build/smu_lane/6_final.def"
gds = "build/smu_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smu_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_media_n"]
reason = "asynchronous resets, each taken only by the asynchronous clears of a synchronizer in each clock domain and released through it. The asynchronous output of the core reset reaches no register and no port, and that of the media reset forces only the media link's ports low, because the back end restarts with rst_media_n (make check-reset-views)"

# POWER
# Activity comes from lane 0 in the top's workload. The window covers the
# sustained merge traffic only (the workload's throughput window is cycles
# 1730 to 4270), so that the lane's power and its drop are not diluted by
# reset and configuration.
[power]
mode = "func"
workload = "test=workload"
from_ns = 1800
to_ns = 4200

# POWER TARGET
# At most 11.1 mW on this window at TT, 30% below release 1.1's 15.91 mW
# (the plan, Release 1.2: clock gating for power).
[[goal]]
figure = "power_mw"
max = 11.1

# The lane draws at most 11.1 mW on the workload window below at TT, 30% below
# release 1.1's 15.91 mW (the plan, Release 1.2: clock gating for power).
[[goal]]
figure = "power_mw"
max = 11.1

# PORT BUDGETS
# The top's share of each lane port path, derived in the plan, Timing.
[[timing.port]]
name = ["shd_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["shd_req_*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["media*"]
modes = ["func"]
input_ns = [0.0, 0.84]
output_ns = [0.0, 0.84]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
