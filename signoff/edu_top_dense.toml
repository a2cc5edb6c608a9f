# Top level of the area recovery (release 5.0) with its four placed edu_quad_dense partitions
# Written by scripts/write_configs.py from scripts/configs/edu_top_dense.toml.in and a core_clk period of 7.407 ns
include = "signoff/edu_top_dense.limits.toml"
design = "designs/edu_top_dense.json"

[vars]
layout = "build/top_dense/final/edu_top.def"

[files]
synth = "build/synth/ihp-sg13g2/edu_top.v"
def = "$layout"
gds = "build/top_dense/final/edu_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "edu_quad"
lef = "build/quad_dense/views/edu_quad.lef"
gds = "build/quad_dense/final/edu_quad.gds"
lib = { slow = "build/quad_dense/views/edu_quad_slow.lib", typical = "build/quad_dense/views/edu_quad_typ.lib", fast = "build/quad_dense/views/edu_quad_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/edu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edu_top.shift.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
to = ["u_axil_reset.stage1", "u_axil_reset.stage2"]
modes = ["func"]
reason = "register-port reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronized core reset reaches the axil_clk side through two ordinary flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_axil.request", "u_registers.acknowledge"]
reason = "four-phase request and acknowledge, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_axil.request_address", "u_axil.request_data", "u_axil.request_write"]
reason = "loaded only at the edge that raises the request and not reset, so they hold still while the core can see the request, also after a register-port reset, which clears only the request. The core takes them only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_hold"]
reason = "held stable while the acknowledge is high; the slave takes it only after the acknowledge has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0, "u_quad*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement. Chains 0 to 7 continue from the top's segments into the partitions' scan inputs, which the RTL ties low; those pins reach only scan inputs that scan_en = 0 deselects, so holding them at 0 hides nothing in functional mode"

# Scan pins in functional mode keep 40% of their chain's clock period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift: the tester and chain segments get 40% of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Branches that no input reaches
[[coverage.exclude]]
module = "top_axil_slave"
text = ["default: state <= IDLE;"]
reason = "the state register is an enumeration of five states and no assignment gives it another code, so only an upset register could reach the default arm"

[[coverage.exclude]]
module = "top_register_file"
text = ["default: state <= IDLE;"]
reason = "the state register is an enumeration of five states and no assignment gives it another code, so only an upset register could reach the default arm"

[[coverage.exclude]]
module = "quad_bank"
text = ["end else if (update_valid) begin : drain_waiting"]
reason = "the arm needs a drain request that is refused while no update waits, which happens only while the bank sweeps after a reset. The partition holds a drain start that arrives during its sweep and takes it only once the sweep has finished, so no request can be raised then (Twinberry-EDU design review, row T1)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte address's two low bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "the specification has every write write the whole word, so the strobes are ignored"
