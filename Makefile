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

early-tile: $(BUILD_DIR)/hmt_tile/place/hmt_tile.odb
	$(SIGNOFF) run signoff/hmt_tile.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/hmt_tile/place/hmt_tile.def

early-top: $(BUILD_DIR)/hmt_top/place/hmt_top.odb
	$(SIGNOFF) run signoff/hmt_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/hmt_top/place/hmt_top.def

# ============================================================================
# Continuous integration
# ============================================================================

# The landing check: model, lock, function at both levels, the flow at full size
# as far as it goes, the early constraint check on each placed level, equivalence
# of each synthesized netlist, and the floorplan check with its failing case.
.PHONY: ci
ci: model-test lock function-top function-tile
	$(MAKE) synth
	$(MAKE) equiv
	$(MAKE) hmt_tile-place hmt_tile-views
	$(MAKE) hmt_top-place
	$(MAKE) check-floorplan check-floorplan-case
	$(MAKE) early-tile early-top
