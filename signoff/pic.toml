include = "signoff/pic.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pic.v"
def = "build/layout/final.def"
gds = "build/layout/pic.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pic.sdc"]
vars = { PIC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pic.sdc"]
vars = { PIC_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the first global placement"

[power]
workload = "test=workload"
