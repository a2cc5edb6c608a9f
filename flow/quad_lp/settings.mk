# edu_quad of the low-power spin (release 3.0): the compact partition on release 2.0's outline

include $(FLOW_DIR)/quad_compact/settings.mk

# Floorplan
# Die, core, SRAM places and pins come from release 2.0's tables, which the
# level's rule names in OUTLINE_TABLES. The utilization is then a result of
# the netlist, and CORE_UTILIZATION sizes nothing.

# Clock tree
# With the libraries' pace the leaves aimed at 83.6 ps and the tree of
# release 2.1 had 1,175 cells in ten levels: an inverter pair behind each of
# the 423 clock gates, whose five or six flops the gate could drive itself,
# and chains of single-load cells. At 0.15 ns the leaves fill their clusters
# and the tree came to 583 cells in seven levels at the same placement, with
# its cells' power at the typical corner on release 2.2's workload activity
# estimated 0.55 mW lower (3.63 to 3.08 mW). Sign-off bounds the clock pins'
# slew at the typical corner to 150 ps.
CTS_LEAF_SLEW = 0.15

# Routing
# Constant trees on routed wires: with the netlist of the bank pipeline's
# load enables a buf_1 drove 756 um of one, 1.019 ns at sign-off
CONSTANT_WIRE_PER_DRIVE = 250
