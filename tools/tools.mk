# Tools and kit files for synthesis (gatesyn)

GATESYN ?= gatesyn
SIGNOFF_SDC_DIR ?= /opt/signoff

# Kit files and cells
ifeq ($(KIT),ihp-sg13g2)
IHP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_LIBS := $(IHP_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(IHP_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_TECH_LEF := $(IHP_CELLS)/lef/sg13g2_tech.lef
SYNTH_LEFS := $(IHP_CELLS)/lef/sg13g2_stdcell.lef $(IHP_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SYNTH_CLOCK_GATE := sg13g2_slgcp_1
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*
RTL_KIT_LIST := rtl/ihp/files.f
SDC_DIR := constraints
else ifeq ($(KIT),sky130)
SKY130_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SYNTH_LIBS := $(SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(SKY130_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SYNTH_TECH_LEF := $(SKY130_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
SYNTH_LEFS := $(SKY130_CELLS)/lef/sky130_fd_sc_hd.lef $(SKY130_SRAM)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SYNTH_CLOCK_GATE := sky130_fd_sc_hd__sdlclkp_1
SYNTH_DONT_USE := sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlygate* \
	sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlclkp* \
	sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__ebuf* sky130_fd_sc_hd__einv*
RTL_KIT_LIST := rtl/sky130/files.f
SDC_DIR := constraints/sky130
else
$(error KIT is ihp-sg13g2 or sky130, not '$(KIT)')
endif

# Sources of a level
# The partition is hardened on IHP, so the top takes it as a black box there.
# The sky130 reference is synthesized flat.
rtl_list = $(shell sed -e 's/#.*//' $(1))
RTL_LISTS_edu_quad := $(RTL_KIT_LIST) rtl/quad/files.f
RTL_LISTS_edu_top := $(RTL_KIT_LIST) rtl/quad/files.f rtl/top/files.f
BLACKBOXES_edu_quad :=
BLACKBOXES_edu_top := $(if $(filter ihp-sg13g2,$(KIT)),edu_quad)
RESETS_edu_quad := rst_n
RESETS_edu_top := core_rst_n axil_rst_n

# Synthesis of one level
SYNTH_DIR := $(BUILD)/synth/$(KIT)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -n 1)
synth_files = $(foreach list,$(RTL_LISTS_$(1)),$(call rtl_list,$(list)))

ifeq ($(filter $(LEVEL),edu_quad edu_top),)
$(error LEVEL is edu_quad or edu_top, not '$(LEVEL)')
endif

# The stamp holds the content of every input, the tool version and the settings.
# Arguments: level, output folder, sources, constraint file, extra prerequisite.
define synth_rule
$(2)/$(1).inputs: $(5) FORCE
	$$(call content_stamp,$$@,$(RTL_LISTS_$(1)) $(3) $(4) \
		$(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_LIBS) $(SYNTH_TECH_LEF) $(SYNTH_LEFS), \
		kit=$(KIT) level=$(1) blackboxes=$(BLACKBOXES_$(1)) resets=$(RESETS_$(1)) tool=$(SYNTH_VERSION))

$(2)/$(1).v $(2)/$(1).hier.v &: $(2)/$(1).inputs
	rm -rf $(2)/$(1).stages $(2)/$(1).record
	SYNTH_THREADS=8 \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF="$(SYNTH_TECH_LEF)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_RESETS="$(RESETS_$(1))" \
	SYNTH_FILES="$(3)" SYNTH_SDC="$(4)" \
	SIGNOFF_SDC_DIR="$(SIGNOFF_SDC_DIR)" \
	$(GATESYN) --run-record $(2)/$(1).record $(SYNTH_SCRIPT) $(1) $(2) \
		> $(2)/$(1).log 2>&1 || { tail -n 30 $(2)/$(1).log; exit 1; }
	grep -E '^(Warning|Error)' $(2)/$(1).log || true
endef

$(foreach level,$(if $(filter sky130,$(KIT)),edu_top,edu_quad edu_top),\
	$(eval $(call synth_rule,$(level),$(SYNTH_DIR),$(call synth_files,$(level)),$(SDC_DIR)/$(level).func.sdc)))

# Equivalence of a synthesized netlist with its RTL (eqcheck)
# eqcheck takes no input from its own folder, so it runs in the level's folder with the inputs
# one level down, named by relative paths. The stages of the synthesis guide its search.
EQCHECK ?= eqcheck
EQUIV_DIR = $(BUILD)/equiv/$(KIT)/$(1)
CLOCKS_edu_quad := core_clk
CLOCKS_edu_top := core_clk axil_clk
comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

define equiv_rule
$(call EQUIV_DIR,$(1))/pass: $(SYNTH_DIR)/$(1).v
	rm -rf $(call EQUIV_DIR,$(1))
	mkdir -p $(call EQUIV_DIR,$(1))/in
	cp $(SYNTH_DIR)/$(1).v $(call EQUIV_DIR,$(1))/in/netlist.v
	cp -r $(SYNTH_DIR)/$(1).stages $(call EQUIV_DIR,$(1))/in/stages
	$(GATESYN) ref --top $(1) $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
		$(foreach liberty,$(SYNTH_LIBS),--lib $(liberty)) -o $(call EQUIV_DIR,$(1))/in/reference.v \
		--findings $(call EQUIV_DIR,$(1))/findings.txt $(call synth_files,$(1)) \
		> $(call EQUIV_DIR,$(1))/reference.log 2>&1 || { tail -n 20 $(call EQUIV_DIR,$(1))/reference.log; exit 1; }
	printf '%s\n' \
		"input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
		"liberty_files: [$(call quoted,$(SYNTH_LIBS))]" \
		"mode: replace" "golden_x: free" "coarse_cells: true" \
		"clock: [$(call quoted,$(CLOCKS_$(1)))]" \
		$(if $(filter edu_top,$(1)),"control_rule: off") \
		"hints: ['in/stages']" "threads: 8" "budget_wall_s: 1800" > $(call EQUIV_DIR,$(1))/job.yaml
	cd $(call EQUIV_DIR,$(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
		|| { tail -n 20 $(call EQUIV_DIR,$(1))/eqcheck.log; exit 1; }
	grep 'Verdict: EQUIVALENT' $(call EQUIV_DIR,$(1))/eqcheck.log
	touch $$@
endef

$(foreach level,$(if $(filter sky130,$(KIT)),,edu_quad edu_top),$(eval $(call equiv_rule,$(level))))

# The check must reject a netlist with one gate changed
equiv-bad: $(call EQUIV_DIR,edu_quad)/pass
	rm -rf $(call EQUIV_DIR,edu_quad_bad)
	cp -r $(call EQUIV_DIR,edu_quad) $(call EQUIV_DIR,edu_quad_bad)
	sed -i -E '0,/^  sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(call EQUIV_DIR,edu_quad_bad)/in/netlist.v
	! cmp -s $(SYNTH_DIR)/edu_quad.v $(call EQUIV_DIR,edu_quad_bad)/in/netlist.v
	if cd $(call EQUIV_DIR,edu_quad_bad) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; then \
		echo "eqcheck passed a changed gate"; exit 1; \
	else grep 'Verdict: NOT-EQUIVALENT' eqcheck.log && echo "eqcheck rejected the changed gate"; fi

# The team's tools must be on the path before any stage runs
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Equivalence of a placed partition with its RTL: scan held off, scan outputs taken off both sides.
# The head's partition (quad_dense) is placed from the synthesized netlist of rtl/.
PLACED_LEVEL ?= quad_dense
ifneq ($(PLACED_LEVEL),quad_dense)
$(error PLACED_LEVEL is quad_dense, not '$(PLACED_LEVEL)')
endif
PLACED_SYNTH_DIR := $(SYNTH_DIR)
PLACED_FILES := $(call synth_files,edu_quad)
PLACED_EQUIV_DIR := $(BUILD)/equiv-placed/$(KIT)/edu_$(PLACED_LEVEL)
PLACED_DEF := $(BUILD)/$(PLACED_LEVEL)/3_place/3_place.def

.PHONY: equiv-placed
equiv-placed: $(PLACED_EQUIV_DIR)/pass

$(PLACED_EQUIV_DIR)/pass: $(PLACED_DEF) $(PLACED_SYNTH_DIR)/edu_quad.v scripts/def_netlist.tcl scripts/strip_port.py
	rm -rf $(PLACED_EQUIV_DIR)
	mkdir -p $(PLACED_EQUIV_DIR)/in
	LEF_LIST=$(BUILD)/$(PLACED_LEVEL)/3_place/lefs.txt DEF=$(PLACED_DEF) NETLIST=$(PLACED_EQUIV_DIR)/placed.v \
		openroad -exit -no_init -no_splash scripts/def_netlist.tcl > $(PLACED_EQUIV_DIR)/netlist.log 2>&1
	$(PYTHON) scripts/strip_port.py $(PLACED_EQUIV_DIR)/placed.v --top edu_quad --port scan_out \
		-o $(PLACED_EQUIV_DIR)/in/netlist.v
	cp -r $(PLACED_SYNTH_DIR)/edu_quad.stages $(PLACED_EQUIV_DIR)/in/stages
	$(GATESYN) ref --top edu_quad --remove-port scan_out \
		$(foreach liberty,$(SYNTH_LIBS),--lib $(liberty)) -o $(PLACED_EQUIV_DIR)/in/reference.v \
		--findings $(PLACED_EQUIV_DIR)/findings.txt $(PLACED_FILES) \
		> $(PLACED_EQUIV_DIR)/reference.log 2>&1 || { tail -n 20 $(PLACED_EQUIV_DIR)/reference.log; exit 1; }
	printf '%s\n' \
		"input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: 'edu_quad'" "verilog_design2_top: 'edu_quad'" \
		"liberty_files: [$(call quoted,$(SYNTH_LIBS))]" \
		"mode: replace" "golden_x: free" "coarse_cells: true" \
		"clock: ['core_clk']" "constants: {scan_en: 0, test_mode: 0}" \
		"hints: ['in/stages']" "threads: 8" "budget_wall_s: 1800" > $(PLACED_EQUIV_DIR)/job.yaml
	cd $(PLACED_EQUIV_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
		|| { tail -n 20 eqcheck.log; exit 1; }
	grep 'Verdict: EQUIVALENT' $(PLACED_EQUIV_DIR)/eqcheck.log
	touch $@
