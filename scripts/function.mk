# Function of the low-power RTL against release 2.2: an equivalence proof for each changed
# module, from reset, outputs only, and the hand mutants of the new enables on the testbench

.PHONY: function-proof function-proof-bad function-mutants function-mutants-bad

FUNCTION_RELEASE := 9d996e5f659472bbfa5cf9fb620d3cf71687dd19
FUNCTION_RELEASE_MODULES := top/top_skid_buffer top/top_event_fifo top/top_event_ingress quad/quad_bank
FUNCTION_RELEASE_DIR := $(BUILD)/function/release
FUNCTION_DIR ?= $(BUILD)/function/proofs
FUNCTION_RTL ?= rtl
FUNCTION_FORMAL := tests/formal
FUNCTION_TIMEOUT ?= timeout 3600
FUNCTION_TASK ?= prove
SBY ?= sby
YOSYS ?= yosys

# Release 2.2's modules from the history. Each module is renamed with the prefix release_, so
# that both releases can be read into one design.
FUNCTION_RENAME := sed -E 's/\b(top_skid_buffer|top_event_fifo|top_event_ingress|quad_bank)\b/release_\1/g'

$(FUNCTION_RELEASE_DIR)/inputs: FORCE
	$(call content_stamp,$@,scripts/function.mk,$(FUNCTION_RELEASE) $(FUNCTION_RELEASE_MODULES))

$(FUNCTION_RELEASE_DIR)/modules: $(FUNCTION_RELEASE_DIR)/inputs
	rm -f $@ $(@D)/*.sv
	for module in $(FUNCTION_RELEASE_MODULES); do \
		git show $(FUNCTION_RELEASE):rtl/$$module.sv | $(FUNCTION_RENAME) > $(@D)/$$(basename $$module).sv \
			&& grep -q '^module release_' $(@D)/$$(basename $$module).sv || exit 1; \
	done
	touch $@

# Proofs: the proof's top module, its parameters, and its files after formal.v
FUNCTION_SKID_WIDTHS := 8 19 68 73 128
FUNCTION_PROOFS := $(addprefix skid_buffer_,$(FUNCTION_SKID_WIDTHS)) skid_buffer_hold event_fifo event_ingress quad_bank

define function_skid_proof
FUNCTION_TOP_skid_buffer_$(1) := skid_buffer_proof
FUNCTION_OPTIONS_skid_buffer_$(1) := -G WIDTH=$(1)
FUNCTION_FILES_skid_buffer_$(1) := $(FUNCTION_FORMAL)/skid_buffer_proof.sv $(FUNCTION_RELEASE_DIR)/top_skid_buffer.sv \
	$(FUNCTION_RTL)/top/top_skid_buffer.sv $(FUNCTION_FORMAL)/clock_gate.sv
endef
$(foreach width,$(FUNCTION_SKID_WIDTHS),$(eval $(call function_skid_proof,$(width))))

# The skid buffer's data holds while out_valid is low, on release 3.0 alone
FUNCTION_TOP_skid_buffer_hold := skid_buffer_hold
FUNCTION_OPTIONS_skid_buffer_hold := -G WIDTH=68
FUNCTION_FILES_skid_buffer_hold := $(FUNCTION_FORMAL)/skid_buffer_hold.sv $(FUNCTION_RTL)/top/top_skid_buffer.sv \
	$(FUNCTION_FORMAL)/clock_gate.sv

FUNCTION_TOP_event_fifo := event_fifo_proof
FUNCTION_FILES_event_fifo := $(FUNCTION_FORMAL)/event_fifo_proof.sv $(FUNCTION_RELEASE_DIR)/top_event_fifo.sv \
	$(FUNCTION_RTL)/top/top_event_fifo.sv $(FUNCTION_FORMAL)/clock_gate.sv

FUNCTION_TOP_event_ingress := event_ingress_proof
FUNCTION_FILES_event_ingress := $(FUNCTION_FORMAL)/event_ingress_proof.sv \
	$(addprefix $(FUNCTION_RELEASE_DIR)/,top_event_ingress.sv top_event_fifo.sv top_skid_buffer.sv) \
	$(addprefix $(FUNCTION_RTL)/top/,top_event_ingress.sv top_event_fifo.sv top_skid_buffer.sv) \
	$(FUNCTION_FORMAL)/clock_gate.sv

FUNCTION_TOP_quad_bank := quad_bank_proof
FUNCTION_FILES_quad_bank := $(FUNCTION_FORMAL)/quad_bank_proof.sv $(FUNCTION_RELEASE_DIR)/quad_bank.sv \
	$(FUNCTION_RTL)/quad/quad_bank.sv $(FUNCTION_FORMAL)/bank_ram.sv

# One proof: the design is read with its own assertions left out, since the prover cannot read
# them, and a port resized at a connection stops the read. The result line goes to 'result', and
# only a PASS of the whole job makes 'pass'.
define function_proof_rule
$(FUNCTION_DIR)/$(1)/inputs: FORCE | $(FUNCTION_RELEASE_DIR)/modules
	$$(call content_stamp,$$@,$(FUNCTION_FORMAL)/formal.v $(FUNCTION_FORMAL)/proof.sby $(FUNCTION_FILES_$(1)),\
		$(FUNCTION_TOP_$(1)) $(FUNCTION_OPTIONS_$(1)) $(FUNCTION_TASK))

$(FUNCTION_DIR)/$(1)/pass: $(FUNCTION_DIR)/$(1)/inputs
	rm -rf $$@ $$(@D)/result $$(@D)/proof_$(FUNCTION_TASK) $$(@D)/proof.il
	$(YOSYS) -q -l $$(@D)/prepare.log -e 'Resizing cell port' -p 'read_verilog -formal $(FUNCTION_FORMAL)/formal.v; \
		read_slang --ignore-assertions $(FUNCTION_OPTIONS_$(1)) --top $(FUNCTION_TOP_$(1)) $(FUNCTION_FILES_$(1)); \
		hierarchy -check -top $(FUNCTION_TOP_$(1)); proc; flatten; opt_clean; rename $(FUNCTION_TOP_$(1)) proof; \
		select -assert-min 1 t:$$$$check; write_rtlil $$(@D)/proof.il'
	cp $(FUNCTION_FORMAL)/proof.sby $$(@D)/proof.sby
	start=$$$$(date +%s); cd $$(@D) && $(FUNCTION_TIMEOUT) $(SBY) -f proof.sby $(FUNCTION_TASK) > sby.log 2>&1; \
		status=$$$$?; printf '%-16s %-6s %5d s  %s %s\n' $(1) $(FUNCTION_TASK) $$$$(( $$$$(date +%s) - start )) \
		"$$$$(sed -nE 's/.*DONE \(([A-Z]+), rc=.*/\1/p' sby.log)" \
		"$$$$(sed -nE 's/.*failed assertion proof\._witness_\.check_flatten_(.*)__assert_.* step ([0-9]+).*/at step \2, \1/p' \
		sby.log | head -n 1)" \
		> result; cat result; [ $$$$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' sby.log
	touch $$@
endef
$(foreach proof,$(FUNCTION_PROOFS),$(eval $(call function_proof_rule,$(proof))))

function-proof: $(foreach proof,$(FUNCTION_PROOFS),$(FUNCTION_DIR)/$(proof)/pass)
	@cat $(foreach proof,$(FUNCTION_PROOFS),$(FUNCTION_DIR)/$(proof)/result)
	@echo "FUNCTION PROOF PASS: release 3.0 equals release 2.2 at every output of the skid buffer (5 widths)," \
		"event queue, event ingress and bank pipeline, and the skid buffer holds its data while out_valid is low"

# The proofs must fail, with a trace from reset, on two broken copies of rtl/: an ingress whose
# queue copies load for the events of the other three quadrants, and a skid buffer whose main
# register loads whenever it is free, beat or not, which the testbench does not see. A trace
# comes from a bounded run of the same proof, on its output checks alone.
FUNCTION_BAD_DIR := $(BUILD)/function/bad
FUNCTION_BAD_QUEUE := s/(entry_load = .*\{element\[5\], element\[2\]\}) == /\1 != /
FUNCTION_BAD_SKID := s/(assign main_load  = main_free) && \(spare_valid \|\| in_fire\);/\1;/

# Broken case: name, proof, sed change, file under rtl/
define function_bad_case
	rm -rf $(FUNCTION_BAD_DIR)/$(1) && mkdir -p $(FUNCTION_BAD_DIR)/$(1)
	cp -r rtl $(FUNCTION_BAD_DIR)/$(1)/rtl
	sed -E -i '$(3)' $(FUNCTION_BAD_DIR)/$(1)/rtl/$(4)
	! diff rtl/$(4) $(FUNCTION_BAD_DIR)/$(1)/rtl/$(4)
	if $(MAKE) --no-print-directory FUNCTION_DIR=$(FUNCTION_BAD_DIR)/$(1)/prove FUNCTION_RTL=$(FUNCTION_BAD_DIR)/$(1)/rtl \
		$(FUNCTION_BAD_DIR)/$(1)/prove/$(2)/pass > $(FUNCTION_BAD_DIR)/$(1)/prove.log 2>&1; then \
		cat $(FUNCTION_BAD_DIR)/$(1)/prove.log; echo "$(2) passed a changed enable"; exit 1; fi
	cat $(FUNCTION_BAD_DIR)/$(1)/prove/$(2)/result
	! $(MAKE) --no-print-directory FUNCTION_DIR=$(FUNCTION_BAD_DIR)/$(1)/trace FUNCTION_RTL=$(FUNCTION_BAD_DIR)/$(1)/rtl \
		FUNCTION_TASK=trace $(FUNCTION_BAD_DIR)/$(1)/trace/$(2)/pass > $(FUNCTION_BAD_DIR)/$(1)/trace.log 2>&1
	cat $(FUNCTION_BAD_DIR)/$(1)/trace/$(2)/result
	grep -q 'DONE (FAIL, rc=2)' $(FUNCTION_BAD_DIR)/$(1)/trace/$(2)/sby.log
	grep -q 'at step [0-9]*, u_output_' $(FUNCTION_BAD_DIR)/$(1)/trace/$(2)/result
	test -s $(FUNCTION_BAD_DIR)/$(1)/trace/$(2)/proof_trace/engine_0/trace.vcd
endef

function-proof-bad: | $(FUNCTION_RELEASE_DIR)/modules
	$(call function_bad_case,queue,event_ingress,$(FUNCTION_BAD_QUEUE),top/top_event_ingress.sv)
	$(call function_bad_case,skid,skid_buffer_68,$(FUNCTION_BAD_SKID),top/top_skid_buffer.sv)
	$(call function_bad_case,hold,skid_buffer_hold,$(FUNCTION_BAD_SKID),top/top_skid_buffer.sv)
	@echo "the proofs failed, each with a trace from reset, on queue copies that load for the other quadrants" \
		"and on a skid buffer that loads its main register with no beat"

# Hand mutants of the new enables on the design file's testbench (the ECO 3 copy's bench, cases and
# model on rtl/), with the kit's cell and SRAM models as sign-off's simulator reads them. A mutant
# that no run catches goes to the proofs: equal to release 2.2 there, or else a trace from reset.
# MUTANTS=NAME... runs some of them, and RESUME=1 runs those that the table lacks.
FUNCTION_MUTANTS_DIR := $(BUILD)/function/mutants
FUNCTION_BENCH_DESIGN := designs/edu_top_hs.json
FUNCTION_BENCH_PERIOD := $(shell sed -n 's/^set core_period //p' constraints/edu_top.func.sdc)

function-mutants: scripts/checks/hand_mutants.py $(FUNCTION_FORMAL)/mutants.tsv | $(FUNCTION_RELEASE_DIR)/modules
	$(MAKE) --no-print-directory eco3-src
	$(PYTHON) scripts/checks/hand_mutants.py --mutants $(FUNCTION_FORMAL)/mutants.tsv \
		--design $(FUNCTION_BENCH_DESIGN) --bench-rtl rtl/ --rtl rtl --models $(CHECK_MODELS) \
		--out $(FUNCTION_MUTANTS_DIR) --build $(BUILD) --table $(FUNCTION_MUTANTS_DIR)/mutants.csv \
		--period-ns $(FUNCTION_BENCH_PERIOD) \
		$(if $(MUTANTS),--only $(MUTANTS)) $(if $(RESUME),--resume)

# The campaign must stop before any mutant when the bench fails on the RTL it starts from, here
# function-proof-bad's ingress with the quadrant match inverted
FUNCTION_MUTANTS_BAD := $(BUILD)/function/mutants-bad

function-mutants-bad: scripts/checks/hand_mutants.py $(FUNCTION_FORMAL)/mutants.tsv | $(FUNCTION_RELEASE_DIR)/modules
	$(MAKE) --no-print-directory eco3-src
	rm -rf $(FUNCTION_MUTANTS_BAD) && mkdir -p $(FUNCTION_MUTANTS_BAD)
	cp -r rtl $(FUNCTION_MUTANTS_BAD)/rtl
	sed -E -i '$(FUNCTION_BAD_QUEUE)' $(FUNCTION_MUTANTS_BAD)/rtl/top/top_event_ingress.sv
	! diff -q rtl/top/top_event_ingress.sv $(FUNCTION_MUTANTS_BAD)/rtl/top/top_event_ingress.sv
	if $(PYTHON) scripts/checks/hand_mutants.py --mutants $(FUNCTION_FORMAL)/mutants.tsv \
		--design $(FUNCTION_BENCH_DESIGN) --bench-rtl rtl/ --rtl $(FUNCTION_MUTANTS_BAD)/rtl --models $(CHECK_MODELS) \
		--out $(FUNCTION_MUTANTS_BAD)/work --build $(BUILD) --table $(FUNCTION_MUTANTS_BAD)/mutants.csv \
		--period-ns $(FUNCTION_BENCH_PERIOD) --only skid_main_0 > $(FUNCTION_MUTANTS_BAD)/run.log 2>&1; then \
		cat $(FUNCTION_MUTANTS_BAD)/run.log; echo "the campaign ran on RTL that fails the bench"; exit 1; fi
	grep -A 2 'the bench fails with no mutant on' $(FUNCTION_MUTANTS_BAD)/run.log
	! test -e $(FUNCTION_MUTANTS_BAD)/work/skid_main_0
	@echo "the campaign stopped before any mutant on RTL that fails the bench"
