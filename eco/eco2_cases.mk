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
