# ECO 2 layout: a metal-only change on the routed compact top

ECO2_LAYOUT_DIR := $(BUILD)/eco2
ECO2_SETTINGS := $(FLOW_DIR)/eco2/settings.mk $(top_compact_SETTINGS)
ECO2_START := $(BUILD)/top_compact/final/edu_top.odb
ECO2_STAGE_FILES := $(top_compact_STAGE_FILES) $(ECO2_SETTINGS) $(FLOW_DIR)/eco2/netlist.tcl
ECO2_FINAL := $(ECO2_LAYOUT_DIR)/final

.PHONY: eco2-change eco2-route eco2-finish eco2-gds eco2-picture eco2-change-bad

eco2-change: $(ECO2_LAYOUT_DIR)/1_change/1_change.def
eco2-route: $(ECO2_LAYOUT_DIR)/2_route/2_route.def
eco2-finish: $(ECO2_FINAL)/edu_top.def
eco2-gds: $(ECO2_FINAL)/edu_top.gds

# The routed compact top by content
$(ECO2_LAYOUT_DIR)/start.stamp: $(BUILD)/top_compact/final/edu_top.def FORCE
	$(call input_stamp,$(BUILD)/top_compact/final/edu_top.def $(BUILD)/top_compact/6_finish/edu_top.spef)

# Gate-level change on the spares, change table, taps and held-layer listing
$(ECO2_LAYOUT_DIR)/1_change/1_change.def: $(ECO2_LAYOUT_DIR)/start.stamp $(ECO2_STAGE_FILES) $(FLOW_DIR)/eco2/change.tcl \
		$(FLOW_DIR)/eco2/paths.tcl
	$(call run_stage,eco2,1_change,$(FLOW_DIR)/eco2/change.tcl,$(ECO2_START)) \
		SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

# Scratch route of the changed nets alone
$(ECO2_LAYOUT_DIR)/2_route/2_route.def: $(ECO2_LAYOUT_DIR)/1_change/1_change.def $(ECO2_STAGE_FILES) $(FLOW_DIR)/eco2/route.tcl \
		$(FLOW_DIR)/common/overflow.tcl
	$(call run_stage,eco2,2_route,$(FLOW_DIR)/eco2/route.tcl,$<) ECO2_PLAN=$(ECO2_LAYOUT_DIR)/1_change/route_plan.tsv

# The new wiring in the patched DEF
$(ECO2_LAYOUT_DIR)/3_splice/3_splice.odb: $(ECO2_LAYOUT_DIR)/2_route/2_route.def $(FLOW_DIR)/eco2/splice.py $(FLOW_DIR)/eco2/import.tcl \
		$(ECO2_SETTINGS)
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_DIR)/eco2/splice.py --patched $(ECO2_LAYOUT_DIR)/1_change/1_change.def --routed $< \
		--plan $(ECO2_LAYOUT_DIR)/1_change/route_plan.tsv --branches $(ECO2_LAYOUT_DIR)/2_route/branches.tsv \
		-o $(@D)/3_splice.def
	$(call run_stage,eco2,3_splice,$(FLOW_DIR)/eco2/import.tcl,) SPLICED_DEF=$(@D)/3_splice.def

# Final database, netlist, checks and timing
$(ECO2_FINAL)/edu_top.def: $(ECO2_LAYOUT_DIR)/3_splice/3_splice.odb $(ECO2_STAGE_FILES) $(FLOW_DIR)/eco2/finish.tcl \
		$(FLOW_DIR)/eco2/paths.tcl
	$(call run_stage,eco2,4_finish,$(FLOW_DIR)/eco2/finish.tcl,$<) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

$(ECO2_FINAL)/edu_top.gds: $(ECO2_FINAL)/edu_top.def $(BUILD)/quad_compact/final/edu_quad.gds \
		$(FLOW_DIR)/common/gds_merge.py $(FLOW_DIR)/top/gds_dedupe.py $(ECO2_SETTINGS)
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk gds FLOW_LEVEL=eco2 \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) GDS_TOOL="$(GDS_TOOL)" \
		FINAL_DEF=$< FINAL_GDS=$@.new > $(ECO2_FINAL)/gds.log 2>&1 \
		|| { tail -n 20 $(ECO2_FINAL)/gds.log; exit 1; }
	FINAL_GDS=$@.new PARTITION_GDS=$(BUILD)/quad_compact/final/edu_quad.gds PARTITION=edu_quad \
		$(GDS_TOOL) -zz -r $(FLOW_DIR)/top/gds_dedupe.py >> $(ECO2_FINAL)/gds.log 2>&1 \
		|| { tail -n 5 $(ECO2_FINAL)/gds.log; exit 1; }
	mv $@.new $@

# Close-up of the used clusters and the new wiring, and the whole top
eco2-picture: $(ECO2_FINAL)/edu_top_eco2_closeup.png $(ECO2_FINAL)/edu_top_eco2.png

$(ECO2_FINAL)/edu_top_eco2_closeup.png: $(ECO2_FINAL)/edu_top.gds $(FLOW_DIR)/eco2/closeup.py
	GDS=$< CELLS=$(ECO2_FINAL)/used_spares.txt WIRING=$(ECO2_LAYOUT_DIR)/2_route/2_route.def PICTURE=$@ MARGIN=12 \
		$(GDS_TOOL) -zz -r $(FLOW_DIR)/eco2/closeup.py

$(ECO2_FINAL)/edu_top_eco2.png: $(ECO2_FINAL)/edu_top.def $(FLOW_DIR)/common/picture.tcl
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk picture FLOW_LEVEL=eco2 \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PICTURE_TOOL="$(PICTURE_TOOL)" \
		PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=600

# The change must stop before routing where a changed net would lose wiring
# on a held layer: here a tap forced onto the nearest net with TopMetal1
# wiring, through a spare buffer that takes over one of its loads, so that
# the net would be routed whole
eco2-change-bad: $(ECO2_LAYOUT_DIR)/start.stamp
	rm -rf $(ECO2_LAYOUT_DIR)/1_change_bad
	if $(call run_stage,eco2,1_change_bad,$(FLOW_DIR)/eco2/change.tcl,$(ECO2_START)) \
		SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) ECO2_FORCE_TAP="status_word TopMetal1" \
		> $(ECO2_LAYOUT_DIR)/change_bad.log 2>&1; then \
		echo "the change routed a net with TopMetal1 wiring whole"; exit 1; fi
	grep -E '^forced: ' $(ECO2_LAYOUT_DIR)/change_bad.log
	grep -o 'ECO: held-layer shapes would be removed .*' $(ECO2_LAYOUT_DIR)/change_bad.log
	! test -e $(ECO2_LAYOUT_DIR)/1_change_bad/1_change.def
	@echo "the change stopped before removing held-layer wiring"
