# Release 3.0's routed layouts timed at the speed grade's period, at the partition, the top and flat

.PHONY: speed-analysis speed-analysis-bad speed-sessions

# Build folder of release 3.0, made at its commit, whose sign-off runs hold the extraction
SPEED_BASE ?=
SPEED_BASE_COMMIT := 7f83e7951c23703a25194b5c2e428bfaa7d2835e
SPEED_DIR := $(BUILD)/speed
SPEED_WORST := 50

# Levels of that build. The release table times release 4.0's own levels (quad_hs) the same way.
SPEED_PARTITION_LAYOUT ?= quad_lp
SPEED_PARTITION_RUN ?= edu_quad_lp
SPEED_TOP_RUN ?= edu_top_lp

ifeq ($(SPEED_BASE),)
speed-analysis speed-analysis-bad speed-sessions:
	@echo "set SPEED_BASE to a build folder of release 3.0 ($(SPEED_BASE_COMMIT))"; exit 1
else

SPEED_QUAD_NETLIST = $(SPEED_BASE)/signoff/$(SPEED_PARTITION_RUN)/layout/final.v
SPEED_TOP_NETLIST = $(SPEED_BASE)/signoff/$(SPEED_TOP_RUN)/layout/final.v
SPEED_QUAD_SPEF = $(SPEED_BASE)/signoff/$(SPEED_PARTITION_RUN)/parasitics/CORNER.spef
SPEED_TOP_SPEF = $(SPEED_BASE)/signoff/$(SPEED_TOP_RUN)/parasitics/CORNER.spef
SPEED_VIEW_$(CHECK_SLOW) = $(SPEED_BASE)/$(SPEED_PARTITION_LAYOUT)/views/edu_quad_slow.lib
SPEED_VIEW_$(CHECK_TYP) = $(SPEED_BASE)/$(SPEED_PARTITION_LAYOUT)/views/edu_quad_typ.lib
SPEED_VIEW_$(CHECK_FAST) = $(SPEED_BASE)/$(SPEED_PARTITION_LAYOUT)/views/edu_quad_fast.lib

# Periods: 7.407 ns with the head's constraints, and 8.333 ns with release 3.0's own, taken
# from its commit, at the slow corner for the comparison
SPEED_PERIODS := 7.407 8.333
SPEED_SDC_7.407 := constraints
SPEED_SDC_8.333 := $(SPEED_DIR)/8.333/constraints
SPEED_CORNERS_7.407 := $(CHECK_CORNERS)
SPEED_CORNERS_8.333 := $(CHECK_SLOW)
SPEED_MODES := $(CHECK_MODES)
SPEED_LEVELS := partition top flat

$(SPEED_SDC_8.333)/%.sdc:
	mkdir -p $(@D)
	git show $(SPEED_BASE_COMMIT):constraints/$*.sdc > $@.new && mv $@.new $@

speed_dir = $(SPEED_DIR)/$(1)/$(2)/$(3)_$(4)
# Flat sessions may instead read an SDC of numbers for each mode and corner, such as the resolved
# reference that flat timing counts the port budgets from, with the facts that name its reference
# register (MODE and CORNER in both names)
SPEED_FLAT_SDC ?=
SPEED_FLAT_FACTS ?=
speed_flat = $(subst CORNER,$(3),$(subst MODE,$(2),$(1)))
speed_sdc = $(if $(and $(filter flat,$(2)),$(SPEED_FLAT_SDC)),$(call speed_flat,$(SPEED_FLAT_SDC),$(3),$(4)),$(SPEED_SDC_$(1))/$(if $(filter partition,$(2)),edu_quad,edu_top).$(3).sdc)
speed_facts = $(if $(and $(filter flat,$(1)),$(SPEED_FLAT_SDC)),$(call speed_flat,$(SPEED_FLAT_FACTS),$(2),$(3)))
speed_libs = $(CHECK_LIBS_$(2)) $(if $(filter top,$(1)),$(SPEED_VIEW_$(2)))
speed_inputs = $(if $(filter partition,$(1)),$(SPEED_QUAD_NETLIST) $(call check_spef,$(SPEED_QUAD_SPEF),$(2)), \
	$(SPEED_TOP_NETLIST) $(call check_spef,$(SPEED_TOP_SPEF),$(2)) \
	$(if $(filter top,$(1)),$(SPEED_VIEW_$(2)),$(SPEED_QUAD_NETLIST) $(call check_spef,$(SPEED_QUAD_SPEF),$(2))))

# Session: output folder, level, SDC, corner, reference facts
speed_session = mkdir -p $(1) && \
	CHECK_OUT=$(1) CHECK_LEVELS=$(2) CHECK_SDC=$(3) CHECK_CORNER=$(4) CHECK_LIBS="$(call speed_libs,$(2),$(4))" \
	CHECK_REFERENCE_FACTS=$(5) \
	CHECK_QUAD_NETLIST=$(SPEED_QUAD_NETLIST) CHECK_TOP_NETLIST=$(SPEED_TOP_NETLIST) CHECK_TOP=edu_top \
	CHECK_PARTITION=edu_quad CHECK_INSTANCES="$(CHECK_INSTANCES)" CHECK_WORST=$(SPEED_WORST) \
	CHECK_QUAD_SPEF=$(call check_spef,$(SPEED_QUAD_SPEF),$(4)) CHECK_TOP_SPEF=$(call check_spef,$(SPEED_TOP_SPEF),$(4)) \
	$(CHECK_TIMEOUT) $(CHECK_TIMER) $(CHECK_SCRIPTS)/speed_timing.tcl > $(1).log 2>&1 \
	|| { tail -n 20 $(1).log; echo "speed session $(1) did not run to its end"; exit 1; }

define speed_rule
$(call speed_dir,$(1),$(2),$(3),$(4))/summary.txt: $(CHECK_SCRIPTS)/speed_timing.tcl $(call speed_sdc,$(1),$(2),$(3),$(4)) \
		$(call speed_facts,$(2),$(3),$(4)) $(call check_inputs,$(call speed_inputs,$(2),$(4)))
	rm -rf $$(@D)
	$(call speed_session,$$(@D),$(2),$(call speed_sdc,$(1),$(2),$(3),$(4)),$(4),$(call speed_facts,$(2),$(3),$(4)))
endef
$(foreach period,$(SPEED_PERIODS),$(foreach level,$(SPEED_LEVELS),$(foreach mode,$(SPEED_MODES),\
	$(foreach corner,$(SPEED_CORNERS_$(period)),$(eval $(call speed_rule,$(period),$(level),$(mode),$(corner)))))))

# Inputs that the checks already follow keep their own stamp rules
SPEED_EXTERNAL = $(filter-out $(CHECK_EXTERNAL) $(PARTITION_FINAL_DEF) $(LEF_TOP_DEF) $(LEF_PARTITION), \
	$(sort $(foreach level,$(SPEED_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(call speed_inputs,$(level),$(corner))))))
$(foreach file,$(SPEED_EXTERNAL),$(eval $(call stamp_rule,$(file))))

SPEED_RUNS := $(foreach period,$(SPEED_PERIODS),$(foreach level,$(SPEED_LEVELS),$(foreach mode,$(SPEED_MODES),\
	$(foreach corner,$(SPEED_CORNERS_$(period)),$(level)/$(period)/$(mode)/$(corner)))))
speed_run_dir = $(call speed_dir,$(word 2,$(subst /, ,$(1))),$(word 1,$(subst /, ,$(1))),$(word 3,$(subst /, ,$(1))),$(word 4,$(subst /, ,$(1))))

# Release 3.0's own figures at 8.333 ns: sign-off's slack of each level and the flat timing check
SPEED_SIGNOFF = --signoff partition $(SPEED_BASE)/signoff/edu_quad_lp/report.json \
	--signoff top $(SPEED_BASE)/signoff/edu_top_lp/report.json \
	--signoff flat $(SPEED_BASE)/checks/edu_top_lp/final/flat

speed_judge = $(PYTHON) $(CHECK_SCRIPTS)/speed_analysis.py --worst $(SPEED_WORST) --tables $(2) \
	$(foreach run,$(1),--run $(run) $(call speed_run_dir,$(run)))

speed-analysis: $(foreach run,$(SPEED_RUNS),$(call speed_run_dir,$(run))/summary.txt)
	@$(call judge,$(call speed_judge,$(SPEED_RUNS),$(SPEED_DIR)/tables.rst) $(SPEED_SIGNOFF),$(SPEED_DIR)/analysis.txt)

# The sessions alone, for another build's levels, periods or corners
speed-sessions: $(foreach run,$(SPEED_RUNS),$(call speed_run_dir,$(run))/summary.txt)

# The analysis must fail on an endpoint that it cannot place in a unit, on a path of a kind
# that it does not know, and on a line of a session's table that it cannot read
SPEED_BAD := $(SPEED_DIR)/bad
SPEED_BAD_SOURCE = $(call speed_dir,7.407,partition,func,$(CHECK_SLOW))
SPEED_BAD_RUN := partition/7.407/func/$(CHECK_SLOW)
speed_bad_case = rm -rf $(SPEED_BAD)/$(1) && cp -r $(SPEED_BAD_SOURCE) $(SPEED_BAD)/$(1) && \
	$(PYTHON) -c '$(2)' $(SPEED_BAD)/$(1)/endpoints_setup.tsv && \
	if $(PYTHON) $(CHECK_SCRIPTS)/speed_analysis.py --tables $(SPEED_BAD)/$(1).rst \
		--run $(SPEED_BAD_RUN) $(SPEED_BAD)/$(1) > $(SPEED_BAD)/$(1).txt 2>&1; then \
		tail -n 5 $(SPEED_BAD)/$(1).txt; echo "speed analysis passed $(3)"; exit 1; fi && \
	grep -E '$(4)' $(SPEED_BAD)/$(1).txt

# Edits of one table: a scorer flop renamed into a unit that no partition has, a scorer path
# turned into a latch's check, and a row cut short
SPEED_BAD_UNIT := import sys; p = sys.argv[1]; t = open(p).read(); \
	assert "u_scorer.products" in t; open(p, "w").write(t.replace("u_scorer.products", "u_histogram.products", 1))
SPEED_BAD_KIND := import sys; p = sys.argv[1]; lines = open(p).read().split("\n"); \
	at = next(i for i, l in enumerate(lines) if "\tsetup\t0\tu_scorer." in l); \
	lines[at] = lines[at].replace("\tsetup\t0\t", "\tlatch setup\t0\t", 1); open(p, "w").write("\n".join(lines))
SPEED_BAD_LINE := import sys; p = sys.argv[1]; lines = open(p).read().split("\n"); \
	lines[5] = "\t".join(lines[5].split("\t")[:9]); open(p, "w").write("\n".join(lines))

speed-analysis-bad: $(SPEED_BAD_SOURCE)/summary.txt
	mkdir -p $(SPEED_BAD)
	$(call speed_bad_case,unknown_unit,$(SPEED_BAD_UNIT),an endpoint in an unknown unit,^FAIL .*u_histogram)
	$(call speed_bad_case,unknown_kind,$(SPEED_BAD_KIND),a latch check,^FAIL .*latch setup)
	$(call speed_bad_case,short_line,$(SPEED_BAD_LINE),a row cut short,^FAIL .*endpoints_setup.tsv:6)
	@echo "speed analysis rejected the unknown unit, the unknown kind and the row cut short"
endif
