# Okra-SSV top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                    # ceiling: twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 1.1                # the top's share of 2% at 1.25x power, stated at 1x

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# core clock, 117.5 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

# register port, 25 MHz, asynchronous to the core
[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# test access port, 20 MHz from the test pin
[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# scan shift and capture: the test pin and its staggered copies
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# display list link, west edge
[[timing.port]]
name = "dl_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# pixel taps, south edge
[[timing.port]]
name = "tap*"
modes = ["func", "bist"]
input_ns = [0.0, 3.4]

# alarms to the monitor, north edge
[[timing.port]]
name = "alarm*"
modes = ["func", "bist"]
output_ns = [0.0, 4.6]

# register port, north edge, on reg_clk
[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# test access port and scan pins in the functional modes
[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port under the tester in scan shift and capture
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: spans per cycle while the span engine holds a record
[[goal]]
figure = "bench_span_rate"
min = 0.45

# latency: pixel at a partition's tap port to its alarm at the top's port
[[goal]]
figure = "bench_alarm_latency_cycles"
max = 12

# outline: four partitions at 56% with channels of at most 30 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 12300000
