# Top levels from their netlist to GDS

TOP_SHIFT_SDC := constraints/edu_top.shift.sdc
TOP_STAGE_FILES := $(STAGE_FILES) $(TOP_SETTINGS) $(FLOW_DIR)/top/load.tcl $(FLOW_DIR)/common/sdc_strict.tcl \
	$(TOP_SHIFT_SDC)
TOP_VIEW_FILES := $(QUAD_DIR)/views/edu_quad.lef \
	$(foreach corner,slow typ fast,$(QUAD_DIR)/views/edu_quad_$(corner).lib)

# Arguments: level, its partition's level, netlist, further inputs of the floorplan, its further
# settings, and its floorplan script if not the one that sizes the outline from the partition
define top_level
$(1)_SETTINGS := $(FLOW_DIR)/$(1)/settings.mk $(if $(filter-out top,$(1)),$(TOP_SETTINGS) $(FLOW_DIR)/compact.mk) \
	$(SETTINGS_FILES_$(1))
$(1)_FLOORPLAN := $(or $(6),$(FLOW_DIR)/top/floorplan.tcl)
$(1)_STAGE_FILES := $(STAGE_FILES) $$($(1)_SETTINGS) $(FLOW_DIR)/top/load.tcl $(FLOW_DIR)/common/sdc_strict.tcl \
	$(TOP_SHIFT_SDC)
$(1)_VIEW_FILES := $(BUILD)/$(2)/views/edu_quad.lef \
	$(foreach corner,slow typ fast,$(BUILD)/$(2)/views/edu_quad_$(corner).lib)

.PHONY: $(1)-floorplan $(1)-pdn $(1)-place $(1)-picture $(1)-cts $(1)-route $(1)-finish $(1)-gds $(1)-final-picture
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan/1_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/2_pdn/2_pdn.odb
$(1)-place: $(BUILD)/$(1)/3_place/3_place.odb
$(1)-picture: $(BUILD)/$(1)/3_place/edu_$(1)_place.png
$(1)-cts: $(BUILD)/$(1)/4_cts/4_cts.odb
$(1)-route: $(BUILD)/$(1)/5_route/5_route.odb
$(1)-finish: $(BUILD)/$(1)/final/edu_top.def
$(1)-gds: $(BUILD)/$(1)/final/edu_top.gds
$(1)-final-picture: $(BUILD)/$(1)/final/edu_top.png

$(BUILD)/$(1)/netlist.stamp: $(3) FORCE
	$$(call input_stamp,$(3))

$(BUILD)/$(1)/sdc.stamp: $(TOP_SDC) FORCE
	$$(call input_stamp,$(TOP_SDC))

# The partition's views by content, so that new ones rebuild the clock tree
$(BUILD)/$(1)/views.stamp: $$($(1)_VIEW_FILES) FORCE
	$$(call input_stamp,$$($(1)_VIEW_FILES))

$(BUILD)/$(1)/1_floorplan/1_floorplan.odb: $(BUILD)/$(1)/netlist.stamp $(BUILD)/$(2)/views/edu_quad.lef \
		$(BUILD)/$(2)/views/edu_quad_slow.lib $$($(1)_FLOORPLAN) $$($(1)_SETTINGS) $(FLOORPLAN_FILES) $(4)
	$(call run_stage,$(1),1_floorplan,$$($(1)_FLOORPLAN)) NETLIST=$(3) $(5)

$(BUILD)/$(1)/2_pdn/2_pdn.odb: $(BUILD)/$(1)/1_floorplan/1_floorplan.odb $(FLOW_DIR)/top/grid.tcl $$($(1)_SETTINGS) $(PDN_FILES)
	$(call run_stage,$(1),2_pdn,$(FLOW_DIR)/common/pdn.tcl,$$<)

$(BUILD)/$(1)/3_place/3_place.odb: $(BUILD)/$(1)/2_pdn/2_pdn.odb $(BUILD)/$(1)/sdc.stamp $$($(1)_SETTINGS) \
		$(FLOW_DIR)/top/fastroute.tcl $(PLACE_FILES)
	$(call run_stage,$(1),3_place,$(FLOW_DIR)/common/place.tcl,$$<) SDC_FILE=$(TOP_SDC)

$(BUILD)/$(1)/3_place/edu_$(1)_place.png: $(BUILD)/$(1)/3_place/3_place.odb $(FLOW_DIR)/common/picture.tcl
	$$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk picture FLOW_LEVEL=$(1) \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PICTURE_TOOL="$(PICTURE_TOOL)" \
		PICTURE_DEF=$(BUILD)/$(1)/3_place/3_place.def PICTURE=$$@

$(BUILD)/$(1)/4_cts/4_cts.odb: $(BUILD)/$(1)/3_place/3_place.odb $(BUILD)/$(1)/views.stamp $(BUILD)/$(1)/sdc.stamp \
		$$($(1)_STAGE_FILES) $(FLOW_DIR)/top/cts.tcl
	$(call run_stage,$(1),4_cts,$(FLOW_DIR)/top/cts.tcl,$$<) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

$(BUILD)/$(1)/5_route/5_route.odb: $(BUILD)/$(1)/4_cts/4_cts.odb $$($(1)_STAGE_FILES) $(FLOW_DIR)/top/route.tcl \
		$(FLOW_DIR)/top/fastroute.tcl $(FLOW_DIR)/common/overflow.tcl $(FLOW_DIR)/common/constant_trees.tcl
	$(call run_stage,$(1),5_route,$(FLOW_DIR)/top/route.tcl,$$<) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

$(BUILD)/$(1)/final/edu_top.def: $(BUILD)/$(1)/5_route/5_route.odb $$($(1)_STAGE_FILES) $(FLOW_DIR)/top/finish.tcl
	$(call run_stage,$(1),6_finish,$(FLOW_DIR)/top/finish.tcl,$$<) SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)

$(BUILD)/$(1)/final/edu_top.gds: $(BUILD)/$(1)/final/edu_top.def $(BUILD)/$(2)/final/edu_quad.gds \
		$(FLOW_DIR)/common/gds_merge.py $(FLOW_DIR)/top/gds_dedupe.py $$($(1)_SETTINGS)
	$$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk gds FLOW_LEVEL=$(1) \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) GDS_TOOL="$(GDS_TOOL)" \
		FINAL_DEF=$$< FINAL_GDS=$$@.new > $(BUILD)/$(1)/final/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/final/gds.log; exit 1; }
	FINAL_GDS=$$@.new PARTITION_GDS=$(BUILD)/$(2)/final/edu_quad.gds PARTITION=edu_quad \
		$(GDS_TOOL) -zz -r $(FLOW_DIR)/top/gds_dedupe.py >> $(BUILD)/$(1)/final/gds.log 2>&1 \
		|| { tail -n 5 $(BUILD)/$(1)/final/gds.log; exit 1; }
	mv $$@.new $$@

$(BUILD)/$(1)/final/edu_top.png: $(BUILD)/$(1)/final/edu_top.def $(FLOW_DIR)/common/picture.tcl
	$$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk picture FLOW_LEVEL=$(1) \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PICTURE_TOOL="$(PICTURE_TOOL)" \
		PICTURE_DEF=$$< PICTURE=$$@
endef

$(eval $(call top_level,top,quad,$(TOP_NETLIST)))
$(eval $(call top_level,top_compact,quad_compact,$(TOP_COMPACT_NETLIST)))

# The 135 MHz speed grade (release 4.0) on release 2.0's outline, read from its committed tables,
# with the low-power spin's settings as its base
TOP_HS_NETLIST ?= $(BUILD)/synth/$(KIT)/edu_top.v
TOP_HS_OUTLINE := doc/outline_2.0/edu_top_compact
SETTINGS_FILES_top_hs := $(FLOW_DIR)/top_compact/settings.mk $(FLOW_DIR)/top_lp/settings.mk
$(eval $(call top_level,top_hs,quad_hs,$(TOP_HS_NETLIST),$(FLOW_DIR)/common/outline.tcl \
	$(wildcard $(TOP_HS_OUTLINE)/*.csv),OUTLINE_TABLES=$(TOP_HS_OUTLINE),$(FLOW_DIR)/top/floorplan_outline.tcl))

# The area recovery (release 5.0) on the outline of its own tables, with release 4.1's settings as
# its base
TOP_DENSE_OUTLINE := $(DENSE_OUTLINE)/edu_top_dense
SETTINGS_FILES_top_dense := $(FLOW_DIR)/top_hs/settings.mk $(SETTINGS_FILES_top_hs)
$(eval $(call top_level,top_dense,quad_dense,$(TOP_HS_NETLIST),$(FLOW_DIR)/common/outline.tcl \
	$(wildcard $(TOP_DENSE_OUTLINE)/*.csv),OUTLINE_TABLES=$(TOP_DENSE_OUTLINE),$(FLOW_DIR)/top/floorplan_outline.tcl))
