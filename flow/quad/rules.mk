# Clock offset between each SRAM and its read-data flops, on each partition level

# Parasitics come from the flow's own extraction unless a SPEF is given, such
# as the sign-off command's, with CORNER in its path for the corner's name
LEAF_SKEW_SPEF ?=
LEAF_SKEW_CORNERS := slow typ fast
LEAF_SKEW_SPEF_NAME_slow := slow_1p08V_125C
LEAF_SKEW_SPEF_NAME_typ := typ_1p20V_25C
LEAF_SKEW_SPEF_NAME_fast := fast_1p32V_m40C

# One corner: level, stage folder name, corner, DEF, SPEF
leaf_skew_corner = $(call run_stage,$(1),$(2),$(FLOW_DIR)/quad/leaf_skew.tcl,) SDC_FILE=$(QUAD_SDC) CORNER=$(3) \
	LEAF_SKEW_DEF=$(4) LEAF_SKEW_SPEF=$(subst CORNER,$(LEAF_SKEW_SPEF_NAME_$(3)),$(5)) \
	LEAF_SKEW_REPORT=$(BUILD)/$(1)/$(2)/leaf_skew_$(3).txt

# Check: level, stage folder name, DEF, SPEF. Every corner runs, and any failure fails the check.
leaf_skew = ( failed=0; $(foreach corner,$(LEAF_SKEW_CORNERS),$(call leaf_skew_corner,$(1),$(2),$(corner),$(3),$(4)) \
	|| failed=1;) test $$failed = 0 )

define leaf_skew_rule
.PHONY: $(1)-leaf-skew $(1)-leaf-skew-bad

$(1)-leaf-skew: $(BUILD)/$(1)/final/$(QUAD_NAME).def $(FLOW_DIR)/quad/leaf_skew.tcl $$($(1)_SETTINGS)
	$$(call leaf_skew,$(1),leaf_skew,$$<,$$(LEAF_SKEW_SPEF))

# The check must fail when one flop leaf of bank 0 has a delay cell for its buffer, which puts
# its flops above the window, and when bank 1's SRAM leaf has one, which puts its flops below it
$(1)-leaf-skew-bad: $(BUILD)/$(1)/final/$(QUAD_NAME).def $(FLOW_DIR)/quad/leaf_skew.tcl $$($(1)_SETTINGS)
	rm -rf $(BUILD)/$(1)/leaf_skew_bad $(BUILD)/$(1)/leaf_skew_late_flops $(BUILD)/$(1)/leaf_skew_late_sram
	mkdir -p $(BUILD)/$(1)/leaf_skew_bad
	sed -E 's/^( *- g_bank0_clock_leaf_0 )sg13g2_buf_[0-9]+ /\1sg13g2_dlygate4sd3_1 /' $$< \
		> $(BUILD)/$(1)/leaf_skew_bad/late_flops.def
	! cmp -s $$< $(BUILD)/$(1)/leaf_skew_bad/late_flops.def
	sed -E 's/^( *- g_bank1_clock_leaf_macro )sg13g2_buf_[0-9]+ /\1sg13g2_dlygate4sd3_1 /' $$< \
		> $(BUILD)/$(1)/leaf_skew_bad/late_sram.def
	! cmp -s $$< $(BUILD)/$(1)/leaf_skew_bad/late_sram.def
	if $$(call leaf_skew,$(1),leaf_skew_late_flops,$(BUILD)/$(1)/leaf_skew_bad/late_flops.def,); then \
		echo "read offset check passed a flop leaf above the window"; exit 1; fi
	if $$(call leaf_skew,$(1),leaf_skew_late_sram,$(BUILD)/$(1)/leaf_skew_bad/late_sram.def,); then \
		echo "read offset check passed flops below the window"; exit 1; fi
	grep -E '^FAIL .*bank.0.*offset .* window' $(BUILD)/$(1)/leaf_skew_late_flops/leaf_skew_*.txt
	grep -E '^FAIL .*bank.1.*offset .* window' $(BUILD)/$(1)/leaf_skew_late_sram/leaf_skew_*.txt
	@echo "read offset check rejected a flop leaf above the window and an SRAM leaf that puts its flops below it"
endef
$(foreach level,$(PARTITION_LEVELS),$(eval $(call leaf_skew_rule,$(level))))
