# edu_top from the clock tree to GDS

TOP_SHIFT_SDC := constraints/edu_top.shift.sdc
TOP_STAGE_FILES := $(STAGE_FILES) $(TOP_SETTINGS) $(FLOW_DIR)/top/load.tcl $(FLOW_DIR)/common/sdc_strict.tcl \
	$(TOP_SHIFT_SDC)
TOP_VIEW_FILES := $(QUAD_DIR)/views/edu_quad.lef \
	$(foreach corner,slow typ fast,$(QUAD_DIR)/views/edu_quad_$(corner).lib)

.PHONY: top-cts top-route top-finish top-gds top-final-picture

top-cts: $(TOP_DIR)/4_cts/4_cts.odb
top-route: $(TOP_DIR)/5_route/5_route.odb
top-finish: $(TOP_DIR)/final/edu_top.def
top-gds: $(TOP_DIR)/final/edu_top.gds
top-final-picture: $(TOP_DIR)/final/edu_top.png

# The partition's views by content, so that new ones rebuild the clock tree
$(TOP_DIR)/views.stamp: $(TOP_VIEW_FILES) FORCE
	$(call input_stamp,$(TOP_VIEW_FILES))

$(TOP_DIR)/4_cts/4_cts.odb: $(TOP_DIR)/3_place/3_place.odb $(TOP_DIR)/views.stamp $(TOP_DIR)/sdc.stamp \
		$(TOP_STAGE_FILES) $(FLOW_DIR)/top/cts.tcl
	$(call run_stage,top,4_cts,$(FLOW_DIR)/top/cts.tcl,$<) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

$(TOP_DIR)/5_route/5_route.odb: $(TOP_DIR)/4_cts/4_cts.odb $(TOP_STAGE_FILES) $(FLOW_DIR)/top/route.tcl $(FLOW_DIR)/top/fastroute.tcl
	$(call run_stage,top,5_route,$(FLOW_DIR)/top/route.tcl,$<) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

$(TOP_DIR)/final/edu_top.def: $(TOP_DIR)/5_route/5_route.odb $(TOP_STAGE_FILES) $(FLOW_DIR)/top/finish.tcl
	$(call run_stage,top,6_finish,$(FLOW_DIR)/top/finish.tcl,$<) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

$(TOP_DIR)/final/edu_top.gds: $(TOP_DIR)/final/edu_top.def $(QUAD_DIR)/final/edu_quad.gds \
		$(FLOW_DIR)/common/gds_merge.py $(FLOW_DIR)/top/gds_dedupe.py $(TOP_SETTINGS)
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk gds FLOW_LEVEL=top \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) GDS_TOOL="$(GDS_TOOL)" \
		FINAL_DEF=$< FINAL_GDS=$@.new > $(TOP_DIR)/final/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/final/gds.log; exit 1; }
	FINAL_GDS=$@.new PARTITION_GDS=$(QUAD_DIR)/final/edu_quad.gds PARTITION=edu_quad \
		$(GDS_TOOL) -zz -r $(FLOW_DIR)/top/gds_dedupe.py >> $(TOP_DIR)/final/gds.log 2>&1 \
		|| { tail -n 5 $(TOP_DIR)/final/gds.log; exit 1; }
	mv $@.new $@

$(TOP_DIR)/final/edu_top.png: $(TOP_DIR)/final/edu_top.def $(FLOW_DIR)/common/picture.tcl
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk picture FLOW_LEVEL=top \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PICTURE_TOOL="$(PICTURE_TOOL)" \
		PICTURE_DEF=$< PICTURE=$@
