# Hand-off views for chip integration

.PHONY: handoff handoff-views handoff-bad

# Release 5.1 hands off the partition layout of release 5.0, which it rebuilds byte for byte from
# the same netlist, and a top placed and routed anew from the repaired RTL on release 5.0's
# outline (doc/outline_5.0), each level with its own sign-off run, and writes its views from the
# head's constraints at a core_clk period of 7.407 ns. Its top netlists are new, so it hands on a
# port table of its own.
# Earlier releases are handed off from a checkout of the commit that the README's release table
# names, where their levels, constraints and rules still stand. Release 4.0's hand-off stops at
# its read-back.
HANDOFF_RELEASE ?= 5.1
HANDOFF_BUILT_AT_5.0 := 512d160c5f81c3cf93a6fa45d3418cac04bee6a9
HANDOFF_BUILT_AT_4.1 := 9637d617b5fc325f42b771f9fffeea3e8eb9c9a0
HANDOFF_BUILT_AT_4.0 := 0115857bf02dedc2945f33441283e6055edf33f5
HANDOFF_BUILT_AT_3.0 := 7f83e7951c23703a25194b5c2e428bfaa7d2835e
HANDOFF_BUILT_AT_2.2 := 9d996e5f659472bbfa5cf9fb620d3cf71687dd19
HANDOFF_BUILT_AT_2.1 := 9d996e5f659472bbfa5cf9fb620d3cf71687dd19
HANDOFF_BUILT_AT_2.0 := 60b538136b13d828bd3e9a2fdf041df7429f5b70
HANDOFF_BUILT_AT_1.1 := 9d996e5f659472bbfa5cf9fb620d3cf71687dd19
HANDOFF_BUILT_AT_1.0 := 37785a4e3dfc781b5b21d5bfd7ef021d5a8dec85
ifneq ($(HANDOFF_RELEASE),5.1)
ifdef HANDOFF_BUILT_AT_$(HANDOFF_RELEASE)
$(error release $(HANDOFF_RELEASE) is handed off from a checkout of $(HANDOFF_BUILT_AT_$(HANDOFF_RELEASE)) \
	(make handoff HANDOFF_RELEASE=$(HANDOFF_RELEASE) there); this one builds 5.1)
else
$(error HANDOFF_RELEASE is 5.1, not '$(HANDOFF_RELEASE)')
endif
endif
HANDOFF_PARTITION_LEVEL := quad_dense
HANDOFF_PARTITION_RUN := edu_quad_dense
HANDOFF_PARTITION_NETLIST := $(BUILD)/synth/ihp-sg13g2/edu_quad.v
HANDOFF_SYNTH_TARGETS := synth-5.1
HANDOFF_TOP_LEVEL := top_dense
HANDOFF_TOP_RUN ?= edu_top_dense
HANDOFF_TOP_FINAL ?= $(BUILD)/$(HANDOFF_TOP_LEVEL)/final
HANDOFF_TOP_TARGETS ?= $(HANDOFF_TOP_LEVEL)-finish $(HANDOFF_TOP_LEVEL)-gds
HANDOFF_SYNTH_TOP ?= $(BUILD)/synth
HANDOFF_PORT_RELEASE := 5.1
HANDOFF_PORT_OTHER := 4.0
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_TOP_LAYOUT ?= $(HANDOFF_TOP_FINAL)/edu_top.odb
HANDOFF_PARTITION_DIR := $(BUILD)/$(HANDOFF_PARTITION_LEVEL)
HANDOFF_PARTITION_FINAL := $(HANDOFF_PARTITION_DIR)/final
HANDOFF_WORK := $(HANDOFF_DIR).work
HANDOFF_RUN_edu_quad := $(HANDOFF_PARTITION_RUN)
HANDOFF_RUN_edu_top := $(HANDOFF_TOP_RUN)
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_TIMER ?= openroad -exit -no_init -no_splash -threads 1
HANDOFF_LEVELS := edu_quad edu_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

# The top's timing views: functional ones keep the names of release 1.0, shift ones carry the mode
handoff_library = edu_top_$(if $(filter shift,$(1)),shift_)$(2)
HANDOFF_VIEW_MODES_edu_quad := func
HANDOFF_VIEW_MODES_edu_top := func shift
handoff_view_libs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(if $(filter edu_top,$(1)),$(call \
	handoff_library,$(2),$(corner)),$(1)_$(corner)).lib)

# The read-back times each level as sign-off does, on the same netlist, parasitics and partition
# views. Only the hand-off SDC differs: it rounds each clock arrival and lag to 1 ps, which moves
# a port path by 1 ps at most, and the reports round to 0.1 ps.
HANDOFF_TOLERANCE := 0.002

# Kit views by corner, named as sign-off names its extraction corners
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_TECH_LEF := $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef
HANDOFF_KIT_LEFS := $(HANDOFF_TECH_LEF) $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(HANDOFF_SRAM_DIR)/lef/$(HANDOFF_SRAM).lef
HANDOFF_NAME_slow := slow_1p08V_125C
HANDOFF_NAME_typ := typ_1p20V_25C
HANDOFF_NAME_fast := fast_1p32V_m40C
HANDOFF_SRAM_NAME_slow := slow_1p08V_125C
HANDOFF_SRAM_NAME_typ := typ_1p20V_25C
HANDOFF_SRAM_NAME_fast := fast_1p32V_m55C
handoff_kit_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_NAME_$(1)).lib \
	$(HANDOFF_SRAM_DIR)/lib/$(HANDOFF_SRAM)_$(HANDOFF_SRAM_NAME_$(1)).lib

# The sky130 reference, linked as synthesis made it. The macro's LEF carries a statement that
# LEF 5.6 made obsolete, which the reader reports (LEFPARS-2008) and skips.
HANDOFF_SKY130_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
HANDOFF_SKY130_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
HANDOFF_SKY130_LEFS := $(HANDOFF_SKY130_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(HANDOFF_SKY130_CELLS)/lef/sky130_fd_sc_hd.lef \
	$(HANDOFF_SKY130_SRAM)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
HANDOFF_SKY130_LIBS := $(HANDOFF_SKY130_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(HANDOFF_SKY130_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Each level as the integrator links it: the partition from the kit alone, the top with the
# partition's hand-off LEF and Liberty
HANDOFF_LEFS_edu_quad := $(HANDOFF_KIT_LEFS)
HANDOFF_LEFS_edu_top := $(HANDOFF_KIT_LEFS) $(HANDOFF_DIR)/lef/edu_quad.lef
handoff_libs = $(call handoff_kit_libs,$(2)) $(if $(filter edu_top,$(1)),$(HANDOFF_DIR)/lib/edu_quad_$(2).lib)
handoff_inputs = $(HANDOFF_DIR)/netlist/$(1).v $(HANDOFF_DIR)/spef/$(1)_$(2).spef $(call handoff_libs,$(1),$(2)) \
	$(HANDOFF_LEFS_$(1))

# Session: script, log, level, corner, SDC, libraries
handoff_session = HANDOFF_CORNER=$(4) HANDOFF_CORNER_NAME=$(HANDOFF_NAME_$(4)) HANDOFF_TOP=$(3) \
	HANDOFF_LEFS="$(HANDOFF_LEFS_$(3))" HANDOFF_LIBS="$(6)" HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/$(3).v \
	HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(3)_$(4).spef HANDOFF_SDC=$(5) \
	$(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/$(1) > $(2) 2>&1

HANDOFF_VIEWS := \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/gds/$(level).gds $(HANDOFF_DIR)/lef/$(level).lef \
		$(HANDOFF_DIR)/netlist/$(level).v $(foreach mode,$(HANDOFF_VIEW_MODES_$(level)),$(call handoff_view_libs,$(level),$(mode))) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef \
			$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(level).$(mode).$(corner).sdc))) \
	$(HANDOFF_DIR)/netlist/edu_top_sky130.v $(HANDOFF_DIR)/doc/port_table.rst

HANDOFF_READBACK := \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_VIEW_MODES_$(level)),$(HANDOFF_WORK)/readback/$(level).$(mode).abstract) \
		$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
			$(HANDOFF_WORK)/readback/$(level).$(mode).$(corner).json))) \
	$(HANDOFF_WORK)/readback/edu_top_sky130.json $(HANDOFF_WORK)/readback/gds.txt $(HANDOFF_WORK)/slack.txt \
	$(HANDOFF_WORK)/liberty.txt $(HANDOFF_WORK)/period.txt $(HANDOFF_WORK)/readback/outline.txt

# The synthesized netlists and the final databases come first, then the views in four
# single-threaded sessions at a time.
# A folder that an older checkout filled with another release is emptied first, because a view
# whose inputs are older than the copy there would otherwise be kept.
handoff:
	if ! grep -qx '$(HANDOFF_RELEASE)' $(HANDOFF_WORK)/release 2>/dev/null; then \
		rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_WORK) && echo $(HANDOFF_RELEASE) > $(HANDOFF_WORK)/release; fi
	$(MAKE) --no-print-directory $(HANDOFF_SYNTH_TARGETS)
	$(MAKE) --no-print-directory $(HANDOFF_PARTITION_LEVEL)-finish $(HANDOFF_PARTITION_LEVEL)-views $(HANDOFF_TOP_TARGETS)
	$(MAKE) --no-print-directory -j 4 handoff-views

handoff-views: $(HANDOFF_DIR)/manifest.txt

# Copies of the final databases
define handoff_copy
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@.new && mv $$@.new $$@
endef
$(eval $(call handoff_copy,$(HANDOFF_DIR)/gds/edu_quad.gds,$(HANDOFF_PARTITION_FINAL)/edu_quad.gds))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/gds/edu_top.gds,$(HANDOFF_TOP_FINAL)/edu_top.gds))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/lef/edu_quad.lef,$(HANDOFF_PARTITION_DIR)/views/edu_quad.lef))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/netlist/edu_quad.v,$(HANDOFF_PARTITION_FINAL)/edu_quad.v))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/netlist/edu_top.v,$(HANDOFF_TOP_FINAL)/edu_top.v))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/netlist/edu_top_sky130.v,$(HANDOFF_SYNTH_TOP)/sky130/edu_top.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/lib/edu_quad_$(corner).lib,$(HANDOFF_PARTITION_DIR)/views/edu_quad_$(corner).lib)))

# The committed port table of the release, which must be the page of this release and name the
# synthesized netlists of this build. The page's own rule would synthesize and rewrite it, so the
# hand-off only reads it, and hands it on as doc/port_table.rst.
HANDOFF_PORT_PAGE := doc/port_table_$(HANDOFF_PORT_RELEASE).rst
HANDOFF_PORT_NETLISTS := ihp-sg13g2/edu_quad.v=$(HANDOFF_PARTITION_NETLIST) \
	ihp-sg13g2/edu_top.v=$(HANDOFF_SYNTH_TOP)/ihp-sg13g2/edu_top.v sky130/edu_top.v=$(HANDOFF_SYNTH_TOP)/sky130/edu_top.v

$(HANDOFF_DIR)/doc/port_table.rst: $(HANDOFF_SCRIPTS)/check.py $(HANDOFF_PORT_PAGE) \
		$(foreach pair,$(HANDOFF_PORT_NETLISTS),$(lastword $(subst =, ,$(pair)))) FORCE
	$(PYTHON) $(HANDOFF_SCRIPTS)/check.py port-table $(HANDOFF_PORT_PAGE) --release $(HANDOFF_PORT_RELEASE) \
		$(addprefix --netlist ,$(HANDOFF_PORT_NETLISTS)) \
		|| { echo "renew it with: make port-table-$(HANDOFF_PORT_RELEASE)"; exit 1; }
	mkdir -p $(@D)
	cmp -s $(HANDOFF_PORT_PAGE) $@ || cp $(HANDOFF_PORT_PAGE) $@

# Parasitics are sign-off's own extraction, taken only from a passing run on these very layouts
# and constraints.
# It extracts once and scales the capacitance for each corner (C_UNIT 1.12, 1 and 0.88 pF). The
# sign-off runs are not made here: a missing or stale one stops the hand-off with its name.
handoff_judged_sdc = $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc=constraints/$(1).$(mode).sdc)
HANDOFF_JUDGED_edu_quad := build/$(HANDOFF_PARTITION_LEVEL)/final/edu_quad.def=$(HANDOFF_PARTITION_FINAL)/edu_quad.def \
	$(call handoff_judged_sdc,edu_quad)
HANDOFF_JUDGED_edu_top := $(patsubst $(BUILD)/%,build/%,$(HANDOFF_TOP_FINAL))/edu_top.def=$(HANDOFF_TOP_FINAL)/edu_top.def \
	$(call handoff_judged_sdc,edu_top) \
	build/$(HANDOFF_PARTITION_LEVEL)/views/edu_quad.lef=$(HANDOFF_PARTITION_DIR)/views/edu_quad.lef \
	$(foreach corner,$(HANDOFF_CORNERS),build/$(HANDOFF_PARTITION_LEVEL)/views/edu_quad_$(corner).lib=$(HANDOFF_PARTITION_DIR)/views/edu_quad_$(corner).lib)

define handoff_signoff_rule
$(HANDOFF_WORK)/$(1).signed-off: $(HANDOFF_SCRIPTS)/check.py $(wildcard $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(1))/report.json) $(foreach pair,$(HANDOFF_JUDGED_$(1)),$(lastword $(subst =, ,$(pair))))
	mkdir -p $$(@D)
	$(PYTHON) $(HANDOFF_SCRIPTS)/check.py signed-off $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(1))/report.json \
		$(addprefix --file ,$(HANDOFF_JUDGED_$(1))) > $$@.new || { cat $$@.new; rm $$@.new; exit 1; }
	cat $$@.new && mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_signoff_rule,$(level))))

define handoff_spef_rule
$(HANDOFF_DIR)/spef/$(1)_$(2).spef: $(wildcard $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(1))/parasitics/$(HANDOFF_NAME_$(2)).spef) $(HANDOFF_WORK)/$(1).signed-off
	mkdir -p $$(@D)
	cp $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(1))/parasitics/$(HANDOFF_NAME_$(2)).spef $$@.new && mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(level),$(corner)))))

# Constraints that stand alone: the committed SDC with the clock arrivals that it measures on
# the routed layout written in as numbers, one file a mode and corner
define handoff_sdc_rule
$(HANDOFF_WORK)/arrival/$(1).$(2).$(3).facts: $(HANDOFF_SCRIPTS)/arrival.tcl $(HANDOFF_SCRIPTS)/load.tcl \
		constraints/$(1).$(2).sdc $(call handoff_inputs,$(1),$(3))
	mkdir -p $$(@D)
	HANDOFF_FACTS=$$@.new $(call handoff_session,arrival.tcl,$$(basename $$@).log,$(1),$(3),constraints/$(1).$(2).sdc,$(call handoff_libs,$(1),$(3))) \
		|| { tail -n 5 $$(basename $$@).log; exit 1; }
	mv $$@.new $$@

$(HANDOFF_DIR)/sdc/$(1).$(2).$(3).sdc: $(HANDOFF_SCRIPTS)/write_sdc.py constraints/$(1).$(2).sdc \
		$(HANDOFF_WORK)/arrival/$(1).$(2).$(3).facts
	mkdir -p $$(@D)
	$(PYTHON) $(HANDOFF_SCRIPTS)/write_sdc.py --sdc constraints/$(1).$(2).sdc \
		--facts $(HANDOFF_WORK)/arrival/$(1).$(2).$(3).facts --corner $(3) -o $$@.new
	mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

# Every hand-off SDC and both sign-off runs at the core_clk period of the release's locked limits.
# The read-backs only hold the views to the runs, so constraints and runs that agree at another
# period, such as release 3.0's 8.333 ns, would otherwise be handed off as this release.
HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/sdc/$(level).$(mode).$(corner).sdc)))
HANDOFF_LIMITS := signoff/$(HANDOFF_TOP_RUN).limits.toml
handoff_period = $(PYTHON) $(HANDOFF_SCRIPTS)/check.py period $(1) --limits $(HANDOFF_LIMITS) --release $(HANDOFF_RELEASE) \
	$(foreach level,$(HANDOFF_LEVELS),--report $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(level))/report.json)

$(HANDOFF_WORK)/period.txt: $(HANDOFF_SCRIPTS)/check.py $(HANDOFF_LIMITS) $(HANDOFF_SDC_FILES) \
		$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).signed-off)
	$(call handoff_period,$(HANDOFF_SDC_FILES)) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	cat $@.new && mv $@.new $@

# The top's timing views, each in a session with one mode and one corner alone, since with
# several corners loaded the fast view gets the slow corner's delays. The SDC drives no clock port,
# because a driving cell there would be counted into every arc.
$(HANDOFF_WORK)/views/edu_top.%.sdc: $(HANDOFF_DIR)/sdc/edu_top.%.sdc
	mkdir -p $(@D)
	sed -E 's/^(set_driving_cell .*)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@.new
	grep -q 'all_inputs -no_clocks' $@.new
	mv $@.new $@

# View: mode, corner. The abstract comes from the functional session at the slow corner.
# The writer keeps only some points of each clock-to-output table and raises the late values by
# the largest error that dropping the others makes, 14 ps at m_pix_tdata[40] on release 2.1,
# which sign-off does not carry. Sign-off's timer therefore times every point of the full grid
# again on the hand-off netlist and parasitics, and those tables replace the writer's. The early
# arcs must agree with the writer's at the pins' own loads, where both time the same paths.
# The writer's early points sit above the timer's by up to 1.4 ps on release 2.1's top and 2.7 ps
# on the first top of release 3.0 at the slow corner, where the drain outputs drive more wire
# (34 fF at m_pix_tdata[17] against 6 fF). The cause is not known, and 5 ps still stops a view
# timed at another corner, which is off by nanoseconds (handoff-bad).
HANDOFF_ARC_TOLERANCE := 0.005

define handoff_view_rule
$(HANDOFF_WORK)/views/$(call handoff_library,$(1),$(2)).written.lib: $(HANDOFF_SCRIPTS)/views.tcl \
		$(HANDOFF_WORK)/views/edu_top.$(1).$(2).sdc $(HANDOFF_TOP_LAYOUT) $(HANDOFF_DIR)/spef/edu_top_$(2).spef \
		$(HANDOFF_DIR)/lib/edu_quad_$(2).lib $(if $(filter %.def,$(HANDOFF_TOP_LAYOUT)),$(HANDOFF_LEFS_edu_top))
	mkdir -p $$(@D) $(HANDOFF_DIR)/lef
	HANDOFF_LIBRARY=$(call handoff_library,$(1),$(2)) HANDOFF_LIBS="$(call handoff_libs,edu_top,$(2))" \
	$(if $(filter %.def,$(HANDOFF_TOP_LAYOUT)),HANDOFF_DEF=$(HANDOFF_TOP_LAYOUT) HANDOFF_LEFS="$(HANDOFF_LEFS_edu_top)",HANDOFF_DB=$(HANDOFF_TOP_LAYOUT)) \
	HANDOFF_SDC=$(HANDOFF_WORK)/views/edu_top.$(1).$(2).sdc \
	HANDOFF_SPEF=$(HANDOFF_DIR)/spef/edu_top_$(2).spef HANDOFF_LIB=$$@.new \
	$(if $(filter func.slow,$(1).$(2)),HANDOFF_LEF=$(HANDOFF_DIR)/lef/edu_top.lef.new) \
	$(PNR) $(HANDOFF_SCRIPTS)/views.tcl > $(HANDOFF_WORK)/views/edu_top.$(1).$(2).log 2>&1 \
		|| { tail -n 5 $(HANDOFF_WORK)/views/edu_top.$(1).$(2).log; exit 1; }
	$(if $(filter func.slow,$(1).$(2)),mv $(HANDOFF_DIR)/lef/edu_top.lef.new $(HANDOFF_DIR)/lef/edu_top.lef)
	mv $$@.new $$@

$(HANDOFF_WORK)/views/edu_top.$(1).$(2).plan: $(HANDOFF_SCRIPTS)/arc_grid.py \
		$(HANDOFF_WORK)/views/$(call handoff_library,$(1),$(2)).written.lib
	$(PYTHON) $(HANDOFF_SCRIPTS)/arc_grid.py plan $(HANDOFF_WORK)/views/$(call handoff_library,$(1),$(2)).written.lib -o $$@.new
	mv $$@.new $$@

$(HANDOFF_WORK)/views/edu_top.$(1).$(2).times: $(HANDOFF_SCRIPTS)/arc_times.tcl $(HANDOFF_SCRIPTS)/load.tcl \
		$(HANDOFF_WORK)/views/edu_top.$(1).$(2).plan $(HANDOFF_WORK)/views/edu_top.$(1).$(2).sdc $(call handoff_inputs,edu_top,$(2))
	HANDOFF_PLAN=$(HANDOFF_WORK)/views/edu_top.$(1).$(2).plan HANDOFF_TIMES=$$@.new \
	$(call handoff_session,arc_times.tcl,$$(basename $$@).times.log,edu_top,$(2),$(HANDOFF_WORK)/views/edu_top.$(1).$(2).sdc,$(call handoff_libs,edu_top,$(2))) \
		|| { tail -n 5 $$(basename $$@).times.log; exit 1; }
	mv $$@.new $$@

$(HANDOFF_DIR)/lib/$(call handoff_library,$(1),$(2)).lib: $(HANDOFF_SCRIPTS)/arc_grid.py \
		$(HANDOFF_WORK)/views/$(call handoff_library,$(1),$(2)).written.lib $(HANDOFF_WORK)/views/edu_top.$(1).$(2).times
	mkdir -p $$(@D)
	$(PYTHON) $(HANDOFF_SCRIPTS)/arc_grid.py merge $(HANDOFF_WORK)/views/$(call handoff_library,$(1),$(2)).written.lib \
		--times $(HANDOFF_WORK)/views/edu_top.$(1).$(2).times --tolerance $(HANDOFF_ARC_TOLERANCE) -o $$@.new \
		> $(HANDOFF_WORK)/views/edu_top.$(1).$(2).merge.txt || { cat $(HANDOFF_WORK)/views/edu_top.$(1).$(2).merge.txt; exit 1; }
	cat $(HANDOFF_WORK)/views/edu_top.$(1).$(2).merge.txt
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rule,$(mode),$(corner)))))

$(HANDOFF_DIR)/lef/edu_top.lef: $(HANDOFF_WORK)/views/edu_top_slow.written.lib
	test -s $@

# Read-back: each level linked from its hand-off netlist, LEF and Liberty and timed with its
# hand-off parasitics and constraints, every instance bound and nothing unmatched
define handoff_readback_rule
$(HANDOFF_WORK)/readback/$(1).$(2).$(3).json: $(HANDOFF_SCRIPTS)/readback.tcl $(HANDOFF_SCRIPTS)/load.tcl \
		$(HANDOFF_SCRIPTS)/check.py $(HANDOFF_DIR)/sdc/$(1).$(2).$(3).sdc $(call handoff_inputs,$(1),$(3))
	mkdir -p $$(@D)
	$(call handoff_session,readback.tcl,$$(basename $$@).log,$(1),$(3),$(HANDOFF_DIR)/sdc/$(1).$(2).$(3).sdc,$(call handoff_libs,$(1),$(3))) \
		|| { tail -n 5 $$(basename $$@).log; exit 1; }
	$(PYTHON) $(HANDOFF_SCRIPTS)/check.py session $$(basename $$@).log --level $(1) --mode $(2) --corner $(3) -o $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_readback_rule,$(level),$(mode),$(corner))))))

# The views of one mode are read together, since the timer holds the corners of a cell to the same arcs
define handoff_abstract_rule
$(HANDOFF_WORK)/readback/$(1).$(2).abstract: $(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_SCRIPTS)/check.py \
		$(HANDOFF_DIR)/lef/$(1).lef $(HANDOFF_DIR)/netlist/$(1).v $(call handoff_view_libs,$(1),$(2))
	mkdir -p $$(@D)
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_DIR)/lef/$(1).lef HANDOFF_TOP=$(1) \
	HANDOFF_LIBS="$(call handoff_view_libs,$(1),$(2))" \
	$(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/abstract.tcl > $$@.log 2>&1 || { tail -n 5 $$@.log; exit 1; }
	$(PYTHON) $(HANDOFF_SCRIPTS)/check.py abstract $$@.log --netlist $(HANDOFF_DIR)/netlist/$(1).v --module $(1) \
		--libraries $(words $(HANDOFF_CORNERS)) --mode $(2) > $$@.new || { cat $$@.new; rm $$@.new; exit 1; }
	cat $$@.new && mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_VIEW_MODES_$(level)),$(eval $(call handoff_abstract_rule,$(level),$(mode)))))

$(HANDOFF_WORK)/readback/edu_top_sky130.json: $(HANDOFF_SCRIPTS)/load.tcl $(HANDOFF_SCRIPTS)/check.py \
		$(HANDOFF_DIR)/netlist/edu_top_sky130.v
	mkdir -p $(@D)
	HANDOFF_TOP=edu_top HANDOFF_LEFS="$(HANDOFF_SKY130_LEFS)" HANDOFF_LIBS="$(HANDOFF_SKY130_LIBS)" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/edu_top_sky130.v HANDOFF_SPEF= \
	$(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/load.tcl > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }
	$(PYTHON) $(HANDOFF_SCRIPTS)/check.py session $(basename $@).log --level edu_top_sky130 --link-only \
		--allow LEFPARS-2008 -o $@ > $(basename $@).txt || { cat $(basename $@).txt; rm -f $@; exit 1; }
	cat $(basename $@).txt

HANDOFF_GDS_CHECK = $(PYTHON) $(HANDOFF_SCRIPTS)/gds_check.py --top edu_top --def $(HANDOFF_TOP_FINAL)/edu_top.def \
	--partition edu_quad --partition-gds $(HANDOFF_DIR)/gds/edu_quad.gds --macro $(HANDOFF_SRAM) --macros 4

$(HANDOFF_WORK)/readback/gds.txt: $(HANDOFF_SCRIPTS)/gds_check.py $(HANDOFF_DIR)/gds/edu_top.gds \
		$(HANDOFF_DIR)/gds/edu_quad.gds $(HANDOFF_TOP_FINAL)/edu_top.def
	mkdir -p $(@D)
	$(HANDOFF_GDS_CHECK) --gds $(HANDOFF_DIR)/gds/edu_top.gds > $@.new || { cat $@.new; rm $@.new; exit 1; }
	cat $@.new && mv $@.new $@

# Every mode and corner against the sign-off run's slack at the same corner
HANDOFF_RESULTS := $(filter %.json,$(filter-out %sky130.json,$(HANDOFF_READBACK)))

$(HANDOFF_WORK)/slack.txt: $(HANDOFF_SCRIPTS)/check.py $(HANDOFF_RESULTS) \
		$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).signed-off)
	$(PYTHON) $(HANDOFF_SCRIPTS)/check.py slack $(HANDOFF_RESULTS) \
		$(foreach level,$(HANDOFF_LEVELS),--report $(level)=$(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(level))/report.json) \
		$(foreach corner,$(HANDOFF_CORNERS),--corner-name $(corner)=$(HANDOFF_NAME_$(corner))) \
		--tolerance $(HANDOFF_TOLERANCE) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	cat $@.new && mv $@.new $@

# The top's timing views read back alone, each in a wrapper that holds the top as one instance,
# with the hand-off SDC of its mode and corner. The worst output slack must be sign-off's, and no
# port may read better than in flat timing of the hand-off netlists and parasitics under the
# same SDC.
# The views are written from the top's netlist on the partition's views, and their clock-to-output
# tables are timed as sign-off times them, so they differ from sign-off by table interpolation
# only. Flat timing reads the partition's own netlist. Since the partition's views are timed on
# sign-off's extraction (release 4.1), the top's views read at most 3.6 ps better than flat;
# views on the router's extraction read the scan outputs up to 52 ps better.
HANDOFF_LIBERTY_SIGNOFF := 0.01
HANDOFF_LIBERTY_FLAT := 0.05
# In the functional mode the reset pins are bounded by a set_max_delay that ignores clock latency.
# A view can only give them a recovery arc, which counts the clock tree, so they read about 4 ns
# better on the view and are left out here. The integration notes give the die that bound.
HANDOFF_LIBERTY_SKIP := func:core_rst_n func:axil_rst_n
HANDOFF_WRAPPER := $(HANDOFF_WORK)/liberty/edu_top_wrapper.v
HANDOFF_LIBERTY_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))

$(HANDOFF_WRAPPER): $(HANDOFF_SCRIPTS)/check.py $(HANDOFF_DIR)/netlist/edu_top.v
	mkdir -p $(@D)
	$(PYTHON) $(HANDOFF_SCRIPTS)/check.py wrapper $(HANDOFF_DIR)/netlist/edu_top.v --module edu_top \
		--name edu_top_wrapper --instance u_edu_top -o $@

# Session: log, library, SDC, corner, port table
handoff_liberty_session = HANDOFF_TOP=edu_top_wrapper HANDOFF_LEFS="$(HANDOFF_KIT_LEFS) $(HANDOFF_DIR)/lef/edu_top.lef" \
	HANDOFF_LIBS="$(call handoff_kit_libs,$(4)) $(2)" HANDOFF_NETLIST=$(HANDOFF_WRAPPER) HANDOFF_SPEF= HANDOFF_SDC=$(3) \
	HANDOFF_VIEW_CELL=edu_top HANDOFF_VIEW_LIBRARY=$(basename $(notdir $(2))) HANDOFF_PORTS=$(5) \
	$(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/readback.tcl > $(1) 2>&1

handoff_netlist = $(HANDOFF_DIR)/netlist/$(1).v
handoff_spef = $(HANDOFF_DIR)/spef/$(1)_$(2).spef

# Views: mode, corner
define handoff_liberty_rule
$(HANDOFF_WORK)/liberty/$(1).$(2).tsv: $(HANDOFF_SCRIPTS)/readback.tcl $(HANDOFF_SCRIPTS)/load.tcl $(HANDOFF_WRAPPER) \
		$(HANDOFF_DIR)/lib/$(call handoff_library,$(1),$(2)).lib $(HANDOFF_DIR)/lef/edu_top.lef $(HANDOFF_DIR)/sdc/edu_top.$(1).$(2).sdc
	$(call handoff_liberty_session,$$(basename $$@).log,$(HANDOFF_DIR)/lib/$(call handoff_library,$(1),$(2)).lib,$(HANDOFF_DIR)/sdc/edu_top.$(1).$(2).sdc,$(2),$$@.new) \
		|| { tail -n 5 $$(basename $$@).log; exit 1; }
	mv $$@.new $$@

$(HANDOFF_WORK)/flat/$(1).$(2)/summary.txt: $(CHECK_SCRIPTS)/flat_timing.tcl $(HANDOFF_DIR)/sdc/edu_top.$(1).$(2).sdc \
		$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/netlist/$(level).v $(HANDOFF_DIR)/spef/$(level)_$(2).spef)
	rm -rf $$(@D)
	$(call flat_session,$$(@D),$(HANDOFF_DIR)/sdc/edu_top.$(1).$(2).sdc,$(HANDOFF_NAME_$(2)),propagated,$(call handoff_netlist,edu_quad),$(call handoff_spef,edu_quad,$(2)),$(call handoff_netlist,edu_top),$(call handoff_spef,edu_top,$(2)))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(mode),$(corner)))))

# Judge: output file, then one MODE.CORNER:library:port table:flat folder for each view
handoff_liberty_judge = $(PYTHON) $(HANDOFF_SCRIPTS)/check.py liberty \
	$(foreach view,$(2),--view $(subst ., ,$(word 1,$(subst :, ,$(view)))) $(word 2,$(subst :, ,$(view))) \
		$(word 3,$(subst :, ,$(view))) $(word 4,$(subst :, ,$(view)))) \
	--report $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/report.json $(addprefix --skip ,$(HANDOFF_LIBERTY_SKIP)) \
	$(foreach corner,$(HANDOFF_CORNERS),--corner-name $(corner)=$(HANDOFF_NAME_$(corner))) \
	--signoff-tolerance $(HANDOFF_LIBERTY_SIGNOFF) --flat-tolerance $(HANDOFF_LIBERTY_FLAT) > $(1)

$(HANDOFF_WORK)/liberty.txt: $(HANDOFF_SCRIPTS)/check.py $(HANDOFF_WORK)/edu_top.signed-off \
		$(foreach view,$(HANDOFF_LIBERTY_VIEWS),$(HANDOFF_WORK)/liberty/$(view).tsv $(HANDOFF_WORK)/flat/$(view)/summary.txt)
	$(call handoff_liberty_judge,$@.new,$(foreach view,$(HANDOFF_LIBERTY_VIEWS),\
		$(view):$(call handoff_library,$(basename $(view)),$(subst .,,$(suffix $(view)))):$(HANDOFF_WORK)/liberty/$(view).tsv:$(HANDOFF_WORK)/flat/$(view))) \
		|| { cat $@.new; rm $@.new; exit 1; }
	cat $@.new && mv $@.new $@

# Manifest, written once every view has been read back. A run's words are joined by ~ here.
signoff_run = signoff~run~signoff/$(1).toml,~$(shell $(PYTHON) -c 'import hashlib, json, sys; data = open(sys.argv[1], "rb").read(); report = json.loads(data); print(report["verdict"] + "~" + report["version"] + ",~report~" + hashlib.sha256(data).hexdigest()[:12])' $(HANDOFF_SIGNOFF)/$(1)/report.json 2>/dev/null)
HANDOFF_SOURCES = \
	gds/edu_quad.gds=make~$(HANDOFF_PARTITION_LEVEL)-finish gds/edu_top.gds=make~$(HANDOFF_TOP_LEVEL)-gds \
	lef/edu_quad.lef=make~$(HANDOFF_PARTITION_LEVEL)-views lef/edu_top.lef=make~handoff,~write_abstract_lef \
	netlist/edu_quad.v=make~$(HANDOFF_PARTITION_LEVEL)-finish netlist/edu_top.v=make~$(HANDOFF_TOP_LEVEL)-finish \
	netlist/edu_top_sky130.v=make~synth-sky130 doc/port_table.rst=make~port-table-$(HANDOFF_PORT_RELEASE) \
	$(foreach corner,$(HANDOFF_CORNERS),lib/edu_quad_$(corner).lib=make~$(HANDOFF_PARTITION_LEVEL)-views \
		lib/edu_top_$(corner).lib=make~handoff,~write_timing_model,~clock-to-output~tables~timed~again~on~their~full~grid \
		lib/edu_top_shift_$(corner).lib=make~handoff,~write_timing_model~in~shift~mode,~clock-to-output~tables~timed~again~on~their~full~grid \
		$(foreach level,$(HANDOFF_LEVELS),spef/$(level)_$(corner).spef=$(call signoff_run,$(HANDOFF_RUN_$(level))) \
			$(foreach mode,$(HANDOFF_MODES),sdc/$(level).$(mode).$(corner).sdc=make~handoff,~write_sdc.py)))

# The manifest names the commit, so a new commit, or changes to tracked files, rebuilds it
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no),+changes)

$(HANDOFF_WORK)/commit.stamp: FORCE
	$(call content_stamp,$@,$(HANDOFF_SCRIPTS)/manifest.py,commit=$(HANDOFF_COMMIT))

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_SCRIPTS)/manifest.py $(HANDOFF_VIEWS) $(HANDOFF_READBACK) $(HANDOFF_WORK)/commit.stamp
	$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py --dir $(HANDOFF_DIR) --release $(HANDOFF_RELEASE) \
		$(foreach pair,$(HANDOFF_SOURCES),--source '$(subst ~, ,$(pair))') \
		--readback $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).signed-off) \
			$(foreach view,$(HANDOFF_LIBERTY_VIEWS),$(HANDOFF_WORK)/views/edu_top.$(view).merge.txt) \
			$(filter %.abstract %outline.txt %gds.txt %slack.txt %liberty.txt %period.txt,$(HANDOFF_READBACK)) \
			$(HANDOFF_WORK)/readback/edu_top_sky130.txt -o $@

# The hand-off must fail on a layout that the sign-off run did not judge, on a port table of other
# netlists or of release 4.0, on an SDC at release 3.0's period, on an SDC that names a missing
# port, on a GDS without one partition, on a Liberty file that is not there, on a fast shift view
# that carries the slow corner's arcs, as a view written with both corners loaded does, and on a
# slow view given clock-to-output tables timed at the typical corner. Release 4.0's page fails on
# its title, and on its top netlists, which come from the RTL before release 5.1's repairs.
HANDOFF_BAD := $(HANDOFF_DIR)-bad
HANDOFF_BAD_SDC := $(HANDOFF_DIR)/sdc/edu_top.shift.fast.sdc
HANDOFF_BAD_VIEW := shift.fast:edu_top_shift_fast:$(HANDOFF_BAD)/slow_arcs.tsv:$(HANDOFF_WORK)/flat/shift.fast

handoff-bad: $(HANDOFF_DIR)/manifest.txt
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	{ cat $(HANDOFF_PARTITION_FINAL)/edu_quad.def && echo '# moved after sign-off'; } > $(HANDOFF_BAD)/edu_quad.def
	if $(PYTHON) $(HANDOFF_SCRIPTS)/check.py signed-off $(HANDOFF_SIGNOFF)/$(HANDOFF_PARTITION_RUN)/report.json \
		--file build/$(HANDOFF_PARTITION_LEVEL)/final/edu_quad.def=$(HANDOFF_BAD)/edu_quad.def; then \
		echo "the hand-off took parasitics for a layout that sign-off did not judge"; exit 1; fi
	if $(PYTHON) $(HANDOFF_SCRIPTS)/check.py port-table $(HANDOFF_PORT_PAGE) --release $(HANDOFF_PORT_RELEASE) \
		--netlist ihp-sg13g2/edu_quad.v=$(HANDOFF_SYNTH_TOP)/ihp-sg13g2/edu_top.v; then \
		echo "the hand-off took a port table of other netlists"; exit 1; fi
	if $(PYTHON) $(HANDOFF_SCRIPTS)/check.py port-table doc/port_table_$(HANDOFF_PORT_OTHER).rst \
		--release $(HANDOFF_PORT_RELEASE) $(addprefix --netlist ,$(HANDOFF_PORT_NETLISTS)); then \
		echo "the hand-off of release $(HANDOFF_RELEASE) took the port table of release $(HANDOFF_PORT_OTHER)"; exit 1; fi
	mkdir -p $(HANDOFF_BAD)/period
	sed -E 's/^set core_period [0-9.]+$$/set core_period 8.333/' $(HANDOFF_DIR)/sdc/edu_top.func.slow.sdc \
		> $(HANDOFF_BAD)/period/edu_top.func.slow.sdc
	grep -q '^set core_period 8.333$$' $(HANDOFF_BAD)/period/edu_top.func.slow.sdc
	if $(call handoff_period,$(filter-out %/edu_top.func.slow.sdc,$(HANDOFF_SDC_FILES)) \
		$(HANDOFF_BAD)/period/edu_top.func.slow.sdc) > $(HANDOFF_BAD)/period.txt; then \
		echo "the hand-off passed an SDC at 8.333 ns"; exit 1; fi
	grep 'runs core_clk at 8.333 ns, and release $(HANDOFF_RELEASE) at' $(HANDOFF_BAD)/period.txt
	sed 's/s_evt_tvalid/s_evt_tvlaid/' $(HANDOFF_DIR)/sdc/edu_top.func.slow.sdc > $(HANDOFF_BAD)/misspelled.sdc
	! cmp -s $(HANDOFF_DIR)/sdc/edu_top.func.slow.sdc $(HANDOFF_BAD)/misspelled.sdc
	if ( $(call handoff_session,readback.tcl,$(HANDOFF_BAD)/misspelled.log,edu_top,slow,$(HANDOFF_BAD)/misspelled.sdc,$(call handoff_libs,edu_top,slow)) && \
		$(PYTHON) $(HANDOFF_SCRIPTS)/check.py session $(HANDOFF_BAD)/misspelled.log --level edu_top --mode func \
			--corner slow -o $(HANDOFF_BAD)/misspelled.json ); then \
		echo "read-back passed an SDC with a misspelled port"; exit 1; fi
	$(PYTHON) $(HANDOFF_SCRIPTS)/break_gds.py --gds $(HANDOFF_DIR)/gds/edu_top.gds --cell edu_quad -o $(HANDOFF_BAD)/edu_top.gds
	if $(HANDOFF_GDS_CHECK) --gds $(HANDOFF_BAD)/edu_top.gds; then \
		echo "read-back passed a GDS without one partition"; exit 1; fi
	if ( $(call handoff_session,readback.tcl,$(HANDOFF_BAD)/no_lib.log,edu_top,typ,$(HANDOFF_DIR)/sdc/edu_top.func.typ.sdc,$(call handoff_kit_libs,typ) $(HANDOFF_BAD)/edu_quad_typ.lib) && \
		$(PYTHON) $(HANDOFF_SCRIPTS)/check.py session $(HANDOFF_BAD)/no_lib.log --level edu_top --mode func \
			--corner typ -o $(HANDOFF_BAD)/no_lib.json ); then \
		echo "read-back passed without the partition's Liberty"; exit 1; \
	else grep -m 1 -iE 'error|fail' $(HANDOFF_BAD)/no_lib.log; fi
	sed -E 's/^library \(edu_top_shift_slow\)/library (edu_top_shift_fast)/' $(HANDOFF_DIR)/lib/edu_top_shift_slow.lib \
		> $(HANDOFF_BAD)/edu_top_shift_fast.lib
	grep -q '^library (edu_top_shift_fast)' $(HANDOFF_BAD)/edu_top_shift_fast.lib
	$(call handoff_liberty_session,$(HANDOFF_BAD)/slow_arcs.log,$(HANDOFF_BAD)/edu_top_shift_fast.lib,$(HANDOFF_BAD_SDC),fast,$(HANDOFF_BAD)/slow_arcs.tsv)
	if $(call handoff_liberty_judge,$(HANDOFF_BAD)/slow_arcs.txt,$(HANDOFF_BAD_VIEW)); then \
		cat $(HANDOFF_BAD)/slow_arcs.txt; echo "read-back passed a fast shift view with the slow corner's arcs"; exit 1; fi
	grep -E '^FAIL' $(HANDOFF_BAD)/slow_arcs.txt | head -n 4
	HANDOFF_PLAN=$(HANDOFF_WORK)/views/edu_top.func.slow.plan HANDOFF_TIMES=$(HANDOFF_BAD)/typical.times \
	$(call handoff_session,arc_times.tcl,$(HANDOFF_BAD)/typical_times.log,edu_top,typ,$(HANDOFF_WORK)/views/edu_top.func.typ.sdc,$(call handoff_libs,edu_top,typ))
	if $(PYTHON) $(HANDOFF_SCRIPTS)/arc_grid.py merge $(HANDOFF_WORK)/views/edu_top_slow.written.lib \
		--times $(HANDOFF_BAD)/typical.times --tolerance $(HANDOFF_ARC_TOLERANCE) \
		-o $(HANDOFF_BAD)/typical_arcs.lib > $(HANDOFF_BAD)/typical_arcs.txt; then \
		echo "the slow view took clock-to-output tables timed at the typical corner"; exit 1; fi
	grep 'differs from the timed arrival' $(HANDOFF_BAD)/typical_arcs.txt
	@echo "the hand-off rejected the unjudged layout, the other port tables, the period of 8.333 ns, the misspelled port, the missing partition, the missing Liberty, the slow arcs in a fast view and the typical arcs in a slow one"

# Release 2.0's abstracts, rebuilt from its committed outline tables, which releases 2.1 to 4.1
# keep and their own checks compare with (make lef-compare)
RELEASE_2_0_TABLES := doc/outline_2.0

$(BUILD)/release-2.0/lef/edu_quad.lef $(BUILD)/release-2.0/lef/edu_top.lef &: $(HANDOFF_SCRIPTS)/release_lef.py \
		$(wildcard $(RELEASE_2_0_TABLES)/*/*.csv)
	$(PYTHON) $(HANDOFF_SCRIPTS)/release_lef.py --tables $(RELEASE_2_0_TABLES) -o $(BUILD)/release-2.0

# Release 5.0 has abstracts of its own, which release 5.1 keeps: both LEF files of the hand-off
# against the outline tables that the layouts of both were built from, the macro's size and every
# pin that the tables hold, with no signal pin beyond them. The tables hold no supply pin, and the abstract read-back holds those.
.PHONY: handoff-lef-compare handoff-lef-compare-bad
HANDOFF_TABLES_edu_quad := $(QUAD_DENSE_OUTLINE)
HANDOFF_TABLES_edu_top := $(TOP_DENSE_OUTLINE)
HANDOFF_TABLE_LEVEL_edu_quad := partition
HANDOFF_TABLE_LEVEL_edu_top := top
handoff_lef_outline = $(PYTHON) $(HANDOFF_SCRIPTS)/outline_lef.py --tables $(HANDOFF_TABLES_$(1)) \
	--level $(HANDOFF_TABLE_LEVEL_$(1)) --lef $(2) --macro $(1)

$(HANDOFF_WORK)/readback/outline.txt: $(HANDOFF_SCRIPTS)/outline_lef.py \
		$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/lef/$(level).lef $(wildcard $(HANDOFF_TABLES_$(level))/*.csv))
	mkdir -p $(@D)
	{ $(foreach level,$(HANDOFF_LEVELS),$(call handoff_lef_outline,$(level),$(HANDOFF_DIR)/lef/$(level).lef) &&) true; } \
		> $@.new || { cat $@.new; rm $@.new; exit 1; }
	cat $@.new && mv $@.new $@

handoff-lef-compare: $(HANDOFF_WORK)/readback/outline.txt
	cat $<

# A top pin moved along its edge by one Metal3 track, and a partition one row taller, must fail
handoff-lef-compare-bad: $(HANDOFF_WORK)/readback/outline.txt
	mkdir -p $(HANDOFF_BAD)
	awk '/^ *PIN s_evt_tdata\[0\]$$/ {pin = 1} pin && $$1 == "RECT" && !done {$$3 += 0.42; $$5 += 0.42; done = 1} {print}' \
		$(HANDOFF_DIR)/lef/edu_top.lef > $(HANDOFF_BAD)/moved_pin.lef
	! cmp -s $(HANDOFF_DIR)/lef/edu_top.lef $(HANDOFF_BAD)/moved_pin.lef
	if $(call handoff_lef_outline,edu_top,$(HANDOFF_BAD)/moved_pin.lef) > $(HANDOFF_BAD)/moved_pin.txt; then \
		cat $(HANDOFF_BAD)/moved_pin.txt; echo "the LEF comparison passed a pin moved by one track"; exit 1; fi
	grep '^FAIL  pin s_evt_tdata\[0\] shapes' $(HANDOFF_BAD)/moved_pin.txt
	awk '$$1 == "SIZE" && !done {$$4 = sprintf("%.2f", $$4 + 3.78); done = 1} {print}' \
		$(HANDOFF_DIR)/lef/edu_quad.lef > $(HANDOFF_BAD)/tall.lef
	! cmp -s $(HANDOFF_DIR)/lef/edu_quad.lef $(HANDOFF_BAD)/tall.lef
	if $(call handoff_lef_outline,edu_quad,$(HANDOFF_BAD)/tall.lef) > $(HANDOFF_BAD)/tall.txt; then \
		cat $(HANDOFF_BAD)/tall.txt; echo "the LEF comparison passed a partition one row taller"; exit 1; fi
	grep '^FAIL  size ' $(HANDOFF_BAD)/tall.txt
	@echo "the LEF comparison rejected the moved top pin and the taller partition"
