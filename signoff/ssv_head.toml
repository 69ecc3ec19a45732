# Okra-SSV head partition: implementation side of the sign-off configuration
include = "signoff/ssv_head.limits.toml"
design = "designs/ssv_head.json"
patience = 4

[files]
synth = "build/head/synth.v"
odb = "build/head/final.odb"
gds = "build/head/final.gds"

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
