# Twinberry-EDU build

KIT ?= ihp-sg13g2
LEVEL ?= edu_quad
BUILD ?= build
PYTHON ?= python3

.DELETE_ON_ERROR:
.PHONY: all synth synth-sky130 equiv equiv-bad size port-table sdc-check sdc-check-bad FORCE

all: synth

# Stages rebuild when the content of their inputs changes, not their dates. A stamp holds the
# sha256 of every input and the settings, and is rewritten only when that list changes.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && printf '%s\n' $(3); } > $(1).new || { rm -f $(1).new; exit 1; }
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

include tools/tools.mk
include flow/layout.mk
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk

# Synthesis
synth: $(BUILD)/synth/$(KIT)/$(LEVEL).v

synth-sky130:
	$(MAKE) --no-print-directory synth KIT=sky130 LEVEL=edu_top

# Equivalence of the synthesized netlist with the RTL
equiv: $(call EQUIV_DIR,$(LEVEL))/pass

# Cell count table from both IHP levels
size:
	$(MAKE) --no-print-directory KIT=ihp-sg13g2 doc/size.rst

doc/size.rst: scripts/size_table.py $(BUILD)/synth/ihp-sg13g2/edu_quad.hier.v $(BUILD)/synth/ihp-sg13g2/edu_top.hier.v
	$(PYTHON) scripts/size_table.py --partition $(BUILD)/synth/ihp-sg13g2/edu_quad.hier.v \
		--top $(BUILD)/synth/ihp-sg13g2/edu_top.hier.v -o $@

# Port tables, IHP against the sky130 reference, a page for each release. Release 5.1 is
# synthesized from rtl/ with no patch, on the IHP side at the period of the head's constraints.
# Earlier pages, release 4.0's among them, were written at their releases' commits.
PORT_RELEASES := 5.1
PORT_NETLISTS_5.1 := $(BUILD)/synth/ihp-sg13g2/edu_quad.v $(BUILD)/synth/ihp-sg13g2/edu_top.v \
	$(BUILD)/synth/sky130/edu_top.v
PORT_PATCHES_5.1 :=
PORT_SYNTH_5.1 := synth-5.1
PORT_SDC := constraints/edu_quad.func.sdc constraints/sky130/edu_top.func.sdc

# Every netlist of release 5.1: both IHP levels and the sky130 reference
.PHONY: synth-5.1
synth-5.1:
	$(MAKE) --no-print-directory synth LEVEL=edu_quad
	$(MAKE) --no-print-directory synth LEVEL=edu_top
	$(MAKE) --no-print-directory synth-sky130

port-table: $(addprefix port-table-,$(PORT_RELEASES))

define port_table_rule
.PHONY: port-table-$(1)
port-table-$(1):
	$$(MAKE) --no-print-directory $(PORT_SYNTH_$(1))
	$$(MAKE) --no-print-directory doc/port_table_$(1).rst

doc/port_table_$(1).rst: scripts/port_table.py $(PORT_NETLISTS_$(1)) $(PORT_PATCHES_$(1)) $(PORT_SDC)
	$$(PYTHON) scripts/port_table.py --release $(1) --ihp-partition $(word 1,$(PORT_NETLISTS_$(1))) \
		--ihp-top $(word 2,$(PORT_NETLISTS_$(1))) --sky130-top $(word 3,$(PORT_NETLISTS_$(1))) \
		--ihp-sdc $(word 1,$(PORT_SDC)) --sky130-sdc $(word 2,$(PORT_SDC)) \
		$(addprefix --patch ,$(PORT_PATCHES_$(1))) -o $$@
endef
$(foreach release,$(PORT_RELEASES),$(eval $(call port_table_rule,$(release))))

# Constraint checks on the synthesized netlists
# The top is checked against a model of the partition built from its budgets: 2.5 ns inside
# at every port, and 52% of the period for the reset tree.
CHECK_DIR := $(BUILD)/sdc-check/$(KIT)
CORE_PERIOD_NS := $(shell sed -n 's/^set core_period //p' constraints/edu_quad.func.sdc)
RESET_INSIDE_NS := $(shell awk 'BEGIN { printf "%.3f", 0.52 * $(CORE_PERIOD_NS) }')
CHECK_LIBS := $(SYNTH_LIBS)
ifeq ($(KIT),sky130)
CHECK_RUNS := edu_top.func
else
CHECK_RUNS := edu_quad.func edu_quad.shift edu_top.func edu_top.shift
endif
CHECK_ASYNCHRONOUS_edu_top.func := core_rst_n axil_rst_n
STA ?= sta -no_splash -exit

sdc-check: $(foreach run,$(CHECK_RUNS),$(CHECK_DIR)/$(run).pass)

$(CHECK_DIR)/edu_quad_budget.lib: scripts/budget_lib.py $(SYNTH_DIR)/edu_quad.v
	mkdir -p $(@D)
	$(PYTHON) scripts/budget_lib.py $(SYNTH_DIR)/edu_quad.v --inside 2.5 --port rst_n=$(RESET_INSIDE_NS) -o $@

CHECK_MODEL_edu_top := $(if $(filter ihp-sg13g2,$(KIT)),$(CHECK_DIR)/edu_quad_budget.lib)

.SECONDEXPANSION:
$(CHECK_DIR)/%.pass: scripts/sdc_check.tcl $$(SYNTH_DIR)/$$(basename $$*).v $$(CHECK_MODEL_$$(basename $$*)) FORCE
	mkdir -p $(@D)
	rm -f $@
	CHECK_LIBS="$(CHECK_LIBS) $(CHECK_MODEL_$(basename $*))" \
	CHECK_NETLISTS="$(SYNTH_DIR)/$(basename $*).v" CHECK_TOP=$(basename $*) \
	CHECK_SDC=$(SDC_DIR)/$*.sdc CHECK_ASYNCHRONOUS="$(CHECK_ASYNCHRONOUS_$*)" \
	$(STA) scripts/sdc_check.tcl > $(CHECK_DIR)/$*.log 2>&1 || { grep -E 'FAIL' $(CHECK_DIR)/$*.log; exit 1; }
	grep -q 'SDC CHECK PASS' $(CHECK_DIR)/$*.log
	touch $@

# The check must reject a constraint that names no port, and a netlist with an unmapped cell
sdc-check-bad: $(SYNTH_DIR)/edu_quad.v
	mkdir -p $(CHECK_DIR)
	sed 's/evt_valid/evt_vlaid/' $(SDC_DIR)/edu_quad.func.sdc > $(CHECK_DIR)/misspelled.sdc
	! cmp -s $(SDC_DIR)/edu_quad.func.sdc $(CHECK_DIR)/misspelled.sdc
	if CHECK_LIBS="$(CHECK_LIBS)" CHECK_NETLISTS=$(SYNTH_DIR)/edu_quad.v CHECK_TOP=edu_quad \
		CHECK_SDC=$(CHECK_DIR)/misspelled.sdc CHECK_ASYNCHRONOUS= \
		$(STA) scripts/sdc_check.tcl > $(CHECK_DIR)/misspelled.log 2>&1; then \
		echo "sdc_check passed a misspelled port"; exit 1; \
	else grep FAIL $(CHECK_DIR)/misspelled.log; echo "sdc_check rejected the misspelled port"; fi
	sed -E '0,/^  [a-z0-9_]+_buf_1 /s//  unmapped_buffer /' $(SYNTH_DIR)/edu_quad.v > $(CHECK_DIR)/unmapped.v
	grep -q '^  unmapped_buffer ' $(CHECK_DIR)/unmapped.v
	if CHECK_LIBS="$(CHECK_LIBS)" CHECK_NETLISTS=$(CHECK_DIR)/unmapped.v CHECK_TOP=edu_quad \
		CHECK_SDC=$(SDC_DIR)/edu_quad.func.sdc CHECK_ASYNCHRONOUS= \
		$(STA) scripts/sdc_check.tcl > $(CHECK_DIR)/unmapped.log 2>&1; then \
		echo "sdc_check passed an unmapped cell"; exit 1; \
	else grep FAIL $(CHECK_DIR)/unmapped.log; echo "sdc_check rejected the unmapped cell"; fi

# Configurations of the three levels against the period in their limits and the SDCs. The check
# must fail on a copy of the tree whose partition SDC keeps release 3.0's period, and pass on
# the same copy unchanged.
.PHONY: configs-check configs-check-bad
CONFIGS_BAD := $(BUILD)/configs-bad

configs-check:
	$(PYTHON) scripts/write_configs.py --check

configs-check-bad:
	rm -rf $(CONFIGS_BAD) && mkdir -p $(CONFIGS_BAD)/tree
	cp -r constraints signoff $(CONFIGS_BAD)/tree/
	$(PYTHON) scripts/write_configs.py --check --root $(CONFIGS_BAD)/tree > $(CONFIGS_BAD)/copy.txt \
		|| { cat $(CONFIGS_BAD)/copy.txt; echo "the configuration check failed on an unchanged copy"; exit 1; }
	sed -i -E 's/^set core_period [0-9.]+$$/set core_period 8.333/' $(CONFIGS_BAD)/tree/constraints/edu_quad.func.sdc
	! cmp -s constraints/edu_quad.func.sdc $(CONFIGS_BAD)/tree/constraints/edu_quad.func.sdc
	if $(PYTHON) scripts/write_configs.py --check --root $(CONFIGS_BAD)/tree > $(CONFIGS_BAD)/period.txt; then \
		cat $(CONFIGS_BAD)/period.txt; echo "the configuration check passed an SDC with another period"; exit 1; fi
	grep '^FAIL constraints/edu_quad.func.sdc: core_period' $(CONFIGS_BAD)/period.txt
	@echo "the configuration check rejected the partition SDC at 8.333 ns"

FORCE:

# Top back end and the project's own sign-off scripts
-include flow/top/rules.mk
-include flow/trial.mk
-include scripts/checks.mk
-include scripts/area.mk
-include scripts/speed.mk
-include scripts/power.mk
-include scripts/function.mk

# Hand-off views and the integration notes' tables
-include flow/handoff.mk
-include doc/tables.mk

# Landing checks; .ci/run calls this
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

# Release 4.0's levels from a clean checkout to GDS, then the sign-off command and the own scripts
signoff:
	bash scripts/signoff_all.sh
