include = "signoff/gusty_ceq.limits.toml"
design = "design.json"

[files]
synth = "build/gusty_ceq/synth.v"
def = "build/gusty_ceq/final.def"
gds = "build/gusty_ceq/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL declares the ports and ties the outputs low"

[power]
workload = "test=workload"
