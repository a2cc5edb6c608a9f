# The project's own sign-off scripts, for what the sign-off command does not measure

-include tools/checks.mk

.PHONY: checks checks-bad checks-placed-data flat-timing flat-timing-bad view-compare view-compare-bad \
	clock-insertion clock-insertion-bad scan-shift scan-shift-edu_quad scan-shift-edu_top scan-shift-bad \
	x-check x-check-bad ir-sum ir-sum-bad top-outline top-outline-bad \
	eco-checks eco-checks-bad scan-shift-eco-bad bench-four-state bench-four-state-bad \
	bench-four-state-eco2 bench-four-state-eco2-bad \
	compact-checks compact-checks-bad partition-leaf-skew partition-outline partition-outline-bad \
	partition-read-flops partition-read-flops-bad

CHECKS_DIR := $(BUILD)/checks
CHECK_SCRIPTS := scripts/checks
CHECK_TIMEOUT ?= timeout 1800

# Data set: final (the sign-off outputs and final netlists) or placed (the placed databases,
# with placement estimates for parasitics and no clock tree)
CHECK_DATA ?= final

# Top level: the release top, the top after ECO 1, the top of the compact derivative (release
# 2.0), or that top after ECO 2 (release 2.2), which differ in the paths of their layout, sign-off
# run and chain report. The release partition is the same under the first two, and the compact
# tops place the compact partition, with its own layout and sign-off run.
CHECK_LEVEL ?= edu_top
CHECK_SIGNOFF ?= $(BUILD)/signoff/$(CHECK_LEVEL)
ifeq ($(CHECK_LEVEL),edu_top)
CHECK_TOP_FINAL ?= $(BUILD)/top/final
CHECK_TOP_CHAINS ?= $(BUILD)/top/3_place/scan_chains.rpt
CHECK_LEVEL_DIR := $(CHECKS_DIR)
CHECK_TOP_LAYOUT := top
CHECK_PARTITION_LAYOUT := quad
else ifeq ($(CHECK_LEVEL),edu_top_eco1)
CHECK_TOP_FINAL ?= $(BUILD)/eco1/final
CHECK_TOP_CHAINS ?= $(CHECK_TOP_FINAL)/scan_chains.rpt
CHECK_LEVEL_DIR := $(CHECKS_DIR)/$(CHECK_LEVEL)
CHECK_TOP_LAYOUT := top
CHECK_PARTITION_LAYOUT := quad
ifneq ($(CHECK_DATA),final)
$(error the ECO is made on the routed top, so $(CHECK_LEVEL) has final data only)
endif
else ifeq ($(CHECK_LEVEL),edu_top_compact)
CHECK_TOP_FINAL ?= $(BUILD)/top_compact/final
CHECK_TOP_CHAINS ?= $(BUILD)/top_compact/3_place/scan_chains.rpt
CHECK_LEVEL_DIR := $(CHECKS_DIR)/$(CHECK_LEVEL)
CHECK_TOP_LAYOUT := top_compact
CHECK_PARTITION_LAYOUT := quad_compact
else ifeq ($(CHECK_LEVEL),edu_top_compact_eco2)
# ECO 2 keeps every chain as placed in release 2.1
CHECK_TOP_FINAL ?= $(BUILD)/eco2/final
CHECK_TOP_CHAINS ?= $(BUILD)/top_compact/3_place/scan_chains.rpt
CHECK_LEVEL_DIR := $(CHECKS_DIR)/$(CHECK_LEVEL)
CHECK_TOP_LAYOUT := top_compact
CHECK_PARTITION_LAYOUT := quad_compact
ifneq ($(CHECK_DATA),final)
$(error the ECO is made on the routed top, so $(CHECK_LEVEL) has final data only)
endif
else
$(error CHECK_LEVEL is edu_top, edu_top_eco1, edu_top_compact or edu_top_compact_eco2, not '$(CHECK_LEVEL)')
endif
CHECK_PARTITION_SIGNOFF ?= $(BUILD)/signoff/$(if $(filter quad,$(CHECK_PARTITION_LAYOUT)),edu_quad,edu_$(CHECK_PARTITION_LAYOUT))
CHECK_PARTITION_DIR := $(BUILD)/$(CHECK_PARTITION_LAYOUT)
CHECK_RUN_DIR := $(CHECK_LEVEL_DIR)/$(CHECK_DATA)

# Kit views by corner
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Cell timing comes from the flow platform's Liberty, the release that the layout and the
# sign-off timer read. The kit's own copy is a later release with other pin capacitances,
# and moved the drain stream's launch clock by 0.09 ns.
CHECK_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
CHECK_SLOW := slow_1p08V_125C
CHECK_TYP := typ_1p20V_25C
CHECK_FAST := fast_1p32V_m40C
CHECK_CORNERS := $(CHECK_SLOW) $(CHECK_TYP) $(CHECK_FAST)
CHECK_LIBS_$(CHECK_SLOW) := $(CHECK_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHECK_KIT)/sg13g2_sram/lib/$(CHECK_SRAM)_slow_1p08V_125C.lib
CHECK_LIBS_$(CHECK_TYP) := $(CHECK_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(CHECK_KIT)/sg13g2_sram/lib/$(CHECK_SRAM)_typ_1p20V_25C.lib
CHECK_LIBS_$(CHECK_FAST) := $(CHECK_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(CHECK_KIT)/sg13g2_sram/lib/$(CHECK_SRAM)_fast_1p32V_m55C.lib
CHECK_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/$(CHECK_SRAM).v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

ifeq ($(CHECK_DATA),final)
CHECK_QUAD_NETLIST ?= $(CHECK_PARTITION_SIGNOFF)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_SIGNOFF)/layout/final.v
CHECK_QUAD_SPEF ?= $(CHECK_PARTITION_SIGNOFF)/parasitics/CORNER.spef
CHECK_TOP_SPEF ?= $(CHECK_SIGNOFF)/parasitics/CORNER.spef
SIM_QUAD_NETLIST ?= $(CHECK_PARTITION_DIR)/final/edu_quad.v
SIM_TOP_NETLIST ?= $(CHECK_TOP_FINAL)/edu_top.v
CHECK_CLOCKS ?= propagated
else ifeq ($(CHECK_DATA),placed)
CHECK_QUAD_NETLIST ?= $(CHECKS_DIR)/placed/edu_$(CHECK_PARTITION_LAYOUT).v
CHECK_TOP_NETLIST ?= $(CHECKS_DIR)/placed/edu_$(CHECK_TOP_LAYOUT).v
CHECK_QUAD_SPEF ?= $(CHECKS_DIR)/placed/edu_$(CHECK_PARTITION_LAYOUT).spef
CHECK_TOP_SPEF ?= $(CHECKS_DIR)/placed/edu_$(CHECK_TOP_LAYOUT).spef
SIM_QUAD_NETLIST ?= $(CHECK_QUAD_NETLIST)
SIM_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
# Nothing is balanced before the tree, so slack is read with ideal clocks
CHECK_CLOCKS ?= ideal
else
$(error CHECK_DATA is final or placed, not '$(CHECK_DATA)')
endif
check_spef = $(subst CORNER,$(2),$(1))

# Report sections that a level must hold
IR_QUAD_REPORT ?= $(CHECK_PARTITION_SIGNOFF)/report.json
IR_TOP_REPORT ?= $(CHECK_SIGNOFF)/report.json
SCAN_REPORT_edu_quad ?= $(CHECK_PARTITION_DIR)/3_place/scan_chains.rpt
SCAN_REPORT_edu_top ?= $(CHECK_TOP_CHAINS)

# Inputs that other rules make are followed through stamps of their content, so that a
# check never starts a layout run, and a missing input stops the check with its name
check_stamp = $(CHECKS_DIR)/stamps/$(subst /,_,$(1)).sha256
check_inputs = $(foreach file,$(1),$(if $(filter $(CHECKS_DIR)/%,$(file)),$(file),$(call check_stamp,$(file))))

define stamp_rule
$(call check_stamp,$(1)): FORCE
	@mkdir -p $$(@D)
	@test -s $(1) || { echo "missing input: $(1)"; exit 1; }
	@sha256sum $(1) > $$@.new && { cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@; }
endef
CHECK_EXTERNAL = $(filter-out $(CHECKS_DIR)/%,$(sort $(SIM_QUAD_NETLIST) $(SIM_TOP_NETLIST) \
	$(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST) \
	$(foreach corner,$(CHECK_CORNERS),$(call check_spef,$(CHECK_QUAD_SPEF),$(corner)) $(call check_spef,$(CHECK_TOP_SPEF),$(corner))) \
	$(foreach level,$(CHECK_PARTITION_LAYOUT) $(CHECK_TOP_LAYOUT),$(BUILD)/$(level)/3_place/3_place.def \
		$(BUILD)/$(level)/3_place/lefs.txt) \
	$(CHECK_PARTITION_DIR)/views/edu_quad_slow.lib $(TOP_OUTLINE_DEF) $(PARTITION_FINAL_DEF) \
	$(if $(filter final,$(CHECK_DATA)),$(foreach corner,$(CHECK_CORNERS),$(VIEW_LIB_$(corner)) $(call view_sdc,$(corner))))))

# Every script runs even when an earlier one fails, and the failures are named at the end.
# The ECO leaves the partition as it was, so its own checks are not repeated there, and the
# patched testbench also runs on the patched sources in four states. The compact derivative
# has the ECO's sources, whose testbench that run already covers, and a partition of its own,
# whose outline and read-data flops are held here as well. Both compact levels are also held to
# release 2.0's outline, and their spare cells are checked.
ECO_READY_TARGETS := outline-check-quad_compact outline-check-top_compact spares-check-quad_compact \
	spares-check-top_compact
ECO_READY_BAD_TARGETS := $(addsuffix -bad,$(ECO_READY_TARGETS))
CHECK_TARGETS_edu_top := flat-timing view-compare clock-insertion quad-leaf-skew scan-shift x-check ir-sum top-outline
CHECK_TARGETS_edu_top_eco1 := flat-timing view-compare clock-insertion scan-shift-edu_top x-check bench-four-state \
	ir-sum top-outline
CHECK_TARGETS_edu_top_compact := flat-timing view-compare clock-insertion partition-leaf-skew scan-shift x-check \
	ir-sum partition-outline partition-read-flops top-outline $(ECO_READY_TARGETS)
# The ECO 2 top keeps release 2.1's partitions, so their own checks are not repeated. Its spares
# are checked against the change table, and its masks against release 2.1's.
CHECK_TARGETS_edu_top_compact_eco2 := flat-timing view-compare clock-insertion scan-shift-edu_top x-check \
	bench-four-state ir-sum outline-check-eco2 spares-check-eco2 mask-compare
CHECK_TARGETS := $(CHECK_TARGETS_$(CHECK_LEVEL))
CHECK_PASSED := every own sign-off script passed$(if $(filter-out edu_top,$(CHECK_LEVEL)), on $(CHECK_LEVEL))

# The read-path leaf skew of the final partition is read on the sign-off extraction
ifeq ($(CHECK_DATA),final)
LEAF_SKEW_SPEF := $(call check_spef,$(CHECK_QUAD_SPEF),$(CHECK_SLOW))
endif
run_all = failed=""; for target in $(1); do \
		echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "$(2)"

checks:
	@$(call run_all,$(CHECK_TARGETS),$(CHECK_PASSED))

checks-bad:
	@$(call run_all,$(CHECK_BAD_TARGETS),every own sign-off script rejected its broken inputs)

# The same scripts on the top after ECO 1. The broken inputs already shown failing on the release
# top are not repeated there, only those that differ: the chain report and the patched testbench.
# On the compact derivative they are the partition's outline at the release's utilization, its
# read-data flops on the routed layout, a moved pin and broken spares on both levels, and the
# views, which are compared there against the compact top's sign-off constraints.
CHECK_BAD_TARGETS_edu_top := $(addsuffix -bad,$(CHECK_TARGETS_edu_top))
CHECK_BAD_TARGETS_edu_top_eco1 := scan-shift-eco-bad bench-four-state-bad
CHECK_BAD_TARGETS_edu_top_compact := partition-outline-bad partition-read-flops-bad view-compare-bad $(ECO_READY_BAD_TARGETS)
CHECK_BAD_TARGETS_edu_top_compact_eco2 := bench-four-state-bad spares-check-eco2-bad mask-compare-bad
CHECK_BAD_TARGETS := $(CHECK_BAD_TARGETS_$(CHECK_LEVEL))

eco-checks:
	@$(MAKE) --no-print-directory checks CHECK_LEVEL=edu_top_eco1

eco-checks-bad:
	@$(MAKE) --no-print-directory checks-bad CHECK_LEVEL=edu_top_eco1

compact-checks:
	@$(MAKE) --no-print-directory checks CHECK_LEVEL=edu_top_compact

compact-checks-bad:
	@$(MAKE) --no-print-directory checks-bad CHECK_LEVEL=edu_top_compact

eco2-checks:
	@$(MAKE) --no-print-directory checks CHECK_LEVEL=edu_top_compact_eco2

eco2-checks-bad:
	@$(MAKE) --no-print-directory checks-bad CHECK_LEVEL=edu_top_compact_eco2

# Placed levels as netlists and placement estimates
checks-placed-data: $(CHECKS_DIR)/placed/edu_$(CHECK_PARTITION_LAYOUT).v $(CHECKS_DIR)/placed/edu_$(CHECK_TOP_LAYOUT).v

CHECK_EXPORT_LIBS_quad := $(CHECK_LIBS_$(CHECK_SLOW))
CHECK_EXPORT_LIBS_top := $(CHECK_LIBS_$(CHECK_SLOW)) $(BUILD)/quad/views/edu_quad_slow.lib
CHECK_EXPORT_LIBS_quad_compact := $(CHECK_LIBS_$(CHECK_SLOW))
CHECK_EXPORT_LIBS_top_compact := $(CHECK_LIBS_$(CHECK_SLOW)) $(BUILD)/quad_compact/views/edu_quad_slow.lib

define export_rule
$(CHECKS_DIR)/placed/edu_$(1).v $(CHECKS_DIR)/placed/edu_$(1).spef &: $(CHECK_SCRIPTS)/export_placed.tcl \
		$(call check_inputs,$(BUILD)/$(1)/3_place/3_place.def $(BUILD)/$(1)/3_place/lefs.txt \
		$(filter $(BUILD)/%,$(CHECK_EXPORT_LIBS_$(1))))
	mkdir -p $(CHECKS_DIR)/placed
	CHECK_LEFS="$$$$(cat $(BUILD)/$(1)/3_place/lefs.txt)" CHECK_LIBS="$(CHECK_EXPORT_LIBS_$(1))" \
	CHECK_DEF=$(BUILD)/$(1)/3_place/3_place.def CHECK_RC=$(CHECK_RC) \
	CHECK_NETLIST=$(CHECKS_DIR)/placed/edu_$(1).v CHECK_SPEF=$(CHECKS_DIR)/placed/edu_$(1).spef \
	$(CHECK_TIMEOUT) $(CHECK_EXPORT) $(CHECK_SCRIPTS)/export_placed.tcl > $(CHECKS_DIR)/placed/edu_$(1).log 2>&1 \
		|| { tail -n 20 $(CHECKS_DIR)/placed/edu_$(1).log; echo "placed edu_$(1) was not exported"; exit 1; }
endef
$(foreach level,$(CHECK_PARTITION_LAYOUT) $(CHECK_TOP_LAYOUT),$(eval $(call export_rule,$(level))))

# Flat timing
# One session for each mode, corner and clock kind, in its own folder
CHECK_MODES := func shift
CHECK_INSTANCES := u_quad0 u_quad1 u_quad2 u_quad3
flat_dir = $(CHECK_RUN_DIR)/flat/$(1)_$(2).$(3)

# Session: output folder, SDC, corner, clocks, partition netlist, partition SPEF, and a top netlist
# and SPEF other than the level's
flat_session = mkdir -p $(1) && \
	CHECK_OUT=$(1) CHECK_SDC=$(2) CHECK_CORNER=$(3) CHECK_CLOCKS=$(4) CHECK_LIBS="$(CHECK_LIBS_$(3))" \
	CHECK_QUAD_NETLIST=$(5) CHECK_TOP_NETLIST=$(or $(7),$(CHECK_TOP_NETLIST)) CHECK_TOP=edu_top CHECK_PARTITION=edu_quad \
	CHECK_INSTANCES="$(CHECK_INSTANCES)" CHECK_QUAD_SPEF=$(6) \
	CHECK_TOP_SPEF=$(or $(8),$(call check_spef,$(CHECK_TOP_SPEF),$(3))) \
	CHECK_MACRO_CLOCK_PINS="A_CLK B_CLK" CHECK_CLOCK_GATES="sg13g2_*lgcp*" \
	$(CHECK_TIMEOUT) $(CHECK_TIMER) $(CHECK_SCRIPTS)/flat_timing.tcl > $(1).log 2>&1 \
	|| { tail -n 20 $(1).log; echo "flat timing session $(notdir $(1)) did not run to its end"; exit 1; }

define flat_rule
$(call flat_dir,$(1),$(2),$(3))/summary.txt: $(CHECK_SCRIPTS)/flat_timing.tcl constraints/edu_top.$(1).sdc \
		$(call check_inputs,$(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST) \
		$(call check_spef,$(CHECK_QUAD_SPEF),$(2)) $(call check_spef,$(CHECK_TOP_SPEF),$(2)))
	rm -rf $$(@D)
	$(call flat_session,$$(@D),constraints/edu_top.$(1).sdc,$(2),$(3),$(CHECK_QUAD_NETLIST),$(call check_spef,$(CHECK_QUAD_SPEF),$(2)))
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(foreach clocks,ideal propagated,\
	$(eval $(call flat_rule,$(mode),$(corner),$(clocks))))))

FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_dir,$(mode),$(corner),$(CHECK_CLOCKS))))

# Print the judge's table, then fail with its status
judge = $(1) > $(2).new 2>&1; status=$$?; mv $(2).new $(2); cat $(2); exit $$status

# The ECO 2 top is held to the flat setup goal of the compact derivative
FLAT_SETUP_GOAL_edu_top_compact_eco2 := 0.15
FLAT_SETUP_GOAL := $(FLAT_SETUP_GOAL_$(CHECK_LEVEL))

flat-timing: $(addsuffix /summary.txt,$(FLAT_RUNS))
	@echo "flat timing of $(CHECK_DATA) data, clocks $(CHECK_CLOCKS)"
	@$(call judge,$(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --runs $(FLAT_RUNS) \
		$(if $(FLAT_SETUP_GOAL),--setup-goal $(FLAT_SETUP_GOAL)),$(CHECK_RUN_DIR)/flat_timing.txt)

# The check must fail on a core clock of 2 ns, and on a partition SPEF that is not there
FLAT_BAD := $(CHECK_RUN_DIR)/bad/flat
flat-timing-bad: $(call check_inputs,$(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST) \
		$(call check_spef,$(CHECK_QUAD_SPEF),$(CHECK_SLOW)) $(call check_spef,$(CHECK_TOP_SPEF),$(CHECK_SLOW)))
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	sed -E 's/(create_clock -name core_clk -period) 8\.333/\1 2.0/' constraints/edu_top.func.sdc > $(FLAT_BAD)/fast_clock.sdc
	! cmp -s constraints/edu_top.func.sdc $(FLAT_BAD)/fast_clock.sdc
	$(call flat_session,$(FLAT_BAD)/func_2ns,$(FLAT_BAD)/fast_clock.sdc,$(CHECK_SLOW),$(CHECK_CLOCKS),$(CHECK_QUAD_NETLIST),$(call check_spef,$(CHECK_QUAD_SPEF),$(CHECK_SLOW)))
	if $(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --runs $(FLAT_BAD)/func_2ns > $(FLAT_BAD)/func_2ns.txt; then \
		cat $(FLAT_BAD)/func_2ns.txt; echo "flat timing passed a 2 ns core clock"; exit 1; fi
	grep -E '^FAIL .*setup WNS' $(FLAT_BAD)/func_2ns.txt
	if ( $(call flat_session,$(FLAT_BAD)/no_spef,constraints/edu_top.func.sdc,$(CHECK_SLOW),$(CHECK_CLOCKS),$(CHECK_QUAD_NETLIST),$(FLAT_BAD)/missing.spef) ); then \
		echo "flat timing ran without the partition SPEF"; exit 1; fi
	if $(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --runs $(FLAT_BAD)/no_spef; then \
		echo "flat timing passed without the partition SPEF"; exit 1; fi
	@echo "flat timing rejected the 2 ns clock and the missing SPEF"

# Partition views against flat timing
# Each corner is timed twice in the functional mode, flat and on the partition's view of that
# corner.
VIEW_DIR ?= $(CHECK_PARTITION_DIR)/views
# A view may read better than flat by about the 5% derate on its longest arc (2.35 ns at the
# slow corner), which covers what the layout's extraction and sign-off's still differ by.
VIEW_TOLERANCE := 0.1
VIEW_LIB_$(CHECK_SLOW) := $(VIEW_DIR)/edu_quad_slow.lib
VIEW_LIB_$(CHECK_TYP) := $(VIEW_DIR)/edu_quad_typ.lib
VIEW_LIB_$(CHECK_FAST) := $(VIEW_DIR)/edu_quad_fast.lib
VIEW_KIT_LIBS_$(CHECK_SLOW) := $(CHECK_LIBS_$(CHECK_SLOW))
VIEW_KIT_LIBS_$(CHECK_TYP) := $(CHECK_LIBS_$(CHECK_TYP))
VIEW_KIT_LIBS_$(CHECK_FAST) := $(CHECK_LIBS_$(CHECK_FAST))
VIEW_RUN_DIR := $(CHECK_RUN_DIR)/views
view_dir = $(VIEW_RUN_DIR)/$(1)_$(2)

# Both sessions of a corner read the constraints as the level's sign-off run resolved them.
# at_mean_arrival picks the port budgets' reference register from the registers that a session
# can see, a partition register when timed flat and a top register on the views, and the two
# clock paths differ by up to 0.16 ns, which the views do not model. Sign-off times the top on
# the views, so its reference pin and insertion lag are the ones the top is signed off with.
view_sdc = $(CHECK_SIGNOFF)/timing/func/$(1)/effective.sdc

# Session: output folder, flat or views, corner, view Liberty, top SPEF
view_session = mkdir -p $(1) && \
	CHECK_OUT=$(1) CHECK_LEVELS=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(call view_sdc,$(3)) \
	CHECK_LIBS="$(VIEW_KIT_LIBS_$(3)) $(if $(filter views,$(2)),$(4))" CHECK_VIEW_LIBRARY=$(basename $(notdir $(4))) \
	CHECK_QUAD_NETLIST=$(CHECK_QUAD_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_TOP=edu_top CHECK_PARTITION=edu_quad \
	CHECK_INSTANCES="$(CHECK_INSTANCES)" CHECK_QUAD_SPEF=$(call check_spef,$(CHECK_QUAD_SPEF),$(3)) CHECK_TOP_SPEF=$(5) \
	$(CHECK_TIMEOUT) $(CHECK_TIMER) $(CHECK_SCRIPTS)/view_compare.tcl > $(1).log 2>&1 \
	|| { tail -n 20 $(1).log; echo "view comparison session $(notdir $(1)) did not run to its end"; exit 1; }

define view_rule
$(call view_dir,$(1),$(2))/summary.txt: $(CHECK_SCRIPTS)/view_compare.tcl \
		$(call check_inputs,$(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST) $(VIEW_LIB_$(2)) $(call view_sdc,$(2)) \
		$(call check_spef,$(CHECK_QUAD_SPEF),$(2)) $(call check_spef,$(CHECK_TOP_SPEF),$(2)))
	@test "$(CHECK_DATA)" = final || { echo "views are compared on the final data only"; exit 1; }
	rm -rf $$(@D)
	$(call view_session,$$(@D),$(1),$(2),$(VIEW_LIB_$(2)),$(call check_spef,$(CHECK_TOP_SPEF),$(2)))
endef
$(foreach levels,flat views,$(foreach corner,$(CHECK_CORNERS),$(eval $(call view_rule,$(levels),$(corner)))))

view_judge = $(PYTHON) $(CHECK_SCRIPTS)/view_compare.py --tolerance $(VIEW_TOLERANCE) --table $(2) \
	$(foreach corner,$(CHECK_CORNERS),--pair $(corner) $(1)/flat_$(corner) $(1)/views_$(corner))

view-compare: $(foreach levels,flat views,$(foreach corner,$(CHECK_CORNERS),$(call view_dir,$(levels),$(corner))/summary.txt))
	@echo "partition views against flat timing, $(CHECK_DATA) data"
	@$(call judge,$(call view_judge,$(VIEW_RUN_DIR),$(VIEW_RUN_DIR)/compare.tsv),$(CHECK_RUN_DIR)/view_compare.txt)

# The comparison must fail on a fast view that carries the slow clock-to-output, as a view written
# with both corners loaded does, on a slow view with one drain pin's clock-to-output arc 0.15 ns
# faster, and on a top SPEF that is not there
VIEW_BAD := $(CHECK_RUN_DIR)/bad/views
VIEW_BAD_PIN := drn_data[24]
view-compare-bad: $(foreach corner,$(CHECK_CORNERS),$(call view_dir,flat,$(corner))/summary.txt \
		$(call view_dir,views,$(corner))/summary.txt)
	rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)
	sed -E 's/^library \(edu_quad_slow\)/library (edu_quad_fast)/' $(VIEW_LIB_$(CHECK_SLOW)) > $(VIEW_BAD)/edu_quad_fast.lib
	grep -q '^library (edu_quad_fast)' $(VIEW_BAD)/edu_quad_fast.lib
	$(call view_session,$(VIEW_BAD)/views_$(CHECK_FAST),views,$(CHECK_FAST),$(VIEW_BAD)/edu_quad_fast.lib,$(call check_spef,$(CHECK_TOP_SPEF),$(CHECK_FAST)))
	cp -r $(call view_dir,flat,$(CHECK_FAST)) $(VIEW_BAD)/flat_$(CHECK_FAST)
	if $(PYTHON) $(CHECK_SCRIPTS)/view_compare.py --tolerance $(VIEW_TOLERANCE) --table $(VIEW_BAD)/slow_arcs.tsv \
		--pair $(CHECK_FAST) $(VIEW_BAD)/flat_$(CHECK_FAST) $(VIEW_BAD)/views_$(CHECK_FAST) > $(VIEW_BAD)/slow_arcs.txt; then \
		cat $(VIEW_BAD)/slow_arcs.txt; echo "view comparison passed a fast view with slow arcs"; exit 1; fi
	grep -E '^FAIL .*better on views' $(VIEW_BAD)/slow_arcs.txt | head -n 3
	$(PYTHON) $(CHECK_SCRIPTS)/break_view.py --liberty $(VIEW_LIB_$(CHECK_SLOW)) --pin '$(VIEW_BAD_PIN)' --clock core_clk \
		--faster 0.15 --output $(VIEW_BAD)/edu_quad_slow.lib
	$(call view_session,$(VIEW_BAD)/views_$(CHECK_SLOW),views,$(CHECK_SLOW),$(VIEW_BAD)/edu_quad_slow.lib,$(call check_spef,$(CHECK_TOP_SPEF),$(CHECK_SLOW)))
	if $(PYTHON) $(CHECK_SCRIPTS)/view_compare.py --tolerance $(VIEW_TOLERANCE) --table $(VIEW_BAD)/fast_arc.tsv \
		--pair $(CHECK_SLOW) $(call view_dir,flat,$(CHECK_SLOW)) $(VIEW_BAD)/views_$(CHECK_SLOW) > $(VIEW_BAD)/fast_arc.txt; then \
		cat $(VIEW_BAD)/fast_arc.txt; echo "view comparison passed a view with a clock-to-output arc 0.15 ns faster"; exit 1; fi
	grep '^FAIL ' $(VIEW_BAD)/fast_arc.txt | grep -F '/$(VIEW_BAD_PIN) reads'
	if ( $(call view_session,$(VIEW_BAD)/views_no_spef,views,$(CHECK_SLOW),$(VIEW_LIB_$(CHECK_SLOW)),$(VIEW_BAD)/missing.spef) ); then \
		echo "view comparison ran without the top SPEF"; exit 1; fi
	if $(PYTHON) $(CHECK_SCRIPTS)/view_compare.py --tolerance $(VIEW_TOLERANCE) --table $(VIEW_BAD)/no_spef.tsv \
		--pair $(CHECK_SLOW) $(call view_dir,flat,$(CHECK_SLOW)) $(VIEW_BAD)/views_no_spef; then \
		echo "view comparison passed without the top SPEF"; exit 1; fi
	@echo "view comparison rejected the fast view with slow arcs, the faster arc and the missing SPEF"

# Clock insertion and skew, from the functional sessions with a propagated tree
INSERTION_RUNS := $(foreach corner,$(CHECK_CORNERS),$(corner) $(call flat_dir,func,$(corner),propagated))
insertion_judge = $(PYTHON) $(CHECK_SCRIPTS)/clock_insertion.py $(foreach corner,$(CHECK_CORNERS),--run $(corner) $(1)/func_$(corner).propagated) \
	--limit-corner $(CHECK_SLOW) --max-insertion 5.1 --max-skew 0.7 --macro-pins 32 --macro-cell '$(CHECK_SRAM)' \
	--instances $(CHECK_INSTANCES)

clock-insertion: $(foreach corner,$(CHECK_CORNERS),$(call flat_dir,func,$(corner),propagated)/summary.txt)
	@echo "clock insertion of $(CHECK_DATA) data"
	@$(call judge,$(call insertion_judge,$(CHECK_RUN_DIR)/flat),$(CHECK_RUN_DIR)/clock_insertion.txt)

# The check must fail when one SRAM clock pin is cut from the tree
INSERTION_BAD := $(CHECK_RUN_DIR)/bad/insertion
clock-insertion-bad: $(call check_inputs,$(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST) \
		$(foreach corner,$(CHECK_CORNERS),$(call check_spef,$(CHECK_QUAD_SPEF),$(corner)) $(call check_spef,$(CHECK_TOP_SPEF),$(corner))))
	rm -rf $(INSERTION_BAD) && mkdir -p $(INSERTION_BAD)
	$(PYTHON) $(CHECK_SCRIPTS)/break_netlist.py --netlist $(CHECK_QUAD_NETLIST) --top edu_quad \
		--liberty $(CHECK_LIBS_$(CHECK_SLOW)) --tie-macro-clock B_CLK --output $(INSERTION_BAD)/edu_quad.v
	$(foreach corner,$(CHECK_CORNERS),$(call flat_session,$(INSERTION_BAD)/func_$(corner).propagated,constraints/edu_top.func.sdc,$(corner),propagated,$(INSERTION_BAD)/edu_quad.v,$(call check_spef,$(CHECK_QUAD_SPEF),$(corner)));)
	if $(call insertion_judge,$(INSERTION_BAD)) > $(INSERTION_BAD)/judge.txt; then \
		cat $(INSERTION_BAD)/judge.txt; echo "clock insertion passed a cut SRAM clock"; exit 1; fi
	grep -E '^FAIL .*(SRAM clock pins|reached by no clock)' $(INSERTION_BAD)/judge.txt
	@echo "clock insertion rejected the cut SRAM clock"

# Scan shift through every chain
SCAN_CHAINS_edu_quad := 2
SCAN_CHAINS_edu_top := 9
SCAN_HOLD_edu_quad := rst_n=1 scan_en=1 test_mode=1
SCAN_HOLD_edu_top := core_rst_n=1 axil_rst_n=1 scan_en=1 test_mode=1
SCAN_PARTITION_edu_top := u_quad0:0 u_quad0:1 u_quad1:0 u_quad1:1 u_quad2:0 u_quad2:1 u_quad3:0 u_quad3:1
SCAN_NETLISTS_edu_quad = $(SIM_QUAD_NETLIST)
SCAN_NETLISTS_edu_top = $(SIM_QUAD_NETLIST) $(SIM_TOP_NETLIST)

# After the ECO the top segment of one core_clk chain holds one flop more than in the release's
# chain report, and every other chain is as long as there
ifeq ($(CHECK_LEVEL),edu_top_eco1)
SCAN_RELEASE_REPORT ?= $(BUILD)/top/3_place/scan_chains.rpt
SCAN_ADDED_FLOPS ?= 1
SCAN_GROWTH_edu_top = --base-report $(SCAN_RELEASE_REPORT) --added-flops $(SCAN_ADDED_FLOPS) --added-clock core_clk
endif

# Shift: level, folder, netlists, and a chain report other than the level's
scan_shift = mkdir -p $(2) && \
	$(PYTHON) $(CHECK_SCRIPTS)/scan_chains.py --netlist $(3) --top $(1) --liberty $(CHECK_LIBS_$(CHECK_SLOW)) \
		--chains $(SCAN_CHAINS_$(1)) --hold $(SCAN_HOLD_$(1)) --partition-chains $(SCAN_PARTITION_$(1)) \
		--report $(or $(4),$(SCAN_REPORT_$(1))) $(SCAN_GROWTH_$(1)) \
		--bench $(2)/scan_shift_tb.sv --record $(2)/chains.json && \
	printf '%s\n' $(CHECK_MODELS) $(3) $(2)/scan_shift_tb.sv > $(2)/files.f && \
	$(CHECK_TIMEOUT) $(CHECK_SIM) $(CHECK_SIM_OPTIONS) -f $(2)/files.f --top scan_shift_tb > $(2)/sim.log 2>&1; \
	status=$$?; grep -E '^chain|SCAN SHIFT' $(2)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(2)/sim.log; then \
		tail -n 5 $(2)/sim.log; echo "scan shift of $(1) failed"; exit 1; fi

scan-shift: scan-shift-edu_quad scan-shift-edu_top

define scan_rule
scan-shift-$(1): $(call check_inputs,$(SCAN_NETLISTS_$(1)))
	@echo "scan shift of $(1) on $(CHECK_DATA) data, chains traced in the netlist"
	@$$(call scan_shift,$(1),$(CHECK_RUN_DIR)/scan/$(1),$(SCAN_NETLISTS_$(1)))
endef
$(foreach level,edu_quad edu_top,$(eval $(call scan_rule,$(level))))

# The check must fail when one clock gate's test enable is tied low: the chain is still
# traced whole, but flops behind the gate lose their clock in shift
SCAN_BAD := $(CHECK_RUN_DIR)/bad/scan
scan-shift-bad: $(call check_inputs,$(SIM_QUAD_NETLIST))
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	$(PYTHON) $(CHECK_SCRIPTS)/break_netlist.py --netlist $(SIM_QUAD_NETLIST) --top edu_quad \
		--liberty $(CHECK_LIBS_$(CHECK_SLOW)) --close-clock-gate --output $(SCAN_BAD)/edu_quad.v
	if ( $(call scan_shift,edu_quad,$(SCAN_BAD),$(SCAN_BAD)/edu_quad.v) ); then \
		echo "scan shift passed a closed clock gate"; exit 1; fi
	grep -E 'SCAN SHIFT FAIL' $(SCAN_BAD)/sim.log
	@echo "scan shift rejected the closed clock gate"

# On the ECO level the check must fail with the release's chain report, which is one flop short
scan-shift-eco-bad: $(call check_inputs,$(SCAN_NETLISTS_edu_top))
	@test "$(CHECK_LEVEL)" = edu_top_eco1 || { echo "scan-shift-eco-bad needs CHECK_LEVEL=edu_top_eco1"; exit 1; }
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	if ( $(call scan_shift,edu_top,$(SCAN_BAD),$(SCAN_NETLISTS_edu_top),$(SCAN_RELEASE_REPORT)) ) \
		> $(SCAN_BAD)/shift.txt 2>&1; then \
		cat $(SCAN_BAD)/shift.txt; echo "scan shift passed the ECO netlist with the release's chain report"; exit 1; fi
	grep -E '^FAIL +chain [0-9]+: [0-9]+ top flops traced' $(SCAN_BAD)/shift.txt
	@echo "scan shift rejected the release's chain report on the ECO netlist"

# Control outputs after reset, four states
# Check: folder, top netlist
x_check = mkdir -p $(1) && \
	printf '%s\n' $(CHECK_MODELS) $(SIM_QUAD_NETLIST) $(2) $(CHECK_SCRIPTS)/x_check_tb.sv > $(1)/files.f && \
	$(CHECK_TIMEOUT) $(CHECK_SIM) $(CHECK_SIM_OPTIONS) -f $(1)/files.f --top x_check_tb > $(1)/sim.log 2>&1; \
	status=$$?; grep -E ' is |outputs:|X CHECK' $(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^X CHECK PASS' $(1)/sim.log; then \
		tail -n 5 $(1)/sim.log; echo "x check failed"; exit 1; fi

x-check: $(call check_inputs,$(SIM_QUAD_NETLIST) $(SIM_TOP_NETLIST))
	@echo "x check of $(CHECK_DATA) data"
	@$(call x_check,$(CHECK_RUN_DIR)/x_check,$(SIM_TOP_NETLIST))

# The check must fail when the flop behind s_axil_bvalid loses its reset
X_BAD := $(CHECK_RUN_DIR)/bad/x_check
x-check-bad: $(call check_inputs,$(SIM_QUAD_NETLIST) $(SIM_TOP_NETLIST))
	rm -rf $(X_BAD) && mkdir -p $(X_BAD)
	$(PYTHON) $(CHECK_SCRIPTS)/break_netlist.py --netlist $(SIM_TOP_NETLIST) --other $(SIM_QUAD_NETLIST) \
		--top edu_top --liberty $(CHECK_LIBS_$(CHECK_SLOW)) --unreset-output s_axil_bvalid --output $(X_BAD)/edu_top.v
	if ( $(call x_check,$(X_BAD),$(X_BAD)/edu_top.v) ); then \
		echo "x check passed an output without reset"; exit 1; fi
	grep -E 's_axil_bvalid is x' $(X_BAD)/sim.log | head -n 1
	@echo "x check rejected the output without reset"

# Testbench in four states
# Every run of the level's testbench on its RTL, with the plusargs that the sign-off command gives
# it, in the four-state simulator with the kit's cell and SRAM models
BENCH_DESIGN ?= designs/$(CHECK_LEVEL).json
BENCH_DIR := $(CHECK_LEVEL_DIR)/bench
BENCH_PERIOD_NS := 8.333

# Runs: folder, design file, extra options of design_bench.py
bench_four_state = rm -rf $(1) && mkdir -p $(1) && \
	top=$$($(PYTHON) $(CHECK_SCRIPTS)/design_bench.py --design $(2) --models $(CHECK_MODELS) $(3) \
		--files $(1)/files.f --runs $(1)/runs.txt) || exit 1; \
	failed=0; number=0; \
	while read -r plusargs; do \
		number=$$((number + 1)); log=$(1)/run_$$number.log; \
		$(CHECK_TIMEOUT) $(CHECK_SIM) $(CHECK_SIM_OPTIONS) -f $(1)/files.f --top $$top $$plusargs \
			+period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "ok    $$number $$plusargs"; \
		else \
			echo "FAIL  $$number $$plusargs: $$(grep -m 1 -E 'BENCH FAIL|rror' $$log || tail -n 1 $$log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(1)/runs.txt; \
	[ $$number -gt 0 ] || { echo "no bench run"; exit 1; }; \
	if [ $$failed -ne 0 ]; then echo "BENCH FOUR-STATE FAIL ($$failed of $$number runs)"; exit 1; fi; \
	echo "BENCH FOUR-STATE PASS ($$number runs)"

bench-four-state:
	@echo "testbench of $(CHECK_LEVEL) in four states, $(BENCH_DESIGN)"
	@$(call bench_four_state,$(BENCH_DIR),$(BENCH_DESIGN))

# On an ECO level the patched testbench must fail on the RTL before the ECO: after ECO 1 on the
# release's, whose STATUS has no error flag, and after ECO 2 on that of ECO 1, which has no
# overrun flag
BENCH_BAD := $(CHECK_LEVEL_DIR)/bad/bench
BENCH_RELEASE_RTL_edu_top_eco1 := build/eco1/src/rtl/=rtl/
BENCH_RELEASE_RTL_edu_top_compact_eco2 := build/eco2/src/rtl/=build/eco1/src/rtl/
BENCH_RELEASE_RTL ?= $(BENCH_RELEASE_RTL_$(CHECK_LEVEL))

bench-four-state-bad:
	@test -n "$(BENCH_RELEASE_RTL)" || { echo "bench-four-state-bad needs an ECO level, not $(CHECK_LEVEL)"; exit 1; }
	@mkdir -p $(dir $(BENCH_BAD))
	@if ( $(call bench_four_state,$(BENCH_BAD),$(BENCH_DESIGN),--rtl-from $(BENCH_RELEASE_RTL)) ) > $(BENCH_BAD).txt 2>&1; then \
		cat $(BENCH_BAD).txt; echo "the patched testbench passed on the release RTL"; exit 1; fi
	@grep -E '^FAIL|FOUR-STATE' $(BENCH_BAD).txt
	@echo "the patched testbench failed on the RTL before the ECO"

# The testbench of the ECO 2 copy, which must fail on the ECO 1 copy's RTL in every run that
# reads STATUS bit 7 where it is set, and on a STATUS read there
ECO2_BENCH_DESIGN := designs/edu_top_compact_eco2.json
ECO2_BENCH_DIR := $(CHECKS_DIR)/edu_top_compact_eco2/bench
ECO2_BENCH_BAD := $(CHECKS_DIR)/edu_top_compact_eco2/bad/bench
ECO2_BENCH_ECO1_RTL := build/eco2/src/rtl/=build/eco1/src/rtl/
ECO2_BIT7_RUNS := registers drain reset_core reset_axil

bench-four-state-eco2:
	@echo "testbench of the ECO 2 copy in four states, $(ECO2_BENCH_DESIGN)"
	@$(call bench_four_state,$(ECO2_BENCH_DIR),$(ECO2_BENCH_DESIGN))

bench-four-state-eco2-bad:
	@mkdir -p $(dir $(ECO2_BENCH_BAD))
	@if ( $(call bench_four_state,$(ECO2_BENCH_BAD),$(ECO2_BENCH_DESIGN),--rtl-from $(ECO2_BENCH_ECO1_RTL)) ) \
		> $(ECO2_BENCH_BAD).txt 2>&1; then \
		cat $(ECO2_BENCH_BAD).txt; echo "the ECO 2 testbench passed on the ECO 1 RTL"; exit 1; fi
	@grep -E '^FAIL|FOUR-STATE' $(ECO2_BENCH_BAD).txt
	@for run in $(ECO2_BIT7_RUNS); do \
		grep -Eq "^FAIL .*test=$$run .*of 008" $(ECO2_BENCH_BAD).txt \
			|| { echo "run $$run did not fail on a STATUS read"; exit 1; }; \
	done
	@echo "the ECO 2 testbench failed on the ECO 1 RTL in $(ECO2_BIT7_RUNS)"

# Static IR drop of both levels, added per rail
check_comma := ,
IR_LIMITS := --partition-share 1.8 --top-share 1.2 --total 3.0

ir-sum:
	mkdir -p $(CHECK_LEVEL_DIR)
	@$(call judge,$(PYTHON) $(CHECK_SCRIPTS)/ir_sum.py --partition $(IR_QUAD_REPORT) --top $(IR_TOP_REPORT) $(IR_LIMITS),$(CHECK_LEVEL_DIR)/ir_sum.txt)

# The check must pass a made-up pair of reports within the shares, and fail when a rail is
# missing, when a share is exceeded and when a report is not there
IR_BAD := $(CHECKS_DIR)/bad/ir
IR_ITEM := {"name": "drop/%s", "status": "pass", "text": "%s %% (at most 5), made up"}
IR_REPORT := {"checks": {"ir": {"status": "pass", "items": [$(IR_ITEM), $(IR_ITEM)]}}}\n

ir-sum-bad:
	rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)
	printf '$(IR_REPORT)' VDD 1.5 VSS 1.4 > $(IR_BAD)/quad.json
	printf '$(IR_REPORT)' VDD 1.1 VSS 0.9 > $(IR_BAD)/top.json
	printf '$(subst $(IR_ITEM)$(check_comma) ,,$(IR_REPORT))' VDD 1.1 > $(IR_BAD)/top_no_vss.json
	printf '$(IR_REPORT)' VDD 1.1 VSS 1.7 > $(IR_BAD)/top_over.json
	$(PYTHON) $(CHECK_SCRIPTS)/ir_sum.py --partition $(IR_BAD)/quad.json --top $(IR_BAD)/top.json $(IR_LIMITS)
	for broken in top_no_vss top_over missing; do \
		if $(PYTHON) $(CHECK_SCRIPTS)/ir_sum.py --partition $(IR_BAD)/quad.json --top $(IR_BAD)/$$broken.json \
			$(IR_LIMITS) > $(IR_BAD)/$$broken.txt; then \
			cat $(IR_BAD)/$$broken.txt; echo "ir sum passed $$broken"; exit 1; fi; \
		grep '^FAIL' $(IR_BAD)/$$broken.txt; \
	done
	@echo "ir sum rejected a missing rail, a drop over its share and a missing report"

# Top outline and channels, held by the floorplan check of the layout
TOP_OUTLINE_DEF ?= $(if $(filter final,$(CHECK_DATA)),$(CHECK_TOP_FINAL)/edu_top.def,$(BUILD)/$(CHECK_TOP_LAYOUT)/3_place/3_place.def)
OUTLINE_DIR := $(CHECK_LEVEL_DIR)/outline
outline_check = $(call floorplan_check,$(CHECK_TOP_LAYOUT),top,$(1),,,$(OUTLINE_DIR))
OUTLINE_LINES := outline .* aspect|channel between

top-outline: $(call check_inputs,$(TOP_OUTLINE_DEF))
	mkdir -p $(CHECK_LEVEL_DIR)
	@$(call outline_check,$(TOP_OUTLINE_DEF)) > $(CHECK_LEVEL_DIR)/top_outline.txt; \
	status=$$?; grep -E '$(OUTLINE_LINES)' $(CHECK_LEVEL_DIR)/top_outline.txt; \
	if [ $$(grep -cE '^ok +($(OUTLINE_LINES))' $(CHECK_LEVEL_DIR)/top_outline.txt) -ne 3 ]; then \
		echo "top outline or channels missed"; exit 1; fi; \
	[ $$status -eq 0 ] || echo "other floorplan targets missed, see $(CHECK_LEVEL_DIR)/top_outline.txt"

# The check must fail on a die stretched to 1.5:1 and on the upper partitions raised by 30 um
OUTLINE_BAD := $(CHECKS_DIR)/bad/outline
top-outline-bad: $(call check_inputs,$(TOP_OUTLINE_DEF))
	rm -rf $(OUTLINE_BAD) && mkdir -p $(OUTLINE_BAD)
	$(PYTHON) $(CHECK_SCRIPTS)/stretch_def.py --def $(TOP_OUTLINE_DEF) --aspect 1.5 --output $(OUTLINE_BAD)/wide.def
	$(PYTHON) $(CHECK_SCRIPTS)/stretch_def.py --def $(TOP_OUTLINE_DEF) --raise u_quad0 u_quad1 --by 30 \
		--output $(OUTLINE_BAD)/channel.def
	for broken in wide channel; do \
		if $(call outline_check,$(OUTLINE_BAD)/$$broken.def) > $(OUTLINE_BAD)/$$broken.txt; then \
			echo "floorplan check passed the $$broken outline"; exit 1; fi; \
	done
	grep -E '^FAIL +outline .* aspect' $(OUTLINE_BAD)/wide.txt
	grep -E '^FAIL +channel between' $(OUTLINE_BAD)/channel.txt
	@echo "floorplan check rejected the stretched die and the wide channel"

# Partition outline and scan targets at its first placement, and its read-data flops on the
# final layout where its settings place them
PARTITION_PLACED_DEF := $(CHECK_PARTITION_DIR)/3_place/3_place.def
PARTITION_FINAL_DEF := $(CHECK_PARTITION_DIR)/final/edu_quad.def
PARTITION_CHECK_DIR := $(CHECK_LEVEL_DIR)/partition
partition_check = $(call floorplan_check,$(CHECK_PARTITION_LAYOUT),quad,$(1),,$(2),$(PARTITION_CHECK_DIR))

partition-outline: $(call check_inputs,$(PARTITION_PLACED_DEF) $(CHECK_PARTITION_DIR)/3_place/lefs.txt)
	@echo "outline and scan targets of $(CHECK_PARTITION_LAYOUT) at its first placement"
	@mkdir -p $(PARTITION_CHECK_DIR)
	@$(call judge,( $(call partition_check,$(PARTITION_PLACED_DEF)) ),$(PARTITION_CHECK_DIR)/outline.txt)

partition-read-flops: $(call check_inputs,$(PARTITION_FINAL_DEF) $(CHECK_PARTITION_DIR)/3_place/lefs.txt)
	@echo "read-data flops of $(CHECK_PARTITION_LAYOUT) on its final layout"
	@mkdir -p $(PARTITION_CHECK_DIR)
	@$(call judge,( $(call partition_check,$(PARTITION_FINAL_DEF),--only read-flops) ),$(PARTITION_CHECK_DIR)/read_flops.txt)

# The compact partition must fail at the release's 53% (design review, row D1), and on the
# final layout with a read-data flop 100 um from its pin or a buffer on a read net
PARTITION_BAD := $(CHECK_LEVEL_DIR)/bad/partition
partition-outline-bad: $(call check_inputs,$(PARTITION_PLACED_DEF) $(CHECK_PARTITION_DIR)/3_place/lefs.txt)
	@test "$(CHECK_PARTITION_LAYOUT)" = quad_compact || { echo "partition-outline-bad needs the compact partition"; exit 1; }
	rm -rf $(PARTITION_BAD)/outline
	$(call utilization_53_bad,$(PARTITION_PLACED_DEF),$(PARTITION_BAD)/outline)
	@echo "floorplan check rejected the compact partition held to 53 %"

partition-read-flops-bad: $(call check_inputs,$(PARTITION_FINAL_DEF) $(CHECK_PARTITION_DIR)/3_place/lefs.txt)
	rm -rf $(PARTITION_BAD)/read_flops
	$(call read_flops_bad,$(PARTITION_FINAL_DEF),$(PARTITION_BAD)/read_flops,$(CHECK_PARTITION_LAYOUT),--only read-flops)
	@echo "floorplan check rejected the far read-data flop and the read net with a second load on the final layout"

# Read-path leaf skew of the partition, from its final layout, without a layout run
partition-leaf-skew: $(call check_inputs,$(PARTITION_FINAL_DEF) $(LEAF_SKEW_SPEF))
	$(call leaf_skew,$(CHECK_PARTITION_LAYOUT),leaf_skew,$(PARTITION_FINAL_DEF),$(LEAF_SKEW_SPEF))

# ECO-ready base (release 2.1): outline against the tables of release 2.0, and the spare cells
# Each check runs on a compact level's placement (-place, in CI) or final layout, and fails on a
# missing input. Inputs are not followed, so that a check never starts a layout run.
.PHONY: outline-tables outline-check-compact outline-check-compact-bad spares-check spares-check-compact \
	spares-check-compact-bad ci-eco-ready

ECO_READY_DIR := $(CHECKS_DIR)/eco_ready
OUTLINE_TABLES := doc/outline_2.0
OUTLINE_KIND_quad_compact := partition
OUTLINE_KIND_top_compact := top
OUTLINE_DESIGN_quad_compact := edu_quad_compact
OUTLINE_DESIGN_top_compact := edu_top_compact
FINAL_DEF_quad_compact := $(BUILD)/quad_compact/final/edu_quad.def
FINAL_DEF_top_compact := $(BUILD)/top_compact/final/edu_top.def
# The partition's LEF view is held to release 2.0's abstract once it is written
OUTLINE_FINAL_OPTIONS_quad_compact := --abstract $(BUILD)/quad_compact/views/edu_quad.lef
# Pins moved by one track in the bad-input runs: a horizontal one on the partition's east edge and a
# vertical one on the top's north edge
OUTLINE_MOVED_PIN_quad_compact := cfg_addr[0]
OUTLINE_MOVED_PIN_top_compact := axil_clk

# The tables are written once from the build folder of release 2.0 (commit 60b538136b13)
outline-tables:
	@test -n "$(OUTLINE_RELEASE_BUILD)" || { echo "name release 2.0's build folder: OUTLINE_RELEASE_BUILD=DIR"; exit 1; }
	$(PYTHON) scripts/outline_tables.py --build $(OUTLINE_RELEASE_BUILD) --output $(OUTLINE_TABLES)

# Outline check: level, DEF, further options
outline_compare = $(PYTHON) $(CHECK_SCRIPTS)/outline_check.py --level $(OUTLINE_KIND_$(1)) --def $(2) \
	--lef-list $(BUILD)/$(1)/3_place/lefs.txt --tables $(OUTLINE_TABLES)/$(OUTLINE_DESIGN_$(1)) $(3)

# Settings of a level as make reads them: level, file written
SPARE_SETTINGS := SPARE_MIX SPARE_CHANNEL_EXTRA SPARE_TIE_FANOUT SPARE_GRID SPARE_ANCHORS SPARE_REACH SPARE_PATTERN
spare_settings = mkdir -p $(dir $(2)) && $(MAKE) -s --no-print-directory -f $(FLOW_DIR)/$(KIT).mk \
	-f $(FLOW_DIR)/$(1)/settings.mk KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) \
	--eval 'spare-settings: ; @printf "%s\n" $(foreach name,$(SPARE_SETTINGS),"$(name)=$$($(name))")' \
	spare-settings > $(2)

# Spares check: level, reference DEF, held DEF, folder, report name
spares_compare = $(PYTHON) $(CHECK_SCRIPTS)/spares_check.py --level $(OUTLINE_KIND_$(1)) \
	--settings $(4)/settings.txt --placed $(2) --final $(3) --lef-list $(BUILD)/$(1)/3_place/lefs.txt \
	--report $(4)/$(5).rpt

# Broken spares and the failure that each must give
SPARE_BREAKS := remove-cluster move resize overload-tie drive-output
SPARE_FAILURE_remove-cluster := has no cells
SPARE_FAILURE_move := moved:
SPARE_FAILURE_resize := resized:
SPARE_FAILURE_overload-tie := has [0-9]+ loads, 1 to
SPARE_FAILURE_drive-output := drives net

# One broken layout: level, reference DEF, DEF broken, folder, break
spare_bad_run = $(PYTHON) $(CHECK_SCRIPTS)/break_spares.py --def $(3) --lef-list $(BUILD)/$(1)/3_place/lefs.txt \
		--settings $(4)/settings.txt --output $(4)/$(5).def --break $(5) && \
	if $(call spares_compare,$(1),$(2),$(4)/$(5).def,$(4),$(5)) > $(4)/$(5).txt; then \
		cat $(4)/$(5).txt; echo "spares check passed the layout with $(5)"; exit 1; fi && \
	grep -m 2 -E '^FAIL .*$(SPARE_FAILURE_$(5))' $(4)/$(5).txt

# Rules of one level and stage: level, target suffix, reference DEF, held DEF, further outline options
define eco_ready_rules
outline-check-$(1)$(2):
	@mkdir -p $(ECO_READY_DIR)/$(1)$(2)
	@$$(call judge,$(call outline_compare,$(1),$(4),$(5)),$(ECO_READY_DIR)/$(1)$(2)/outline.txt)

# The check must reject a pin moved by one track of its layer
outline-check-$(1)$(2)-bad:
	rm -rf $(ECO_READY_DIR)/bad/outline_$(1)$(2) && mkdir -p $(ECO_READY_DIR)/bad/outline_$(1)$(2)
	$(PYTHON) $(CHECK_SCRIPTS)/stretch_def.py --def $(4) --move-pin '$(OUTLINE_MOVED_PIN_$(1))' \
		--output $(ECO_READY_DIR)/bad/outline_$(1)$(2)/moved_pin.def
	if $(call outline_compare,$(1),$(ECO_READY_DIR)/bad/outline_$(1)$(2)/moved_pin.def) \
		> $(ECO_READY_DIR)/bad/outline_$(1)$(2)/moved_pin.txt; then \
		cat $(ECO_READY_DIR)/bad/outline_$(1)$(2)/moved_pin.txt; echo "outline check passed a moved pin"; exit 1; fi
	grep -A 1 -E '^FAIL +pins' $(ECO_READY_DIR)/bad/outline_$(1)$(2)/moved_pin.txt
	@echo "outline check rejected $(OUTLINE_MOVED_PIN_$(1)) moved by one track"

spares-check-$(1)$(2):
	@$$(call spare_settings,$(1),$(ECO_READY_DIR)/$(1)$(2)/settings.txt)
	@$(call spares_compare,$(1),$(3),$(4),$(ECO_READY_DIR)/$(1)$(2),spares)

# The check must reject a removed cluster, a moved spare, a resized spare, a tie net with one load
# over the fanout and a spare output on a net, each on its own
spares-check-$(1)$(2)-bad:
	rm -rf $(ECO_READY_DIR)/bad/spares_$(1)$(2)
	$$(call spare_settings,$(1),$(ECO_READY_DIR)/bad/spares_$(1)$(2)/settings.txt)
	$(foreach broken,$(SPARE_BREAKS),@$(call spare_bad_run,$(1),$(3),$(4),$(ECO_READY_DIR)/bad/spares_$(1)$(2),$(broken))
	)@echo "spares check rejected each broken layout"
endef

PLACED_DEF_quad_compact := $(BUILD)/quad_compact/3_place/3_place.def
PLACED_DEF_top_compact := $(BUILD)/top_compact/3_place/3_place.def
$(foreach level,quad_compact top_compact,\
	$(eval $(call eco_ready_rules,$(level),-place,$(PLACED_DEF_$(level)),$(PLACED_DEF_$(level))))\
	$(eval $(call eco_ready_rules,$(level),,$(PLACED_DEF_$(level)),$(FINAL_DEF_$(level)),$(OUTLINE_FINAL_OPTIONS_$(level)))))

spares-check: spares-check-quad_compact-place

outline-check-compact:
	@$(call run_all,outline-check-quad_compact outline-check-top_compact,both compact levels on release 2.0's outline)

outline-check-compact-bad:
	@$(call run_all,outline-check-quad_compact-bad outline-check-top_compact-bad,the outline check rejected both moved pins)

spares-check-compact:
	@$(call run_all,spares-check-quad_compact spares-check-top_compact,spare cells of both compact levels held)

spares-check-compact-bad:
	@$(call run_all,spares-check-quad_compact-bad spares-check-top_compact-bad,the spares check rejected every broken layout)

# ECO 2 top: its outline against release 2.0's tables, and its spares with the change table. The
# used spares are taken from the table, every other spare pin must be on its net of release 2.1,
# and a tie may drive no load where the table took every one.
.PHONY: outline-check-eco2 spares-check-eco2 spares-check-eco2-bad
ECO2_TOP_DEF ?= $(BUILD)/eco2/final/edu_top.def
ECO2_CHANGES ?= $(BUILD)/eco2/final/change_table.tsv
ECO2_CHECK_DIR := $(ECO_READY_DIR)/eco2
spares_eco2 = $(call spares_compare,top_compact,$(PLACED_DEF_top_compact),$(1),$(2),$(3)) \
	--changes $(4) --release $(FINAL_DEF_top_compact)

outline-check-eco2:
	@mkdir -p $(ECO2_CHECK_DIR)
	@$(call judge,$(call outline_compare,top_compact,$(ECO2_TOP_DEF)),$(ECO2_CHECK_DIR)/outline.txt)

spares-check-eco2:
	@$(call spare_settings,top_compact,$(ECO2_CHECK_DIR)/settings.txt)
	@$(call spares_eco2,$(ECO2_TOP_DEF),$(ECO2_CHECK_DIR),spares,$(ECO2_CHANGES))

# The check must reject the change table without the rows of its first spare, and a tie of one
# cluster given an input of another
ECO2_SPARES_BAD := $(ECO_READY_DIR)/bad/spares_eco2
spares-check-eco2-bad:
	rm -rf $(ECO2_SPARES_BAD)
	$(call spare_settings,top_compact,$(ECO2_SPARES_BAD)/settings.txt)
	awk -F '\t' 'NR == 1 { print; next } first == "" { first = $$1 } $$1 != first' $(ECO2_CHANGES) \
		> $(ECO2_SPARES_BAD)/omitted.tsv
	test $$(wc -l < $(ECO2_SPARES_BAD)/omitted.tsv) -lt $$(wc -l < $(ECO2_CHANGES))
	if $(call spares_eco2,$(ECO2_TOP_DEF),$(ECO2_SPARES_BAD),omitted,$(ECO2_SPARES_BAD)/omitted.tsv) \
		> $(ECO2_SPARES_BAD)/omitted.txt; then \
		cat $(ECO2_SPARES_BAD)/omitted.txt; echo "spares check passed a change table without a used spare"; exit 1; fi
	grep -m 2 -E '^FAIL .*the change table does not list it' $(ECO2_SPARES_BAD)/omitted.txt
	$(PYTHON) $(CHECK_SCRIPTS)/break_spares.py --def $(ECO2_TOP_DEF) --lef-list $(BUILD)/top_compact/3_place/lefs.txt \
		--break foreign-tie --output $(ECO2_SPARES_BAD)/foreign-tie.def
	if $(call spares_eco2,$(ECO2_SPARES_BAD)/foreign-tie.def,$(ECO2_SPARES_BAD),foreign-tie,$(ECO2_CHANGES)) \
		> $(ECO2_SPARES_BAD)/foreign-tie.txt; then \
		cat $(ECO2_SPARES_BAD)/foreign-tie.txt; echo "spares check passed a tie with a load of another cluster"; exit 1; fi
	grep -m 2 -E '^FAIL .*also drives' $(ECO2_SPARES_BAD)/foreign-tie.txt
	@echo "spares check rejected the change table without a used spare and the tie with a foreign load"

# CI: the compact partition's placement against release 2.0's outline and its spares, each also
# shown failing on a broken copy
ci-eco-ready:
	@$(call run_all,outline-check-quad_compact-place outline-check-quad_compact-place-bad spares-check \
		spares-check-quad_compact-place-bad,the compact partition's placement passed both checks and they rejected the broken copies)

# Metal-only re-spin (release 2.2): masks of the ECO top against release 2.1, and the strict
# antenna deck
.PHONY: mask-compare mask-compare-bad antenna-strict antenna-strict-bad

CHECK_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

# Mask comparison
# Both GDS files are flattened down to the kit's cells, with the partition's own GDS filling its
# cell where a top leaves it empty. Every datatype of a layer (drawing, pin, label, fill) counts as
# that layer's mask, so a moved Metal5 label fails as a moved Metal5 wire would.
MASK_REFERENCE ?= $(BUILD)/top_compact/final/edu_top.gds
MASK_CHANGED ?= $(BUILD)/eco2/final/edu_top.gds
MASK_OUT ?= $(patsubst %/,%,$(dir $(MASK_CHANGED)))
MASK_FILL := $(BUILD)/quad_compact/final/edu_quad.gds
MASK_MAY_CHANGE := Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
MASK_THREADS ?= 4

MASK_DIR := $(CHECKS_DIR)/mask

# Comparison: reference GDS, changed GDS, stem of the list, stem of the differences' GDS
mask_compare = $(CHECK_TIMEOUT) $(CHECK_KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/mask_compare.py --reference $(1) --changed $(2) \
	--top edu_top --fill $(MASK_FILL) --layer-names $(KIT_KLAYOUT)/sg13g2.lyp --may-change $(MASK_MAY_CHANGE) \
	--threads $(MASK_THREADS) --list $(3).txt --table $(3).tsv --xor $(or $(4),$(3)).xor.gds

mask-compare: $(call check_inputs,$(MASK_REFERENCE) $(MASK_CHANGED) $(MASK_FILL))
	@mkdir -p $(MASK_OUT) $(MASK_DIR)
	@$(call judge,$(call mask_compare,$(MASK_REFERENCE),$(MASK_CHANGED),$(MASK_OUT)/mask_list,$(MASK_DIR)/mask),$(MASK_DIR)/mask_compare.txt)

# The comparison must fail on the release GDS with one Metal5 wire moved by a track and with one
# cell's GatPoly shape moved by 0.1 um, and pass it with a Metal3 wire moved, which lands on the list
MASK_BAD := $(CHECKS_DIR)/bad/mask
break_gds = $(CHECK_KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/break_gds.py --gds $(MASK_REFERENCE) --top edu_top --layer $(1) \
	--shift $(2) --output $(MASK_BAD)/$(3).gds

mask-compare-bad: $(call check_inputs,$(MASK_REFERENCE) $(MASK_FILL))
	rm -rf $(MASK_BAD) && mkdir -p $(MASK_BAD)
	$(call break_gds,67/0,0.48,metal5)
	$(call break_gds,5/0,0.1,gatpoly)
	$(call break_gds,30/0,0.48,metal3)
	for broken in metal5 gatpoly; do \
		if $(call mask_compare,$(MASK_REFERENCE),$(MASK_BAD)/$$broken.gds,$(MASK_BAD)/$$broken) > $(MASK_BAD)/$$broken.log 2>&1; then \
			cat $(MASK_BAD)/$$broken.log; echo "mask comparison passed the moved $$broken shape"; exit 1; fi; \
	done
	grep -E '^FAIL +Metal5.drawing ' $(MASK_BAD)/metal5.log
	grep -E '^FAIL +GatPoly.drawing ' $(MASK_BAD)/gatpoly.log
	$(call mask_compare,$(MASK_REFERENCE),$(MASK_BAD)/metal3.gds,$(MASK_BAD)/metal3) > $(MASK_BAD)/metal3.log 2>&1 \
		|| { cat $(MASK_BAD)/metal3.log; echo "mask comparison failed a moved Metal3 wire"; exit 1; }
	grep -E '^Masks to re-make: Metal3$$' $(MASK_BAD)/metal3.log
	@echo "mask comparison rejected the moved Metal5 and GatPoly shapes and listed the moved Metal3 wire"

# Strict antenna deck
# The kit's deck treats a net as protected once any diffusion of 0.16 um2 joins it on any layer, so
# a gate whose driver only a higher metal reaches passes. The copy written here counts a layer's
# area unless such a diffusion joins the net by that layer, and also writes every net from a floor
# ratio up as Ratio, so that nets under the limit can be read. It ran for 17 minutes on the top at
# 2 threads, so it is meant for the background, with its log in the run's folder.
ANTENNA_LAYOUT ?= eco2
ANTENNA_GDS ?= $(BUILD)/$(ANTENNA_LAYOUT)/final/edu_top.gds
ANTENNA_DEF ?= $(BUILD)/$(ANTENNA_LAYOUT)/final/edu_top.def
ANTENNA_NETS ?= $(if $(filter eco2,$(ANTENNA_LAYOUT)),$(BUILD)/eco2/final/change_table.tsv)
ANTENNA_TOP := edu_top
ANTENNA_PARTITION_DEF := $(BUILD)/quad_compact/final/edu_quad.def
ANTENNA_LEF_LISTS := $(BUILD)/top_compact/final/lefs.txt $(BUILD)/quad_compact/final/lefs.txt
ANTENNA_CELL_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
ANTENNA_DECK := $(KIT_KLAYOUT)/drc/rule_decks/antenna.drc
CHECK_KLAYOUT ?= klayout
ANTENNA_DIR := $(CHECKS_DIR)/antenna/$(ANTENNA_LAYOUT)
ANTENNA_THREADS ?= 2
ANTENNA_FLOOR := 20
ANTENNA_VIA_FLOOR := 5

$(ANTENNA_DIR)/strict.drc: $(call check_inputs,$(ANTENNA_DECK))
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(patsubst %/,%,$(dir $(ANTENNA_DECK)))'|" \
		-e "/^ar_all_layers\.forget/i ar_all_layers.selected_if(\"value('sum_m1_tm2') >= #{\$$ratio_floor} || value('sum_v1_tv2') >= #{\$$via_floor}\").output('Ratio', 'Nets from the floor ratio up')" \
		$(ANTENNA_DECK) > $@.new
	grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new \
		&& grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new && grep -q "^script_dir = '/" $@.new \
		&& grep -q "output('Ratio'" $@.new || { echo "the kit's antenna deck no longer takes the strict edits"; exit 1; }
	mv $@.new $@

$(ANTENNA_DIR)/antenna.lyrdb: $(ANTENNA_DIR)/strict.drc $(call check_inputs,$(ANTENNA_GDS))
	@echo "strict antenna deck on $(ANTENNA_GDS), $(ANTENNA_THREADS) threads, log $(ANTENNA_DIR)/deck.log"
	@rm -f $@ $@.new.lyrdb
	@start=$$(date +%s); \
	$(CHECK_KLAYOUT) -b -r $< -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
		-rd report=$(abspath $@).new.lyrdb -rd threads=$(ANTENNA_THREADS) -rd ratio_floor=$(ANTENNA_FLOOR) \
		-rd via_floor=$(ANTENNA_VIA_FLOOR) > $(ANTENNA_DIR)/deck.log 2>&1 && test -s $@.new.lyrdb \
		|| { tail -n 20 $(ANTENNA_DIR)/deck.log; echo "the strict antenna deck did not run to its end"; exit 1; }; \
	echo "deck time $$(( $$(date +%s) - start )) s" | tee -a $(ANTENNA_DIR)/deck.log
	@mv $@.new.lyrdb $@

# Ratios: report, further options
antenna_ratios = $(CHECK_KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/antenna_ratios.py --report $(1) --def $(ANTENNA_DEF) \
	--partition edu_quad=$(ANTENNA_PARTITION_DEF) --lef $$(cat $(ANTENNA_LEF_LISTS)) --cell-gds $(ANTENNA_CELL_GDS) \
	--floor $(ANTENNA_FLOOR) $(2)

antenna-strict: $(ANTENNA_DIR)/antenna.lyrdb $(call check_inputs,$(ANTENNA_DEF) $(ANTENNA_PARTITION_DEF) $(ANTENNA_NETS))
	@$(call judge,$(call antenna_ratios,$<,$(if $(ANTENNA_NETS),--nets $(ANTENNA_NETS))),$(ANTENNA_DIR)/ratios.txt)

# The ratios must fail on the die's worst net listed against a limit of 150, on a listed net that the
# DEF lacks, and on a report of the kit's own deck, which has no Ratio category
ANTENNA_BAD := $(CHECKS_DIR)/bad/antenna_$(ANTENNA_LAYOUT)
antenna-strict-bad: $(ANTENNA_DIR)/antenna.lyrdb $(call check_inputs,$(ANTENNA_DEF) $(ANTENNA_PARTITION_DEF))
	rm -rf $(ANTENNA_BAD) && mkdir -p $(ANTENNA_BAD)
	$(call antenna_ratios,$<) > $(ANTENNA_BAD)/die.txt
	awk '/ worst metal ratios/ { getline; found = 1; next } found && NF { print $$NF; exit }' $(ANTENNA_BAD)/die.txt \
		> $(ANTENNA_BAD)/worst.txt
	test -s $(ANTENNA_BAD)/worst.txt
	printf 'no_such_net\n' > $(ANTENNA_BAD)/missing.txt
	sed 's|<name>Ratio</name>|<name>Other</name>|; s|<category>Ratio</category>|<category>Other</category>|' $< \
		> $(ANTENNA_BAD)/kit_deck.lyrdb
	if $(call antenna_ratios,$<,--nets $(ANTENNA_BAD)/worst.txt --limit 150) > $(ANTENNA_BAD)/worst.log; then \
		cat $(ANTENNA_BAD)/worst.log; echo "antenna ratios passed the die's worst net against 150"; exit 1; fi
	if $(call antenna_ratios,$<,--nets $(ANTENNA_BAD)/missing.txt) > $(ANTENNA_BAD)/missing.log; then \
		cat $(ANTENNA_BAD)/missing.log; echo "antenna ratios passed a net that the DEF lacks"; exit 1; fi
	if $(call antenna_ratios,$(ANTENNA_BAD)/kit_deck.lyrdb) > $(ANTENNA_BAD)/kit_deck.log; then \
		cat $(ANTENNA_BAD)/kit_deck.log; echo "antenna ratios passed a report without Ratio"; exit 1; fi
	grep -E '^FAIL  net .*: metal ratio' $(ANTENNA_BAD)/worst.log
	grep -E '^FAIL  net no_such_net is not in' $(ANTENNA_BAD)/missing.log
	grep -E '^FAIL  .*no category Ratio' $(ANTENNA_BAD)/kit_deck.log
	@echo "antenna ratios rejected the worst net over 150, the unknown net and the report without ratios"

$(foreach file,$(CHECK_EXTERNAL),$(eval $(call stamp_rule,$(file))))
$(foreach file,$(filter-out $(CHECK_EXTERNAL),$(sort $(MASK_REFERENCE) $(MASK_CHANGED) $(MASK_FILL) \
	$(ANTENNA_DECK) $(ANTENNA_GDS) $(ANTENNA_DEF) $(ANTENNA_PARTITION_DEF) $(ANTENNA_NETS))),$(eval $(call stamp_rule,$(file))))
