# Workload power by unit, group, gating state and clock kind, from a top's and its partition's
# sign-off runs

.PHONY: power-analysis power-analysis-bad power-table-2.2 power-table-3.0

POWER_TOP_RUN ?= $(BUILD)/signoff/edu_top_hs
POWER_PARTITION_RUN ?= $(BUILD)/signoff/edu_quad_hs
POWER_DIR ?= $(BUILD)/power
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_TIMER ?= openroad -exit -no_init -no_splash -threads 1
POWER_COMMAND ?= make power-analysis

# Nets, loads and capacitance of one run's layout, with the run's port loads
# $(1) run folder, $(2) output folder
define power_nets
	rm -rf $(2) && mkdir -p $(2)
	POWER_LIBS="$(POWER_LIBERTY) $$(ls $(1)/power/macro*.lib 2>/dev/null | tr '\n' ' ')" \
	POWER_ODB=$(1)/layout/final.odb POWER_SPEF=$(1)/parasitics/typ_1p20V_25C.spef \
	POWER_PORTS=$(1)/power/ports.sdc POWER_OUT=$(2) \
	$(POWER_TIMER) scripts/power_nets.tcl > $(2)/nets.log 2>&1 \
		|| { tail -n 20 $(2)/nets.log; echo "the nets of $(1) were not written"; exit 1; }
	grep -q 'POWER NETS WRITTEN' $(2)/nets.log
endef

# $(1) top run, $(2) partition run, $(3) output folder, $(4) command for the header
power_tables = $(PYTHON) scripts/power_analysis.py --top $(1) --partition $(2) --top-nets $(POWER_DIR)/nets/top \
	--partition-nets $(POWER_DIR)/nets/partition --liberty $(POWER_LIBERTY) --rtl rtl/top rtl/quad rtl/ihp \
	--command "$(4)" -o $(3)

power-analysis: scripts/power_analysis.py scripts/power_nets.tcl
	$(call power_nets,$(POWER_TOP_RUN),$(POWER_DIR)/nets/top)
	$(call power_nets,$(POWER_PARTITION_RUN),$(POWER_DIR)/nets/partition)
	rm -f $(POWER_DIR)/power.rst
	$(call power_tables,$(POWER_TOP_RUN),$(POWER_PARTITION_RUN),$(POWER_DIR),$(POWER_COMMAND)) \
		> $(POWER_DIR)/analysis.log 2>&1 || { cat $(POWER_DIR)/analysis.log; exit 1; }
	tail -n 1 $(POWER_DIR)/analysis.log

# Tables of earlier releases, each from the sign-off runs in a build made at that release's commit
# (RELEASE_2_2_BUILD=DIR, RELEASE_3_0_BUILD=DIR). The head no longer builds their levels.
RELEASE_2_2_BUILD ?= $(BUILD)
RELEASE_3_0_BUILD ?= $(BUILD)
release_runs = test -s $(2)/signoff/$(3)/report.json && test -s $(2)/signoff/$(4)/report.json \
	|| { echo "$(2) holds no sign-off runs of release $(1): name its build, RELEASE_$(subst .,_,$(1))_BUILD=DIR"; exit 1; }

power-table-2.2:
	@$(call release_runs,2.2,$(RELEASE_2_2_BUILD),edu_top_compact_eco2,edu_quad_compact)
	$(MAKE) --no-print-directory power-analysis POWER_TOP_RUN=$(RELEASE_2_2_BUILD)/signoff/edu_top_compact_eco2 \
		POWER_PARTITION_RUN=$(RELEASE_2_2_BUILD)/signoff/edu_quad_compact POWER_DIR=$(BUILD)/power/table-2.2 \
		POWER_COMMAND="make power-table-2.2"
	cp $(BUILD)/power/table-2.2/power.rst doc/power_2.2.rst

power-table-3.0:
	@$(call release_runs,3.0,$(RELEASE_3_0_BUILD),edu_top_lp,edu_quad_lp)
	$(MAKE) --no-print-directory power-analysis POWER_TOP_RUN=$(RELEASE_3_0_BUILD)/signoff/edu_top_lp \
		POWER_PARTITION_RUN=$(RELEASE_3_0_BUILD)/signoff/edu_quad_lp POWER_DIR=$(BUILD)/power/table-3.0 \
		POWER_COMMAND="make power-table-3.0"
	cp $(BUILD)/power/table-3.0/power.rst doc/power_3.0.rst

# The analysis must refuse an instance table cut short and a report whose total its cells miss
POWER_BAD := $(POWER_DIR)/bad
power_bad_run = mkdir -p $(1)/power $(1)/activity && \
	ln -sf $(abspath $(POWER_TOP_RUN))/activity/activity.tcl $(1)/activity/activity.tcl && \
	for file in $(abspath $(POWER_TOP_RUN))/power/macro*.lib; do ln -sf $$file $(1)/power/; done

power-analysis-bad: power-analysis
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	$(call power_bad_run,$(POWER_BAD)/cut)
	cp $(POWER_TOP_RUN)/report.json $(POWER_BAD)/cut/report.json
	head -n -100 $(POWER_TOP_RUN)/power/instances.tsv > $(POWER_BAD)/cut/power/instances.tsv
	if $(call power_tables,$(POWER_BAD)/cut,$(POWER_PARTITION_RUN),$(POWER_BAD)/cut/out,bad) \
		> $(POWER_BAD)/cut.log 2>&1; then echo "the analysis read a cut instance table"; exit 1; fi
	grep 'instances.tsv lacks 100 cells of the layout' $(POWER_BAD)/cut.log
	$(call power_bad_run,$(POWER_BAD)/missed)
	cp $(POWER_TOP_RUN)/power/instances.tsv $(POWER_BAD)/missed/power/instances.tsv
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["figures"]["power_mw"] *= 1.02; json.dump(report, open(sys.argv[2], "w"))' \
		$(POWER_TOP_RUN)/report.json $(POWER_BAD)/missed/report.json
	if $(call power_tables,$(POWER_BAD)/missed,$(POWER_PARTITION_RUN),$(POWER_BAD)/missed/out,bad) \
		> $(POWER_BAD)/missed.log 2>&1; then echo "the analysis passed a report 2% above its cells"; exit 1; fi
	grep -E '^top: unit table .* -1\.961%  .*FAIL$$' $(POWER_BAD)/missed.log
	grep "POWER ANALYSIS FAIL (1 sum off" $(POWER_BAD)/missed.log
	! test -e $(POWER_BAD)/cut/out/power.rst && ! test -e $(POWER_BAD)/missed/out/power.rst
	@echo "the power analysis refused a cut instance table and a total that its cells miss"
