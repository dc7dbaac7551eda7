# ----------------------------------------------------------------------------
# eco2.mk  Release 2.1: full-slots flag of the frame-end record
# ----------------------------------------------------------------------------
# Include after flow/flow.mk, eco/eco1.mk and flow/g1600.mk. The patches
# below are applied to a copy of release 1.1's patched sources, which are
# also release 2.0's, and the tile is synthesized at the grade's constraints.

ECO2_DIR     := $(BUILD_DIR)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2_*.patch))
ECO2_TILE    := $(ECO2_DIR)/hmt_tile

# ============================================================================
# Patched sources
# ============================================================================

# The patches change the tile's RTL (eco2_rtl), the reference model, its
# tests and its case generator (eco2_model) and the benches (eco2_bench).
# The copy's cases are written again by the patched generator, and its
# design files name the copied sources and cases, as release 1.1's do.
$(ECO2_SRC)/applied: $(ECO1_SRC)/applied $(ECO2_PATCHES) eco/eco1_sources.py design.json designs/hmt_tile.json
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(addprefix $(ECO1_SRC)/,rtl tb model tests designs design.json) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	$(PYTHON) $(ECO2_SRC)/model/gen_cases.py > $(ECO2_SRC)/gen_cases.log
	$(PYTHON) eco/eco1_sources.py $(ECO2_SRC) design.json designs/hmt_tile.json
	touch $@

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied

# ============================================================================
# Synthesis of the patched tile
# ============================================================================

# Release 2.1 keeps the grade's period of 625 ps, so the tile is built with
# the grade's SDCs and settings, as g1600.mk passes them.
ECO2_TILE_SDCS := $(call G1600_SDC,hmt_tile,func) $(call G1600_SDC,hmt_tile,shift) \
                  constraints/hmt_tile_func.sdc constraints/hmt_tile_g1600_clock_limits.sdc

ECO2_TILE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_DIR) \
                 hmt_tile_DESIGN=$(ECO2_SRC)/designs/hmt_tile.json \
                 hmt_tile_SDC=$(call G1600_SDC,hmt_tile,func) \
                 $(foreach mode,func shift,hmt_tile_$(mode)_SDC=$(call G1600_SDC,hmt_tile,$(mode))) \
                 hmt_tile_SDC_READS="constraints/hmt_tile_func.sdc constraints/hmt_tile_g1600_clock_limits.sdc" \
                 FLOW_SETTINGS=$(G1600_SETTINGS) FLOW_COMMON="$(G1600_COMMON)"

$(ECO2_TILE)/synth/hmt_tile.v: $(ECO2_SRC)/applied $(SYNTH_SCRIPT) flow/kit.tcl $(ECO2_TILE_SDCS)
	$(ECO2_TILE_MAKE) hmt_tile-synth

.PHONY: eco2-synth eco2-equiv
eco2-synth: $(ECO2_TILE)/synth/hmt_tile.v

eco2-equiv: $(ECO2_TILE)/synth/hmt_tile.v
	$(ECO2_TILE_MAKE) hmt_tile-equiv

# ============================================================================
# Function of the patched copy
# ============================================================================

# The model's tests and cases, and sign-off's lock, design, bench, coverage
# and mutants checks of both configurations, each run in its own folder
.PHONY: eco2-model-test eco2-function-tile eco2-function-top eco2-coverage eco2-mutants
eco2-model-test: $(ECO2_SRC)/applied
	cd $(ECO2_SRC) && $(PYTHON) model/gen_cases.py --check > /dev/null
	cd $(ECO2_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

eco2-function-tile: $(ECO2_DIR)/grade/design.json
	$(SIGNOFF) run signoff/hmt_tile_eco2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	    --out $(call ECO1_CHECKS,hmt_tile_eco2,lock$(comma)design$(comma)bench)

eco2-function-top: $(ECO2_DIR)/grade/design.json
	$(SIGNOFF) run signoff/hmt_top_eco2.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	    --out $(call ECO1_CHECKS,hmt_top_eco2,lock$(comma)design$(comma)bench)

eco2-coverage: $(ECO2_DIR)/grade/design.json
	$(SIGNOFF) run signoff/hmt_top_eco2.toml -j $(SIGNOFF_JOBS) --only coverage \
	    --out $(call ECO1_CHECKS,hmt_top_eco2,coverage)

eco2-mutants: $(ECO2_DIR)/grade/design.json
	$(SIGNOFF) run signoff/hmt_top_eco2.toml -j $(SIGNOFF_JOBS) --only mutants \
	    --out $(call ECO1_CHECKS,hmt_top_eco2,mutants)
