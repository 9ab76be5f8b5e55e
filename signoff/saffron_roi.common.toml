# Sign-off configuration shared by every run of the block, at both speed
# grades: the 115 MHz configurations (saffron_roi.toml, and those with the
# kit's extra DRC rules, saffron_roi_extra.toml, and density rules,
# saffron_roi_density.toml) and the 135 MHz one (saffron_roi_135.toml).
# Each of those includes its grade's limits and modes, and names its own
# design, files and frozen table.
related_clocks = [["clk", "ctrl_clk"]]

# The resets keep the 115 MHz grade's half periods in ns at both grades
[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 4.35]

[[timing.port]]
name = ["ctrl_rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 8.7]

[[timing.port]]
name = ["rst_n", "ctrl_rst_n"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["mbist_done", "mbist_fail", "scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["scan_in", "scan_out", "mbist_done", "mbist_fail"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/sram_fault_layer.sv", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_fault_layer.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_fault_layer.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func", "bist"]
reason = "each reset is synchronized in two stages on assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lock-up latch where chain 0 passes from the ctrl_clk flops to the clk flops"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the control port ignores AXI protection, as the interface document states"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan adds after the floorplan and global placement: every flop swapped for sg13g2_sdfrbpq_1, 20 chains stitched by location through the scan_in buffers, one lock-up latch where chain 0 leaves the ctrl_clk flops, and a buffer tree on scan_en"

[power]
mode = "func"
# The six TopMetal1 taps of each rail, three on the north edge and three on
# the south edge, at the supply pins that the power-grid stage makes.
sources.VDD = [["TopMetal1", 500.32, 3.0], ["TopMetal1", 1460.32, 3.0], ["TopMetal1", 2420.32, 3.0],
               ["TopMetal1", 500.32, 1471.2], ["TopMetal1", 1460.32, 1471.2], ["TopMetal1", 2420.32, 1471.2]]
sources.VSS = [["TopMetal1", 480.32, 3.0], ["TopMetal1", 1480.32, 3.0], ["TopMetal1", 2440.32, 3.0],
               ["TopMetal1", 480.32, 1471.2], ["TopMetal1", 1480.32, 1471.2], ["TopMetal1", 2440.32, 1471.2]]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# OUTLINE, FROZEN WITH THE RTL
# The die plan's slot: core 2,913.60 x 1,459.08 um at 53% utilization
# (width raised to the bank rows), die 2,927.04 x 1,474.20 um. Sign-off
# measures the core height over the rows, which stop at the macro rows
# along the north and south edges, so the height is held at the die.
[[goal]]
figure = "core_width_um"
min = 2913.5
max = 2913.7

[[goal]]
figure = "die_width_um"
min = 2926.9
max = 2927.1

[[goal]]
figure = "die_height_um"
min = 1474.1
max = 1474.3
