# ----------------------------------------------------------------------------
# spare.mk  Release 2.1 base: the grade laid out with spare cells
# ----------------------------------------------------------------------------
# Include after flow/g1600.mk. The base has the grade's function, SDCs and
# settings, and the spare plan of flow/spare, whose files read the grade's
# settings first. Both levels run flow.mk's stage scripts under build/spare.

SPARE_DIR      := $(BUILD_DIR)/spare
SPARE_SETTINGS := flow/spare
SPARE_TILE     := $(SPARE_DIR)/hmt_tile
SPARE_TOP      := $(SPARE_DIR)/hmt_top

SPARE_COMMON := $(G1600_COMMON) $(wildcard $(SPARE_SETTINGS)/*.cfg.tcl) flow/spares.tcl flow/eco_common.tcl flow/eco_channel.tcl

# The base's top builds its tree within the clock limits, so it takes no
# clock ECO stage after routing.
SPARE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SPARE_DIR) \
             hmt_tile_DESIGN=$(G1600_SRC)/designs/hmt_tile.json hmt_top_DESIGN=$(G1600_SRC)/design.json \
             hmt_tile_SDC=$(call G1600_SDC,hmt_tile,func) hmt_top_SDC=$(call G1600_SDC,hmt_top,func) \
             $(foreach level,hmt_tile hmt_top,$(foreach mode,func shift,$(level)_$(mode)_SDC=$(call G1600_SDC,$(level),$(mode)))) \
             $(foreach level,hmt_tile hmt_top,$(level)_SDC_READS="constraints/$(level)_func.sdc constraints/$(level)_g1600_clock_limits.sdc") \
             FLOW_SETTINGS=$(SPARE_SETTINGS) FLOW_COMMON="$(SPARE_COMMON)"

# Design files for sign-off: the grade's, with the base's settings
$(SPARE_DIR)/src/design.json: $(ECO1_SRC)/applied scripts/grade_designs.py $(wildcard constraints/*_g1600_*.sdc) \
                              $(wildcard $(SPARE_SETTINGS)/*.cfg.tcl)
	$(PYTHON) scripts/grade_designs.py $(ECO1_SRC) $(SPARE_DIR)/src $(G1600_PERIOD) g1600 $(SPARE_SETTINGS) \
	    design.json designs/hmt_tile.json

.PHONY: spare-tile spare-top spare-src
spare-src: $(SPARE_DIR)/src/design.json

spare-tile: $(G1600_SRC)/design.json $(SPARE_DIR)/src/design.json
	$(SPARE_MAKE) hmt_tile-gds hmt_tile-views

spare-top: spare-tile
	$(SPARE_MAKE) hmt_top-gds hmt_top-views

# make spare-STEP runs flow.mk's target STEP for the base, as in
# make spare-hmt_tile-place.
spare-%: $(G1600_SRC)/design.json
	$(SPARE_MAKE) $*

# ============================================================================
# Equivalence and early checks of the base
# ============================================================================

# Each final netlist against its synthesized one, and sign-off's lock and
# design checks of both configurations, each run in its own folder
.PHONY: spare-equiv-final spare-function
spare-equiv-final: spare-top
	$(SPARE_MAKE) hmt_tile-equiv-final hmt_top-equiv-final

spare-function: $(SPARE_DIR)/src/design.json
	$(SIGNOFF) run signoff/hmt_tile_spare.toml -j $(SIGNOFF_JOBS) --only lock,design \
	    --out $(call G1600_CHECKS,hmt_tile_spare,lock-design)
	$(SIGNOFF) run signoff/hmt_top_spare.toml -j $(SIGNOFF_JOBS) --only lock,design \
	    --out $(call G1600_CHECKS,hmt_top_spare,lock-design)
