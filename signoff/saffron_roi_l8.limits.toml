kind = "block"
kit = "ihp-sg13g2"
# The 8-lane derivative. Planned size: the specification's 31,000 cells at
# 6 lanes, scaled by the first synthesis from 6 to 8 lanes (44,890 to 49,536
# cells), about 34,200, doubled as a ceiling.
cells = 68400

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func", "bist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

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

# The derivative is built at 8 lanes, one segment every 9 cycles.
[[goal]]
figure = "bench_lanes"
min = 8.0
max = 8.0
