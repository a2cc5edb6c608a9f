# Reference synthesis of the same RTL with the sky130 wrappers
include = "signoff/edu_top_sky130.limits.toml"
design = "designs/edu_top_sky130.json"

[files]
synth = "build/synth/sky130/edu_top.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/sky130/edu_top.func.sdc"]
