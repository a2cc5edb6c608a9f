# Reference synthesis of the 135 MHz speed grade's RTL (release 4.0) at 85 MHz with the sky130 wrappers
# Written by scripts/write_configs.py from scripts/configs/edu_top_sky130_hs.toml.in and a core_clk period of 11.764 ns
include = "signoff/edu_top_sky130_hs.limits.toml"
design = "designs/edu_top_sky130_hs.json"

[files]
synth = "build/synth/sky130/edu_top.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/sky130/edu_top.func.sdc"]

# Port budgets at 85 MHz, the same shares of the period as the IHP set
[[timing.port]]
name = "s_evt_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "m_pix_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "sync_*"
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
