# Leaf skew between each SRAM and its read-data flops

.PHONY: quad-leaf-skew quad-leaf-skew-bad

# Parasitics come from the flow's own extraction unless a SPEF is given, such
# as the sign-off command's slow corner
LEAF_SKEW_SPEF ?=

# Check: stage folder name, DEF, SPEF
leaf_skew = $(call run_stage,quad,$(1),$(FLOW_DIR)/quad/leaf_skew.tcl,) SDC_FILE=$(QUAD_SDC) \
	LEAF_SKEW_DEF=$(2) LEAF_SKEW_SPEF=$(3) LEAF_SKEW_REPORT=$(QUAD_DIR)/$(1)/leaf_skew.txt

quad-leaf-skew: $(QUAD_FINAL)/$(QUAD_NAME).def $(FLOW_DIR)/quad/leaf_skew.tcl $(QUAD_SETTINGS)
	$(call leaf_skew,leaf_skew,$<,$(LEAF_SKEW_SPEF))

# The check must fail when one flop leaf of bank 0 has a delay cell for its buffer
LEAF_SKEW_BAD := $(QUAD_DIR)/leaf_skew_bad
quad-leaf-skew-bad: $(QUAD_FINAL)/$(QUAD_NAME).def $(FLOW_DIR)/quad/leaf_skew.tcl $(QUAD_SETTINGS)
	mkdir -p $(LEAF_SKEW_BAD)
	sed -E 's/^( *- g_bank0_clock_leaf_0 )sg13g2_buf_[0-9]+ /\1sg13g2_dlygate4sd3_1 /' $< > $(LEAF_SKEW_BAD)/slow_leaf.def
	! cmp -s $< $(LEAF_SKEW_BAD)/slow_leaf.def
	if $(call leaf_skew,leaf_skew_bad,$(LEAF_SKEW_BAD)/slow_leaf.def,); then \
		echo "leaf skew passed a slow leaf"; exit 1; fi
	grep -E '^FAIL .*leaf skew' $(LEAF_SKEW_BAD)/leaf_skew.txt
	@echo "leaf skew rejected the slow leaf"
