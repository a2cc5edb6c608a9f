# Quadrant partition, tested where it stands in the top's bench
include = "signoff/edu_quad.limits.toml"
design = "designs/edu_quad.json"

[files]
synth = "build/synth/ihp-sg13g2/edu_quad.v"
def = "build/quad/final/edu_quad.def"
gds = "build/quad/final/edu_quad.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/edu_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edu_quad.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"
