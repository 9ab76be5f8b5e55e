kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# The 135 MHz speed grade: the core clock at 7.407 ns and the control
# clock at twice that, each with 3% of its period as setup uncertainty,
# rounded up. Port budgets keep the specification's figures in ns.
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.223]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func", "bist"]
period_ns = 14.814
uncertainty_ns = [0.05, 0.445]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan capture runs on the scan clock, as shift does.
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.port]]
name = ["seg_valid", "seg_data"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["seg_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["roi_valid", "roi_data"]
modes = ["func", "bist"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["roi_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["pix_in_valid", "pix_in_data"]
modes = ["func", "bist"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["pix_out_valid", "pix_out_data"]
modes = ["func", "bist"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[goal]]
figure = "lane_cycles_per_segment"
value = "bench_cycles_per_segment * bench_lanes"
max = 72.0

[[goal]]
figure = "bench_latency_cycles"
max = 56.0

# Outline fixed at RTL freeze: the die plan's slot for the block, from the
# specification's 53% starting utilization at an aspect of about 2:1
# (die 2,927.04 x 1,474.20 um = 4,315,042 um2). The band is narrower than
# one row across the die's width.
[[goal]]
figure = "die_area_um2"
min = 4310000.0
max = 4320000.0
