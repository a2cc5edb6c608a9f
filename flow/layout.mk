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
PLACE_FILES := $(STAGE_FILES) $(FLOW_DIR)/common/place.tcl $(FLOW_DIR)/common/sdc_strict.tcl \
	$(FLOW_DIR)/common/scan_stitch.tcl
CTS_FILES := $(STAGE_FILES) $(FLOW_DIR)/common/cts.tcl $(FLOW_DIR)/common/report.tcl \
	$(FLOW_DIR)/common/sdc_strict.tcl tools/layout.mk
FINISH_FILES := $(STAGE_FILES) $(FLOW_DIR)/common/finish.tcl $(FLOW_DIR)/common/report.tcl \
	$(FLOW_DIR)/common/sdc_strict.tcl
ROUTE_FILES := $(STAGE_FILES) $(FLOW_DIR)/common/route.tcl $(FLOW_DIR)/common/report.tcl \
	$(FLOW_DIR)/common/sdc_strict.tcl tools/layout.mk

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

# Partition

QUAD_NETLIST ?= $(BUILD)/synth/$(KIT)/edu_quad.v
QUAD_SDC ?= constraints/edu_quad.func.sdc
QUAD_SETTINGS := $(FLOW_DIR)/quad/settings.mk
QUAD_NAME := edu_quad
QUAD_FINAL := $(QUAD_DIR)/final

quad-floorplan: $(QUAD_DIR)/1_floorplan/1_floorplan.odb
quad-pdn: $(QUAD_DIR)/2_pdn/2_pdn.odb
quad-place: $(QUAD_DIR)/3_place/3_place.odb
quad-cts: $(QUAD_DIR)/4_cts/4_cts.odb
quad-route: $(QUAD_DIR)/5_route/5_route.odb
quad-finish: $(QUAD_FINAL)/$(QUAD_NAME).def $(QUAD_FINAL)/$(QUAD_NAME).v $(QUAD_FINAL)/$(QUAD_NAME).gds
quad-final-picture: $(QUAD_FINAL)/$(QUAD_NAME).png
quad-picture: $(QUAD_DIR)/3_place/edu_quad_place.png
quad-views: $(QUAD_DIR)/views/edu_quad.lef \
	$(foreach corner,slow typ fast,$(QUAD_DIR)/views/edu_quad_$(corner).lib)

$(QUAD_DIR)/netlist.stamp: $(QUAD_NETLIST) FORCE
	$(call input_stamp,$(QUAD_NETLIST))

$(QUAD_DIR)/sdc.stamp: $(QUAD_SDC) FORCE
	$(call input_stamp,$(QUAD_SDC))

$(QUAD_DIR)/1_floorplan/1_floorplan.odb: $(QUAD_DIR)/netlist.stamp $(FLOW_DIR)/quad/floorplan.tcl $(QUAD_SETTINGS) $(FLOORPLAN_FILES)
	$(call run_stage,quad,1_floorplan,$(FLOW_DIR)/quad/floorplan.tcl) NETLIST=$(QUAD_NETLIST)

$(QUAD_DIR)/2_pdn/2_pdn.odb: $(QUAD_DIR)/1_floorplan/1_floorplan.odb $(FLOW_DIR)/quad/grid.tcl $(QUAD_SETTINGS) $(PDN_FILES)
	$(call run_stage,quad,2_pdn,$(FLOW_DIR)/common/pdn.tcl,$<)

$(QUAD_DIR)/3_place/3_place.odb: $(QUAD_DIR)/2_pdn/2_pdn.odb $(QUAD_DIR)/sdc.stamp $(QUAD_SETTINGS) \
		$(FLOW_DIR)/quad/scan_timing.sdc $(PLACE_FILES)
	$(call run_stage,quad,3_place,$(FLOW_DIR)/common/place.tcl,$<) SDC_FILE=$(QUAD_SDC)

$(QUAD_DIR)/4_cts/4_cts.odb: $(QUAD_DIR)/3_place/3_place.odb $(QUAD_SETTINGS) $(FLOW_DIR)/quad/sram_clock.tcl \
		$(CTS_FILES)
	$(call run_stage,quad,4_cts,$(FLOW_DIR)/common/cts.tcl,$<) SDC_FILE=$(QUAD_SDC) STAGE_CORNERS="slow fast"

$(QUAD_DIR)/5_route/5_route.odb: $(QUAD_DIR)/4_cts/4_cts.odb $(QUAD_SETTINGS) $(ROUTE_FILES)
	$(call run_stage,quad,5_route,$(FLOW_DIR)/common/route.tcl,$<) SDC_FILE=$(QUAD_SDC) STAGE_CORNERS="slow fast"

# Sign-off reads the final DEF and GDS, the top the netlist and views
$(QUAD_FINAL)/$(QUAD_NAME).def $(QUAD_FINAL)/$(QUAD_NAME).v &: $(QUAD_DIR)/5_route/5_route.odb $(QUAD_SETTINGS) $(FINISH_FILES)
	$(call run_stage,quad,6_finish,$(FLOW_DIR)/common/finish.tcl,$<) SDC_FILE=$(QUAD_SDC) STAGE_CORNERS="slow fast" \
		LAYOUT_SDC= FINAL_DEF=$(QUAD_FINAL)/$(QUAD_NAME).def FINAL_NETLIST=$(QUAD_FINAL)/$(QUAD_NAME).v

$(QUAD_FINAL)/$(QUAD_NAME).gds: $(QUAD_FINAL)/$(QUAD_NAME).def $(FLOW_DIR)/common/gds_merge.py $(FLOW_DIR)/$(KIT).mk
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk gds FLOW_LEVEL=quad \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) GDS_TOOL="$(GDS_TOOL)" \
		FINAL_DEF=$< FINAL_GDS=$@.new > $(QUAD_FINAL)/gds.log 2>&1 || { tail -n 20 $(QUAD_FINAL)/gds.log; exit 1; }
	mv $@.new $@

$(QUAD_FINAL)/$(QUAD_NAME).png: $(QUAD_FINAL)/$(QUAD_NAME).def $(FLOW_DIR)/common/picture.tcl
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk picture FLOW_LEVEL=quad \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PICTURE_TOOL="$(PICTURE_TOOL)" \
		PICTURE_DEF=$< PICTURE=$@

$(QUAD_DIR)/3_place/edu_quad_place.png: $(QUAD_DIR)/3_place/3_place.odb $(FLOW_DIR)/common/picture.tcl
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk picture FLOW_LEVEL=quad \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PICTURE_TOOL="$(PICTURE_TOOL)" \
		PICTURE_DEF=$(QUAD_DIR)/3_place/3_place.def PICTURE=$@

# Views are written from an SDC without driving cells, one run a corner
$(QUAD_DIR)/views/edu_quad.views.sdc: $(QUAD_DIR)/sdc.stamp
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(QUAD_SDC) > $@

$(QUAD_DIR)/views/edu_quad_%.lib: $(QUAD_FINAL)/$(QUAD_NAME).def $(QUAD_DIR)/views/edu_quad.views.sdc \
		$(FLOW_DIR)/common/views.tcl $(STAGE_FILES)
	$(call run_stage,quad,views,$(FLOW_DIR)/common/views.tcl,$(QUAD_DIR)/6_finish/6_finish.odb) CORNER=$* \
		SDC_FILE=$(QUAD_DIR)/views/edu_quad.views.sdc VIEW_LIB=$@ VIEW_ROUTED=1

$(QUAD_DIR)/views/edu_quad.lef: $(QUAD_DIR)/views/edu_quad_slow.lib
	test -s $@

-include $(FLOW_DIR)/quad/rules.mk

# Top

TOP_NETLIST ?= $(BUILD)/synth/$(KIT)/edu_top.v
TOP_SDC ?= constraints/edu_top.func.sdc
TOP_SETTINGS := $(FLOW_DIR)/top/settings.mk
QUAD_VIEWS := $(QUAD_DIR)/views/edu_quad.lef $(QUAD_DIR)/views/edu_quad_slow.lib

top-floorplan: $(TOP_DIR)/1_floorplan/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn/2_pdn.odb
top-place: $(TOP_DIR)/3_place/3_place.odb
top-picture: $(TOP_DIR)/3_place/edu_top_place.png

$(TOP_DIR)/netlist.stamp: $(TOP_NETLIST) FORCE
	$(call input_stamp,$(TOP_NETLIST))

$(TOP_DIR)/sdc.stamp: $(TOP_SDC) FORCE
	$(call input_stamp,$(TOP_SDC))

$(TOP_DIR)/1_floorplan/1_floorplan.odb: $(TOP_DIR)/netlist.stamp $(QUAD_VIEWS) $(FLOW_DIR)/top/floorplan.tcl $(TOP_SETTINGS) $(FLOORPLAN_FILES)
	$(call run_stage,top,1_floorplan,$(FLOW_DIR)/top/floorplan.tcl) NETLIST=$(TOP_NETLIST)

$(TOP_DIR)/2_pdn/2_pdn.odb: $(TOP_DIR)/1_floorplan/1_floorplan.odb $(FLOW_DIR)/top/grid.tcl $(TOP_SETTINGS) $(PDN_FILES)
	$(call run_stage,top,2_pdn,$(FLOW_DIR)/common/pdn.tcl,$<)

$(TOP_DIR)/3_place/3_place.odb: $(TOP_DIR)/2_pdn/2_pdn.odb $(TOP_DIR)/sdc.stamp $(TOP_SETTINGS) $(FLOW_DIR)/top/fastroute.tcl $(PLACE_FILES)
	$(call run_stage,top,3_place,$(FLOW_DIR)/common/place.tcl,$<) SDC_FILE=$(TOP_SDC)

$(TOP_DIR)/3_place/edu_top_place.png: $(TOP_DIR)/3_place/3_place.odb $(FLOW_DIR)/common/picture.tcl
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/stage.mk picture FLOW_LEVEL=top \
		KIT=$(KIT) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) PICTURE_TOOL="$(PICTURE_TOOL)" \
		PICTURE_DEF=$(TOP_DIR)/3_place/3_place.def PICTURE=$@

# Floorplan and scan targets

# CI takes the partition through placement, whose own checks stop it on a
# constraint fault, a misplaced macro or an open supply, and then these
ci-layout: check-floorplan check-floorplan-bad

CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py

check-floorplan: $(QUAD_DIR)/3_place/3_place.odb
	$(CHECK_FLOORPLAN) --level quad --settings $(QUAD_SETTINGS) \
		--def $(QUAD_DIR)/3_place/3_place.def --lef-list $(QUAD_DIR)/3_place/lefs.txt

check-floorplan-top: $(TOP_DIR)/3_place/3_place.odb
	$(CHECK_FLOORPLAN) --level top --settings $(TOP_SETTINGS) \
		--def $(TOP_DIR)/3_place/3_place.def --lef-list $(TOP_DIR)/3_place/lefs.txt

# The check must reject a placed partition with one macro flipped
check-floorplan-bad: $(QUAD_DIR)/3_place/3_place.odb
	mkdir -p $(QUAD_DIR)/check
	sed -E '0,/ RM_IHPSG13_[^ ]+ \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \) N /s/ N / FS /' \
		$(QUAD_DIR)/3_place/3_place.def > $(QUAD_DIR)/check/flipped.def
	! cmp -s $(QUAD_DIR)/3_place/3_place.def $(QUAD_DIR)/check/flipped.def
	if $(CHECK_FLOORPLAN) --level quad --settings $(QUAD_SETTINGS) \
		--def $(QUAD_DIR)/check/flipped.def --lef-list $(QUAD_DIR)/3_place/lefs.txt; then \
		echo "check_floorplan passed a flipped macro"; exit 1; \
	else echo "check_floorplan rejected the flipped macro"; fi
