# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off of Calambac-HMT
# ----------------------------------------------------------------------------

BUILD_DIR    ?= build
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
PYTHON       ?= python3

# tools.mk comes first: flow.mk names the synthesis script in dependencies
include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include scripts/checks.mk

.DEFAULT_GOAL := ci

# ============================================================================
# Model and cases
# ============================================================================

.PHONY: cases model-test
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/gen_cases.py --check > /dev/null
	$(PYTHON) -m pytest -q tests/test_model.py

# ============================================================================
# Sign-off runs while working
# ============================================================================

# Each partial run gets its own folder, since a run empties the one it writes.
signoff_only = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --only $(2) \
               --out $(BUILD_DIR)/signoff/$(1).$(subst $(comma),-,$(2))
comma := ,

.PHONY: lock function-tile function-top early-tile early-top
lock:
	$(SIGNOFF) lock

function-top:
	$(call signoff_only,hmt_top,lock$(comma)design$(comma)bench)

function-tile:
	$(call signoff_only,hmt_tile,lock$(comma)design$(comma)bench)

# Coverage and mutants of the top's bench, which also reaches every tile
.PHONY: coverage mutants
coverage:
	$(call signoff_only,hmt_top,coverage)

mutants:
	$(call signoff_only,hmt_top,mutants)

early-tile: $(BUILD_DIR)/hmt_tile/place/hmt_tile.odb
	$(SIGNOFF) run signoff/hmt_tile.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/hmt_tile/place/hmt_tile.def

early-top: $(BUILD_DIR)/hmt_top/place/hmt_top.odb
	$(SIGNOFF) run signoff/hmt_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/hmt_top/place/hmt_top.def

# ============================================================================
# Testbench in the simulator
# ============================================================================

# Four-state runs of the top's bench: make bench-sim SIM_TESTS="workload stall" SIM_SEED=2
SIM_TESTS ?= workload
SIM_SEED  ?= 1

.PHONY: bench-sim
bench-sim: $(addprefix bench-sim-,$(SIM_TESTS))

bench-sim-%:
	$(call sim_run,design.json,+test=$*,$(SIM_SEED),$(BUILD_DIR)/sim/$*,$(BUILD_DIR)/sim/$*/run.log)

# ============================================================================
# Continuous integration
# ============================================================================

# The landing check: model, lock, function at both levels, coverage and mutants
# of the bench, the flow at full size as far as it goes, the early constraint
# check on each placed level, equivalence of each synthesized netlist, and the
# floorplan check with its failing case.
.PHONY: ci
ci: model-test lock function-top function-tile coverage mutants
	$(MAKE) synth
	$(MAKE) equiv
	$(MAKE) hmt_tile-place hmt_tile-views
	$(MAKE) hmt_top-place
	$(MAKE) check-floorplan check-floorplan-case
	$(MAKE) early-tile early-top
