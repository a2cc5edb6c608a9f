# Top level with its four placed partitions
include = "signoff/edu_top.limits.toml"
design = "designs/edu_top.json"

[files]
synth = "build/synth/ihp-sg13g2/edu_top.v"
def = "build/top/final/edu_top.def"
gds = "build/top/final/edu_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "edu_quad"
lef = "build/quad/views/edu_quad.lef"
gds = "build/quad/final/edu_quad.gds"
lib = { slow = "build/quad/views/edu_quad_slow.lib", typical = "build/quad/views/edu_quad_typ.lib", fast = "build/quad/views/edu_quad_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/edu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edu_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"
