# ECO 1: a patched copy of the testbench, model and cases under build/, with its own cases
# tb/, model/ and tests/ stay at release 1.0, and ECO 1's changes to them are patches here,
# applied in the order listed to the copy. rtl/ holds release 3.0's sources, into which ECO 1's
# RTL patch was folded, so the copy takes no RTL and applies no RTL patch (Twinberry-EDU design
# review, row L1).

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
# Named one by one, so that no patch of a later ECO ever reaches this copy
ECO_PATCHES := eco/bench.patch eco/model.patch
ECO_COPIED := tb model tests
ECO_SOURCES = $(shell find $(ECO_COPIED) -type f ! -name '*.pyc' | LC_ALL=C sort)

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

$(ECO_DIR)/src.inputs: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,)

# The cases are regenerated from the patched model, so the copy's bench reads its own
$(ECO_SRC)/patched: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) tests/gen/make_cases.py > $(abspath $(ECO_DIR))/cases.log 2>&1 \
		|| { tail -n 20 $(abspath $(ECO_DIR))/cases.log; exit 1; }
	touch $@
