# ----------------------------------------------------------------------------
# lowpower.mk  Release 2.2: the low-power grade laid out afresh
# ----------------------------------------------------------------------------
# Include after eco/lowpower.mk and flow/spare.mk. Both levels run flow.mk's
# stage scripts under build/lowpower with the grade's SDCs and the settings
# of flow/lowpower, which read the spare-cell base's first.

LP_TILE := $(LP_DIR)/hmt_tile
LP_TOP  := $(LP_DIR)/hmt_top

LP_COMMON := $(SPARE_COMMON) $(wildcard $(LP_SETTINGS)/*.cfg.tcl)

# The top builds its tree within the clock limits, as the base's does, so it
# takes no clock ECO stage after routing.
LP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LP_DIR) \
          hmt_tile_DESIGN=$(LP_DIR)/grade/designs/hmt_tile.json hmt_top_DESIGN=$(LP_DIR)/grade/design.json \
          hmt_tile_SDC=$(call G1600_SDC,hmt_tile,func) hmt_top_SDC=$(call G1600_SDC,hmt_top,func) \
          $(foreach level,hmt_tile hmt_top,$(foreach mode,func shift,$(level)_$(mode)_SDC=$(call G1600_SDC,$(level),$(mode)))) \
          $(foreach level,hmt_tile hmt_top,$(level)_SDC_READS="constraints/$(level)_func.sdc constraints/$(level)_g1600_clock_limits.sdc") \
          FLOW_SETTINGS=$(LP_SETTINGS) FLOW_COMMON="$(LP_COMMON)"

.PHONY: lowpower lowpower-tile lowpower-top
lowpower-tile: $(LP_DIR)/grade/design.json
	$(LP_MAKE) hmt_tile-gds hmt_tile-views

lowpower-top: lowpower-tile
	$(LP_MAKE) hmt_top-gds hmt_top-views

# make lowpower-STEP runs flow.mk's target STEP for the grade, as in
# make lowpower-hmt_tile-place.
lowpower-%: $(LP_DIR)/grade/design.json
	$(LP_MAKE) $*

# ============================================================================
# Equivalence
# ============================================================================

# Each synthesized level against the patched RTL, and each final netlist
# against the synthesized one
.PHONY: lowpower-equiv lowpower-equiv-final
lowpower-equiv: $(LP_DIR)/grade/design.json
	$(LP_MAKE) hmt_tile-equiv hmt_top-equiv

lowpower-equiv-final: lowpower-top
	$(LP_MAKE) hmt_tile-equiv-final hmt_top-equiv-final

# ============================================================================
# Drop-in for release 2.1
# ============================================================================

# The abstracts must have release 2.1's outlines and signal pins, and the
# top's grid release 1.0's bumps, which every later release keeps. Release
# 2.1's views are read as they stand (make release-2.1-layouts).
.PHONY: lowpower-dropin
lowpower-dropin: lowpower-top
	$(PYTHON) scripts/dropin_check.py --lef $(LP_TILE)/views/hmt_tile.lef --against $(ECO2_TILE)/views/hmt_tile.lef
	$(PYTHON) scripts/dropin_check.py --lef $(LP_TOP)/views/hmt_top.lef --against $(ECO2_TOP)/views/hmt_top.lef \
	    --bumps $(LP_TOP)/pdn/bumps.txt $(SPARE_TOP)/pdn/bumps.txt

lowpower: lowpower-top lowpower-equiv-final

# ============================================================================
# Early checks
# ============================================================================

# Sign-off's lock and design checks of both configurations, and its early
# checks on each placed level, each run in its own folder
LP_CHECKS = $(LP_DIR)/checks/$(1).$(2)

.PHONY: lowpower-function lowpower-early
lowpower-function: $(LP_DIR)/grade/design.json
	$(SIGNOFF) run signoff/hmt_tile_lowpower.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	    --out $(call LP_CHECKS,hmt_tile_lowpower,lock-design-bench)
	$(SIGNOFF) run signoff/hmt_top_lowpower.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	    --out $(call LP_CHECKS,hmt_top_lowpower,lock-design-bench)

lowpower-early: $(LP_DIR)/grade/design.json
	$(LP_MAKE) hmt_tile-place hmt_top-place
	$(SIGNOFF) run signoff/hmt_tile_lowpower.toml -j $(SIGNOFF_JOBS) --early $(LP_TILE)/place/hmt_tile.def \
	    --out $(call LP_CHECKS,hmt_tile_lowpower,early)
	$(SIGNOFF) run signoff/hmt_top_lowpower.toml -j $(SIGNOFF_JOBS) --early $(LP_TOP)/place/hmt_top.def \
	    --out $(call LP_CHECKS,hmt_top_lowpower,early)

# ============================================================================
# Floorplan check
# ============================================================================

# The placed levels against the floorplan and scan targets, the spare flops
# counted apart from the chains; the check must fail where they are not
# named as spares.
LP_FLOORPLAN_CASE := $(LP_DIR)/check/floorplan_spares

.PHONY: lowpower-floorplan lowpower-floorplan-case
lowpower-floorplan: $(LP_DIR)/grade/design.json
	$(LP_MAKE) check-floorplan CHECK_SPARES=spare_

lowpower-floorplan-case: $(LP_TILE)/place/hmt_tile.def
	mkdir -p $(LP_FLOORPLAN_CASE)
	! CHECK_LEVEL=hmt_tile CHECK_DEF=$< CHECK_ONLY=chains \
	    openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl > $(LP_FLOORPLAN_CASE)/check.log 2>&1
	grep '^FAIL chains: [0-9]* scan flops in no chain, such as spare_' $(LP_FLOORPLAN_CASE)/check.log
	echo "lowpower-floorplan-case: the chain check fails on the tile's spare flops where they are not named"
