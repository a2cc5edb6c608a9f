# Tables of the integration notes, from the final layouts and their sign-off outputs

.PHONY: integration-tables integration-tables-bad

INTEGRATION_DIR ?= $(BUILD)/integration
INTEGRATION_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The top that the tables describe, with its partition, sign-off runs and the own scripts' results
# on it. Release 2.2 is the top after ECO 2 on the compact partition, written to the notes' own
# tables and pin page. Release 2.1 is the compact top with its spare cells, release 1.1 the top
# after ECO 1, and release 1.0 the release top, each written to files that carry its number. Every
# release has the same ports, so the tables of each take them from the same RTL.
# Release 2.0 is the compact top without spares. Its tables and pin page were written at its own
# commit, 60b538136b13, and are kept as doc/integration_tables_2.0.rst and doc/pin_list_2.0.rst,
# since the same levels now build release 2.1.
INTEGRATION_LEVEL ?= edu_top_compact_eco2
ifeq ($(INTEGRATION_LEVEL),edu_top_compact_eco2)
INTEGRATION_TOP_DEF := $(BUILD)/eco2/final/edu_top.def
INTEGRATION_PARTITION_LEVEL := edu_quad_compact
INTEGRATION_PARTITION_DEF := $(BUILD)/quad_compact/final/edu_quad.def
INTEGRATION_CHECKS := $(BUILD)/checks/edu_top_compact_eco2/final
INTEGRATION_RUN ?= Sign-off of release 2.2, clean run
INTEGRATION_RELEASE := 2.2
INTEGRATION_NAMED := --top-level edu_top_compact_eco2 --partition-level edu_quad_compact
else ifeq ($(INTEGRATION_LEVEL),edu_top_compact)
INTEGRATION_TOP_DEF := $(BUILD)/top_compact/final/edu_top.def
INTEGRATION_PARTITION_LEVEL := edu_quad_compact
INTEGRATION_PARTITION_DEF := $(BUILD)/quad_compact/final/edu_quad.def
INTEGRATION_CHECKS := $(BUILD)/checks/edu_top_compact/final
INTEGRATION_RUN ?= Sign-off of release 2.1, clean run
INTEGRATION_RELEASE := 2.1
INTEGRATION_NAMED := --top-level edu_top_compact --partition-level edu_quad_compact
else ifeq ($(INTEGRATION_LEVEL),edu_top_eco1)
INTEGRATION_TOP_DEF := $(BUILD)/eco1/final/edu_top.def
INTEGRATION_CHECKS := $(BUILD)/checks/edu_top_eco1/final
INTEGRATION_RUN ?= Sign-off of release 1.1, clean run
INTEGRATION_RELEASE := 1.1
else ifeq ($(INTEGRATION_LEVEL),edu_top)
INTEGRATION_TOP_DEF := $(BUILD)/top/final/edu_top.def
INTEGRATION_CHECKS := $(BUILD)/checks/final
INTEGRATION_RUN ?= Sign-off from a clean checkout
INTEGRATION_RELEASE := 1.0
else
$(error INTEGRATION_LEVEL is edu_top_compact_eco2, edu_top_compact, edu_top_eco1 or edu_top, not '$(INTEGRATION_LEVEL)')
endif
ifeq ($(INTEGRATION_RELEASE),2.0)
$(error release 2.0's tables were written at its own commit, 60b538136b13; this one writes 2.2, 2.1, 1.1 or 1.0)
endif
INTEGRATION_PARTITION_LEVEL ?= edu_quad
INTEGRATION_PARTITION_DEF ?= $(BUILD)/quad/final/edu_quad.def
INTEGRATION_SIGNOFF := $(BUILD)/signoff/$(INTEGRATION_LEVEL)
INTEGRATION_PARTITION_SIGNOFF := $(BUILD)/signoff/$(INTEGRATION_PARTITION_LEVEL)

# Files: the current release's are the notes' own, an earlier release's carry its number
comma := ,
INTEGRATION_SUFFIX := $(if $(filter 2.2,$(INTEGRATION_RELEASE)),,_$(INTEGRATION_RELEASE))
INTEGRATION_TABLES := doc/integration_tables$(INTEGRATION_SUFFIX).rst
INTEGRATION_PINS := doc/pin_list$(INTEGRATION_SUFFIX).rst
INTEGRATION_TITLE := Twinberry-EDU top pins$(if $(INTEGRATION_SUFFIX),$(comma) release $(INTEGRATION_RELEASE))
INTEGRATION_COMMAND := make integration-tables$(if $(INTEGRATION_SUFFIX), INTEGRATION_LEVEL=$(INTEGRATION_LEVEL))

INTEGRATION_INPUTS := $(INTEGRATION_TOP_DEF) $(INTEGRATION_PARTITION_DEF) \
	$(INTEGRATION_SIGNOFF)/report.json $(INTEGRATION_PARTITION_SIGNOFF)/report.json \
	$(INTEGRATION_CHECKS)/clock_insertion.txt $(INTEGRATION_CHECKS)/scan/edu_top/chains.json \
	$(INTEGRATION_CHECKS)/flat_timing.txt

# Every argument but the top's DEF
integration_arguments = --partition-def $(INTEGRATION_PARTITION_DEF) \
	--rtl rtl/top/edu_top.sv --config signoff/$(INTEGRATION_LEVEL).limits.toml signoff/$(INTEGRATION_LEVEL).toml \
	--partition-limits signoff/$(INTEGRATION_PARTITION_LEVEL).limits.toml \
	--top-report $(INTEGRATION_SIGNOFF)/report.json --partition-report $(INTEGRATION_PARTITION_SIGNOFF)/report.json \
	--timing $(INTEGRATION_SIGNOFF)/timing $(INTEGRATION_NAMED) \
	--insertion $(INTEGRATION_CHECKS)/clock_insertion.txt --chains $(INTEGRATION_CHECKS)/scan/edu_top/chains.json \
	--flat $(INTEGRATION_CHECKS)/flat_timing.txt --tech-lef $(INTEGRATION_TECH_LEF) \
	--neighbour-insertion 5.1 --shift-period 40 --run "$(INTEGRATION_RUN)"

# Every level names its run record by default, and an empty INTEGRATION_RUN is refused
integration-tables: scripts/integration_tables.py
	@test -n "$(INTEGRATION_RUN)" || { echo "name the run record that the figures come from: INTEGRATION_RUN='TITLE'"; exit 1; }
	@for file in $(INTEGRATION_INPUTS); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	$(PYTHON) scripts/integration_tables.py --top-def $(INTEGRATION_TOP_DEF) $(integration_arguments) \
		--tables $(INTEGRATION_TABLES) --pin-list $(INTEGRATION_PINS) --title "$(INTEGRATION_TITLE)" \
		--command "$(INTEGRATION_COMMAND)"

# The script must refuse a DEF that lacks a port's pin, and one with a pin away from every edge
INTEGRATION_BAD := $(INTEGRATION_DIR)/bad

integration-tables-bad: scripts/integration_tables.py
	@test -s $(INTEGRATION_TOP_DEF) || { echo "missing input: $(INTEGRATION_TOP_DEF)"; exit 1; }
	rm -rf $(INTEGRATION_BAD) && mkdir -p $(INTEGRATION_BAD)
	sed '/^    - test_mode + NET test_mode /,/PLACED\|FIXED/d' $(INTEGRATION_TOP_DEF) > $(INTEGRATION_BAD)/no_pin.def
	! grep -q ' - test_mode + NET' $(INTEGRATION_BAD)/no_pin.def
	if $(PYTHON) scripts/integration_tables.py --top-def $(INTEGRATION_BAD)/no_pin.def $(integration_arguments) \
		--tables $(INTEGRATION_BAD)/tables.rst --pin-list $(INTEGRATION_BAD)/pins.rst > $(INTEGRATION_BAD)/no_pin.log 2>&1; then \
		echo "the tables were written from a DEF without test_mode"; exit 1; fi
	grep 'port test_mode has no pin' $(INTEGRATION_BAD)/no_pin.log
	sed '/^    - sync_line + NET sync_line /,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/\1 ( 1651200 1270080 )/' \
		$(INTEGRATION_TOP_DEF) > $(INTEGRATION_BAD)/no_edge.def
	grep -q ' ( 1651200 1270080 ) N ;' $(INTEGRATION_BAD)/no_edge.def
	if $(PYTHON) scripts/integration_tables.py --top-def $(INTEGRATION_BAD)/no_edge.def $(integration_arguments) \
		--tables $(INTEGRATION_BAD)/tables.rst --pin-list $(INTEGRATION_BAD)/pins.rst > $(INTEGRATION_BAD)/no_edge.log 2>&1; then \
		echo "the tables were written with a pin in the middle of the die"; exit 1; fi
	grep 'pin sync_line lies on no edge' $(INTEGRATION_BAD)/no_edge.log
	! test -e $(INTEGRATION_BAD)/tables.rst
	@echo "the table script refused both broken DEF files"

# Spare clusters of release 2.1 from both compact levels' final layouts
.PHONY: spare-tables
SPARE_TABLES_RUN ?= Sign-off of release 2.1, clean run
spare-tables: $(BUILD)/quad_compact/final/edu_quad.def $(BUILD)/top_compact/final/edu_top.def scripts/spare_tables.py
	$(PYTHON) scripts/spare_tables.py --partition $(BUILD)/quad_compact/final/edu_quad.def \
		--top $(BUILD)/top_compact/final/edu_top.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		--run "$(SPARE_TABLES_RUN)" --command "make spare-tables" -o doc/spare_tables.rst

# Release 2.0 against release 2.1, from release 2.0's build folder and this one. A sign-off run
# made with its own --out folder is named with RELEASE_TABLE_OPTIONS='--use 2.1 signoff/LEVEL DIR'.
.PHONY: release-table-2.1 release-table-2.1-bad
RELEASE_2_0_RUN := Sign-off of release 2.0, clean run
RELEASE_2_1_RUN ?= Sign-off of release 2.1, clean run
RELEASE_TABLE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RELEASE_TABLE_OPTIONS ?=
release_table = $(PYTHON) scripts/release_table.py --old 2.0 $(RELEASE_2_0_BUILD) --new 2.1 $(BUILD) \
	--old-run "$(RELEASE_2_0_RUN)" --new-run "$(RELEASE_2_1_RUN)" --liberty $(RELEASE_TABLE_LIBERTY) \
	--command "make release-table-2.1 RELEASE_2_0_BUILD=DIR" $(RELEASE_TABLE_OPTIONS)
release_build_named = test -n "$(RELEASE_2_0_BUILD)" || { echo "name release 2.0's build folder: RELEASE_2_0_BUILD=DIR"; exit 1; }

release-table-2.1: scripts/release_table.py
	@$(release_build_named)
	$(release_table) -o doc/release_compare_2.1.rst

# The table must not be written from a power table with a cut line, nor without the leaf skew report
RELEASE_TABLE_BAD ?= $(BUILD)/release_table/bad
RELEASE_2_0_POWER := $(RELEASE_2_0_BUILD)/signoff/edu_quad_compact/power/instances.tsv

release-table-2.1-bad: scripts/release_table.py
	@$(release_build_named)
	rm -rf $(RELEASE_TABLE_BAD) && mkdir -p $(RELEASE_TABLE_BAD)/power $(RELEASE_TABLE_BAD)/no_leaf_skew
	sed -E 's/^(clkbuf_0_core_clk\t.*)\t[^\t]*$$/\1/' $(RELEASE_2_0_POWER) > $(RELEASE_TABLE_BAD)/power/instances.tsv
	! cmp -s $(RELEASE_2_0_POWER) $(RELEASE_TABLE_BAD)/power/instances.tsv
	if $(release_table) --use 2.0 signoff/edu_quad_compact/power $(RELEASE_TABLE_BAD)/power \
		-o $(RELEASE_TABLE_BAD)/cut_line.rst > $(RELEASE_TABLE_BAD)/cut_line.log 2>&1; then \
		echo "the table was written from a cut power line"; exit 1; fi
	grep -E 'instances.tsv:[0-9]+: unreadable line: clkbuf_0_core_clk' $(RELEASE_TABLE_BAD)/cut_line.log
	if $(release_table) --use 2.0 quad_compact/leaf_skew $(RELEASE_TABLE_BAD)/no_leaf_skew \
		-o $(RELEASE_TABLE_BAD)/no_leaf_skew.rst > $(RELEASE_TABLE_BAD)/no_leaf_skew.log 2>&1; then \
		echo "the table was written without the leaf skew report"; exit 1; fi
	grep 'missing input: .*no_leaf_skew/leaf_skew.txt' $(RELEASE_TABLE_BAD)/no_leaf_skew.log
	! test -e $(RELEASE_TABLE_BAD)/cut_line.rst && ! test -e $(RELEASE_TABLE_BAD)/no_leaf_skew.rst
	@echo "the release table refused a cut power line and a missing leaf skew report"

# Release 2.1 against release 2.2, both from this build: the compact levels, and the ECO 2 top
# with its change table, mask list, spares check and own flat timing
.PHONY: release-table-2.2 release-table-2.2-bad
RELEASE_2_2_RUN ?= Sign-off of release 2.2, clean run
release_table_eco = $(PYTHON) scripts/release_table.py --old 2.1 $(BUILD) --new 2.2 $(BUILD) \
	--run "$(RELEASE_2_2_RUN)" --liberty $(RELEASE_TABLE_LIBERTY) --command "make release-table-2.2" \
	$(RELEASE_TABLE_OPTIONS)

release-table-2.2: scripts/release_table.py
	$(release_table_eco) -o doc/release_compare_2.2.rst

# The table must not be written without the change table, nor from an empty mask list
RELEASE_TABLE_ECO_BAD ?= $(BUILD)/release_table/bad_eco

release-table-2.2-bad: scripts/release_table.py
	rm -rf $(RELEASE_TABLE_ECO_BAD) && mkdir -p $(RELEASE_TABLE_ECO_BAD)
	: > $(RELEASE_TABLE_ECO_BAD)/mask_list.tsv
	if $(release_table_eco) --use 2.2 eco2/final/change_table.tsv $(RELEASE_TABLE_ECO_BAD)/change_table.tsv \
		-o $(RELEASE_TABLE_ECO_BAD)/no_change_table.rst > $(RELEASE_TABLE_ECO_BAD)/no_change_table.log 2>&1; then \
		echo "the table was written without the change table"; exit 1; fi
	grep 'missing input: .*bad_eco/change_table.tsv' $(RELEASE_TABLE_ECO_BAD)/no_change_table.log
	if $(release_table_eco) --use 2.2 eco2/final/mask_list.tsv $(RELEASE_TABLE_ECO_BAD)/mask_list.tsv \
		-o $(RELEASE_TABLE_ECO_BAD)/empty_mask_list.rst > $(RELEASE_TABLE_ECO_BAD)/empty_mask_list.log 2>&1; then \
		echo "the table was written from an empty mask list"; exit 1; fi
	grep 'missing input: .*bad_eco/mask_list.tsv' $(RELEASE_TABLE_ECO_BAD)/empty_mask_list.log
	! test -e $(RELEASE_TABLE_ECO_BAD)/no_change_table.rst && ! test -e $(RELEASE_TABLE_ECO_BAD)/empty_mask_list.rst
	@echo "the release table refused a missing change table and an empty mask list"

# Release 2.2 against release 3.0, each from its own build and its own power analysis. Until
# release 3.0 is built, RELEASE_3_0=2.2 sets 2.2 against itself as a trial.
.PHONY: release-table-3.0 release-table-3.0-bad
RELEASE_2_2_BUILD ?= $(BUILD)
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
