# Okra-SSV head partition: implementation side of the sign-off configuration
include = "signoff/ssv_head.limits.toml"
design = "designs/ssv_head.json"
patience = 4

[files]
synth = "build/head/synth.v"
odb = "build/head/final.odb"
gds = "build/head/final.gds"

# The kit's behavioral SRAM with a stuck read-data bit that the testbench can
# set through its package ssv_sram_fault. With no fault set it is the kit's model.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/ssv_sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ssv_head/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssv_head/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssv_head/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssv_head/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# partition port budgets, derived from the top's floorplan in the specification
[[timing.port]]
name = ["band_*", "prim_*", "cfg_*", "bist_*", "alarm_*", "rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [-0.3, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "tap_*"
modes = ["func", "bist"]
input_ns = [-0.45, 4.1]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[allow]]
what = "latch"
names = ["scan_out_lockup_*"]
reason = "lockup latch at the end of each scan chain, on the head's clock, so that the top's later shift domains take the chain's last bit half a period later"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the head keeps bits 25:0 of a configuration write and drops bits 31:26, as the interface specification gives"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the head's reset arrives synchronized from the top, whose synchronizers take the test bypass, and its clock gates open on scan_en, so the head itself has no use for test_mode"

# The partition interface driven directly, which the top's bench cannot do
[[extra_bench]]
top = "ssv_head_tb"
files = ["tb/ssv_head_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=partition", "+test=restart_overrun"]

# The same frame through the top-level bench, as in the top's configuration
[[extra_bench]]
top = "ssv_tb"
files = [
    "rtl/common/ssv_sync.sv",
    "rtl/common/ssv_reset_sync.sv",
    "rtl/common/ssv_clock_mux.sv",
    "rtl/common/ssv_delay_chain.sv",
    "rtl/common/ssv_lockup_latch.sv",
    "rtl/common/ssv_scan_gate.sv",
    "rtl/top/ssv_test_clocks.sv",
    "rtl/top/ssv_reg_port.sv",
    "rtl/top/ssv_tap.sv",
    "rtl/top/ssv_march.sv",
    "rtl/top/ssv_link.sv",
    "rtl/top/ssv_list_banks.sv",
    "rtl/top/ssv_distributor.sv",
    "rtl/top/ssv_regfile.sv",
    "rtl/top/ssv_alarm_collect.sv",
    "rtl/top/ssv_top.sv",
    "tb/ssv_sram_fault_pkg.sv",
    "tb/ssv_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=full_frame"]
