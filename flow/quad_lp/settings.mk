# edu_quad of the low-power spin (release 3.0): the compact partition on release 2.0's outline

include $(FLOW_DIR)/quad_compact/settings.mk

# Floorplan
# Die, core, SRAM places and pins come from release 2.0's tables, which the
# level's rule names in OUTLINE_TABLES. The utilization is then a result of
# the netlist, and CORE_UTILIZATION sizes nothing.
