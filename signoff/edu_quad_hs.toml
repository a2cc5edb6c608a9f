# Quadrant partition of the 135 MHz speed grade (release 4.0) on the compact outline, tested where it stands in the top's bench
# Written by scripts/write_configs.py from scripts/configs/edu_quad_hs.toml.in and a core_clk period of 7.407 ns
include = "signoff/edu_quad_hs.limits.toml"
design = "designs/edu_quad_hs.json"

[vars]
layout = "build/quad_hs/final/edu_quad.def"

[files]
synth = "build/synth/ihp-sg13g2/edu_quad.v"
def = "$layout"
gds = "build/quad_hs/final/edu_quad.gds"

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

# Partition budgets, derived in the specification (partition port budgets): the top takes the period less 2.5 ns
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.555]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.907]
output_ns = [0.0, 4.907]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 28.0]
output_ns = [0.0, 28.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Branch that no input reaches
[[coverage.exclude]]
module = "quad_bank"
text = ["end else if (update_valid) begin : drain_waiting"]
reason = "the arm needs a drain request that is refused while no update waits, which happens only while the bank sweeps after a reset. The partition holds a drain start that arrives during its sweep and takes it only once the sweep has finished, so no request can be raised then (Twinberry-EDU design review, row T1)"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the quadrant tables are word registers, so the byte offset's two low bits select nothing"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives already bypassed by the top in test mode, so no logic inside reads it"
