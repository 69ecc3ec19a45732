# Okra-SSV top level: implementation side of the sign-off configuration
include = "signoff/ssv_top.limits.toml"
design = "designs/ssv_top.json"
patience = 6

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[macro]]
name = "ssv_head"
lef = "build/head/views/ssv_head.lef"
gds = "build/head/final.gds"
lib = { slow = "build/head/views/ssv_head_slow.lib", typical = "build/head/views/ssv_head_typ.lib", fast = "build/head/views/ssv_head_fast.lib" }

# The kit's behavioral SRAM with a stuck read-data bit that the testbench can
# set through its package ssv_sram_fault. With no fault set it is the kit's model.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/ssv_sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ssv_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssv_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssv_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ssv_top/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_in_lockup_*", "scan_head_lockup_*", "scan_out_lockup_*"]
reason = "lockup latches of the scan chains, at each port and ahead of each head's chain; the latch after a head's chain is the head's own last cell"

# A whole 1024x768 frame on every head, with events in the last bands, and a
# restart whose band 0 overruns ahead of a new list. The design's bench
# already holds the twelve runs that the bench check allows.
[[extra_bench]]
top = "ssv_tb"
files = ["tb/ssv_sram_fault_pkg.sv", "tb/ssv_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=full_frame", "+test=restart_list"]

# Clock-domain crossings

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out_lockup_*"]
modes = ["func", "bist"]
reason = "the last flop of each top chain, whichever stitching places there, feeds its port's lockup latch on tck; the path carries data only in scan shift, where both ends run on copies of tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "four-phase handshake of the register port, each direction through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.held_write", "u_reg_port.held_rdata"]
reason = "address, data and direction are held for the whole handshake and taken only after the synchronised request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_request"]
reason = "the TAP's BIST request reaches the march controller through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["bist_finished", "bist_running", "bist_result"]
reason = "BIST status read by the TAP through two flops for each bit; done and the fail bits change only while running is high and are final two core cycles before running falls, so a capture that reads running low after a march reads its final result"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "trst_n", "u_core_reset.second_stage"]
modes = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through two flops of the domain that it resets"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "trst_n"]
modes = ["capture"]
reason = "in the test modes every reset synchronizer passes its pin straight through, and the tester holds the resets as the test protocol gives"
