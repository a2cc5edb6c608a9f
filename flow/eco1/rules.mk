# ECO 1 layout: a scripted change on the routed release top

ECO_LAYOUT_DIR := $(BUILD)/eco1
ECO_SETTINGS := $(FLOW_DIR)/eco1/settings.mk $(TOP_SETTINGS)
ECO_START := $(TOP_DIR)/final/edu_top.odb
ECO_PATCHED_NETLIST := $(BUILD)/eco1/synth/$(KIT)/edu_top.v

.PHONY: eco-change eco-finish eco-gds eco-picture

eco-change: $(ECO_LAYOUT_DIR)/1_change/1_change.odb

# The release top and the patched netlist by content
$(ECO_LAYOUT_DIR)/start.stamp: $(TOP_DIR)/final/edu_top.def $(ECO_PATCHED_NETLIST) FORCE
	$(call input_stamp,$(TOP_DIR)/final/edu_top.def $(ECO_PATCHED_NETLIST) $(TOP_DIR)/3_place/scan_chains.rpt)

$(ECO_LAYOUT_DIR)/1_change/1_change.odb: $(ECO_LAYOUT_DIR)/start.stamp $(ECO_SETTINGS) $(TOP_STAGE_FILES) \
		$(FLOW_DIR)/eco1/change.tcl $(FLOW_DIR)/top/fastroute.tcl $(FLOW_DIR)/common/overflow.tcl
	$(call run_stage,eco1,1_change,$(FLOW_DIR)/eco1/change.tcl,$(ECO_START)) \
		SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

# Final database, netlist and GDS
$(ECO_LAYOUT_DIR)/final/edu_top.def: $(ECO_LAYOUT_DIR)/1_change/1_change.odb $(ECO_SETTINGS) $(TOP_STAGE_FILES) \
		$(FLOW_DIR)/eco1/finish.tcl
	$(call run_stage,eco1,2_finish,$(FLOW_DIR)/eco1/finish.tcl,$<) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

eco-finish: $(ECO_LAYOUT_DIR)/final/edu_top.def $(ECO_LAYOUT_DIR)/final/edu_top.gds

$(ECO_LAYOUT_DIR)/final/edu_top.gds: $(ECO_LAYOUT_DIR)/final/edu_top.def $(QUAD_DIR)/final/edu_quad.gds \
		$(FLOW_DIR)/common/gds_merge.py $(FLOW_DIR)/top/gds_dedupe.py $(ECO_SETTINGS)
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk gds FLOW_LEVEL=eco1 \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) GDS_TOOL="$(GDS_TOOL)" \
		FINAL_DEF=$< FINAL_GDS=$@.new > $(ECO_LAYOUT_DIR)/final/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_LAYOUT_DIR)/final/gds.log; exit 1; }
	FINAL_GDS=$@.new PARTITION_GDS=$(QUAD_DIR)/final/edu_quad.gds PARTITION=edu_quad \
		$(GDS_TOOL) -zz -r $(FLOW_DIR)/top/gds_dedupe.py >> $(ECO_LAYOUT_DIR)/final/gds.log 2>&1 \
		|| { tail -n 5 $(ECO_LAYOUT_DIR)/final/gds.log; exit 1; }
	mv $@.new $@

eco-gds: $(ECO_LAYOUT_DIR)/final/edu_top.gds

# Close-up of the change, and the whole top
eco-picture: $(ECO_LAYOUT_DIR)/final/edu_top_eco1_closeup.png $(ECO_LAYOUT_DIR)/final/edu_top_eco1.png

$(ECO_LAYOUT_DIR)/final/edu_top_eco1_closeup.png: $(ECO_LAYOUT_DIR)/final/edu_top.gds $(FLOW_DIR)/eco1/closeup.py
	GDS=$< CELLS=$(ECO_LAYOUT_DIR)/final/new_cells.txt PICTURE=$@ MARGIN=8 \
		$(GDS_TOOL) -zz -r $(FLOW_DIR)/eco1/closeup.py

$(ECO_LAYOUT_DIR)/final/edu_top_eco1.png: $(ECO_LAYOUT_DIR)/final/edu_top.def $(FLOW_DIR)/common/picture.tcl
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk picture FLOW_LEVEL=eco1 \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PICTURE_TOOL="$(PICTURE_TOOL)" \
		PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=600

# The finishing checks must stop a change whose paths miss their margin:
# here a hold margin of 1 ns, which the change's paths cannot keep
.PHONY: eco-finish-bad
eco-finish-bad: $(ECO_LAYOUT_DIR)/1_change/1_change.odb
	if $(call run_stage,eco1,2_finish_bad,$(FLOW_DIR)/eco1/finish.tcl,$<) SDC_FILE=$(TOP_SDC) \
		SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) ROUTED_HOLD_MARGIN=1.0 ECO_FINAL_DIR=$(ECO_LAYOUT_DIR)/2_finish_bad/final \
		> /dev/null 2>&1; then \
		echo "the ECO finish passed a hold margin of 1 ns"; exit 1; \
	else grep 'ECO paths short' $(ECO_LAYOUT_DIR)/2_finish_bad/2_finish_bad.log; \
		echo "the ECO finish stopped the change short of its margin"; fi
