# The project's own sign-off scripts, for what the sign-off command does not measure

-include tools/checks.mk

.PHONY: checks checks-bad hs-checks hs-checks-bad dense-checks dense-checks-bad checks-placed-data flat-timing \
	flat-timing-bad flat-contract-bad view-compare view-compare-bad clock-insertion clock-insertion-bad \
	mean-arrival-bad scan-shift scan-shift-edu_quad scan-shift-edu_top scan-shift-bad x-check x-check-bad \
	bench-four-state bench-four-state-bad event-figures event-figures-bad ir-sum ir-sum-bad partition-leaf-skew \
	partition-leaf-skew-bad partition-read-flops partition-read-flops-bad lef-compare lef-compare-bad route-logs \
	route-logs-bad equiv-levels equiv-levels-bad antenna-strict-bad

CHECK_SCRIPTS := scripts/checks
CHECK_TIMEOUT ?= timeout 1800

# Data set: final (the sign-off outputs and final netlists) or placed (the placed databases,
# with placement estimates for parasitics and no clock tree)
CHECK_DATA ?= final

# Top level: the top of the speed grade (release 4.1) or of the area recovery (release 5.0) with
# its four partitions, each with its layout and sign-off run. The layouts may be named, so that a
# check can be tried on another pair. Each release has its own results folder, so that both can be
# checked in one build, and its own outline tables.
CHECK_LEVEL ?= edu_top_hs
ifeq ($(CHECK_LEVEL),edu_top_hs)
CHECKS_DIR := $(BUILD)/checks
CHECK_TOP_LAYOUT ?= top_hs
CHECK_PARTITION_LAYOUT ?= quad_hs
CHECK_OUTLINE := doc/outline_2.0
CHECK_OUTLINE_PARTITION := edu_quad_compact
CHECK_OUTLINE_TOP := edu_top_compact
else ifeq ($(CHECK_LEVEL),edu_top_dense)
CHECKS_DIR := $(BUILD)/checks_dense
CHECK_TOP_LAYOUT ?= top_dense
CHECK_PARTITION_LAYOUT ?= quad_dense
CHECK_OUTLINE := doc/outline_5.0
CHECK_OUTLINE_PARTITION := edu_quad_dense
CHECK_OUTLINE_TOP := edu_top_dense
else
$(error CHECK_LEVEL is edu_top_hs or edu_top_dense, not '$(CHECK_LEVEL)'; earlier releases are checked at their own commits)
endif
CHECK_SIGNOFF ?= $(BUILD)/signoff/$(CHECK_LEVEL)
CHECK_PARTITION_SIGNOFF ?= $(BUILD)/signoff/edu_$(CHECK_PARTITION_LAYOUT)
CHECK_TOP_FINAL ?= $(BUILD)/$(CHECK_TOP_LAYOUT)/final
CHECK_TOP_CHAINS ?= $(BUILD)/$(CHECK_TOP_LAYOUT)/3_place/scan_chains.rpt
CHECK_LEVEL_DIR := $(CHECKS_DIR)/$(CHECK_LEVEL)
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
	$(CHECK_PARTITION_DIR)/views/edu_quad_slow.lib $(CHECK_PARTITION_DIR)/views/edu_quad.lef $(PARTITION_FINAL_DEF) \
	$(if $(filter final,$(CHECK_DATA)),$(foreach corner,$(CHECK_CORNERS),$(call reference_view,$(corner)))) \
	$(if $(filter final,$(CHECK_DATA)),$(foreach corner,$(CHECK_CORNERS),$(VIEW_LIB_$(corner)) $(call view_sdc,$(corner))))))

# Every script runs even when an earlier one fails, and the failures are named at the end. Both
# levels are held to their release's outline tables and their spare cells are checked, and each
# netlist is proved equal to its RTL.
CHECK_TARGETS := flat-timing view-compare clock-insertion partition-leaf-skew partition-read-flops scan-shift \
	x-check bench-four-state event-figures ir-sum outline-check-$(CHECK_PARTITION_LAYOUT) \
	outline-check-$(CHECK_TOP_LAYOUT) lef-compare spares-check-$(CHECK_PARTITION_LAYOUT) \
	spares-check-$(CHECK_TOP_LAYOUT) route-logs equiv-levels
CHECK_BAD_TARGETS := flat-timing-bad flat-contract-bad view-compare-bad clock-insertion-bad mean-arrival-bad partition-leaf-skew-bad \
	partition-read-flops-bad scan-shift-bad x-check-bad bench-four-state-bad event-figures-bad ir-sum-bad \
	outline-check-$(CHECK_PARTITION_LAYOUT)-bad outline-check-$(CHECK_TOP_LAYOUT)-bad lef-compare-bad \
	spares-check-$(CHECK_PARTITION_LAYOUT)-bad spares-check-$(CHECK_TOP_LAYOUT)-bad \
	$(if $(filter edu_top_dense,$(CHECK_LEVEL)),spares-check-$(CHECK_PARTITION_LAYOUT)-channel-bad) route-logs-bad \
	equiv-levels-bad antenna-strict-bad

# The read offset of the final partition is read on the sign-off extraction of each corner
ifeq ($(CHECK_DATA),final)
PARTITION_LEAF_SPEF := $(CHECK_QUAD_SPEF)
PARTITION_LEAF_SPEFS := $(foreach corner,$(CHECK_CORNERS),$(call check_spef,$(CHECK_QUAD_SPEF),$(corner)))
endif
run_all = failed=""; for target in $(1); do \
		echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "$(2)"

checks:
	@$(call run_all,$(CHECK_TARGETS),every own sign-off script passed on $(CHECK_LEVEL))

checks-bad:
	@$(call run_all,$(CHECK_BAD_TARGETS),every own sign-off script rejected its broken inputs)

hs-checks: checks

hs-checks-bad: checks-bad

dense-checks:
	@$(MAKE) --no-print-directory checks CHECK_LEVEL=edu_top_dense

dense-checks-bad:
	@$(MAKE) --no-print-directory checks-bad CHECK_LEVEL=edu_top_dense

# Placed levels as netlists and placement estimates
checks-placed-data: $(CHECKS_DIR)/placed/edu_$(CHECK_PARTITION_LAYOUT).v $(CHECKS_DIR)/placed/edu_$(CHECK_TOP_LAYOUT).v

CHECK_EXPORT_LIBS_$(CHECK_PARTITION_LAYOUT) := $(CHECK_LIBS_$(CHECK_SLOW))
CHECK_EXPORT_LIBS_$(CHECK_TOP_LAYOUT) := $(CHECK_LIBS_$(CHECK_SLOW)) $(CHECK_PARTITION_DIR)/views/edu_quad_slow.lib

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

# Port budgets' reference
# The integrator is given port budgets that count from the mean core_clk arrival at the top's own
# registers, so flat timing must count from the same register. The committed SDC resolves it
# over the registers that its session can see, which flat are the partitions' too (0.24 ns
# earlier at the slow corner). The reference is therefore resolved once a mode and corner, on the
# top with the partitions' views as sign-off times it, and written into an SDC of numbers by the
# hand-off's own writer.
REFERENCE_DIR := $(CHECK_RUN_DIR)/reference
REFERENCE_SCRIPTS := scripts/handoff
REFERENCE_TIMER ?= openroad -exit -no_init -no_splash -threads 1
REFERENCE_KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(CHECK_KIT)/sg13g2_sram/lef/$(CHECK_SRAM).lef
reference_facts = $(REFERENCE_DIR)/edu_top.$(1).$(2).facts
reference_sdc = $(REFERENCE_DIR)/edu_top.$(1).$(2).sdc
short_corner = $(firstword $(subst _, ,$(1)))
reference_view = $(CHECK_PARTITION_DIR)/views/edu_quad_$(call short_corner,$(1)).lib

define reference_rule
$(call reference_facts,$(1),$(2)): $(REFERENCE_SCRIPTS)/arrival.tcl $(REFERENCE_SCRIPTS)/load.tcl constraints/edu_top.$(1).sdc \
		$(call check_inputs,$(CHECK_TOP_NETLIST) $(call check_spef,$(CHECK_TOP_SPEF),$(2)) $(call reference_view,$(2)) \
		$(CHECK_PARTITION_DIR)/views/edu_quad.lef)
	mkdir -p $$(@D)
	HANDOFF_CORNER_NAME=$(2) HANDOFF_TOP=edu_top HANDOFF_NETLIST=$(CHECK_TOP_NETLIST) \
	HANDOFF_LEFS="$(REFERENCE_KIT_LEFS) $(CHECK_PARTITION_DIR)/views/edu_quad.lef" \
	HANDOFF_LIBS="$(CHECK_LIBS_$(2)) $(call reference_view,$(2))" HANDOFF_SPEF=$(call check_spef,$(CHECK_TOP_SPEF),$(2)) \
	HANDOFF_SDC=constraints/edu_top.$(1).sdc HANDOFF_FACTS=$$@.new \
	$(CHECK_TIMEOUT) $(REFERENCE_TIMER) $(REFERENCE_SCRIPTS)/arrival.tcl > $$(basename $$@).log 2>&1 \
		|| { tail -n 5 $$(basename $$@).log; echo "the reference of $(1) at $(2) was not resolved"; exit 1; }
	mv $$@.new $$@

$(call reference_sdc,$(1),$(2)): $(REFERENCE_SCRIPTS)/write_sdc.py constraints/edu_top.$(1).sdc $(call reference_facts,$(1),$(2))
	$(PYTHON) $(REFERENCE_SCRIPTS)/write_sdc.py --sdc constraints/edu_top.$(1).sdc --facts $(call reference_facts,$(1),$(2)) \
		--corner $(call short_corner,$(2)) -o $$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call reference_rule,$(mode),$(corner)))))

# Session SDC: the resolved reference on a built tree, the committed SDC on ideal clocks
flat_sdc = $(if $(filter propagated,$(3)),$(call reference_sdc,$(1),$(2)),constraints/edu_top.$(1).sdc)

define flat_rule
$(call flat_dir,$(1),$(2),$(3))/summary.txt: $(CHECK_SCRIPTS)/flat_timing.tcl $(call flat_sdc,$(1),$(2),$(3)) \
		$(call check_inputs,$(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST) \
		$(call check_spef,$(CHECK_QUAD_SPEF),$(2)) $(call check_spef,$(CHECK_TOP_SPEF),$(2)))
	rm -rf $$(@D)
	$(call flat_session,$$(@D),$(call flat_sdc,$(1),$(2),$(3)),$(2),$(3),$(CHECK_QUAD_NETLIST),$(call check_spef,$(CHECK_QUAD_SPEF),$(2)))
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(foreach clocks,ideal propagated,\
	$(eval $(call flat_rule,$(mode),$(corner),$(clocks))))))

FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_dir,$(mode),$(corner),$(CHECK_CLOCKS))))
FLAT_FACTS := $(if $(filter propagated,$(CHECK_CLOCKS)),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	$(call reference_facts,$(mode),$(corner)))))

# The reference as the integration notes give it (section Clocks): the neighbours' 5.1 ns of
# insertion, the core tree's planned mean of 4.158 ns, held within 0.05 ns at the slow corner,
# and the register port's planned 4.0 ns
FLAT_CONTRACT := --neighbour-insertion 5.1 --planned core_clk=4.158 --planned axil_clk=4.0 --held core_clk=0.05 \
	$(addprefix --partition ,$(CHECK_INSTANCES))
flat_judge = $(PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --runs $(1) $(if $(2),--facts $(2) $(FLAT_CONTRACT))

# Print the judge's table, then fail with its status
judge = $(1) > $(2).new 2>&1; status=$$?; mv $(2).new $(2); cat $(2); exit $$status

# Setup and hold are held to zero, as the speed grade's targets ask
FLAT_SETUP_GOAL := 0.0

flat-timing: $(addsuffix /summary.txt,$(FLAT_RUNS))
	@echo "flat timing of $(CHECK_DATA) data, clocks $(CHECK_CLOCKS)"
	@$(call judge,$(call flat_judge,$(FLAT_RUNS),$(FLAT_FACTS)) --setup-goal $(FLAT_SETUP_GOAL),$(CHECK_RUN_DIR)/flat_timing.txt)

# The check must fail on a core clock of 2 ns, and on a partition SPEF that is not there
FLAT_BAD := $(CHECK_RUN_DIR)/bad/flat
flat-timing-bad: $(call check_inputs,$(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST) \
		$(call check_spef,$(CHECK_QUAD_SPEF),$(CHECK_SLOW)) $(call check_spef,$(CHECK_TOP_SPEF),$(CHECK_SLOW)))
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	sed -E 's/^set core_period [0-9.]+$$/set core_period 2.0/' constraints/edu_top.func.sdc > $(FLAT_BAD)/fast_clock.sdc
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

# Flat timing against the contract
# The check must also fail where the port budgets leave the integrator's contract: the drain
# outputs 0.10 ns later than they may be at the slow corner, the sync inputs 0.05 ns short of
# hold at the fast corner, and the reference resolved over every register of a flat session.
FLAT_CONTRACT_BAD := $(CHECK_RUN_DIR)/bad/flat_contract
FLAT_GOOD_SLOW := $(call flat_dir,func,$(CHECK_SLOW),propagated)
FLAT_GOOD_FAST := $(call flat_dir,func,$(CHECK_FAST),propagated)
flat_bad_session = $(call flat_session,$(FLAT_CONTRACT_BAD)/$(1),$(FLAT_CONTRACT_BAD)/$(2).sdc,$(3),propagated,$(CHECK_QUAD_NETLIST),$(call check_spef,$(CHECK_QUAD_SPEF),$(3)))

flat-contract-bad: $(FLAT_GOOD_SLOW)/summary.txt $(FLAT_GOOD_FAST)/summary.txt $(CHECK_SCRIPTS)/flat_bad.py \
		$(CHECK_SCRIPTS)/path_terms.tcl $(call reference_sdc,func,$(CHECK_SLOW)) $(call reference_sdc,func,$(CHECK_FAST))
	@test "$(CHECK_DATA)" = final || { echo "the contract is judged on the final data only"; exit 1; }
	rm -rf $(FLAT_CONTRACT_BAD) && mkdir -p $(FLAT_CONTRACT_BAD)
	$(PYTHON) $(CHECK_SCRIPTS)/flat_bad.py move --sdc $(call reference_sdc,func,$(CHECK_SLOW)) \
		--ports $(FLAT_GOOD_SLOW)/ports.tsv --port-pattern 'm_pix_.*' --column setup_ns \
		--line 'set_output_delay -clock core_clk -max .*\$$drain_out' --value 3.75 --template '({value} + {shift})' \
		--miss 0.10 -o $(FLAT_CONTRACT_BAD)/drain_late.sdc
	$(call flat_bad_session,func_$(CHECK_SLOW).drain_late,drain_late,$(CHECK_SLOW))
	! $(call flat_judge,$(FLAT_CONTRACT_BAD)/func_$(CHECK_SLOW).drain_late,$(call reference_facts,func,$(CHECK_SLOW))) \
		> $(FLAT_CONTRACT_BAD)/drain_late.txt
	$(PYTHON) $(CHECK_SCRIPTS)/flat_bad.py expect --verdict $(FLAT_CONTRACT_BAD)/drain_late.txt --check setup --miss 0.10
	$(PYTHON) $(CHECK_SCRIPTS)/flat_bad.py move --sdc $(call reference_sdc,func,$(CHECK_FAST)) \
		--ports $(FLAT_GOOD_FAST)/ports.tsv --port-pattern 'sync_.*' --column hold_ns \
		--line 'set_input_delay -clock core_clk -min \$$core_early .*sync_frame.*' --value '$$core_early' \
		--template '[expr {{{value} - {shift}}}]' --miss 0.05 -o $(FLAT_CONTRACT_BAD)/sync_short.sdc
	$(call flat_bad_session,func_$(CHECK_FAST).sync_short,sync_short,$(CHECK_FAST))
	! $(call flat_judge,$(FLAT_CONTRACT_BAD)/func_$(CHECK_FAST).sync_short,$(call reference_facts,func,$(CHECK_FAST))) \
		> $(FLAT_CONTRACT_BAD)/sync_short.txt
	$(PYTHON) $(CHECK_SCRIPTS)/flat_bad.py expect --verdict $(FLAT_CONTRACT_BAD)/sync_short.txt --check hold --miss 0.05
	$(call terms_session,$(FLAT_CONTRACT_BAD)/all_registers,flat,$(CHECK_SLOW),constraints/edu_top.func.sdc,$(CHECK_TIMER),)
	$(PYTHON) $(REFERENCE_SCRIPTS)/write_sdc.py --sdc constraints/edu_top.func.sdc --facts $(FLAT_CONTRACT_BAD)/all_registers/facts.txt \
		--corner slow -o $(FLAT_CONTRACT_BAD)/all_registers.sdc
	$(call flat_bad_session,func_$(CHECK_SLOW).all_registers,all_registers,$(CHECK_SLOW))
	! $(call flat_judge,$(FLAT_CONTRACT_BAD)/func_$(CHECK_SLOW).all_registers,$(FLAT_CONTRACT_BAD)/all_registers/facts.txt) \
		> $(FLAT_CONTRACT_BAD)/all_registers.txt
	grep -E '^FAIL .*budgets count from .*, a register of u_quad' $(FLAT_CONTRACT_BAD)/all_registers.txt
	@echo "flat timing rejected the late drain outputs, the short sync hold and the reference over every register"

# Terms of named paths
# Each path is timed on sign-off's database of the top with the partitions' views, flat with the
# committed SDC as release 4.0's flat timing read it, and flat with the resolved reference. The
# table splits each slack into clock, data, port and pessimism terms.
# Session: output folder, flat or views or database, corner, SDC, timer, paths
terms_session = mkdir -p $(1) && TERMS_OUT=$(1) TERMS_SESSION=$(2) TERMS_CORNER=$(3) \
	TERMS_LIBS="$(CHECK_LIBS_$(3)) $(if $(filter flat,$(2)),,$(call reference_view,$(3)))" \
	TERMS_DATABASE=$(CHECK_SIGNOFF)/layout/final.odb TERMS_QUAD_NETLIST=$(CHECK_QUAD_NETLIST) \
	TERMS_TOP_NETLIST=$(CHECK_TOP_NETLIST) TERMS_TOP_SPEF=$(call check_spef,$(CHECK_TOP_SPEF),$(3)) \
	TERMS_QUAD_SPEF=$(call check_spef,$(CHECK_QUAD_SPEF),$(3)) TERMS_SDC=$(4) TERMS_PATHS='$(6)' \
	$(CHECK_TIMEOUT) $(5) $(CHECK_SCRIPTS)/path_terms.tcl > $(1).log 2>&1 \
	|| { tail -n 20 $(1).log; echo "path terms session $(notdir $(1)) did not run to its end"; exit 1; }

TERMS_DIR := $(CHECK_RUN_DIR)/path_terms
TERMS_PATHS := drain max u_drain.u_stream.main_data[63]?_DFF_PP0_/CLK m_pix_tdata[63]; \
	sync_hold min sync_frame u_tracker.frame_event?_DFF_PP0_/D; scan_setup max - scan_out[0]; scan_hold min - scan_out[0]
TERMS_SESSIONS := signoff_views flat_4.0 flat_contract
TERMS_KIND_signoff_views := database
TERMS_KIND_flat_4.0 := flat
TERMS_KIND_flat_contract := flat
TERMS_TIMER_signoff_views = $(REFERENCE_TIMER)
TERMS_TIMER_flat_4.0 = $(CHECK_TIMER)
TERMS_TIMER_flat_contract = $(CHECK_TIMER)
terms_sdc = $(if $(filter flat_contract,$(1)),$(call reference_sdc,func,$(2)),constraints/edu_top.func.sdc)

define terms_rule
$(TERMS_DIR)/$(1)_$(2)/reference.txt: $(CHECK_SCRIPTS)/path_terms.tcl $(call terms_sdc,$(1),$(2)) \
		$(call check_inputs,$(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST) $(call reference_view,$(2)) \
		$(call check_spef,$(CHECK_QUAD_SPEF),$(2)) $(call check_spef,$(CHECK_TOP_SPEF),$(2)))
	@test "$(CHECK_DATA)" = final || { echo "path terms are read on the final data only"; exit 1; }
	rm -rf $$(@D)
	$$(call terms_session,$$(@D),$(TERMS_KIND_$(1)),$(2),$(call terms_sdc,$(1),$(2)),$$(TERMS_TIMER_$(1)),$(TERMS_PATHS))
endef
$(foreach session,$(TERMS_SESSIONS),$(foreach corner,$(CHECK_CORNERS),$(eval $(call terms_rule,$(session),$(corner)))))

.PHONY: path-terms
path-terms: $(foreach session,$(TERMS_SESSIONS),$(foreach corner,$(CHECK_CORNERS),$(TERMS_DIR)/$(session)_$(corner)/reference.txt))
	for corner in $(CHECK_CORNERS); do echo "=== $$corner"; \
		$(PYTHON) $(CHECK_SCRIPTS)/path_terms.py $(foreach session,$(TERMS_SESSIONS),--session $(session) $(TERMS_DIR)/$(session)_$$corner) \
		--path drain --path sync_hold --path scan_setup --path scan_hold || exit 1; done > $(TERMS_DIR)/path_terms.txt.new
	mv $(TERMS_DIR)/path_terms.txt.new $(TERMS_DIR)/path_terms.txt
	cat $(TERMS_DIR)/path_terms.txt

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

# Clock insertion and skew, from the functional sessions with a propagated tree, and the mean
# core_clk arrival at the top's own registers, which sets the lag in every port budget and must
# stay within 0.05 ns of release 2.2's at the slow corner (Twinberry-EDU design review, row L5)
MEAN_ARRIVAL_2_2 := 4.158
MEAN_ARRIVAL_TOLERANCE := 0.05
INSERTION_RUNS := $(foreach corner,$(CHECK_CORNERS),$(corner) $(call flat_dir,func,$(corner),propagated))
insertion_options = --limit-corner $(CHECK_SLOW) --max-insertion 5.1 --max-skew 0.7 --macro-pins 32 \
	--macro-cell '$(CHECK_SRAM)' --instances $(CHECK_INSTANCES) --mean-reference $(MEAN_ARRIVAL_2_2) \
	--mean-tolerance $(MEAN_ARRIVAL_TOLERANCE)
insertion_judge = $(PYTHON) $(CHECK_SCRIPTS)/clock_insertion.py \
	$(foreach corner,$(CHECK_CORNERS),--run $(corner) $(1)/func_$(corner).propagated) $(insertion_options)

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

# The mean arrival must fail on the top with its core_clk root delay cells made buffers, which is
# what taking them out for power would do
MEAN_BAD := $(CHECK_RUN_DIR)/bad/mean_arrival
mean-arrival-bad: $(call check_inputs,$(CHECK_QUAD_NETLIST) $(CHECK_TOP_NETLIST) \
		$(call check_spef,$(CHECK_QUAD_SPEF),$(CHECK_SLOW)) $(call check_spef,$(CHECK_TOP_SPEF),$(CHECK_SLOW)))
	rm -rf $(MEAN_BAD) && mkdir -p $(MEAN_BAD)
	sed -E 's/^( *)sg13g2_dlygate4sd[0-9]_[0-9]+ (core_clk_delay_[0-9]+ )/\1sg13g2_buf_1 \2/' $(CHECK_TOP_NETLIST) \
		> $(MEAN_BAD)/edu_top.v
	grep -cE '^ *sg13g2_buf_1 core_clk_delay_' $(MEAN_BAD)/edu_top.v
	$(call flat_session,$(MEAN_BAD)/func_$(CHECK_SLOW).propagated,constraints/edu_top.func.sdc,$(CHECK_SLOW),propagated,$(CHECK_QUAD_NETLIST),$(call check_spef,$(CHECK_QUAD_SPEF),$(CHECK_SLOW)),$(MEAN_BAD)/edu_top.v)
	if $(PYTHON) $(CHECK_SCRIPTS)/clock_insertion.py --run $(CHECK_SLOW) $(MEAN_BAD)/func_$(CHECK_SLOW).propagated \
		$(insertion_options) > $(MEAN_BAD)/judge.txt; then \
		cat $(MEAN_BAD)/judge.txt; echo "clock insertion passed the top without its root delay cells"; exit 1; fi
	grep -E '^FAIL .*mean arrival' $(MEAN_BAD)/judge.txt
	@echo "clock insertion rejected the mean arrival of the top without its root delay cells"

# Scan shift through every chain
SCAN_CHAINS_edu_quad := 2
SCAN_CHAINS_edu_top := 9
SCAN_HOLD_edu_quad := rst_n=1 scan_en=1 test_mode=1
SCAN_HOLD_edu_top := core_rst_n=1 axil_rst_n=1 scan_en=1 test_mode=1
SCAN_PARTITION_edu_top := u_quad0:0 u_quad0:1 u_quad1:0 u_quad1:1 u_quad2:0 u_quad2:1 u_quad3:0 u_quad3:1
SCAN_NETLISTS_edu_quad = $(SIM_QUAD_NETLIST)
SCAN_NETLISTS_edu_top = $(SIM_QUAD_NETLIST) $(SIM_TOP_NETLIST)

# Shift: level, folder, netlists, and a chain report other than the level's
scan_shift = mkdir -p $(2) && \
	$(PYTHON) $(CHECK_SCRIPTS)/scan_chains.py --netlist $(3) --top $(1) --liberty $(CHECK_LIBS_$(CHECK_SLOW)) \
		--chains $(SCAN_CHAINS_$(1)) --hold $(SCAN_HOLD_$(1)) --partition-chains $(SCAN_PARTITION_$(1)) \
		--report $(or $(4),$(SCAN_REPORT_$(1))) \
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

# Control outputs after reset, four states
# Both simulations take the core_clk period of the functional SDC
BENCH_PERIOD_NS := $(shell sed -n 's/^set core_period //p' constraints/edu_top.func.sdc)

# Check: folder, top netlist, core_clk period in ns
x_check = mkdir -p $(1) && \
	printf '%s\n' $(CHECK_MODELS) $(SIM_QUAD_NETLIST) $(2) $(CHECK_SCRIPTS)/x_check_tb.sv > $(1)/files.f && \
	$(CHECK_TIMEOUT) $(CHECK_SIM) $(CHECK_SIM_OPTIONS) -f $(1)/files.f --top x_check_tb \
		+period_ns=$(3) > $(1)/sim.log 2>&1; \
	status=$$?; grep -E ' is |outputs:|period:|X CHECK' $(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^X CHECK PASS' $(1)/sim.log; then \
		tail -n 5 $(1)/sim.log; echo "x check failed"; exit 1; fi

x-check: $(call check_inputs,$(SIM_QUAD_NETLIST) $(SIM_TOP_NETLIST))
	@echo "x check of $(CHECK_DATA) data"
	@$(call x_check,$(CHECK_RUN_DIR)/x_check,$(SIM_TOP_NETLIST),$(BENCH_PERIOD_NS))

# The check must fail when the flop behind s_axil_bvalid loses its reset, and when the period
# is missing, as it is where the SDC has no core_period line
X_BAD := $(CHECK_RUN_DIR)/bad/x_check
x-check-bad: $(call check_inputs,$(SIM_QUAD_NETLIST) $(SIM_TOP_NETLIST))
	rm -rf $(X_BAD) && mkdir -p $(X_BAD)
	$(PYTHON) $(CHECK_SCRIPTS)/break_netlist.py --netlist $(SIM_TOP_NETLIST) --other $(SIM_QUAD_NETLIST) \
		--top edu_top --liberty $(CHECK_LIBS_$(CHECK_SLOW)) --unreset-output s_axil_bvalid --output $(X_BAD)/edu_top.v
	if ( $(call x_check,$(X_BAD),$(X_BAD)/edu_top.v,$(BENCH_PERIOD_NS)) ); then \
		echo "x check passed an output without reset"; exit 1; fi
	grep -E 's_axil_bvalid is x' $(X_BAD)/sim.log | head -n 1
	if ( $(call x_check,$(X_BAD)/no_period,$(SIM_TOP_NETLIST),) ); then \
		echo "x check ran without a core_clk period"; exit 1; fi
	grep -F 'X CHECK FAIL: no +period_ns' $(X_BAD)/no_period/sim.log
	@echo "x check rejected the output without reset and the missing period"

# Testbench in four states
# Every run of the level's testbench on its RTL, with the plusargs that the sign-off command gives
# it, in the four-state simulator with the kit's cell and SRAM models. The testbench, model and cases
# are release 5.1's, from the ECO 3 copy. A probe bound into the top times isolated events from
# acceptance to the last bank write that each causes.
BENCH_DESIGN ?= designs/$(CHECK_LEVEL).json
BENCH_DIR := $(CHECK_LEVEL_DIR)/bench
BENCH_PROBE := $(CHECK_SCRIPTS)/event_latency.sv

# Runs: folder, design file, extra options of design_bench.py
bench_four_state = rm -rf $(1) && mkdir -p $(1) && \
	top=$$($(PYTHON) $(CHECK_SCRIPTS)/design_bench.py --design $(2) --models $(CHECK_MODELS) $(3) \
		--files $(1)/files.f --runs $(1)/runs.txt) || exit 1; \
	echo $(BENCH_PROBE) >> $(1)/files.f; \
	failed=0; number=0; \
	while read -r plusargs; do \
		number=$$((number + 1)); log=$(1)/run_$$number.log; \
		$(CHECK_TIMEOUT) $(CHECK_SIM) $(CHECK_SIM_OPTIONS) -f $(1)/files.f --top $$top $$plusargs \
			+period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^EVENT LATENCY' $$log | tail -n 1)" = "BENCH PASS" ] \
			&& ! grep -q 'BENCH FAIL' $$log; then \
			echo "ok    $$number $$plusargs"; \
		else \
			echo "FAIL  $$number $$plusargs: $$(grep -m 1 -E 'BENCH FAIL|rror' $$log || tail -n 1 $$log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(1)/runs.txt; \
	[ $$number -gt 0 ] || { echo "no bench run"; exit 1; }; \
	if [ $$failed -ne 0 ]; then echo "BENCH FOUR-STATE FAIL ($$failed of $$number runs)"; exit 1; fi; \
	echo "BENCH FOUR-STATE PASS ($$number runs)"

bench-four-state: eco3-src
	@echo "testbench of $(CHECK_LEVEL) in four states, $(BENCH_DESIGN)"
	@$(call bench_four_state,$(BENCH_DIR),$(BENCH_DESIGN))

# The testbench must fail on the RTL of release 2.1, which has no STATUS bit 7, in every run that
# reads that bit where it is set. That RTL is the ECO 1 copy that release 2.2 builds at its own
# commit, the checkout of the fold's comparison.
BENCH_BAD := $(CHECK_LEVEL_DIR)/bad/bench
BENCH_RELEASE_RTL := $(FOLD_DIR)/checkout/build/eco1/src/rtl
BENCH_BIT7_RUNS := registers drain reset_core reset_axil

# The fold's checkout is release 2.2's commit, whose make knows neither release's checks, so it is
# made without the check variables of this run's command line.
bench-four-state-bad: eco3-src
	env -u CHECK_LEVEL -u CHECK_TOP_LAYOUT -u CHECK_PARTITION_LAYOUT MAKEFLAGS='$(filter-out CHECK_%,$(MAKEFLAGS))' \
		$(MAKE) --no-print-directory $(FOLD_DIR)/release/rtl
	@test -d $(BENCH_RELEASE_RTL) || { echo "missing input: $(BENCH_RELEASE_RTL)"; exit 1; }
	@mkdir -p $(dir $(BENCH_BAD))
	@if ( $(call bench_four_state,$(BENCH_BAD),$(BENCH_DESIGN),--rtl-from rtl/=$(BENCH_RELEASE_RTL)/) ) \
		> $(BENCH_BAD).txt 2>&1; then \
		cat $(BENCH_BAD).txt; echo "the testbench passed on the RTL of release 2.1"; exit 1; fi
	@grep -E '^FAIL|FOUR-STATE' $(BENCH_BAD).txt
	@for run in $(BENCH_BIT7_RUNS); do \
		grep -Eq "^FAIL .*test=$$run .*of 008" $(BENCH_BAD).txt \
			|| { echo "run $$run did not fail on a STATUS read"; exit 1; }; \
	done
	@echo "the testbench failed on the RTL of release 2.1 in $(BENCH_BIT7_RUNS)"

# Event rate and latency
# The rate is the workload run's figure, from the sign-off command's bench and from the four-state
# run, and must be 990 events per 1,000 cycles or more. The latency is the probe's longest over
# every run, at most 20 cycles from acceptance to the last bank write, from at least 10 isolated
# events, with each update kind (best and second, local and remote) timed at least once.
EVENT_RATE_MIN := 990
EVENT_LATENCY_MAX := 20
EVENT_LATENCY_EVENTS := 10
event_judge = $(PYTHON) $(CHECK_SCRIPTS)/event_figures.py --runs $(1) --report $(2) --min-rate $(EVENT_RATE_MIN) \
	--max-latency $(EVENT_LATENCY_MAX) --min-events $(EVENT_LATENCY_EVENTS)

# Every isolated event of the testbench has a zero second share, so a directed run of our own
# offers isolated events of all four update kinds from each quadrant. It takes the RTL of the
# level's design file, from the folder given in place of rtl/.
LATENCY_BENCH := $(CHECK_SCRIPTS)/event_latency_tb.sv
LATENCY_DIR := $(CHECK_LEVEL_DIR)/latency

# Run: folder, design file, RTL folder
latency_run = rm -rf $(1) && mkdir -p $(1) && \
	{ printf '%s\n' $(CHECK_MODELS); \
		$(PYTHON) -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' $(2) | sed 's\#^rtl/\#$(3)/\#'; \
		printf '%s\n' $(BENCH_PROBE) $(LATENCY_BENCH); } > $(1)/files.f && \
	echo event_latency_tb > $(1)/runs.txt && \
	$(CHECK_TIMEOUT) $(CHECK_SIM) $(CHECK_SIM_OPTIONS) -f $(1)/files.f --top event_latency_tb \
		+period_ns=$(BENCH_PERIOD_NS) < /dev/null > $(1)/run_1.log 2>&1; status=$$?; \
	grep -E '^(LATENCY RUN|EVENT LATENCY)' $(1)/run_1.log; \
	if [ $$status -ne 0 ] || ! grep -v '^EVENT LATENCY' $(1)/run_1.log | tail -n 1 | grep -q '^LATENCY RUN PASS'; then \
		tail -n 5 $(1)/run_1.log; echo "the directed latency run failed"; exit 1; fi

.PHONY: event-latency-run
event-latency-run:
	@echo "isolated events of every update kind, $(BENCH_DESIGN)"
	@$(call latency_run,$(LATENCY_DIR),$(BENCH_DESIGN),rtl)

event-figures: event-latency-run $(call check_inputs,$(CHECK_SIGNOFF)/report.json)
	@test -s $(BENCH_DIR)/runs.txt || { echo "missing input: $(BENCH_DIR)/runs.txt (make bench-four-state)"; exit 1; }
	@$(call judge,$(call event_judge,$(BENCH_DIR) $(LATENCY_DIR),$(CHECK_SIGNOFF)/report.json),$(CHECK_LEVEL_DIR)/event_figures.txt)

# The judge must fail on a copy of rtl/ with one more register between the ingress and the
# partitions and one between the partitions and the crossbar, whose remote second update is
# written 21 cycles after acceptance, and on nothing else there. The testbench and the directed
# run go through that copy as they do through rtl/. The judge must also fail on the workload's
# rate lowered to 985, and on the runs without the directed one, where no second update is timed.
EVENT_BAD := $(CHECK_LEVEL_DIR)/bad/events
EVENT_STAGED := $(EVENT_BAD)/staged
event-figures-bad: eco3-src event-latency-run $(call check_inputs,$(CHECK_SIGNOFF)/report.json)
	@test -s $(BENCH_DIR)/runs.txt || { echo "missing input: $(BENCH_DIR)/runs.txt (make bench-four-state)"; exit 1; }
	rm -rf $(EVENT_BAD) && mkdir -p $(EVENT_BAD)
	$(PYTHON) $(CHECK_SCRIPTS)/stage_event_path.py --rtl rtl --output $(EVENT_STAGED)/rtl
	-@$(call bench_four_state,$(EVENT_STAGED)/bench,$(BENCH_DESIGN),--rtl-from rtl/=$(EVENT_STAGED)/rtl/)
	@$(call latency_run,$(EVENT_STAGED)/latency,$(BENCH_DESIGN),$(EVENT_STAGED)/rtl)
	if $(call event_judge,$(EVENT_STAGED)/bench $(EVENT_STAGED)/latency,$(CHECK_SIGNOFF)/report.json) \
		> $(EVENT_BAD)/staged.txt; then \
		cat $(EVENT_BAD)/staged.txt; echo "event figures passed the staged pipeline"; exit 1; fi
	grep -E '^FAIL .* 21 cycles to its last bank write' $(EVENT_BAD)/staged.txt
	test "$$(grep -c '^FAIL' $(EVENT_BAD)/staged.txt)" -eq 1 || { cat $(EVENT_BAD)/staged.txt; \
		echo "the staged pipeline failed for more than its latency"; exit 1; }
	cp -r $(BENCH_DIR) $(EVENT_BAD)/slow
	workload=$$(grep -n -m 1 'test=workload ' $(BENCH_DIR)/runs.txt | cut -d: -f1) && test -n "$$workload" && \
		sed -i -E 's/^FIGURE events_per_kcycle .*/FIGURE events_per_kcycle 985.0/' $(EVENT_BAD)/slow/run_$$workload.log
	if $(call event_judge,$(EVENT_BAD)/slow $(LATENCY_DIR),$(CHECK_SIGNOFF)/report.json) > $(EVENT_BAD)/slow.txt; then \
		cat $(EVENT_BAD)/slow.txt; echo "event figures passed the slow workload"; exit 1; fi
	grep -m 1 '^FAIL .*985' $(EVENT_BAD)/slow.txt
	if $(call event_judge,$(BENCH_DIR),$(CHECK_SIGNOFF)/report.json) > $(EVENT_BAD)/undirected.txt; then \
		cat $(EVENT_BAD)/undirected.txt; echo "event figures passed the runs without a second update"; exit 1; fi
	grep -m 1 '^FAIL  no second remote update' $(EVENT_BAD)/undirected.txt
	@echo "event figures rejected the staged pipeline at 21 cycles, the slow workload and the runs without a second update"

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

# Read-data flops of the partition on its final layout, where its settings place them
PARTITION_FINAL_DEF := $(CHECK_PARTITION_DIR)/final/edu_quad.def
PARTITION_CHECK_DIR := $(CHECK_LEVEL_DIR)/partition
partition_check = $(call floorplan_check,$(CHECK_PARTITION_LAYOUT),quad,$(1),,$(2),$(PARTITION_CHECK_DIR))

partition-read-flops: $(call check_inputs,$(PARTITION_FINAL_DEF) $(CHECK_PARTITION_DIR)/3_place/lefs.txt)
	@echo "read-data flops of $(CHECK_PARTITION_LAYOUT) on its final layout"
	@mkdir -p $(PARTITION_CHECK_DIR)
	@$(call judge,( $(call partition_check,$(PARTITION_FINAL_DEF),--only read-flops) ),$(PARTITION_CHECK_DIR)/read_flops.txt)

# The check must fail on the final layout with a read-data flop 100 um from its pin or a buffer on
# a read net
PARTITION_BAD := $(CHECK_LEVEL_DIR)/bad/partition
partition-read-flops-bad: $(call check_inputs,$(PARTITION_FINAL_DEF) $(CHECK_PARTITION_DIR)/3_place/lefs.txt)
	rm -rf $(PARTITION_BAD)/read_flops
	$(call read_flops_bad,$(PARTITION_FINAL_DEF),$(PARTITION_BAD)/read_flops,$(CHECK_PARTITION_LAYOUT),--only read-flops)
	@echo "floorplan check rejected the far read-data flop and the read net with a second load on the final layout"

# Read offset of each SRAM's flops in the partition, at every corner, from its final layout and the
# sign-off extraction, without a layout run
partition-leaf-skew: $(call check_inputs,$(PARTITION_FINAL_DEF) $(PARTITION_LEAF_SPEFS))
	$(call leaf_skew,$(CHECK_PARTITION_LAYOUT),leaf_skew,$(PARTITION_FINAL_DEF),$(PARTITION_LEAF_SPEF))

# The check must fail when the first flop leaf of bank 0 has a delay cell for its buffer, which puts
# those flops above the window, and when bank 1's SRAM leaf has one, which puts its flops below it.
# Each leaf is found by its load, so that the check does not rest on the tree's names.
LEAF_BAD := $(CHECK_PARTITION_DIR)/leaf_skew_bad
LEAF_BAD_RUNS := $(CHECK_PARTITION_DIR)/leaf_skew_late_flops $(CHECK_PARTITION_DIR)/leaf_skew_late_sram
partition-leaf-skew-bad: $(call check_inputs,$(PARTITION_FINAL_DEF))
	rm -rf $(LEAF_BAD) $(LEAF_BAD_RUNS) && mkdir -p $(LEAF_BAD)
	$(PYTHON) $(CHECK_SCRIPTS)/stretch_def.py --def $(PARTITION_FINAL_DEF) --slow-leaf 'g_bank?0?.u_bank.read_data*' \
		--cell sg13g2_dlygate4sd3_1 --output $(LEAF_BAD)/late_flops.def
	$(PYTHON) $(CHECK_SCRIPTS)/stretch_def.py --def $(PARTITION_FINAL_DEF) --slow-leaf 'g_bank?1?.u_bank.u_ram.u_macro' \
		--leaf-pin A_CLK --cell sg13g2_dlygate4sd3_1 --output $(LEAF_BAD)/late_sram.def
	if $(call leaf_skew,$(CHECK_PARTITION_LAYOUT),leaf_skew_late_flops,$(LEAF_BAD)/late_flops.def,) \
		> $(LEAF_BAD)/late_flops.log 2>&1; then echo "read offset check passed flops above the window"; exit 1; fi
	if $(call leaf_skew,$(CHECK_PARTITION_LAYOUT),leaf_skew_late_sram,$(LEAF_BAD)/late_sram.def,) \
		> $(LEAF_BAD)/late_sram.log 2>&1; then echo "read offset check passed flops below the window"; exit 1; fi
	grep -E '^FAIL .*bank.0.*offset .* window' $(CHECK_PARTITION_DIR)/leaf_skew_late_flops/leaf_skew_*.txt
	grep -E '^FAIL .*bank.1.*offset .* window' $(CHECK_PARTITION_DIR)/leaf_skew_late_sram/leaf_skew_*.txt
	@echo "read offset check rejected flops above the window and flops below it"

# Outline against the tables of the level's release, and the spare cells
# Each check runs on a level's placement (-place, in CI) or final layout, and fails on a missing
# input. Inputs are not followed, so that a check never starts a layout run.
.PHONY: outline-tables ci-placed ci-hs-placed ci-dense-placed
ECO_READY_DIR := $(CHECKS_DIR)/eco_ready
# Release 2.0's tables, which the hand-off's LEF comparison also reads
OUTLINE_TABLES := doc/outline_2.0
OUTLINE_KIND_$(CHECK_PARTITION_LAYOUT) := partition
OUTLINE_KIND_$(CHECK_TOP_LAYOUT) := top
OUTLINE_DESIGN_$(CHECK_PARTITION_LAYOUT) := $(CHECK_OUTLINE_PARTITION)
OUTLINE_DESIGN_$(CHECK_TOP_LAYOUT) := $(CHECK_OUTLINE_TOP)
PLACED_DEF_$(CHECK_PARTITION_LAYOUT) := $(CHECK_PARTITION_DIR)/3_place/3_place.def
PLACED_DEF_$(CHECK_TOP_LAYOUT) := $(BUILD)/$(CHECK_TOP_LAYOUT)/3_place/3_place.def
FINAL_DEF_$(CHECK_PARTITION_LAYOUT) := $(PARTITION_FINAL_DEF)
FINAL_DEF_$(CHECK_TOP_LAYOUT) := $(CHECK_TOP_FINAL)/edu_top.def
# The partition's LEF view is held to the abstract table once it is written
OUTLINE_FINAL_OPTIONS_$(CHECK_PARTITION_LAYOUT) := --abstract $(CHECK_PARTITION_DIR)/views/edu_quad.lef
# Pins moved by one track in the bad-input runs: a horizontal one on the partition's east edge and a
# vertical one on the top's north edge
OUTLINE_MOVED_PIN_$(CHECK_PARTITION_LAYOUT) := cfg_addr[0]
OUTLINE_MOVED_PIN_$(CHECK_TOP_LAYOUT) := axil_clk

# The tables are written once from the build folder of release 2.0 (commit 60b538136b13)
outline-tables:
	@test -n "$(OUTLINE_RELEASE_BUILD)" || { echo "name release 2.0's build folder: OUTLINE_RELEASE_BUILD=DIR"; exit 1; }
	$(PYTHON) scripts/outline_tables.py --build $(OUTLINE_RELEASE_BUILD) --output $(OUTLINE_TABLES)

# Outline check: level, DEF, further options
outline_compare = $(PYTHON) $(CHECK_SCRIPTS)/outline_check.py --level $(OUTLINE_KIND_$(1)) --def $(2) \
	--lef-list $(BUILD)/$(1)/3_place/lefs.txt --tables $(CHECK_OUTLINE)/$(OUTLINE_DESIGN_$(1)) $(3)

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
define outline_spares_rules
.PHONY: outline-check-$(1)$(2) outline-check-$(1)$(2)-bad spares-check-$(1)$(2) spares-check-$(1)$(2)-bad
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

$(foreach level,$(CHECK_PARTITION_LAYOUT) $(CHECK_TOP_LAYOUT),\
	$(eval $(call outline_spares_rules,$(level),-place,$(PLACED_DEF_$(level)),$(PLACED_DEF_$(level))))\
	$(eval $(call outline_spares_rules,$(level),,$(PLACED_DEF_$(level)),$(FINAL_DEF_$(level)),$(OUTLINE_FINAL_OPTIONS_$(level)))))

# Every bank channel keeps its clusters with their delay cells (design review, row A1). The flow
# gives a channel none below its threshold, which a copy of the placement stands for: the clusters
# of the lowest channel taken out, and the copy held to itself.
CHANNEL_BAD := $(ECO_READY_DIR)/bad/channel_$(CHECK_PARTITION_LAYOUT)
.PHONY: spares-check-$(CHECK_PARTITION_LAYOUT)-channel-bad
spares-check-$(CHECK_PARTITION_LAYOUT)-channel-bad:
	rm -rf $(CHANNEL_BAD)
	$(call spare_settings,$(CHECK_PARTITION_LAYOUT),$(CHANNEL_BAD)/settings.txt)
	$(PYTHON) $(CHECK_SCRIPTS)/break_spares.py --def $(PLACED_DEF_$(CHECK_PARTITION_LAYOUT)) \
		--lef-list $(CHECK_PARTITION_DIR)/3_place/lefs.txt --output $(CHANNEL_BAD)/no_channel.def --break remove-channel
	if $(call spares_compare,$(CHECK_PARTITION_LAYOUT),$(CHANNEL_BAD)/no_channel.def,$(CHANNEL_BAD)/no_channel.def,$(CHANNEL_BAD),no_channel) \
		> $(CHANNEL_BAD)/no_channel.txt; then \
		cat $(CHANNEL_BAD)/no_channel.txt; echo "spares check passed a bank channel without clusters"; exit 1; fi
	grep -E '^FAIL  bank channel [0-9]+ between .* holds 0 of its' $(CHANNEL_BAD)/no_channel.txt
	@echo "spares check rejected the bank channel left without its clusters"

# CI: the partition's placement against its release's outline and its spares, each also shown
# failing on a broken copy, for release 4.1 and release 5.0
CI_PLACED_TARGETS := outline-check-$(CHECK_PARTITION_LAYOUT)-place outline-check-$(CHECK_PARTITION_LAYOUT)-place-bad \
	spares-check-$(CHECK_PARTITION_LAYOUT)-place spares-check-$(CHECK_PARTITION_LAYOUT)-place-bad \
	$(if $(filter edu_top_dense,$(CHECK_LEVEL)),spares-check-$(CHECK_PARTITION_LAYOUT)-channel-bad)
ci-placed:
	@$(call run_all,$(CI_PLACED_TARGETS),the partition's placement passed both checks and they rejected the broken copies)

ci-hs-placed: ci-placed

ci-dense-placed:
	@$(MAKE) --no-print-directory ci-placed CHECK_LEVEL=edu_top_dense

# Both LEF files against their release's: the partition's view, and the top's abstract written here
# from its final DEF as the hand-off writes it. Release 4.1 keeps release 2.0's LEF files, which are
# rebuilt from release 2.0's outline tables. Release 5.0 is held to its own tables: the view to the
# partition's abstract table, the top's abstract to the top's die and signal pins.
LEF_DIR := $(CHECK_LEVEL_DIR)/lef
LEF_PARTITION := $(CHECK_PARTITION_DIR)/views/edu_quad.lef
LEF_TOP_DEF := $(CHECK_TOP_FINAL)/edu_top.def
LEF_RELEASE_2_0 := $(BUILD)/release-2.0/lef
ifeq ($(CHECK_LEVEL),edu_top_hs)
LEF_REFERENCES := $(LEF_RELEASE_2_0)/edu_quad.lef $(LEF_RELEASE_2_0)/edu_top.lef
lef_reference = --reference $(LEF_RELEASE_2_0)/$(1).lef
else
LEF_REFERENCES := $(wildcard $(CHECK_OUTLINE)/$(CHECK_OUTLINE_PARTITION)/*.csv $(CHECK_OUTLINE)/$(CHECK_OUTLINE_TOP)/*.csv)
LEF_TABLES_edu_quad := --tables $(CHECK_OUTLINE)/$(CHECK_OUTLINE_PARTITION) --level partition
LEF_TABLES_edu_top := --tables $(CHECK_OUTLINE)/$(CHECK_OUTLINE_TOP) --level top
lef_reference = $(LEF_TABLES_$(1))
endif

$(LEF_DIR)/edu_top.lef: $(CHECK_SCRIPTS)/top_abstract.tcl \
		$(call check_inputs,$(LEF_TOP_DEF) $(BUILD)/$(CHECK_TOP_LAYOUT)/3_place/lefs.txt $(LEF_PARTITION))
	mkdir -p $(@D)
	CHECK_LEFS="$$(cat $(BUILD)/$(CHECK_TOP_LAYOUT)/3_place/lefs.txt)" CHECK_DEF=$(LEF_TOP_DEF) CHECK_LEF=$@.new \
		$(CHECK_TIMEOUT) $(CHECK_EXPORT) $(CHECK_SCRIPTS)/top_abstract.tcl > $(LEF_DIR)/edu_top.log 2>&1 \
		|| { tail -n 20 $(LEF_DIR)/edu_top.log; echo "the top's abstract was not written"; exit 1; }
	mv $@.new $@

lef_compare = $(PYTHON) $(CHECK_SCRIPTS)/lef_compare.py $(call lef_reference,$(1)) --lef $(2) --macro $(1)

lef-compare: $(LEF_DIR)/edu_top.lef $(LEF_REFERENCES) $(call check_inputs,$(LEF_PARTITION))
	@$(call judge,{ $(call lef_compare,edu_quad,$(LEF_PARTITION)) && $(call lef_compare,edu_top,$(LEF_DIR)/edu_top.lef); },$(LEF_DIR)/compare.txt)

# A top pin moved by one Metal3 track, and a partition pin taken out, must each fail
LEF_BAD := $(CHECKS_DIR)/bad/lef
lef-compare-bad: $(LEF_DIR)/edu_top.lef $(LEF_REFERENCES) $(call check_inputs,$(LEF_PARTITION))
	rm -rf $(LEF_BAD) && mkdir -p $(LEF_BAD)
	awk '/^ *PIN s_evt_tdata\[0\]$$/ {pin = 1} pin && $$1 == "RECT" && !done {$$3 += 0.42; $$5 += 0.42; done = 1} {print}' \
		$(LEF_DIR)/edu_top.lef > $(LEF_BAD)/moved_pin.lef
	! cmp -s $(LEF_DIR)/edu_top.lef $(LEF_BAD)/moved_pin.lef
	awk '/^ *PIN cfg_addr\[0\]$$/ {skip = 1} !skip {print} skip && /^ *END cfg_addr\[0\]$$/ {skip = 0}' \
		$(LEF_PARTITION) > $(LEF_BAD)/missing_pin.lef
	! cmp -s $(LEF_PARTITION) $(LEF_BAD)/missing_pin.lef
	if $(call lef_compare,edu_top,$(LEF_BAD)/moved_pin.lef) > $(LEF_BAD)/moved_pin.txt; then \
		cat $(LEF_BAD)/moved_pin.txt; echo "the LEF comparison passed a pin moved by one track"; exit 1; fi
	if $(call lef_compare,edu_quad,$(LEF_BAD)/missing_pin.lef) > $(LEF_BAD)/missing_pin.txt; then \
		cat $(LEF_BAD)/missing_pin.txt; echo "the LEF comparison passed a missing pin"; exit 1; fi
	grep -m 1 -i 's_evt_tdata\[0\]' $(LEF_BAD)/moved_pin.txt
	grep -m 1 -i 'cfg_addr\[0\]' $(LEF_BAD)/missing_pin.txt
	@echo "the LEF comparison rejected the moved top pin and the missing partition pin"

# Global-route overflow, read from every layout stage's log of both levels: each reading of the
# router's markers and gcell grid must find none, each global route must be followed by a reading,
# and each congestion report of the router must close at 0
ROUTE_LOG_DIR := $(CHECK_LEVEL_DIR)/routes
# A stage run as a bad case (5_route_bad) is not the level's
route_logs = $(filter-out %_bad.log,$(sort $(wildcard $(BUILD)/$(1)/[0-9]_*/[0-9]_*.log)))
route_judge = $(PYTHON) $(CHECK_SCRIPTS)/route_logs.py --level $(1) --logs $(2) --route-stage 5_route

route-logs:
	@mkdir -p $(ROUTE_LOG_DIR)
	@$(call judge,{ $(call route_judge,$(CHECK_PARTITION_LAYOUT),$(call route_logs,$(CHECK_PARTITION_LAYOUT))) && \
		$(call route_judge,$(CHECK_TOP_LAYOUT),$(call route_logs,$(CHECK_TOP_LAYOUT))); },$(ROUTE_LOG_DIR)/overflow.txt)

# The reader must fail on the top's route log with one reading raised to 3 tracks, on the log cut
# after its last global route, and on the route stage's log missing
ROUTE_BAD := $(CHECKS_DIR)/bad/routes
ROUTE_BAD_LOG := $(BUILD)/$(CHECK_TOP_LAYOUT)/5_route/5_route.log
route-logs-bad:
	@test -s $(ROUTE_BAD_LOG) || { echo "missing input: $(ROUTE_BAD_LOG)"; exit 1; }
	rm -rf $(ROUTE_BAD) && mkdir -p $(ROUTE_BAD)/over $(ROUTE_BAD)/cut
	sed -E '0,/^(Global route overflow.*): 0 tracks$$/s//\1: 3 tracks/' $(ROUTE_BAD_LOG) > $(ROUTE_BAD)/over/5_route.log
	! cmp -s $(ROUTE_BAD_LOG) $(ROUTE_BAD)/over/5_route.log
	last=$$(grep -n 'global_route: wall' $(ROUTE_BAD_LOG) | tail -n 1 | cut -d: -f1) && test -n "$$last" && \
		head -n $$last $(ROUTE_BAD_LOG) > $(ROUTE_BAD)/cut/5_route.log
	for broken in over cut; do \
		if $(call route_judge,$(CHECK_TOP_LAYOUT),$(ROUTE_BAD)/$$broken/5_route.log) > $(ROUTE_BAD)/$$broken.txt; then \
			cat $(ROUTE_BAD)/$$broken.txt; echo "the route log reader passed the $$broken log"; exit 1; fi; \
		grep -m 1 '^FAIL' $(ROUTE_BAD)/$$broken.txt; \
	done
	if $(call route_judge,$(CHECK_TOP_LAYOUT),$(filter-out %/5_route.log,$(call route_logs,$(CHECK_TOP_LAYOUT)))) \
		> $(ROUTE_BAD)/no_route.txt; then \
		cat $(ROUTE_BAD)/no_route.txt; echo "the route log reader passed a level without its route stage"; exit 1; fi
	grep -m 1 '^FAIL' $(ROUTE_BAD)/no_route.txt
	@echo "the route log reader rejected the overflow, the unread route and the missing route stage"

# Equivalence of each level's synthesized netlist with its RTL. Sign-off's equiv and rtl items
# carry the proof on to each final netlist.
equiv-levels:
	@$(call run_all,equiv-edu_quad equiv-edu_top,both levels' netlists proved equal to their RTL)

# Release 5.0 places release 4.1's synthesized netlists, and its checks prove them again in a folder
# of their own, so that neither release's checks take the other's proof.
CHECK_EQUIV := $(if $(filter-out edu_top_hs,$(CHECK_LEVEL)),'EQUIV_DIR=$(CHECKS_DIR)/equiv/$$(KIT)/$$(1)')

.PHONY: equiv-edu_quad equiv-edu_top
equiv-edu_quad equiv-edu_top:
	$(MAKE) --no-print-directory equiv KIT=ihp-sg13g2 LEVEL=$(patsubst equiv-%,%,$@) $(CHECK_EQUIV)

equiv-levels-bad:
	$(MAKE) --no-print-directory equiv-bad KIT=ihp-sg13g2 LEVEL=edu_quad $(CHECK_EQUIV)

$(foreach file,$(CHECK_EXTERNAL),$(eval $(call stamp_rule,$(file))))
$(foreach file,$(filter-out $(CHECK_EXTERNAL),$(sort $(PARTITION_FINAL_DEF) $(CHECK_SIGNOFF)/report.json \
	$(LEF_TOP_DEF) $(BUILD)/$(CHECK_TOP_LAYOUT)/3_place/lefs.txt $(LEF_PARTITION))),$(eval $(call stamp_rule,$(file))))

# Strict antenna deck on the top's GDS
# The kit's antenna deck counts a gate as protected by any driver that only a
# higher metal joins, so it passes the nets that cross a partition's edge. The
# stricter copy counts only real diodes. It is written from the kit's deck at
# run time and never committed. Any marker fails. The deck writes its report
# beside the GDS unless the path is absolute.
ANTENNA_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_GDS ?= $(BUILD)/$(CHECK_TOP_LAYOUT)/final/edu_top.gds
ANTENNA_TOP_CELL ?= edu_top
ANTENNA_DIR ?= $(CHECK_LEVEL_DIR)/antenna_strict

.PHONY: antenna-strict antenna-strict-bad
antenna-strict:
	@test -s $(ANTENNA_GDS) || { echo "missing input: $(ANTENNA_GDS)"; exit 1; }
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" $(ANTENNA_DECK_DIR)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	! cmp -s $(ANTENNA_DECK_DIR)/antenna.drc $(ANTENNA_DIR)/strict.drc
	$(GDS_TOOL) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_GDS) \
		-rd topcell=$(ANTENNA_TOP_CELL) -rd threads=$(ANTENNA_THREADS) -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb \
		> $(ANTENNA_DIR)/antenna.log 2>&1
	grep -q 'Executing rule' $(ANTENNA_DIR)/antenna.log
	test -s $(ANTENNA_DIR)/antenna.lyrdb
	grep -q '<name>Ant.i</name>' $(ANTENNA_DIR)/antenna.lyrdb
	grep -q '^</report-database>' $(ANTENNA_DIR)/antenna.lyrdb
	@items=$$(grep -c '<item>' $(ANTENNA_DIR)/antenna.lyrdb); \
	if [ "$$items" -ne 0 ]; then echo "FAIL strict antenna deck: $$items markers"; exit 1; fi; \
	echo "pass strict antenna deck: no marker on $(ANTENNA_GDS)"

# Bad case for the recipe above, on a kit inverter whose input carries a 500 um Metal1 wire
# (ratio 683 against 200). The wire alone must fail the recipe with its own line and at least
# one Ant.b marker, and the same wire with an sg13g2_antennanp at its end must pass, so that a
# crash or an empty report cannot pass for a marker.
ANTENNA_BAD_DIR := $(CHECKS_DIR)/antenna_strict_bad
ANTENNA_KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
antenna_case = $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_BAD_DIR)/$(1).gds \
	ANTENNA_TOP_CELL=antenna_case ANTENNA_DIR=$(ANTENNA_BAD_DIR)/$(1) > $(ANTENNA_BAD_DIR)/$(1).log 2>&1

antenna-strict-bad:
	rm -rf $(ANTENNA_BAD_DIR)
	mkdir -p $(ANTENNA_BAD_DIR)
	$(PYTHON) $(CHECK_SCRIPTS)/antenna_case.py --kit-gds $(ANTENNA_KIT_GDS) -o $(ANTENNA_BAD_DIR)/wire.gds
	$(PYTHON) $(CHECK_SCRIPTS)/antenna_case.py --kit-gds $(ANTENNA_KIT_GDS) --diode -o $(ANTENNA_BAD_DIR)/wire_diode.gds
	@if $(call antenna_case,wire); then \
		echo "FAIL antenna-strict-bad: the recipe passed $(ANTENNA_BAD_DIR)/wire.gds"; exit 1; fi
	@line=$$(grep '^FAIL strict antenna deck: [0-9]* markers$$' $(ANTENNA_BAD_DIR)/wire.log) || { \
		tail -n 5 $(ANTENNA_BAD_DIR)/wire.log; \
		echo "FAIL antenna-strict-bad: the recipe stopped on wire.gds without its marker line"; exit 1; }; \
	markers=$$(grep -c '<item>' $(ANTENNA_BAD_DIR)/wire/antenna.lyrdb); \
	if [ "$$line" != "FAIL strict antenna deck: $$markers markers" ] || [ "$$markers" -lt 1 ]; then \
		echo "FAIL antenna-strict-bad: '$$line' against $$markers markers in the report"; exit 1; fi; \
	grep -q "<category>'Ant.b_Metal1'</category>" $(ANTENNA_BAD_DIR)/wire/antenna.lyrdb || { \
		echo "FAIL antenna-strict-bad: no Ant.b_Metal1 marker on wire.gds"; exit 1; }; \
	echo "wire.gds: $$line"
	@$(call antenna_case,wire_diode) || { tail -n 5 $(ANTENNA_BAD_DIR)/wire_diode.log; \
		echo "FAIL antenna-strict-bad: the recipe failed $(ANTENNA_BAD_DIR)/wire_diode.gds"; exit 1; }
	@grep '^pass strict antenna deck: no marker on' $(ANTENNA_BAD_DIR)/wire_diode.log
	@echo "pass antenna-strict-bad: markers on the bare wire, none with its diode"

# Resets under the qualified crossings
# Sign-off judges how each crossing is synchronized or qualified, not the resets that move the
# held data under it. Every source register bit of a qualified crossing in the top's
# configuration must be left alone by a reset that lets a register copying it in the other
# clock domain run on. The RTL is read as sign-off reads the design file, with the kit's cells
# and SRAM as black boxes from their Liberty.
.PHONY: reset-crossings reset-crossings-bad
RESET_CROSSINGS_DIR := $(BUILD)/reset_crossings
RESET_CROSSINGS_CONFIG := scripts/configs/edu_top_dense.toml.in
RESET_CROSSINGS_DESIGN := designs/edu_top_dense.json
RESET_CROSSINGS_LIBS := $(CHECK_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(CHECK_KIT)/sg13g2_sram/lib/$(CHECK_SRAM)_typ_1p20V_25C.lib
reset_crossings = $(PYTHON) $(CHECK_SCRIPTS)/reset_crossings.py --config $(RESET_CROSSINGS_CONFIG) \
	--design $(RESET_CROSSINGS_DESIGN) $(addprefix --lib ,$(RESET_CROSSINGS_LIBS)) --out $(1) $(2)

reset-crossings:
	@mkdir -p $(RESET_CROSSINGS_DIR)
	@$(call judge,$(call reset_crossings,$(RESET_CROSSINGS_DIR)/rtl),$(RESET_CROSSINGS_DIR)/result.txt)

# The check must fail on a copy of rtl/ with release 5.0's register port, which clears the
# request's direction, address and data with the register-port reset, and name those bits
# and that reset
RESET_CROSSINGS_RELEASE := 512d160c5f81c3cf93a6fa45d3418cac04bee6a9
RESET_CROSSINGS_BAD := $(RESET_CROSSINGS_DIR)/bad

reset-crossings-bad:
	rm -rf $(RESET_CROSSINGS_BAD) && mkdir -p $(RESET_CROSSINGS_BAD)
	cp -r rtl $(RESET_CROSSINGS_BAD)/rtl
	git show $(RESET_CROSSINGS_RELEASE):rtl/top/top_axil_slave.sv > $(RESET_CROSSINGS_BAD)/rtl/top/top_axil_slave.sv
	if $(call reset_crossings,$(RESET_CROSSINGS_BAD)/run,--rtl $(RESET_CROSSINGS_BAD)/rtl) \
		> $(RESET_CROSSINGS_BAD)/result.txt 2>&1; then \
		cat $(RESET_CROSSINGS_BAD)/result.txt; echo "the check passed release 5.0's register port"; exit 1; fi
	grep -E '^  u_axil\.request_write: cleared asynchronously by axil_rst_n ' $(RESET_CROSSINGS_BAD)/result.txt
	grep -E '^  u_axil\.request_address\[10\]: cleared asynchronously by axil_rst_n ' $(RESET_CROSSINGS_BAD)/result.txt
	grep -E '^  u_axil\.request_data\[31\]: cleared asynchronously by axil_rst_n ' $(RESET_CROSSINGS_BAD)/result.txt
	tail -n 1 $(RESET_CROSSINGS_BAD)/result.txt
	@echo "the check failed on release 5.0's register port, naming its request bits and axil_rst_n"
