# One layout stage, run with its level's settings

include $(FLOW_DIR)/$(KIT).mk
include $(FLOW_DIR)/$(FLOW_LEVEL)/settings.mk

STAGE_DIR = $(BUILD)/$(FLOW_LEVEL)/$(STAGE)

.EXPORT_ALL_VARIABLES:
.PHONY: run picture gds cell-area

run:
	mkdir -p $(STAGE_DIR)
	$(PNR) -log $(STAGE_DIR)/$(STAGE)$(if $(CORNER),_$(CORNER)).log $(STAGE_SCRIPT)

picture:
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) $(FLOW_DIR)/common/picture.tcl

gds:
	$(GDS_TOOL) -zz -r $(FLOW_DIR)/common/gds_merge.py

-include tools/layout.mk

# Area of a netlist's own cells with scan flops, from the kit's cell LEF
cell-area:
	$(PYTHON) scripts/cell_area.py --netlist $(CELL_AREA_NETLIST) --top $(CELL_AREA_TOP) --lef $(SC_LEF) \
		--twins $(SCAN_TWINS) --blocks $(CELL_AREA_BLOCKS) -o $(CELL_AREA_FILE)
