# Tables of the integration notes, from the final layouts, their sign-off outputs and the hand-off

.PHONY: integration-tables integration-tables-bad

INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Release 5.1: the repaired top on release 5.0's partition and outline, each with its sign-off
# run, the own scripts' results on the top and the hand-off of both. What changes for the
# integrator is taken against release 5.0, from a build made at its commit with its final layouts
# and sign-off runs (RELEASE_5_0_BUILD=DIR) and from the hand-off made there
# (RELEASE_5_0_HANDOFF=DIR, that build's by default). The tables of earlier releases were written
# at their own commits and are kept in doc/ with the release in their names.
INTEGRATION_LEVEL ?= edu_top_dense
ifneq ($(INTEGRATION_LEVEL),edu_top_dense)
$(error INTEGRATION_LEVEL is edu_top_dense, not '$(INTEGRATION_LEVEL)'; the tables of releases 1.1 to 5.0 are kept as doc/integration_tables_RELEASE.rst)
endif
INTEGRATION_RELEASE := 5.1
INTEGRATION_TOP_LAYOUT := top_dense
INTEGRATION_PARTITION_LAYOUT := quad_dense
INTEGRATION_TOP_DEF := $(BUILD)/$(INTEGRATION_TOP_LAYOUT)/final/edu_top.def
INTEGRATION_PARTITION_LEVEL := edu_quad_dense
INTEGRATION_PARTITION_DEF := $(BUILD)/$(INTEGRATION_PARTITION_LAYOUT)/final/edu_quad.def
INTEGRATION_CHECKS ?= $(BUILD)/checks_dense/$(INTEGRATION_LEVEL)/final
INTEGRATION_HANDOFF := $(BUILD)/handoff
INTEGRATION_RUN ?= Sign-off of release 5.1, clean run
INTEGRATION_SIGNOFF := $(BUILD)/signoff/$(INTEGRATION_LEVEL)
INTEGRATION_PARTITION_SIGNOFF := $(BUILD)/signoff/$(INTEGRATION_PARTITION_LEVEL)
INTEGRATION_TABLES := doc/integration_tables.rst
INTEGRATION_PINS := doc/pin_list.rst

INTEGRATION_PREVIOUS := 5.0
RELEASE_5_0_BUILD ?= $(BUILD)
RELEASE_5_0_HANDOFF ?= $(RELEASE_5_0_BUILD)/handoff
RELEASE_5_0_SIGNOFF = $(RELEASE_5_0_BUILD)/signoff

# At the slow corner the neighbours' lag follows the mean core_clk arrival, which every release
# from 3.0 on holds within 0.05 ns of 4.158 ns (Twinberry-EDU design review, row L5). The lag is
# held to 0.942 ns by the same 0.05 ns and not to the previous release's figure, which may lie off
# the plan itself (release 4.1's by 0.017 ns). The register port's tree has no such bound, and its
# lag there is reported.
# At the other corners each clock takes the lag of its planned arrival, 4.158 ns for core_clk
# (release 4.0) and 4.0 ns for axil_clk.
INTEGRATION_LAG_TOLERANCE := 0.05
INTEGRATION_PLANNED_LAG := core=0.942 axil=1.1

INTEGRATION_INPUTS := $(INTEGRATION_TOP_DEF) $(INTEGRATION_PARTITION_DEF) \
	$(INTEGRATION_SIGNOFF)/report.json $(INTEGRATION_PARTITION_SIGNOFF)/report.json \
	$(INTEGRATION_CHECKS)/clock_insertion.txt $(INTEGRATION_CHECKS)/scan/edu_top/chains.json \
	$(INTEGRATION_CHECKS)/flat_timing.txt $(INTEGRATION_HANDOFF)/manifest.txt $(RELEASE_5_0_HANDOFF)/manifest.txt \
	$(RELEASE_5_0_SIGNOFF)/edu_top_dense/report.json $(RELEASE_5_0_SIGNOFF)/edu_quad_dense/report.json \
	$(RELEASE_5_0_BUILD)/top_dense/final/edu_top.def $(RELEASE_5_0_BUILD)/quad_dense/final/edu_quad.def

# Every argument but the top's DEF
integration_arguments = --partition-def $(INTEGRATION_PARTITION_DEF) \
	--rtl rtl/top/edu_top.sv --config signoff/$(INTEGRATION_LEVEL).limits.toml signoff/$(INTEGRATION_LEVEL).toml \
	--partition-limits signoff/$(INTEGRATION_PARTITION_LEVEL).limits.toml \
	--top-report $(INTEGRATION_SIGNOFF)/report.json --partition-report $(INTEGRATION_PARTITION_SIGNOFF)/report.json \
	--timing $(INTEGRATION_SIGNOFF)/timing --top-level $(INTEGRATION_LEVEL) --partition-level $(INTEGRATION_PARTITION_LEVEL) \
	--insertion $(INTEGRATION_CHECKS)/clock_insertion.txt --chains $(INTEGRATION_CHECKS)/scan/edu_top/chains.json \
	--flat $(INTEGRATION_CHECKS)/flat_timing.txt --tech-lef $(INTEGRATION_TECH_LEF) \
	--neighbour-insertion 5.1 --shift-period 40 --run "$(INTEGRATION_RUN)" \
	--release $(INTEGRATION_RELEASE) --handoff $(INTEGRATION_HANDOFF) \
	--handoff-source gds/edu_top.gds=$(BUILD)/$(INTEGRATION_TOP_LAYOUT)/final/edu_top.gds \
	--handoff-source gds/edu_quad.gds=$(BUILD)/$(INTEGRATION_PARTITION_LAYOUT)/final/edu_quad.gds \
	--previous-release $(INTEGRATION_PREVIOUS) --previous-handoff $(RELEASE_5_0_HANDOFF) \
	--previous-top-report $(RELEASE_5_0_SIGNOFF)/edu_top_dense/report.json \
	--previous-partition-report $(RELEASE_5_0_SIGNOFF)/edu_quad_dense/report.json \
	--previous-top-def $(RELEASE_5_0_BUILD)/top_dense/final/edu_top.def \
	--previous-partition-def $(RELEASE_5_0_BUILD)/quad_dense/final/edu_quad.def \
	--lag-tolerance $(INTEGRATION_LAG_TOLERANCE) $(addprefix --planned-lag ,$(INTEGRATION_PLANNED_LAG))

# Release 5.0's layouts, sign-off runs and hand-off are made at its own commit, so this build
# cannot stand for them
integration_ready = test "$(call release_folder,$(RELEASE_5_0_BUILD))" != "$(call release_folder,$(BUILD))" || { echo "name \
	release $(INTEGRATION_PREVIOUS)'s build, made at $(HANDOFF_BUILT_AT_$(INTEGRATION_PREVIOUS)): RELEASE_5_0_BUILD=DIR"; exit 1; }; \
	for file in $(INTEGRATION_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done; \
	test "$(realpath $(RELEASE_5_0_HANDOFF))" != "$(realpath $(INTEGRATION_HANDOFF))" || { echo "name release \
	$(INTEGRATION_PREVIOUS)'s hand-off, made at $(HANDOFF_BUILT_AT_$(INTEGRATION_PREVIOUS)): RELEASE_5_0_HANDOFF=DIR"; exit 1; }

# The sign-off runs, the own scripts and make handoff come first. An empty INTEGRATION_RUN is refused.
integration-tables: scripts/integration_tables.py
	@test -n "$(INTEGRATION_RUN)" || { echo "name the run record that the figures come from: INTEGRATION_RUN='TITLE'"; exit 1; }
	@$(integration_ready)
	$(PYTHON) scripts/integration_tables.py --top-def $(INTEGRATION_TOP_DEF) $(integration_arguments) \
		--tables $(INTEGRATION_TABLES) --pin-list $(INTEGRATION_PINS) --title "Twinberry-EDU top pins" \
		--command "make integration-tables RELEASE_5_0_BUILD=DIR RELEASE_5_0_HANDOFF=DIR"

# The script must refuse a DEF that lacks a port's pin, one with a pin away from every edge, a
# top whose power is not its own cells and four partitions (Twinberry-EDU design review, row L4),
# a hand-off of other layouts, and one that moves a pin of the top's LEF by one track, swaps two
# pins of the partition's LEF, changes a budget, makes a budget in ns follow the period (row G1)
# or moves the lag by more than the tolerance. Release 5.1 keeps release 5.0's outline, so a
# partition one row away from release 5.0's place must be refused too. The broken hand-offs are
# links to this one's files, with the one file replaced.
INTEGRATION_BAD := $(INTEGRATION_DIR)/bad
integration_bad_run = $(PYTHON) scripts/integration_tables.py --top-def $(1) $(integration_arguments) $(2) \
	--tables $(INTEGRATION_BAD)/tables.rst --pin-list $(INTEGRATION_BAD)/pins.rst > $(INTEGRATION_BAD)/$(3).log 2>&1
integration_bad_handoff = rm -rf $(INTEGRATION_BAD)/$(1) && cp -rs $(abspath $(INTEGRATION_HANDOFF)) $(INTEGRATION_BAD)/$(1) && \
	rm $(INTEGRATION_BAD)/$(1)/$(2)

integration-tables-bad: scripts/integration_tables.py
	@$(integration_ready)
	rm -rf $(INTEGRATION_BAD) && mkdir -p $(INTEGRATION_BAD)
	sed '/^    - test_mode + NET test_mode /,/PLACED\|FIXED/d' $(INTEGRATION_TOP_DEF) > $(INTEGRATION_BAD)/no_pin.def
	! grep -q ' - test_mode + NET' $(INTEGRATION_BAD)/no_pin.def
	if $(call integration_bad_run,$(INTEGRATION_BAD)/no_pin.def,,no_pin); then \
		echo "the tables were written from a DEF without test_mode"; exit 1; fi
	grep 'port test_mode has no pin' $(INTEGRATION_BAD)/no_pin.log
	sed '/^    - sync_line + NET sync_line /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 1651200 1270080 )/' \
		$(INTEGRATION_TOP_DEF) > $(INTEGRATION_BAD)/no_edge.def
	grep -q ' ( 1651200 1270080 ) N ;' $(INTEGRATION_BAD)/no_edge.def
	if $(call integration_bad_run,$(INTEGRATION_BAD)/no_edge.def,,no_edge); then \
		echo "the tables were written with a pin in the middle of the die"; exit 1; fi
	grep 'pin sync_line lies on no edge' $(INTEGRATION_BAD)/no_edge.log

	mkdir -p $(INTEGRATION_BAD)/power
	ln -s $(abspath $(INTEGRATION_SIGNOFF)/power $(INTEGRATION_SIGNOFF)/ir) $(INTEGRATION_BAD)/power/
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 1.0; \
		json.dump(report, open(sys.argv[2], "w"))' $(INTEGRATION_SIGNOFF)/report.json $(INTEGRATION_BAD)/power/report.json
	if $(call integration_bad_run,$(INTEGRATION_TOP_DEF),--top-report $(INTEGRATION_BAD)/power/report.json,power); then \
		echo "the tables took a top whose power is not its own cells and four partitions"; exit 1; fi
	grep -E 'the top.s own cells and four partitions add up to [0-9.]+ mW, not the top.s' $(INTEGRATION_BAD)/power.log

	if $(call integration_bad_run,$(INTEGRATION_TOP_DEF),--handoff-source gds/edu_top.gds=$(INTEGRATION_PARTITION_DEF),other_layout); then \
		echo "the tables took a hand-off of other layouts"; exit 1; fi
	grep 'gds/edu_top.gds is not .*: run make handoff on these layouts first' $(INTEGRATION_BAD)/other_layout.log

	$(call integration_bad_handoff,moved_pin,lef/edu_top.lef)
	awk '/^ *PIN s_evt_tdata\[0\]$$/ {pin = 1} pin && $$1 == "RECT" && !done {$$3 += 0.42; $$5 += 0.42; done = 1} {print}' \
		$(INTEGRATION_HANDOFF)/lef/edu_top.lef > $(INTEGRATION_BAD)/moved_pin/lef/edu_top.lef
	if $(call integration_bad_run,$(INTEGRATION_TOP_DEF),--handoff $(INTEGRATION_BAD)/moved_pin,moved_pin); then \
		echo "the tables took a top LEF with a pin moved by one track"; exit 1; fi
	grep 'lef/edu_top.lef: pin s_evt_tdata\[0\] shapes ' $(INTEGRATION_BAD)/moved_pin.log

	$(call integration_bad_handoff,swapped,lef/edu_quad.lef)
	sed -E 's/^( *(PIN|END) )cfg_addr\[0\]$$/\1swap/; s/^( *(PIN|END) )cfg_addr\[1\]$$/\1cfg_addr[0]/; s/^( *(PIN|END) )swap$$/\1cfg_addr[1]/' \
		$(INTEGRATION_HANDOFF)/lef/edu_quad.lef > $(INTEGRATION_BAD)/swapped/lef/edu_quad.lef
	! cmp -s $(INTEGRATION_HANDOFF)/lef/edu_quad.lef $(INTEGRATION_BAD)/swapped/lef/edu_quad.lef
	if $(call integration_bad_run,$(INTEGRATION_TOP_DEF),--handoff $(INTEGRATION_BAD)/swapped,swapped); then \
		echo "the tables took a partition LEF with two pins swapped"; exit 1; fi
	grep 'lef/edu_quad.lef: pin cfg_addr\[0\] shapes ' $(INTEGRATION_BAD)/swapped.log

	$(call integration_bad_handoff,budget,sdc/edu_top.func.slow.sdc)
	sed 's/^\(set_output_delay .*\)3\.75 - /\13.70 - /' $(INTEGRATION_HANDOFF)/sdc/edu_top.func.slow.sdc \
		> $(INTEGRATION_BAD)/budget/sdc/edu_top.func.slow.sdc
	! cmp -s $(INTEGRATION_HANDOFF)/sdc/edu_top.func.slow.sdc $(INTEGRATION_BAD)/budget/sdc/edu_top.func.slow.sdc
	if $(call integration_bad_run,$(INTEGRATION_TOP_DEF),--handoff $(INTEGRATION_BAD)/budget,budget); then \
		echo "the tables took a drain budget of 3.70 ns"; exit 1; fi
	grep 'sdc/edu_top.func.slow.sdc: command [0-9]* differs from release $(INTEGRATION_PREVIOUS).s beyond the measured arrivals' $(INTEGRATION_BAD)/budget.log

	$(call integration_bad_handoff,share,sdc/edu_top.func.slow.sdc)
	sed 's/^\(set_output_delay .*-max \)\[expr {3\.75 - /\1[expr {0.45 * $$core_period - /' \
		$(INTEGRATION_HANDOFF)/sdc/edu_top.func.slow.sdc > $(INTEGRATION_BAD)/share/sdc/edu_top.func.slow.sdc
	! cmp -s $(INTEGRATION_HANDOFF)/sdc/edu_top.func.slow.sdc $(INTEGRATION_BAD)/share/sdc/edu_top.func.slow.sdc
	if $(call integration_bad_run,$(INTEGRATION_TOP_DEF),--handoff $(INTEGRATION_BAD)/share,share); then \
		echo "the tables took a drain budget of 45% of the period"; exit 1; fi
	grep 'makes the budget of m_pix_.* follow the core_clk period' $(INTEGRATION_BAD)/share.log

	$(call integration_bad_handoff,lag,sdc/edu_top.func.slow.sdc)
	awk '$$1 == "set" && $$2 == "core_lag" {$$3 = sprintf("%.3f", $$3 + 0.1)} {print}' \
		$(INTEGRATION_HANDOFF)/sdc/edu_top.func.slow.sdc > $(INTEGRATION_BAD)/lag/sdc/edu_top.func.slow.sdc
	if $(call integration_bad_run,$(INTEGRATION_TOP_DEF),--handoff $(INTEGRATION_BAD)/lag,lag); then \
		echo "the tables took a core_clk lag 0.1 ns off"; exit 1; fi
	grep 'core_lag .* more than $(INTEGRATION_LAG_TOLERANCE) ns from the 0.942 ns of the planned mean arrival' $(INTEGRATION_BAD)/lag.log

	$(call integration_bad_handoff,planned,sdc/edu_top.func.fast.sdc)
	awk '$$1 == "set" && $$2 == "core_lag" {$$3 = sprintf("%.3f", $$3 + 0.01)} {print}' \
		$(INTEGRATION_HANDOFF)/sdc/edu_top.func.fast.sdc > $(INTEGRATION_BAD)/planned/sdc/edu_top.func.fast.sdc
	if $(call integration_bad_run,$(INTEGRATION_TOP_DEF),--handoff $(INTEGRATION_BAD)/planned,planned); then \
		echo "the tables took a fast-corner core_clk lag 0.01 ns off its plan"; exit 1; fi
	grep 'core_lag .* where the planned arrival gives 0.942 ns' $(INTEGRATION_BAD)/planned.log

	awk '$$2 == "u_quad1" && $$3 == "edu_quad" {for (i = 4; i < NF; i++) if ($$i == "FIXED" || $$i == "PLACED") {$$(i + 3) += 3780; break}} {print}' \
		$(RELEASE_5_0_BUILD)/top_dense/final/edu_top.def > $(INTEGRATION_BAD)/moved_partition.def
	! cmp -s $(RELEASE_5_0_BUILD)/top_dense/final/edu_top.def $(INTEGRATION_BAD)/moved_partition.def
	if $(call integration_bad_run,$(INTEGRATION_TOP_DEF),--previous-top-def $(INTEGRATION_BAD)/moved_partition.def,moved_partition); then \
		echo "the tables took a partition one row away from release $(INTEGRATION_PREVIOUS)'s place"; exit 1; fi
	grep 'u_quad1 in the top stands at .*, release $(INTEGRATION_PREVIOUS) places it at ' $(INTEGRATION_BAD)/moved_partition.log

	sed '0,/  ->  /s//  =>  /' $(INTEGRATION_CHECKS)/flat_timing.txt > $(INTEGRATION_BAD)/flat_timing.txt
	! cmp -s $(INTEGRATION_CHECKS)/flat_timing.txt $(INTEGRATION_BAD)/flat_timing.txt
	if $(call integration_bad_run,$(INTEGRATION_TOP_DEF),--flat $(INTEGRATION_BAD)/flat_timing.txt,flat); then \
		echo "the tables read flat timing with a worst path they could not parse"; exit 1; fi
	grep 'unread worst path' $(INTEGRATION_BAD)/flat.log

	! test -e $(INTEGRATION_BAD)/tables.rst
	@echo "the table script refused both broken DEF files, the power that does not add up, the hand-off of other layouts, the moved pin, the swapped pins, the changed budget, the budget as a share of the period, the moved lag, the lag off its plan, the moved partition and the unread flat path"

# The spare tables, the release tables of 2.1 and 2.2 and the tables of earlier releases were
# written at the commits that the README names, from the levels that those commits build.

# Release 2.2 against release 3.0, each from its own build and its own power analysis. Until
# release 3.0 is built, RELEASE_3_0=2.2 sets 2.2 against itself as a trial.
.PHONY: release-table-3.0 release-table-3.0-bad
RELEASE_2_2_BUILD ?= $(BUILD)
RELEASE_2_2_RUN ?= Sign-off of release 2.2, clean run
RELEASE_TABLE_OPTIONS ?=
RELEASE_3_0_BUILD ?= $(BUILD)
RELEASE_3_0 ?= 3.0
ifeq ($(RELEASE_3_0),3.0)
RELEASE_3_0_LEVELS := edu_top_lp edu_quad_lp
RELEASE_3_0_RUN ?= Sign-off of release 3.0, clean run
RELEASE_3_0_OUTPUT ?= doc/release_compare_3.0.rst
else
RELEASE_3_0_LEVELS := edu_top_compact_eco2 edu_quad_compact
RELEASE_3_0_RUN ?= $(RELEASE_2_2_RUN)
RELEASE_3_0_OUTPUT ?= $(BUILD)/release_table/trial_3.0.rst
endif
release_power = $(MAKE) --no-print-directory power-analysis POWER_DIR=$(BUILD)/power/$(1) \
	POWER_TOP_RUN=$(2)/signoff/$(word 1,$(3)) POWER_PARTITION_RUN=$(2)/signoff/$(word 2,$(3))
release_table_lp = $(PYTHON) scripts/release_table.py --old 2.2 $(RELEASE_2_2_BUILD) \
	--new $(RELEASE_3_0) $(RELEASE_3_0_BUILD) --old-run "$(RELEASE_2_2_RUN)" --new-run "$(RELEASE_3_0_RUN)" \
	--old-power $(abspath $(BUILD))/power/2.2 --new-power $(abspath $(BUILD))/power/$(RELEASE_3_0) \
	--command "make release-table-3.0" $(RELEASE_TABLE_OPTIONS)

release-table-3.0: scripts/release_table.py
	$(call release_power,2.2,$(RELEASE_2_2_BUILD),edu_top_compact_eco2 edu_quad_compact)
	$(call release_power,$(RELEASE_3_0),$(RELEASE_3_0_BUILD),$(RELEASE_3_0_LEVELS))
	mkdir -p $(dir $(RELEASE_3_0_OUTPUT))
	$(release_table_lp) -o $(RELEASE_3_0_OUTPUT)

# The table must refuse a partition run whose total is not the one that the top's run counts
# (design review, row L4)
RELEASE_TABLE_LP_BAD ?= $(BUILD)/release_table/bad_lp
RELEASE_3_0_PARTITION_RUN = $(RELEASE_3_0_BUILD)/signoff/$(word 2,$(RELEASE_3_0_LEVELS))

release-table-3.0-bad: scripts/release_table.py
	$(call release_power,2.2,$(RELEASE_2_2_BUILD),edu_top_compact_eco2 edu_quad_compact)
	$(call release_power,$(RELEASE_3_0),$(RELEASE_3_0_BUILD),$(RELEASE_3_0_LEVELS))
	rm -rf $(RELEASE_TABLE_LP_BAD) && mkdir -p $(RELEASE_TABLE_LP_BAD)/partition
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["figures"]["power_mw"] *= 1.01; json.dump(report, open(sys.argv[2], "w"))' \
		$(RELEASE_3_0_PARTITION_RUN)/report.json $(RELEASE_TABLE_LP_BAD)/partition/report.json
	touch -r $(RELEASE_3_0_PARTITION_RUN)/report.json $(RELEASE_TABLE_LP_BAD)/partition/report.json
	if $(release_table_lp) --use new signoff/$(word 2,$(RELEASE_3_0_LEVELS)) $(RELEASE_TABLE_LP_BAD)/partition \
		-o $(RELEASE_TABLE_LP_BAD)/table.rst > $(RELEASE_TABLE_LP_BAD)/table.log 2>&1; then \
		echo "the table was written from a partition run that the top's run does not count"; exit 1; fi
	grep 'the two runs are not of one build (design review, row L4)' $(RELEASE_TABLE_LP_BAD)/table.log
	! test -e $(RELEASE_TABLE_LP_BAD)/table.rst
	@echo "the release table refused a partition total 1% off the one that the top's run counts"

# Release 3.0 against release 4.0, each from its own build, its power analysis and the speed
# sessions of its own layouts: release 3.0's at 8.333 ns with the constraints of its commit,
# release 4.0's at 7.407 ns with the head's, both in the functional mode at the slow and fast
# corners. Until release 4.0 is built, RELEASE_4_0=3.0 sets 3.0 against itself as a trial.
.PHONY: release-table-4.0 release-table-4.0-bad
RELEASE_4_0_BUILD ?= $(BUILD)
RELEASE_4_0 ?= 4.0
ifeq ($(RELEASE_4_0),4.0)
RELEASE_4_0_LEVELS := edu_top_hs edu_quad_hs
RELEASE_4_0_LAYOUT := quad_hs
RELEASE_4_0_PERIOD := 7.407
RELEASE_4_0_RUN ?= Sign-off of release 4.0, clean run
RELEASE_4_0_OUTPUT ?= doc/release_compare_4.0.rst
else
RELEASE_4_0_LEVELS := edu_top_lp edu_quad_lp
RELEASE_4_0_LAYOUT := quad_lp
RELEASE_4_0_PERIOD := 8.333
RELEASE_4_0_RUN ?= Sign-off of release 3.0, clean run
RELEASE_4_0_OUTPUT ?= $(BUILD)/release_table/trial_4.0.rst
endif

# Sessions: release, build, period, partition layout, top and partition run
release_speed = $(MAKE) --no-print-directory speed-sessions SPEED_BASE=$(2) SPEED_DIR=$(BUILD)/speed/release-$(1) \
	SPEED_PERIODS=$(3) SPEED_CORNERS_$(3)="$(CHECK_SLOW) $(CHECK_FAST)" SPEED_MODES=func \
	SPEED_PARTITION_LAYOUT=$(4) SPEED_TOP_RUN=$(word 1,$(5)) SPEED_PARTITION_RUN=$(word 2,$(5))
release_inputs_hs = $(call release_power,3.0,$(RELEASE_3_0_BUILD),edu_top_lp edu_quad_lp) && \
	$(call release_power,$(RELEASE_4_0),$(RELEASE_4_0_BUILD),$(RELEASE_4_0_LEVELS)) && \
	$(call release_speed,3.0,$(RELEASE_3_0_BUILD),8.333,quad_lp,edu_top_lp edu_quad_lp) && \
	$(call release_speed,$(RELEASE_4_0),$(RELEASE_4_0_BUILD),$(RELEASE_4_0_PERIOD),$(RELEASE_4_0_LAYOUT),$(RELEASE_4_0_LEVELS))
release_table_hs = $(PYTHON) scripts/release_table.py --old 3.0 $(RELEASE_3_0_BUILD) \
	--new $(RELEASE_4_0) $(RELEASE_4_0_BUILD) --old-run "$(RELEASE_3_0_RUN)" --new-run "$(RELEASE_4_0_RUN)" \
	--old-power $(abspath $(BUILD))/power/3.0 --new-power $(abspath $(BUILD))/power/$(RELEASE_4_0) \
	--old-speed $(abspath $(BUILD))/speed/release-3.0 --new-speed $(abspath $(BUILD))/speed/release-$(RELEASE_4_0) \
	--command "make release-table-4.0" $(RELEASE_TABLE_OPTIONS)

release-table-4.0: scripts/release_table.py
	$(release_inputs_hs)
	mkdir -p $(dir $(RELEASE_4_0_OUTPUT))
	$(release_table_hs) -o $(RELEASE_4_0_OUTPUT)

# The table must refuse a partition run whose total is not the one that the top's run counts
# (design review, row L4)
RELEASE_TABLE_HS_BAD ?= $(BUILD)/release_table/bad_hs
RELEASE_4_0_PARTITION_RUN = $(RELEASE_4_0_BUILD)/signoff/$(word 2,$(RELEASE_4_0_LEVELS))

release-table-4.0-bad: scripts/release_table.py
	$(release_inputs_hs)
	rm -rf $(RELEASE_TABLE_HS_BAD) && mkdir -p $(RELEASE_TABLE_HS_BAD)/partition
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["figures"]["power_mw"] *= 1.01; json.dump(report, open(sys.argv[2], "w"))' \
		$(RELEASE_4_0_PARTITION_RUN)/report.json $(RELEASE_TABLE_HS_BAD)/partition/report.json
	touch -r $(RELEASE_4_0_PARTITION_RUN)/report.json $(RELEASE_TABLE_HS_BAD)/partition/report.json
	if $(release_table_hs) --use new signoff/$(word 2,$(RELEASE_4_0_LEVELS)) $(RELEASE_TABLE_HS_BAD)/partition \
		-o $(RELEASE_TABLE_HS_BAD)/table.rst > $(RELEASE_TABLE_HS_BAD)/table.log 2>&1; then \
		echo "the table was written from a partition run that the top's run does not count"; exit 1; fi
	grep 'the two runs are not of one build (design review, row L4)' $(RELEASE_TABLE_HS_BAD)/table.log
	! test -e $(RELEASE_TABLE_HS_BAD)/table.rst
	@echo "the release table refused a partition total 1% off the one that the top's run counts"

# Release 4.0 against release 4.1, the same RTL and partition layout with the top laid out again.
# Both are timed at 7.407 ns with the head's constraints, and their flat sessions read the
# reference that each build's flat timing resolved, so that they time what the flat rows give.
# Release 4.0's build must be named (RELEASE_4_0_BUILD=DIR). Its flat timing was run again by
# release 4.1's check, and the table names release 4.0's own figures from the run whose row in
# runs/runs.csv is RELEASE_4_0_FLAT_RUN. Until release 4.1 is built, RELEASE_4_1=4.0 sets 4.0
# against itself as a trial.
.PHONY: release-table-4.1 release-table-4.1-bad
RELEASE_4_1_BUILD ?= $(BUILD)
RELEASE_4_1 ?= 4.1
RELEASE_4_0_FLAT_RUN ?= signoff-8
ifeq ($(RELEASE_4_1),4.1)
RELEASE_4_1_RUN ?= Sign-off of release 4.1, clean run
RELEASE_4_1_OUTPUT ?= doc/release_compare_4.1.rst
else
RELEASE_4_1_BUILD := $(RELEASE_4_0_BUILD)
RELEASE_4_1_RUN ?= $(RELEASE_4_0_RUN)
RELEASE_4_1_OUTPUT ?= $(BUILD)/release_table/trial_4.1.rst
endif
RELEASE_4_1_SPEED := $(BUILD)/speed/table-4.1
RELEASE_4_1_REFERENCE := checks/edu_top_hs/final/reference/edu_top.MODE.CORNER

# Sessions: release, build
release_speed_resolved = $(MAKE) --no-print-directory speed-sessions SPEED_BASE=$(2) \
	SPEED_DIR=$(RELEASE_4_1_SPEED)/release-$(1) SPEED_PERIODS=7.407 SPEED_CORNERS_7.407="$(CHECK_SLOW) $(CHECK_FAST)" \
	SPEED_MODES=func SPEED_PARTITION_LAYOUT=quad_hs SPEED_TOP_RUN=edu_top_hs SPEED_PARTITION_RUN=edu_quad_hs \
	SPEED_FLAT_SDC=$(2)/$(RELEASE_4_1_REFERENCE).sdc SPEED_FLAT_FACTS=$(2)/$(RELEASE_4_1_REFERENCE).facts
release_folder = $(or $(realpath $(1)),$(abspath $(1)))
release_inputs_4_1 = test "$(call release_folder,$(RELEASE_4_0_BUILD))" != "$(call release_folder,$(BUILD))" \
		|| { echo "name release 4.0's build: RELEASE_4_0_BUILD=DIR"; exit 1; } && \
	$(call release_power,4.0,$(RELEASE_4_0_BUILD),edu_top_hs edu_quad_hs) && \
	$(call release_speed_resolved,4.0,$(RELEASE_4_0_BUILD)) \
	$(if $(filter 4.1,$(RELEASE_4_1)),&& $(call release_power,4.1,$(RELEASE_4_1_BUILD),edu_top_hs edu_quad_hs) && \
		$(call release_speed_resolved,4.1,$(RELEASE_4_1_BUILD)))
release_table_4_1 = $(PYTHON) scripts/release_table.py --old 4.0 $(RELEASE_4_0_BUILD) \
	--new $(RELEASE_4_1) $(RELEASE_4_1_BUILD) --old-run "$(RELEASE_4_0_RUN)" --new-run "$(RELEASE_4_1_RUN)" \
	--old-power $(abspath $(BUILD))/power/4.0 --new-power $(abspath $(BUILD))/power/$(RELEASE_4_1) \
	--old-speed $(abspath $(RELEASE_4_1_SPEED))/release-4.0 \
	--new-speed $(abspath $(RELEASE_4_1_SPEED))/release-$(RELEASE_4_1) \
	--old-flat-run $(RELEASE_4_0_FLAT_RUN) --command "make release-table-4.1 RELEASE_4_0_BUILD=DIR" $(RELEASE_TABLE_OPTIONS)

release-table-4.1: scripts/release_table.py
	$(release_inputs_4_1)
	mkdir -p $(dir $(RELEASE_4_1_OUTPUT))
	$(release_table_4_1) -o $(RELEASE_4_1_OUTPUT)

# The table must refuse a partition run whose total is not the one that the top's run counts
# (design review, row L4)
RELEASE_TABLE_4_1_BAD ?= $(BUILD)/release_table/bad_4.1

release-table-4.1-bad: scripts/release_table.py
	$(release_inputs_4_1)
	rm -rf $(RELEASE_TABLE_4_1_BAD) && mkdir -p $(RELEASE_TABLE_4_1_BAD)/partition
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["figures"]["power_mw"] *= 1.01; json.dump(report, open(sys.argv[2], "w"))' \
		$(RELEASE_4_1_BUILD)/signoff/edu_quad_hs/report.json $(RELEASE_TABLE_4_1_BAD)/partition/report.json
	touch -r $(RELEASE_4_1_BUILD)/signoff/edu_quad_hs/report.json $(RELEASE_TABLE_4_1_BAD)/partition/report.json
	if $(release_table_4_1) --use new signoff/edu_quad_hs $(RELEASE_TABLE_4_1_BAD)/partition \
		-o $(RELEASE_TABLE_4_1_BAD)/table.rst > $(RELEASE_TABLE_4_1_BAD)/table.log 2>&1; then \
		echo "the table was written from a partition run that the top's run does not count"; exit 1; fi
	grep 'the two runs are not of one build (design review, row L4)' $(RELEASE_TABLE_4_1_BAD)/table.log
	! test -e $(RELEASE_TABLE_4_1_BAD)/table.rst
	@echo "the release table refused a partition total 1% off the one that the top's run counts"

# Release 4.1 against release 5.0, release 4.1's netlists on the smaller outline of the area
# recovery. Both are timed at 7.407 ns with the head's constraints, their flat sessions read the
# reference that each build's flat timing resolved, and the area analysis measures each release's
# routed layouts. Release 4.1's build must be named (RELEASE_4_1_BUILD=DIR). Release 5.0's is
# RELEASE_5_0_BUILD, this one by default, with its own scripts' results in checks_dense/. Until
# release 5.0 is built, RELEASE_5_0=4.1 sets 4.1 against itself as a trial.
.PHONY: release-table-5.0 release-table-5.0-bad
RELEASE_5_0_BUILD ?= $(BUILD)
RELEASE_5_0 ?= 5.0
ifeq ($(RELEASE_5_0),5.0)
RELEASE_5_0_LEVELS := edu_top_dense edu_quad_dense
RELEASE_5_0_LAYOUTS := quad_dense top_dense
RELEASE_5_0_REFERENCE := checks_dense/edu_top_dense/final/reference/edu_top.MODE.CORNER
RELEASE_5_0_RUN ?= Sign-off of release 5.0, clean run
RELEASE_5_0_OUTPUT ?= doc/release_compare_5.0.rst
else
RELEASE_5_0_BUILD := $(RELEASE_4_1_BUILD)
RELEASE_5_0_LEVELS := edu_top_hs edu_quad_hs
RELEASE_5_0_LAYOUTS := quad_hs top_hs
RELEASE_5_0_REFERENCE := $(RELEASE_4_1_REFERENCE)
RELEASE_5_0_RUN ?= $(RELEASE_4_1_RUN)
RELEASE_5_0_OUTPUT ?= $(BUILD)/release_table/trial_5.0.rst
endif
RELEASE_5_0_SPEED := $(BUILD)/speed/table-5.0
RELEASE_5_0_AREA := $(BUILD)/area/table-5.0

# Sessions and area analysis: release, build, partition and top layout, top and partition run,
# flat reference. The area analysis is given the build as an absolute path, so that it reads the
# routed databases there and never remakes a layout of this build.
release_speed_dense = $(MAKE) --no-print-directory speed-sessions SPEED_BASE=$(2) \
	SPEED_DIR=$(RELEASE_5_0_SPEED)/release-$(1) SPEED_PERIODS=7.407 SPEED_CORNERS_7.407="$(CHECK_SLOW) $(CHECK_FAST)" \
	SPEED_MODES=func SPEED_PARTITION_LAYOUT=$(word 1,$(3)) SPEED_TOP_RUN=$(word 1,$(4)) \
	SPEED_PARTITION_RUN=$(word 2,$(4)) SPEED_FLAT_SDC=$(2)/$(5).sdc SPEED_FLAT_FACTS=$(2)/$(5).facts
release_area = $(MAKE) --no-print-directory area-analysis AREA_BUILD=$(abspath $(2)) \
	AREA_DIR=$(RELEASE_5_0_AREA)/release-$(1) AREA_PARTITION_LEVEL=$(word 1,$(3)) AREA_TOP_LEVEL=$(word 2,$(3))
release_inputs_5_0 = test "$(call release_folder,$(RELEASE_4_1_BUILD))" != "$(call release_folder,$(BUILD))" \
		|| { echo "name release 4.1's build: RELEASE_4_1_BUILD=DIR"; exit 1; } && \
	$(call release_power,4.1,$(RELEASE_4_1_BUILD),edu_top_hs edu_quad_hs) && \
	$(call release_speed_dense,4.1,$(RELEASE_4_1_BUILD),quad_hs top_hs,edu_top_hs edu_quad_hs,$(RELEASE_4_1_REFERENCE)) && \
	$(call release_area,4.1,$(RELEASE_4_1_BUILD),quad_hs top_hs) \
	$(if $(filter 5.0,$(RELEASE_5_0)),&& $(call release_power,5.0,$(RELEASE_5_0_BUILD),$(RELEASE_5_0_LEVELS)) && \
		$(call release_speed_dense,5.0,$(RELEASE_5_0_BUILD),$(RELEASE_5_0_LAYOUTS),$(RELEASE_5_0_LEVELS),$(RELEASE_5_0_REFERENCE)) && \
		$(call release_area,5.0,$(RELEASE_5_0_BUILD),$(RELEASE_5_0_LAYOUTS)))
release_table_5_0 = $(PYTHON) scripts/release_table.py --old 4.1 $(RELEASE_4_1_BUILD) \
	--new $(RELEASE_5_0) $(RELEASE_5_0_BUILD) --old-run "$(RELEASE_4_1_RUN)" --new-run "$(RELEASE_5_0_RUN)" \
	--old-power $(abspath $(BUILD))/power/4.1 --new-power $(abspath $(BUILD))/power/$(RELEASE_5_0) \
	--old-speed $(abspath $(RELEASE_5_0_SPEED))/release-4.1 --new-speed $(abspath $(RELEASE_5_0_SPEED))/release-$(RELEASE_5_0) \
	--old-area $(abspath $(RELEASE_5_0_AREA))/release-4.1 --new-area $(abspath $(RELEASE_5_0_AREA))/release-$(RELEASE_5_0) \
	--command "make release-table-5.0 RELEASE_4_1_BUILD=DIR" $(RELEASE_TABLE_OPTIONS)

release-table-5.0: scripts/release_table.py
	@test -n "$(RELEASE_5_0_RUN)" || { echo "name the run record of release 5.0's build: RELEASE_5_0_RUN='TITLE'"; exit 1; }
	$(release_inputs_5_0)
	mkdir -p $(dir $(RELEASE_5_0_OUTPUT))
	$(release_table_5_0) -o $(RELEASE_5_0_OUTPUT)

# The table must refuse a partition run whose total is not the one that the top's run counts
# (design review, row L4)
RELEASE_TABLE_5_0_BAD ?= $(BUILD)/release_table/bad_5.0
RELEASE_5_0_PARTITION_RUN = $(RELEASE_5_0_BUILD)/signoff/$(word 2,$(RELEASE_5_0_LEVELS))

release-table-5.0-bad: scripts/release_table.py
	$(release_inputs_5_0)
	rm -rf $(RELEASE_TABLE_5_0_BAD) && mkdir -p $(RELEASE_TABLE_5_0_BAD)/partition
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["figures"]["power_mw"] *= 1.01; json.dump(report, open(sys.argv[2], "w"))' \
		$(RELEASE_5_0_PARTITION_RUN)/report.json $(RELEASE_TABLE_5_0_BAD)/partition/report.json
	touch -r $(RELEASE_5_0_PARTITION_RUN)/report.json $(RELEASE_TABLE_5_0_BAD)/partition/report.json
	if $(release_table_5_0) --use new signoff/$(word 2,$(RELEASE_5_0_LEVELS)) $(RELEASE_TABLE_5_0_BAD)/partition \
		-o $(RELEASE_TABLE_5_0_BAD)/table.rst > $(RELEASE_TABLE_5_0_BAD)/table.log 2>&1; then \
		echo "the table was written from a partition run that the top's run does not count"; exit 1; fi
	grep 'the two runs are not of one build (design review, row L4)' $(RELEASE_TABLE_5_0_BAD)/table.log
	! test -e $(RELEASE_TABLE_5_0_BAD)/table.rst
	@echo "the release table refused a partition total 1% off the one that the top's run counts"
