# ECO 3: a copy of the ECO 2 testbench, model and cases with the bench patch of eco/eco3/ on top.
# The copy is the bench that release 5.1 is checked by. Its model and cases are those of the
# ECO 2 copy, so nothing is regenerated.

ECO3_DIR := $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := eco/eco3/bench.patch

.PHONY: eco3-src eco3-src-bad

eco3-src: $(ECO3_SRC)/patched

# Everything that makes the ECO 2 copy, and the patches on top of it
$(ECO3_DIR)/src.inputs: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk $(ECO2_PATCHES) $(ECO2_CASES) eco/eco2.mk \
		$(ECO3_PATCHES) eco/eco3.mk,)

# A patch must apply exactly, as in the ECO 2 copy
$(ECO3_SRC)/patched: $(ECO3_DIR)/src.inputs | $(ECO2_SRC)/patched
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(addprefix $(ECO2_SRC)/,$(ECO_COPIED)) $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
		patch -d $(ECO3_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# The copy must stop on a patch that does not apply: here the bench patch with a context line
# that the ECO 2 copy does not hold
ECO3_BAD_DIR := $(ECO3_DIR)/bad

eco3-src-bad: | $(ECO2_SRC)/patched
	rm -rf $(ECO3_BAD_DIR)
	mkdir -p $(ECO3_BAD_DIR)
	sed 's/^ \(.*\)empty_beat_index = 0;$$/ \1empty_beat_index = 1;/' eco/eco3/bench.patch > $(ECO3_BAD_DIR)/bench.patch
	! cmp -s eco/eco3/bench.patch $(ECO3_BAD_DIR)/bench.patch
	if $(MAKE) --no-print-directory ECO3_DIR=$(ECO3_BAD_DIR)/eco3 ECO3_PATCHES=$(ECO3_BAD_DIR)/bench.patch \
		$(ECO3_BAD_DIR)/eco3/src/patched > $(ECO3_BAD_DIR)/make.log 2>&1; then \
		echo "the ECO 3 copy took a patch that does not apply"; exit 1; fi
	grep 'FAILED' $(ECO3_BAD_DIR)/make.log
	! test -e $(ECO3_BAD_DIR)/eco3/src/patched
	@echo "the ECO 3 copy stopped on a patch that does not apply"
