# edu_quad of the 135 MHz speed grade (release 4.0): release 3.0's partition settings at a
# core_clk period of 7.407 ns

include $(FLOW_DIR)/quad_lp/settings.mk
