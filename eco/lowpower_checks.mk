# ----------------------------------------------------------------------------
# lowpower_checks.mk  Release 2.2: line buffer miter against release 2.1
# ----------------------------------------------------------------------------
# Include after eco/lowpower.mk.

LP_MITER_DIR      := $(LP_DIR)/miter
LP_MITER_CYCLES   := 1000000
LP_MITER_SEEDS    ?= 1 2
LP_MITER_MUTATION := tests/cases/lowpower_miter_next_column.sed
LP_UNIT           := rtl/tile/hmt_line_buffer.sv
LP_REFERENCE      := $(LP_MITER_DIR)/reference/hmt_line_buffer_reference.sv
LP_MITER_BENCH    := tb/hmt_line_buffer_miter.sv

# ============================================================================
# Sources
# ============================================================================

# Release 2.1's unit under another module name, so that both can be elaborated
$(LP_REFERENCE): $(ECO2_SRC)/applied
	mkdir -p $(dir $@)
	sed 's/^module hmt_line_buffer$$/module hmt_line_buffer_reference/' $(ECO2_SRC)/$(LP_UNIT) > $@
	grep -q '^module hmt_line_buffer_reference$$' $@ \
	    || { echo "FAIL lowpower-miter: release 2.1's unit has no line 'module hmt_line_buffer'"; exit 1; }

# Both units take the new copy's package and clock gate wrapper, so the patch
# must leave those two files as release 2.1 has them: $(call lp_shared_check,TARGET)
define lp_shared_check
for file in rtl/common/hmt_pkg.sv rtl/common/hmt_clock_gate.sv; do \
	    cmp -s $(ECO2_SRC)/$$file $(LP_SRC)/$$file \
	        || { echo "FAIL $(1): the patch changes $$file, which both units share"; exit 1; }; \
	done
endef

# Source list of the miter with the new unit's file UNIT, as one shell command:
# $(call lp_miter_files,UNIT,LIST,TARGET)
define lp_miter_files
$(call lp_shared_check,$(3)); \
	printf '%s\n' $(LP_SRC)/rtl/common/hmt_pkg.sv $(LP_SRC)/rtl/common/hmt_clock_gate.sv $(1) \
	    $(LP_REFERENCE) $(LP_MITER_BENCH) > $(2)
endef

# ============================================================================
# Miter runs
# ============================================================================

# Each seed passes only with the bench's pass line at the full cycle count,
# no failure line and a clean exit. Every seed runs, and the target fails
# after the last if any seed failed.
.PHONY: lowpower-miter
lowpower-miter: $(LP_SRC)/applied $(LP_REFERENCE) $(LP_MITER_BENCH)
	failed=0; \
	for seed in $(LP_MITER_SEEDS); do \
	    folder=$(LP_MITER_DIR)/seed$$seed; rm -rf $$folder; mkdir -p $$folder; \
	    $(call lp_miter_files,$(LP_SRC)/$(LP_UNIT),$$folder/files.f,lowpower-miter) || exit 1; \
	    start=$$(date +%s); status=0; \
	    $(call unit_sim_run,$$folder/files.f,hmt_line_buffer_miter,+seed=$$seed +cycles=$(LP_MITER_CYCLES),$$folder) \
	        || status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    cycles=$$(sed -n 's/^MITER PASS cycles \([0-9][0-9]*\) .*/\1/p' $$folder/run.log); \
	    if [ $$status -eq 0 ] && [ -n "$$cycles" ] && [ "$$cycles" -ge $(LP_MITER_CYCLES) ] \
	            && ! grep -q '^MITER FAIL' $$folder/run.log; then \
	        grep '^MITER COVERAGE' $$folder/run.log; \
	        echo "PASS lowpower-miter seed $$seed: $$(sed -n 's/^MITER PASS //p' $$folder/run.log), $$seconds s"; \
	    else \
	        grep -m 1 '^MITER FAIL' $$folder/run.log || tail -n 3 $$folder/run.log; \
	        echo "FAIL lowpower-miter seed $$seed: exit $$status, pass line at $${cycles:-no} cycles of $(LP_MITER_CYCLES)" \
	            "($$folder/run.log)"; \
	        failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# The miter must stop on a difference: the new unit with the right neighbours
# read from the centre column instead of the next one.
.PHONY: lowpower-miter-case
lowpower-miter-case: $(LP_SRC)/applied $(LP_REFERENCE) $(LP_MITER_BENCH) $(LP_MITER_MUTATION)
	folder=$(LP_MITER_DIR)/case; rm -rf $$folder; mkdir -p $$folder; \
	sed -f $(LP_MITER_MUTATION) $(LP_SRC)/$(LP_UNIT) > $$folder/hmt_line_buffer.sv; \
	changed=$$(diff $(LP_SRC)/$(LP_UNIT) $$folder/hmt_line_buffer.sv | grep -c '^>'); \
	test $$changed -eq 1 \
	    || { echo "FAIL lowpower-miter-case: $(LP_MITER_MUTATION) changes $$changed lines of the new unit, not 1"; exit 1; }; \
	$(call lp_miter_files,$$folder/hmt_line_buffer.sv,$$folder/files.f,lowpower-miter-case) || exit 1; \
	if $(call unit_sim_run,$$folder/files.f,hmt_line_buffer_miter,+seed=1 +cycles=$(LP_MITER_CYCLES),$$folder); then \
	    echo "FAIL lowpower-miter-case: the miter passed the mutated unit ($$folder/run.log)"; exit 1; \
	fi; \
	line=$$(grep -m 1 -E '^MITER FAIL cycle [0-9]+: window lowpower [0-9a-f]+ reference [0-9a-f]+' $$folder/run.log) \
	    || { tail -n 3 $$folder/run.log; echo "FAIL lowpower-miter-case: the run ended without the miter's window line"; exit 1; }; \
	echo "$$line"; \
	echo "PASS lowpower-miter-case: the miter stops on the new unit with its next column off by one"

# ============================================================================
# Bounded proof
# ============================================================================

# Both units start from any state and the first cycle is a reset. Every
# later cycle has a valid beat and no reset, while pixels, aprons, in_sol and
# the tags are free. In ten minutes the proof reached 67 cycles with free
# gaps and 96 with free resets, short of the 7 lines that the oldest row
# needs, so the miter's streams cover gaps and later resets alone. The depth
# in the sby file is in cycles, since scripts/proof_clock_gates.py puts the
# gated flops on the one clock.
LP_PROOF_DIR     := $(LP_MITER_DIR)/proof
LP_PROOF_SBY     := tb/hmt_line_buffer_proof.sby
LP_PROOF_TOP     := tb/hmt_line_buffer_proof.sv
LP_PROOF_GATE    := tb/hmt_clock_gate_proof.sv
LP_PROOF_INPUTS  := -G GAPS=0 -G RESETS=0
LP_PROOF_TIMEOUT := 600
LP_PROOF_DEPTH   := $(shell sed -n 's/^depth \([0-9][0-9]*\)$$/\1/p' $(LP_PROOF_SBY))

# $(call lp_proof_run,UNIT,FOLDER,TARGET), as one shell command whose status
# is the proof's: the miter's model with the new unit's file UNIT in the
# empty FOLDER, and sby on it within the time limit
define lp_proof_run
{ yosys -q -l $(2)/model.log -p "read_slang $(LP_SRC)/rtl/common/hmt_pkg.sv $(LP_PROOF_GATE) \
	    $(LP_SRC)/rtl/common/hmt_clock_gate.sv $(1) $(LP_REFERENCE) $(LP_PROOF_TOP) \
	    --top hmt_line_buffer_proof $(LP_PROOF_INPUTS); prep -top hmt_line_buffer_proof; flatten; memory_map; \
	    opt -full; check -assert; write_rtlil $(2)/flat.il" > /dev/null \
	    || { tail -n 5 $(2)/model.log; echo "FAIL $(3): the proof model was not built"; exit 1; }; } && \
	$(PYTHON) scripts/proof_clock_gates.py $(2)/flat.il $(2)/enabled.il && \
	cp $(LP_PROOF_SBY) $(2)/ && \
	( cd $(2) && timeout $(LP_PROOF_TIMEOUT) sby -f $(notdir $(LP_PROOF_SBY)) > sby.log 2>&1 )
endef

LP_PROOF_NEEDS := $(LP_SRC)/applied $(LP_REFERENCE) $(LP_PROOF_SBY) $(LP_PROOF_TOP) $(LP_PROOF_GATE) \
                  scripts/proof_clock_gates.py

# Passes only on sby's pass with the solver's line for the full depth
.PHONY: lowpower-miter-proof lowpower-miter-proof-case
lowpower-miter-proof: $(LP_PROOF_NEEDS)
	test -n "$(LP_PROOF_DEPTH)" || { echo "FAIL lowpower-miter-proof: no depth in $(LP_PROOF_SBY)"; exit 1; }
	$(call lp_shared_check,lowpower-miter-proof)
	rm -rf $(LP_PROOF_DIR)
	mkdir -p $(LP_PROOF_DIR)
	start=$$(date +%s); status=0; \
	$(call lp_proof_run,$(LP_SRC)/$(LP_UNIT),$(LP_PROOF_DIR),lowpower-miter-proof) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(LP_PROOF_DIR)/sby.log \
	        && grep -q 'No output asserted in $(LP_PROOF_DEPTH) frames' $(LP_PROOF_DIR)/sby.log; then \
	    echo "PASS lowpower-miter-proof: outputs equal for $(LP_PROOF_DEPTH) cycles from a reset, $$seconds s"; \
	else \
	    tail -n 3 $(LP_PROOF_DIR)/sby.log 2>/dev/null; \
	    echo "FAIL lowpower-miter-proof: exit $$status after $$seconds s, no pass at depth $(LP_PROOF_DEPTH)" \
	        "($(LP_PROOF_DIR)/sby.log)"; \
	    exit 1; \
	fi

# The proof must end on a counterexample for the mutated unit of
# lowpower-miter-case.
lowpower-miter-proof-case: $(LP_PROOF_NEEDS) $(LP_MITER_MUTATION)
	$(call lp_shared_check,lowpower-miter-proof-case)
	rm -rf $(LP_PROOF_DIR)-case
	mkdir -p $(LP_PROOF_DIR)-case
	sed -f $(LP_MITER_MUTATION) $(LP_SRC)/$(LP_UNIT) > $(LP_PROOF_DIR)-case/hmt_line_buffer.sv
	! cmp -s $(LP_SRC)/$(LP_UNIT) $(LP_PROOF_DIR)-case/hmt_line_buffer.sv \
	    || { echo "FAIL lowpower-miter-proof-case: $(LP_MITER_MUTATION) changes nothing in the new unit"; exit 1; }
	! { $(call lp_proof_run,$(LP_PROOF_DIR)-case/hmt_line_buffer.sv,$(LP_PROOF_DIR)-case,lowpower-miter-proof-case); }
	grep -q 'DONE (FAIL, rc=2)' $(LP_PROOF_DIR)-case/sby.log \
	    || { tail -n 3 $(LP_PROOF_DIR)-case/sby.log; echo "FAIL lowpower-miter-proof-case: no counterexample"; exit 1; }
	grep -m 1 -o 'failed assertion .* step [0-9]*' $(LP_PROOF_DIR)-case/sby.log \
	    || { echo "FAIL lowpower-miter-proof-case: no failed assertion in the summary"; exit 1; }
	echo "PASS lowpower-miter-proof-case: the proof ends on a counterexample for the new unit with its next column off by one"

# ============================================================================
# Window case
# ============================================================================

# The top bench's run that plays the window case must fail on a record of
# tile 4 when the new unit has bit 0 of the age-2 next read of beat 5
# inverted in that tile alone, a mutant that the bench missed before the case.
LP_WINDOW_DIR      := $(LP_DIR)/window_case
LP_WINDOW_MUTATION := tests/cases/lowpower_window_next_age2.sed
LP_WINDOW_FAIL     := ^BENCH FAIL reset_core: .*case window_edges: unexpected component tile 4 class 0 x (1024\.\.1116|1120\.\.1279) y 3\.\.4

.PHONY: lowpower-window-case
lowpower-window-case: $(LP_SRC)/applied $(LP_WINDOW_MUTATION)
	rm -rf $(LP_WINDOW_DIR)
	mkdir -p $(LP_WINDOW_DIR)
	sed -f $(LP_WINDOW_MUTATION) $(LP_SRC)/$(LP_UNIT) > $(LP_WINDOW_DIR)/hmt_line_buffer.sv
	changed=$$(diff $(LP_SRC)/$(LP_UNIT) $(LP_WINDOW_DIR)/hmt_line_buffer.sv | grep -c '^>'); \
	test $$changed -eq 3 \
	    || { echo "FAIL lowpower-window-case: $(LP_WINDOW_MUTATION) writes $$changed lines of the new unit, not 3"; exit 1; }
	$(call eco1_bench_files) $(LP_SRC)/design.json $(LP_SRC)/tb/hmt_tb.sv \
	    | sed 's|^$(LP_SRC)/$(LP_UNIT)$$|$(LP_WINDOW_DIR)/hmt_line_buffer.sv|' > $(LP_WINDOW_DIR)/top.f
	grep -qx '$(LP_WINDOW_DIR)/hmt_line_buffer.sv' $(LP_WINDOW_DIR)/top.f \
	    || { echo "FAIL lowpower-window-case: $(LP_SRC)/design.json does not name $(LP_SRC)/$(LP_UNIT)"; exit 1; }
	run=$$($(PYTHON) -c 'import json, sys; \
	    runs = [run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "+case=window_edges" in run.split()]; \
	    print(runs[0] if len(runs) == 1 else "")' $(LP_SRC)/design.json); \
	test -n "$$run" || { echo "FAIL lowpower-window-case: not one run of $(LP_SRC)/design.json plays window_edges"; exit 1; }; \
	echo "lowpower-window-case: $$run +period_ns=$(G1600_PERIOD) with $(LP_WINDOW_MUTATION)"; \
	$(call sim_fail_run,$(LP_WINDOW_DIR)/top.f,hmt_tb,$$run +period_ns=$(G1600_PERIOD),$(LP_WINDOW_DIR),$(LP_WINDOW_FAIL)) \
	    || { tail -n 3 $(LP_WINDOW_DIR)/run.log; \
	         echo "FAIL lowpower-window-case: the run ended without the window case's failure on tile 4"; exit 1; }
	echo "PASS lowpower-window-case: the window run fails on the new unit with tile 4's age-2 next read of beat 5 inverted"
