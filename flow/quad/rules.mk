# Leaf skew between each SRAM and its read-data flops, on each partition level

# Parasitics come from the flow's own extraction unless a SPEF is given, such
# as the sign-off command's slow corner
LEAF_SKEW_SPEF ?=

# Check: level, stage folder name, DEF, SPEF
leaf_skew = $(call run_stage,$(1),$(2),$(FLOW_DIR)/quad/leaf_skew.tcl,) SDC_FILE=$(QUAD_SDC) \
	LEAF_SKEW_DEF=$(3) LEAF_SKEW_SPEF=$(4) LEAF_SKEW_REPORT=$(BUILD)/$(1)/$(2)/leaf_skew.txt

define leaf_skew_rule
.PHONY: $(1)-leaf-skew $(1)-leaf-skew-bad

$(1)-leaf-skew: $(BUILD)/$(1)/final/$(QUAD_NAME).def $(FLOW_DIR)/quad/leaf_skew.tcl $$($(1)_SETTINGS)
	$$(call leaf_skew,$(1),leaf_skew,$$<,$$(LEAF_SKEW_SPEF))

# The check must fail when one flop leaf of bank 0 has a delay cell for its buffer
$(1)-leaf-skew-bad: $(BUILD)/$(1)/final/$(QUAD_NAME).def $(FLOW_DIR)/quad/leaf_skew.tcl $$($(1)_SETTINGS)
	mkdir -p $(BUILD)/$(1)/leaf_skew_bad
	sed -E 's/^( *- g_bank0_clock_leaf_0 )sg13g2_buf_[0-9]+ /\1sg13g2_dlygate4sd3_1 /' $$< \
		> $(BUILD)/$(1)/leaf_skew_bad/slow_leaf.def
	! cmp -s $$< $(BUILD)/$(1)/leaf_skew_bad/slow_leaf.def
	if $$(call leaf_skew,$(1),leaf_skew_bad,$(BUILD)/$(1)/leaf_skew_bad/slow_leaf.def,); then \
		echo "leaf skew passed a slow leaf"; exit 1; fi
	grep -E '^FAIL .*leaf skew' $(BUILD)/$(1)/leaf_skew_bad/leaf_skew.txt
	@echo "leaf skew rejected the slow leaf"
endef
$(foreach level,$(PARTITION_LEVELS),$(eval $(call leaf_skew_rule,$(level))))
