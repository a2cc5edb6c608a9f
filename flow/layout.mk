# Layout stages of both levels

KIT ?= ihp-sg13g2
BUILD ?= build
PYTHON ?= python3
PNR ?= openroad -exit -no_init -no_splash
PICTURE_TOOL ?= openroad -exit -no_init -no_splash
GDS_TOOL ?= klayout

-include tools/layout.mk

FLOW_DIR := flow
QUAD_DIR := $(BUILD)/quad
TOP_DIR := $(BUILD)/top
STAGE_FILES := $(FLOW_DIR)/$(KIT).mk $(FLOW_DIR)/stage.mk $(FLOW_DIR)/common/load.tcl
FLOORPLAN_FILES := $(STAGE_FILES) $(FLOW_DIR)/common/tracks.tcl $(FLOW_DIR)/common/scan_swap.tcl
PDN_FILES := $(STAGE_FILES) $(FLOW_DIR)/common/pdn.tcl
PLACE_FILES := $(STAGE_FILES) $(FLOW_DIR)/common/place.tcl $(FLOW_DIR)/common/spares.tcl $(FLOW_DIR)/common/sdc_strict.tcl \
	$(FLOW_DIR)/common/scan_stitch.tcl
CTS_FILES := $(STAGE_FILES) $(FLOW_DIR)/common/cts.tcl $(FLOW_DIR)/common/report.tcl \
	$(FLOW_DIR)/common/sdc_strict.tcl tools/layout.mk
FINISH_FILES := $(STAGE_FILES) $(FLOW_DIR)/common/finish.tcl $(FLOW_DIR)/common/report.tcl \
	$(FLOW_DIR)/common/sdc_strict.tcl
ROUTE_FILES := $(STAGE_FILES) $(FLOW_DIR)/common/route.tcl $(FLOW_DIR)/common/report.tcl \
	$(FLOW_DIR)/common/sdc_strict.tcl $(FLOW_DIR)/common/overflow.tcl $(FLOW_DIR)/common/constant_trees.tcl \
	tools/layout.mk

# A stamp follows the content and path of a netlist or SDC, so that a stage
# reruns when either changes, not only when its date moves
input_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && \
	{ cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# One stage: level, stage name, script, input database (none for the floorplan)
run_stage = $(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk run \
	FLOW_LEVEL=$(1) STAGE=$(2) STAGE_SCRIPT=$(3) INPUT_DB=$(4) \
	KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PNR="$(PNR)"

.PHONY: FORCE quad-floorplan quad-pdn quad-place quad-cts quad-route quad-finish quad-final-picture \
	quad-views quad-picture \
	top-floorplan top-pdn top-place top-picture \
	check-floorplan check-floorplan-top check-floorplan-bad ci-layout

# Partition levels
# Each level has its folder under $(BUILD), its settings in flow/LEVEL/settings.mk and its
# netlist: quad, the partition of release 1.x, quad_compact, that of the compact derivative
# (release 2.0), synthesized from the sources of release 1.1, and quad_hs, that of the
# speed grade (release 4.0), synthesized from rtl/.

QUAD_NETLIST ?= $(BUILD)/synth/$(KIT)/edu_quad.v
TOP_COMPACT_NETLIST ?= $(BUILD)/eco1/synth/$(KIT)/edu_top.v
QUAD_COMPACT_NETLIST ?= $(BUILD)/eco1/synth/$(KIT)/edu_quad.v
QUAD_SDC ?= constraints/edu_quad.func.sdc
QUAD_SETTINGS := $(FLOW_DIR)/quad/settings.mk
QUAD_NAME := edu_quad
QUAD_FINAL := $(QUAD_DIR)/final
PARTITION_LEVELS := quad quad_compact quad_hs quad_dense

# Arguments: level, netlist, further inputs of the floorplan, its further settings, and its
# floorplan script if not the one that sizes the outline from the netlist
define partition_level
$(1)_DIR := $(BUILD)/$(1)
$(1)_SETTINGS := $(FLOW_DIR)/$(1)/settings.mk $(if $(filter-out quad,$(1)),$(QUAD_SETTINGS) $(FLOW_DIR)/compact.mk) \
	$(SETTINGS_FILES_$(1))
$(1)_FLOORPLAN := $(or $(5),$(FLOW_DIR)/quad/floorplan.tcl)

.PHONY: $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-route $(1)-finish $(1)-final-picture $(1)-views $(1)-picture
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan/1_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/2_pdn/2_pdn.odb
$(1)-place: $(BUILD)/$(1)/3_place/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts/4_cts.odb
$(1)-route: $(BUILD)/$(1)/5_route/5_route.odb
$(1)-finish: $(BUILD)/$(1)/final/$(QUAD_NAME).def $(BUILD)/$(1)/final/$(QUAD_NAME).v $(BUILD)/$(1)/final/$(QUAD_NAME).gds
$(1)-final-picture: $(BUILD)/$(1)/final/$(QUAD_NAME).png
$(1)-picture: $(BUILD)/$(1)/3_place/edu_$(1)_place.png
$(1)-views: $(BUILD)/$(1)/views/edu_quad.lef \
	$(foreach corner,slow typ fast,$(BUILD)/$(1)/views/edu_quad_$(corner).lib)

$(BUILD)/$(1)/netlist.stamp: $(2) FORCE
	$$(call input_stamp,$(2))

$(BUILD)/$(1)/sdc.stamp: $(QUAD_SDC) FORCE
	$$(call input_stamp,$(QUAD_SDC))

$(BUILD)/$(1)/1_floorplan/1_floorplan.odb: $(BUILD)/$(1)/netlist.stamp $$($(1)_FLOORPLAN) $$($(1)_SETTINGS) \
		$(FLOORPLAN_FILES) $(3)
	$(call run_stage,$(1),1_floorplan,$$($(1)_FLOORPLAN)) NETLIST=$(2) $(4)

$(BUILD)/$(1)/2_pdn/2_pdn.odb: $(BUILD)/$(1)/1_floorplan/1_floorplan.odb $(FLOW_DIR)/quad/grid.tcl $$($(1)_SETTINGS) $(PDN_FILES)
	$(call run_stage,$(1),2_pdn,$(FLOW_DIR)/common/pdn.tcl,$$<)

$(BUILD)/$(1)/3_place/3_place.odb: $(BUILD)/$(1)/2_pdn/2_pdn.odb $(BUILD)/$(1)/sdc.stamp $$($(1)_SETTINGS) \
		$(FLOW_DIR)/quad/scan_timing.sdc $(FLOW_DIR)/quad/read_flops.tcl $(PLACE_FILES)
	$(call run_stage,$(1),3_place,$(FLOW_DIR)/common/place.tcl,$$<) SDC_FILE=$(QUAD_SDC)

$(BUILD)/$(1)/4_cts/4_cts.odb: $(BUILD)/$(1)/3_place/3_place.odb $$($(1)_SETTINGS) $(FLOW_DIR)/quad/sram_clock.tcl \
		$(CTS_FILES)
	$(call run_stage,$(1),4_cts,$(FLOW_DIR)/common/cts.tcl,$$<) SDC_FILE=$(QUAD_SDC) STAGE_CORNERS="slow fast"

$(BUILD)/$(1)/5_route/5_route.odb: $(BUILD)/$(1)/4_cts/4_cts.odb $$($(1)_SETTINGS) $(ROUTE_FILES)
	$(call run_stage,$(1),5_route,$(FLOW_DIR)/common/route.tcl,$$<) SDC_FILE=$(QUAD_SDC) STAGE_CORNERS="slow fast"

# Sign-off reads the final DEF and GDS, the top the netlist and views
$(BUILD)/$(1)/final/$(QUAD_NAME).def $(BUILD)/$(1)/final/$(QUAD_NAME).v &: $(BUILD)/$(1)/5_route/5_route.odb $$($(1)_SETTINGS) $(FINISH_FILES)
	$(call run_stage,$(1),6_finish,$(FLOW_DIR)/common/finish.tcl,$$<) SDC_FILE=$(QUAD_SDC) STAGE_CORNERS="slow fast" \
		LAYOUT_SDC= FINAL_DEF=$(BUILD)/$(1)/final/$(QUAD_NAME).def FINAL_NETLIST=$(BUILD)/$(1)/final/$(QUAD_NAME).v

$(BUILD)/$(1)/final/$(QUAD_NAME).gds: $(BUILD)/$(1)/final/$(QUAD_NAME).def $(FLOW_DIR)/common/gds_merge.py $(FLOW_DIR)/$(KIT).mk
	$$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk gds FLOW_LEVEL=$(1) \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) GDS_TOOL="$(GDS_TOOL)" \
		FINAL_DEF=$$< FINAL_GDS=$$@.new > $(BUILD)/$(1)/final/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/final/gds.log; exit 1; }
	mv $$@.new $$@

$(BUILD)/$(1)/final/$(QUAD_NAME).png: $(BUILD)/$(1)/final/$(QUAD_NAME).def $(FLOW_DIR)/common/picture.tcl
	$$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk picture FLOW_LEVEL=$(1) \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PICTURE_TOOL="$(PICTURE_TOOL)" \
		PICTURE_DEF=$$< PICTURE=$$@

$(BUILD)/$(1)/3_place/edu_$(1)_place.png: $(BUILD)/$(1)/3_place/3_place.odb $(FLOW_DIR)/common/picture.tcl
	$$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk picture FLOW_LEVEL=$(1) \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PICTURE_TOOL="$(PICTURE_TOOL)" \
		PICTURE_DEF=$(BUILD)/$(1)/3_place/3_place.def PICTURE=$$@

# Views are written from an SDC without driving cells, one run a corner
$(BUILD)/$(1)/views/edu_quad.views.sdc: $(BUILD)/$(1)/sdc.stamp
	mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $(QUAD_SDC) > $$@

$(BUILD)/$(1)/views/edu_quad_%.lib: $(BUILD)/$(1)/final/$(QUAD_NAME).def $(BUILD)/$(1)/views/edu_quad.views.sdc \
		$(FLOW_DIR)/common/views.tcl $(STAGE_FILES) $(if $(VIEW_SIGNOFF_$(1)),$(BUILD)/$(1)/views/edu_quad_%.signoff.spef)
	$(call run_stage,$(1),views,$(FLOW_DIR)/common/views.tcl,$(BUILD)/$(1)/6_finish/6_finish.odb) CORNER=$$* \
		SDC_FILE=$(BUILD)/$(1)/views/edu_quad.views.sdc VIEW_LIB=$$@ VIEW_ROUTED=1 \
		$(if $(VIEW_SIGNOFF_$(1)),VIEW_SPEF=$(BUILD)/$(1)/views/edu_quad_$$*.signoff.spef)

# Sign-off's extraction of the partition, less its date line, so that another sign-off run of the
# same layout leaves the views as they are
ifneq ($(VIEW_SIGNOFF_$(1)),)
.PRECIOUS: $(BUILD)/$(1)/views/edu_quad_%.signoff.spef
$(BUILD)/$(1)/views/edu_quad_%.signoff.spef: FORCE
	@test -s $(BUILD)/signoff/$(VIEW_SIGNOFF_$(1))/parasitics/$$(VIEW_CORNER_NAME_$$*).spef || { echo \
		"missing input: sign-off's extraction of $(VIEW_SIGNOFF_$(1)) (signoff run signoff/$(VIEW_SIGNOFF_$(1)).toml)"; exit 1; }
	@mkdir -p $$(@D)
	@grep -v '^\*DATE ' $(BUILD)/signoff/$(VIEW_SIGNOFF_$(1))/parasitics/$$(VIEW_CORNER_NAME_$$*).spef > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endif

$(BUILD)/$(1)/views/edu_quad.lef: $(BUILD)/$(1)/views/edu_quad_slow.lib
	test -s $$@
endef

$(eval $(call partition_level,quad,$(QUAD_NETLIST)))

# The compact partition's outline follows the compact top's own cells
COMPACT_TOP_CELLS := $(BUILD)/quad_compact/top_cells.txt
$(COMPACT_TOP_CELLS): scripts/cell_area.py $(TOP_COMPACT_NETLIST) $(STAGE_FILES)
	mkdir -p $(@D)
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk cell-area FLOW_LEVEL=quad_compact \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PYTHON=$(PYTHON) CELL_AREA_NETLIST=$(TOP_COMPACT_NETLIST) \
		CELL_AREA_TOP=edu_top CELL_AREA_BLOCKS=edu_quad CELL_AREA_FILE=$@

$(eval $(call partition_level,quad_compact,$(QUAD_COMPACT_NETLIST),$(COMPACT_TOP_CELLS),TOP_CELL_AREA_FILE=$(COMPACT_TOP_CELLS)))

# The 135 MHz speed grade (release 4.0): the partition synthesized from rtl/ on release 2.0's
# outline, read from its committed tables, with the settings of the low-power spin (release 3.0)
# as its base. Release 3.0's own levels are built from its commit.
QUAD_HS_NETLIST ?= $(BUILD)/synth/$(KIT)/edu_quad.v
# Its views are timed on sign-off's extraction of the partition, which flat timing and the
# hand-off read too, so sign-off of the partition runs before them (release 4.1).
VIEW_SIGNOFF_quad_hs := edu_quad_hs
VIEW_CORNER_NAME_slow := slow_1p08V_125C
VIEW_CORNER_NAME_typ := typ_1p20V_25C
VIEW_CORNER_NAME_fast := fast_1p32V_m40C
QUAD_HS_OUTLINE := doc/outline_2.0/edu_quad_compact
SETTINGS_FILES_quad_hs := $(FLOW_DIR)/quad_compact/settings.mk $(FLOW_DIR)/quad_lp/settings.mk
$(eval $(call partition_level,quad_hs,$(QUAD_HS_NETLIST),$(FLOW_DIR)/common/outline.tcl \
	$(wildcard $(QUAD_HS_OUTLINE)/*.csv),OUTLINE_TABLES=$(QUAD_HS_OUTLINE),$(FLOW_DIR)/quad/floorplan_outline.tcl))

# The area recovery (release 5.0): release 4.1's partition netlist on the outline of its own
# tables, which make outline-5.0 writes from flow/dense.mk. Its views, too, are timed on
# sign-off's extraction.
include $(FLOW_DIR)/dense.mk
DENSE_OUTLINE := doc/outline_5.0
VIEW_SIGNOFF_quad_dense := edu_quad_dense
QUAD_DENSE_OUTLINE := $(DENSE_OUTLINE)/edu_quad_dense
SETTINGS_FILES_quad_dense := $(FLOW_DIR)/quad_hs/settings.mk $(SETTINGS_FILES_quad_hs) $(FLOW_DIR)/dense.mk
$(eval $(call partition_level,quad_dense,$(QUAD_HS_NETLIST),$(FLOW_DIR)/common/outline.tcl \
	$(wildcard $(QUAD_DENSE_OUTLINE)/*.csv),OUTLINE_TABLES=$(QUAD_DENSE_OUTLINE),$(FLOW_DIR)/quad/floorplan_outline.tcl))

-include $(FLOW_DIR)/quad/rules.mk

# Top levels (flow/top/rules.mk): top, the top of release 1.x on quad, top_compact, that of
# the compact derivative on quad_compact, and top_hs, that of the speed grade on quad_hs

TOP_NETLIST ?= $(BUILD)/synth/$(KIT)/edu_top.v
TOP_SDC ?= constraints/edu_top.func.sdc
TOP_SETTINGS := $(FLOW_DIR)/top/settings.mk
QUAD_VIEWS := $(QUAD_DIR)/views/edu_quad.lef $(QUAD_DIR)/views/edu_quad_slow.lib

# Floorplan and scan targets

.PHONY: check-floorplan-compact check-floorplan-compact-bad check-floorplan-compact-53-bad ci-layout-compact

# CI takes the partition through placement, whose own checks stop it on a
# constraint fault, a misplaced macro or an open supply, and then these
ci-layout: check-floorplan check-floorplan-bad
ci-layout-compact: check-floorplan-compact check-floorplan-compact-bad check-floorplan-compact-53-bad

CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py

# The check reads a level's settings as make reads them, with the files that they include and
# the kit's. Arguments: level, settings file written, settings overridden.
FLOORPLAN_SETTINGS := CORE_UTILIZATION MACRO_ARRANGEMENT MACRO_PLACE_HALO MAX_ROUTING_LAYER DIE_ASPECT \
	CHANNEL_WIDTH SCAN_CHAINS SCAN_NO_END SCAN_TWINS SCAN_DATA_PIN READ_FLOP_REACH SRAM_READ_PIN SRAM_READ_BITS \
	OUTLINE_TABLES
floorplan_settings = mkdir -p $(dir $(2)) && $(MAKE) -s --no-print-directory -f $(FLOW_DIR)/$(KIT).mk \
	-f $(FLOW_DIR)/$(1)/settings.mk KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) $(3) \
	--eval 'floorplan-settings: ; @printf "%s\n" $(foreach name,$(FLOORPLAN_SETTINGS),"$(name)=$$($(name))")' \
	floorplan-settings > $(2)

# Check: level, partition or top, DEF, settings overridden, further options, and the folder of
# the settings file if not the level's. Each target writes its own settings file, so that
# targets can run side by side.
floorplan_check = $(call floorplan_settings,$(1),$(or $(6),$(BUILD)/$(1)/check)/$@.settings.txt,$(4)) && \
	$(CHECK_FLOORPLAN) --level $(2) --settings $(or $(6),$(BUILD)/$(1)/check)/$@.settings.txt \
		--def $(3) --lef-list $(BUILD)/$(1)/3_place/lefs.txt $(5)

check-floorplan: $(QUAD_DIR)/3_place/3_place.odb
	$(call floorplan_check,quad,quad,$(QUAD_DIR)/3_place/3_place.def)

check-floorplan-top: $(TOP_DIR)/3_place/3_place.odb
	$(call floorplan_check,top,top,$(TOP_DIR)/3_place/3_place.def)

# The check must reject a placed partition with one macro flipped
check-floorplan-bad: $(QUAD_DIR)/3_place/3_place.odb
	mkdir -p $(QUAD_DIR)/check
	sed -E '0,/ RM_IHPSG13_[^ ]+ \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \) N /s/ N / FS /' \
		$(QUAD_DIR)/3_place/3_place.def > $(QUAD_DIR)/check/flipped.def
	! cmp -s $(QUAD_DIR)/3_place/3_place.def $(QUAD_DIR)/check/flipped.def
	if $(call floorplan_check,quad,quad,$(QUAD_DIR)/check/flipped.def); then \
		echo "check_floorplan passed a flipped macro"; exit 1; \
	else echo "check_floorplan rejected the flipped macro"; fi

# Compact derivative: its partition at 65%, in a macro column, with its read-data flops
COMPACT_DIR := $(BUILD)/quad_compact

check-floorplan-compact: $(COMPACT_DIR)/3_place/3_place.odb
	$(call floorplan_check,quad_compact,quad,$(COMPACT_DIR)/3_place/3_place.def)

# Broken read paths: the first read-data flop of bank 0 moved 100 um south, and the next read
# net given a buffer as a second load. Arguments: DEF, folder.
read_flops_broken = mkdir -p $(2) && \
	flop=$$(grep -m 1 -oE '^ *- g_bank\\\[0\\\]\.u_bank\.read_data\\\[[0-9]+\\\]\S* ' $(1) | awk '{print $$2}') && \
	buffer=$$(grep -m 1 -oE '^ *- \S+ sg13g2_buf_[0-9]+ ' $(1) | awk '{print $$2}') && \
	test -n "$$flop" && test -n "$$buffer" && \
	$(PYTHON) scripts/checks/stretch_def.py --def $(1) --raise "$$flop" --by -100 --output $(2)/far_flop.def && \
	$(PYTHON) scripts/checks/stretch_def.py --def $(1) --add-load "$$buffer" A \
		--beside 'g_bank\[0\].u_bank.u_ram.u_macro' 'A_DOUT[1]' --output $(2)/second_load.def

# Both must fail: DEF, folder, level, further options of the check
read_flops_bad = $(call read_flops_broken,$(1),$(2)) && \
	for broken in far_flop second_load; do \
		if $(call floorplan_check,$(3),quad,$(2)/$$broken.def,,$(4),$(2)) > $(2)/$$broken.txt; then \
			cat $(2)/$$broken.txt; echo "check_floorplan passed $$broken"; exit 1; fi; \
		grep -A 1 '^FAIL .*A_DOUT' $(2)/$$broken.txt; \
	done

# Held to the release's 53% the compact partition must fail: DEF, folder
utilization_53_bad = mkdir -p $(2) && \
	if $(call floorplan_check,quad_compact,quad,$(1),CORE_UTILIZATION=53,,$(2)) > $(2)/at_53.txt; then \
		cat $(2)/at_53.txt; echo "check_floorplan passed the compact partition at 53 %"; exit 1; fi && \
	grep -E '^FAIL +utilization' $(2)/at_53.txt

# The check must reject a read-data flop 100 um from its pin and a read net with a second load
check-floorplan-compact-bad: $(COMPACT_DIR)/3_place/3_place.odb
	$(call read_flops_bad,$(COMPACT_DIR)/3_place/3_place.def,$(COMPACT_DIR)/check,quad_compact)
	@echo "check_floorplan rejected the far read-data flop and the read net with a second load"

# The compact partition must fail when held to the release's 53% (design review, row D1)
check-floorplan-compact-53-bad: $(COMPACT_DIR)/3_place/3_place.odb
	$(call utilization_53_bad,$(COMPACT_DIR)/3_place/3_place.def,$(COMPACT_DIR)/check)
	@echo "check_floorplan rejected the compact partition held to 53 %"

# The route stage must stop on a global route that ends over its adjusted capacity: here the
# compact partition with 0.8 on Metal2, where real tracks are still free
.PHONY: route-overflow-bad
route-overflow-bad: $(COMPACT_DIR)/4_cts/4_cts.odb
	if $(call run_stage,quad_compact,5_route_bad,$(FLOW_DIR)/common/route.tcl,$<) SDC_FILE=$(QUAD_SDC) \
		STAGE_CORNERS="slow fast" ROUTING_LAYER_ADJUSTMENTS="Metal2 0.8 Metal3 0.5 Metal4 0.15 Metal5 0.15" \
		> $(COMPACT_DIR)/route_bad.txt 2>&1; then \
		echo "the route stage passed a global route over capacity"; exit 1; fi
	grep -A 3 '^Global route overflow' $(COMPACT_DIR)/route_bad.txt
	grep -o 'global route overflows by .*' $(COMPACT_DIR)/route_bad.txt
	@echo "the route stage stopped on the overflow"

# The route stage must also stop on an incremental route after detailed routing that ends with no
# marker while the wires overflow: the speed grade's top with its drain outputs' hold cells taken
# out after detailed routing, as on the first top of release 4.1, counted on the wires
.PHONY: route-overflow-incremental-bad
route-overflow-incremental-bad: $(BUILD)/top_hs/4_cts/4_cts.odb
	if $(call run_stage,top_hs,5_route_bad,$(FLOW_DIR)/top/route.tcl,$<) SDC_FILE=$(TOP_SDC) \
		SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) OUTPUT_HOLD_KEEP=0 ROUTE_OVERFLOW_WIRES=1 \
		> $(BUILD)/top_hs/route_bad.txt 2>&1; then \
		echo "the route stage passed an incremental route over capacity"; exit 1; fi
	grep -A 3 "^Global route overflow after the drain outputs' hold cells" $(BUILD)/top_hs/route_bad.txt
	grep -o "global route overflows by [1-9][0-9]* tracks after the drain outputs' hold cells.*" \
		$(BUILD)/top_hs/route_bad.txt
	@echo "the route stage stopped on the overflow after the incremental route"

# Speed grade: both levels at their first placement, with the outline from release 2.0's
# tables, so that utilization is reported and not held to a window
.PHONY: check-floorplan-hs check-floorplan-hs-bad ci-layout-hs
HS_DIR := $(BUILD)/quad_hs
ci-layout-hs: check-floorplan-hs check-floorplan-hs-bad

check-floorplan-hs: $(HS_DIR)/3_place/3_place.odb $(BUILD)/top_hs/3_place/3_place.odb
	$(call floorplan_check,quad_hs,quad,$(HS_DIR)/3_place/3_place.def,OUTLINE_TABLES=$(QUAD_HS_OUTLINE))
	$(call floorplan_check,top_hs,top,$(BUILD)/top_hs/3_place/3_place.def,OUTLINE_TABLES=$(TOP_HS_OUTLINE))

# The check must still reject a read-data flop 100 um from its pin and a read net with a
# second load
check-floorplan-hs-bad: $(HS_DIR)/3_place/3_place.odb
	$(call read_flops_bad,$(HS_DIR)/3_place/3_place.def,$(HS_DIR)/check,quad_hs)
	@echo "check_floorplan rejected the far read-data flop and the read net with a second load"


# Outline of the area recovery (release 5.0): both levels' tables from the SRAM column, the bank
# channels' rows and the top's spine and channel at 1.30:1. The script stops when a die exceeds
# its goal.
DENSE_OUTLINE_DIR := $(BUILD)/outline_5.0
DENSE_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
dense_outline = $(PYTHON) scripts/dense_outline.py --sram-lef $(DENSE_SRAM_LEF) --release-tables doc/outline_2.0 \
	--halo $(DENSE_MACRO_HALO) --west-gap $(DENSE_COLUMN_WEST_GAP) --channel-rows $(1) --spine $(DENSE_SPINE) --top-channel $(DENSE_TOP_CHANNEL) \
	--aspect $(DENSE_DIE_ASPECT) --partition-limits signoff/edu_quad_dense.limits.toml \
	--top-limits signoff/edu_top_dense.limits.toml $(2)

.PHONY: outline-5.0 outline-5.0-check outline-5.0-bad
outline-5.0:
	$(call dense_outline,$(DENSE_CHANNEL_ROWS),--output $(DENSE_OUTLINE))

# The committed tables must be those that the script writes from the settings
outline-5.0-check:
	rm -rf $(DENSE_OUTLINE_DIR) && mkdir -p $(DENSE_OUTLINE_DIR)
	$(call dense_outline,$(DENSE_CHANNEL_ROWS),--output $(DENSE_OUTLINE_DIR))
	diff -r -I '^# Command: ' $(DENSE_OUTLINE) $(DENSE_OUTLINE_DIR) && echo "the outline tables of release 5.0 are current"

# One row more in the lower bank channel puts both dies over their goals, and the script must stop
outline-5.0-bad:
	mkdir -p $(DENSE_OUTLINE_DIR)
	$(call dense_outline,$(DENSE_CHANNEL_ROWS),) > $(DENSE_OUTLINE_DIR)/as_set.txt
	if $(call dense_outline,$(shell echo $$(($(word 1,$(DENSE_CHANNEL_ROWS)) + 1))) $(word 2,$(DENSE_CHANNEL_ROWS)),) \
		> $(DENSE_OUTLINE_DIR)/one_row_more.txt; then \
		cat $(DENSE_OUTLINE_DIR)/one_row_more.txt; echo "the outline script passed a die over its goal"; exit 1; fi
	grep -E '^(column|STOP)' $(DENSE_OUTLINE_DIR)/one_row_more.txt
	@echo "the outline script stopped on the outline one row too tall"
