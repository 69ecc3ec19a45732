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
