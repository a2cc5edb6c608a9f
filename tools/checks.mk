# Commands of the project's own sign-off scripts (scripts/checks.mk)

# Flat timing runs on laypnr, which reads the timer's Tcl and links a netlist from Liberty alone
CHECK_TIMER ?= laypnr -exit -no_init -no_splash -threads 4

# Netlist and placement parasitics of a placed level. laypnr's estimate_parasitics -spef_file
# left about 1,500 of the partition's 18,450 nets out of the file (most driven by repair
# buffers), so openroad writes these estimates.
CHECK_EXPORT ?= openroad -exit -no_init -no_splash -threads 4

# Four-state netlist simulation with the kit's cell models, timing off
CHECK_SIM ?= poppy sim
CHECK_SIM_OPTIONS ?= -nospecify --threads 4 +define+FUNCTIONAL
