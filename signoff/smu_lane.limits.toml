kind = "block"
kit = "asap7"
cells = 35000                  # planned lane size, corrected from the first synthesis at MERGE_SLOTS = 8 (34,810 cells)

[limits]
ir_drop_pct = 0.5              # the lane's share of the 3% static drop; the top holds 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# OUTLINE
# The lane's die at the 58% starting utilization, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 10740
