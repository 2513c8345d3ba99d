kind = "block"
kit = "asap7"
cells = 65000                  # planned top size, corrected from synthesis of the full top (65,079 cells)

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop; the lanes hold 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeregfile_128x64 = 3.0, fakeram7_256x34 = 2.0 }

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["clk_media"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["media*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_lane_beats_per_cycle"
min = 0.3

# The same target on 64-byte WRITEs of eight words in eight beats (words o, o+4, ... o+28).
[[goal]]
figure = "bench_strided_lane_beats_per_cycle"
min = 0.3

# OUTLINE
# The 6:1 die that eight lanes at 58% starting utilization and channels of
# at most 12 um give, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 200700
