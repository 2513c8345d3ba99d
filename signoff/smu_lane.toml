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
reason = "asynchronous resets, released through a synchronizer in each clock domain"
