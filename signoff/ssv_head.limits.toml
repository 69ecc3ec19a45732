# Okra-SSV head partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                    # planned 18,000 at first, about 32,300 at SPAN_WIDTH 8 after the first synthesis

[limits]
ir_drop_pct = 0.5                # the partition's share of 2% at 1.25x power, stated at 1x

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# core clock, 117.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

# scan shift and capture, 20 MHz from the test pin
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# outline at 56% utilization with scan, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 2270000
