# ----------------------------------------------------------------------------
# eco2_cases.mk  Full-slots bench checks on their bad input
# ----------------------------------------------------------------------------
# Include after eco/eco1.mk and eco/eco2.mk.

ECO2_SRC       := $(BUILD_DIR)/eco2/src
ECO2_CASE_DIR  := $(BUILD_DIR)/check/eco2_full
ECO2_PERIOD    := +period_ns=0.625
ECO2_DROP_RUNS := drop_row_limit drop_full drop_both drop_none

# Failure lines of the two benches, for the run in $test
ECO2_TOP_FAIL  = ^BENCH FAIL $$test: .*got frame-end .* full 1 dropped [0-9]+ .*expected frame-end .* full 0 dropped
ECO2_TILE_FAIL = ^BENCH FAIL hmt_tile_tb: .*$$test frame [0-9]+: .* full 1 dropped [0-9]+.*expected overflow 1 full 0 dropped

# Each directed drop part of both benches must fail on a bench that expects
# the full field at 0 (+full_old), with a frame-end record that has it at 1.
# Row-limit and no-drop frames are alike in both releases, so those parts
# also send a frame with full slots.
.PHONY: eco2-full-case
eco2-full-case: $(ECO2_SRC)/applied
	rm -rf $(ECO2_CASE_DIR)
	mkdir -p $(ECO2_CASE_DIR)
	$(call eco1_bench_files) $(ECO2_SRC)/design.json $(ECO2_SRC)/tb/hmt_tb.sv > $(ECO2_CASE_DIR)/top.f
	$(call eco1_bench_files) $(ECO2_SRC)/designs/hmt_tile.json $(ECO2_SRC)/tb/hmt_tile_tb.sv > $(ECO2_CASE_DIR)/tile.f
	for test in $(ECO2_DROP_RUNS); do \
	    $(call sim_fail_run,$(ECO2_CASE_DIR)/top.f,hmt_tb,+test=$$test +full_old \
	        +cases=$(ECO2_SRC)/tests/cases/ $(ECO2_PERIOD),$(ECO2_CASE_DIR)/top_$$test,$(ECO2_TOP_FAIL)) || exit 1; \
	done
	for test in $(ECO2_DROP_RUNS); do \
	    $(call sim_fail_run,$(ECO2_CASE_DIR)/tile.f,hmt_tile_tb,+seed=1 +test=$$test +full_old \
	        $(ECO2_PERIOD),$(ECO2_CASE_DIR)/tile_$$test,$(ECO2_TILE_FAIL)) || exit 1; \
	done
	echo "eco2-full-case: every directed drop part of both benches fails on a bench that expects full at 0"

# ============================================================================
# The new logic's mutants
# ============================================================================

# Sign-off's mutants are drawn over the whole tile, and its draw of run 017
# held none in the full flag's few gates. Each sed script of
# tests/cases/eco2_mutants (NAME.FILE.sed) writes a mutant into a copy of the
# patched RTL's FILE.sv: the flag set by every drop, never cleared at the
# frame's end, set by the row limit alone, and left out of the frame-end
# record. The tile bench's directed drop parts must fail on each.
ECO2_MUTANT_DIR := $(BUILD_DIR)/check/eco2_mutants
ECO2_MUTANTS    := $(sort $(wildcard tests/cases/eco2_mutants/*.sed))

.PHONY: eco2-mutants-case
eco2-mutants-case: $(ECO2_SRC)/applied $(ECO2_MUTANTS)
	rm -rf $(ECO2_MUTANT_DIR)
	for script in $(ECO2_MUTANTS); do \
	    name=$$(basename $$script .sed); mutant=$${name%%.*}; file=$${name#*.}.sv; \
	    folder=$(ECO2_MUTANT_DIR)/$$mutant; mkdir -p $$folder; cp -r $(ECO2_SRC)/rtl $$folder/; \
	    sed -i -f $$script $$folder/rtl/tile/$$file; \
	    ! cmp -s $(ECO2_SRC)/rtl/tile/$$file $$folder/rtl/tile/$$file \
	        || { echo "FAIL eco2-mutants-case: $$mutant changes nothing in $$file"; exit 1; }; \
	    $(call eco1_bench_files) $(ECO2_SRC)/designs/hmt_tile.json $(ECO2_SRC)/tb/hmt_tile_tb.sv \
	        | sed "s|^$(ECO2_SRC)/rtl/|$$folder/rtl/|" > $$folder/tile.f; \
	    caught=0; for test in $(ECO2_DROP_RUNS); do \
	        if $(call sim_fail_run,$$folder/tile.f,hmt_tile_tb,+seed=1 +test=$$test $(ECO2_PERIOD),$$folder/$$test,^BENCH FAIL) \
	            > /dev/null; then caught=$$((caught + 1)); fi; \
	    done; \
	    [ $$caught -gt 0 ] || { echo "FAIL eco2-mutants-case: mutant $$mutant survives every drop part"; exit 1; }; \
	    echo "eco2-mutants-case: mutant $$mutant caught by $$caught of 4 drop parts"; \
	done
