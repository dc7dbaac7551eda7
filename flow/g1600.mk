# ----------------------------------------------------------------------------
# g1600.mk  Release 2.0: the 1.6 GHz speed grade, laid out afresh
# ----------------------------------------------------------------------------
# Include after flow/flow.mk and eco/eco1.mk. The grade's function is release
# 1.1's: its sources are the patched copy that eco1.mk builds. Both levels
# run the stage scripts of flow.mk under build/g1600, with the grade's SDCs
# (constraints/LEVEL_g1600_MODE.sdc) and its settings (flow/g1600), which common.tcl reads
# after each level's own. Releases 1.0 and 1.1 keep their folders.

G1600_DIR      := $(BUILD_DIR)/g1600
G1600_SRC      := $(G1600_DIR)/src
G1600_PERIOD   := 0.625
G1600_SDC       = constraints/$(1)_g1600_$(2).sdc
G1600_SETTINGS := flow/g1600

# Every stage of the grade depends on its settings and on the SDCs that its
# own SDCs read, besides the files of flow.mk's FLOW_COMMON.
G1600_COMMON := flow/common.tcl flow/kit.tcl $(wildcard $(G1600_SETTINGS)/*.cfg.tcl $(G1600_SETTINGS)/*.pins) \
                $(wildcard constraints/hmt_*_func.sdc constraints/hmt_*_shift.sdc constraints/hmt_*_g1600_clock_limits.sdc)

# ============================================================================
# Design files
# ============================================================================

# The patched copy's design files with clk at the grade's period and the
# grade's SDCs; they name the copy's sources under build/eco1/src.
$(G1600_SRC)/design.json: $(ECO1_SRC)/applied scripts/grade_designs.py $(wildcard constraints/*_g1600_*.sdc) \
                          $(wildcard $(G1600_SETTINGS)/*.cfg.tcl)
	$(PYTHON) scripts/grade_designs.py $(ECO1_SRC) $(G1600_SRC) $(G1600_PERIOD) g1600 $(G1600_SETTINGS) \
	    design.json designs/hmt_tile.json

$(G1600_SRC)/designs/hmt_tile.json: $(G1600_SRC)/design.json

# ============================================================================
# Both levels by flow.mk's rules
# ============================================================================

G1600_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(G1600_DIR) \
             hmt_tile_DESIGN=$(G1600_SRC)/designs/hmt_tile.json hmt_top_DESIGN=$(G1600_SRC)/design.json \
             hmt_tile_SDC=$(call G1600_SDC,hmt_tile,func) hmt_top_SDC=$(call G1600_SDC,hmt_top,func) \
             $(foreach level,hmt_tile hmt_top,$(foreach mode,func shift,$(level)_$(mode)_SDC=$(call G1600_SDC,$(level),$(mode)))) \
             $(foreach level,hmt_tile hmt_top,$(level)_SDC_READS="constraints/$(level)_func.sdc constraints/$(level)_g1600_clock_limits.sdc") \
             hmt_top_CLOCK_LIMITS=constraints/hmt_top_g1600_clock_limits.sdc \
             FLOW_SETTINGS=$(G1600_SETTINGS) FLOW_COMMON="$(G1600_COMMON)"

G1600_TILE := $(G1600_DIR)/hmt_tile
G1600_TOP  := $(G1600_DIR)/hmt_top

# Each level to GDS and views, through its gate
.PHONY: g1600-src g1600-tile g1600-top
g1600-src: $(G1600_SRC)/design.json

g1600-tile: $(G1600_SRC)/design.json
	$(G1600_MAKE) hmt_tile-gds hmt_tile-views

g1600-top: g1600-tile
	$(G1600_MAKE) hmt_top-gds hmt_top-views

# make g1600-STEP runs flow.mk's target STEP for the grade, as in
# make g1600-hmt_tile-place or g1600-hmt_top-gate.

g1600-%: $(G1600_SRC)/design.json
	$(G1600_MAKE) $*

# ============================================================================
# Equivalence
# ============================================================================

# Each synthesized level against the patched RTL, and each final netlist
# against the synthesized one
.PHONY: g1600-equiv g1600-equiv-final
g1600-equiv: $(G1600_SRC)/design.json
	$(G1600_MAKE) hmt_tile-equiv hmt_top-equiv

g1600-equiv-final: g1600-top
	$(G1600_MAKE) hmt_tile-equiv-final hmt_top-equiv-final

# ============================================================================
# Drop-in for release 1.1
# ============================================================================

# The grade's abstracts must have release 1.1's outlines and signal pins, and
# the top's grid release 1.0's bumps, which release 1.1 keeps.
.PHONY: g1600-dropin g1600-dropin-case
g1600-dropin: g1600-top eco1
	$(PYTHON) scripts/dropin_check.py --lef $(G1600_TILE)/views/hmt_tile.lef --against $(ECO1_TILE)/views/hmt_tile.lef
	$(PYTHON) scripts/dropin_check.py --lef $(G1600_TOP)/views/hmt_top.lef --against $(ECO1_TOP)/views/hmt_top.lef \
	    --bumps $(G1600_TOP)/pdn/bumps.txt $(BUILD_DIR)/hmt_top/pdn/bumps.txt

# The check must fail on the grade's top abstract with rec_tvalid one track
# east, and on a bump list with one bump moved.
G1600_CASE_DIR := $(BUILD_DIR)/check/dropin

g1600-dropin-case:
	rm -rf $(G1600_CASE_DIR)
	mkdir -p $(G1600_CASE_DIR)
	awk '/^  PIN rec_tvalid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.048; pin = 0 } { print }' \
	    $(G1600_TOP)/views/hmt_top.lef > $(G1600_CASE_DIR)/hmt_top.lef
	! $(PYTHON) scripts/dropin_check.py --lef $(G1600_CASE_DIR)/hmt_top.lef --against $(ECO1_TOP)/views/hmt_top.lef \
	    > $(G1600_CASE_DIR)/pin.log
	grep '^FAIL dropin: hmt_top: 1 pins differ, such as rec_tvalid$$' $(G1600_CASE_DIR)/pin.log
	awk 'NR == 2 { $$3 += 50 } { print }' $(BUILD_DIR)/hmt_top/pdn/bumps.txt > $(G1600_CASE_DIR)/bumps.txt
	! $(PYTHON) scripts/dropin_check.py --lef $(G1600_TOP)/views/hmt_top.lef --against $(ECO1_TOP)/views/hmt_top.lef \
	    --bumps $(G1600_CASE_DIR)/bumps.txt $(BUILD_DIR)/hmt_top/pdn/bumps.txt > $(G1600_CASE_DIR)/bumps.log
	grep '^FAIL dropin: 45 bumps differ' $(G1600_CASE_DIR)/bumps.log
	echo "g1600-dropin-case: the check fails on a pin one track east and on a moved bump"

# ============================================================================
# Releases 1.0 and 1.1 unchanged
# ============================================================================

# The final DEFs of both levels of releases 1.0 and 1.1 must be those of run
# 014, whose checksums runs/014_final_defs.sha256 holds.
RELEASE_SUMS := runs/014_final_defs.sha256

.PHONY: release-1.1-unchanged release-1.1-unchanged-case
release-1.1-unchanged:
	sha256sum --check --strict $(RELEASE_SUMS)

# The check must fail on a DEF with one character changed.
release-1.1-unchanged-case: $(BUILD_DIR)/hmt_tile/final/hmt_tile.def
	rm -rf $(BUILD_DIR)/check/releases
	mkdir -p $(BUILD_DIR)/check/releases/build/hmt_tile/final
	sed '0,/^DESIGN hmt_tile/s//DESIGN hmt_tilf/' $< > $(BUILD_DIR)/check/releases/build/hmt_tile/final/hmt_tile.def
	grep ' build/hmt_tile/final/hmt_tile.def$$' $(RELEASE_SUMS) > $(BUILD_DIR)/check/releases/sums
	! (cd $(BUILD_DIR)/check/releases && sha256sum --check --strict sums) > $(BUILD_DIR)/check/releases/check.log 2>&1
	grep -x 'build/hmt_tile/final/hmt_tile.def: FAILED' $(BUILD_DIR)/check/releases/check.log
	echo "release-1.1-unchanged-case: the check fails on the tile's final DEF with one character changed"

# ============================================================================
# Release 2.0 unchanged
# ============================================================================

# The grade's final DEFs at both levels must be those of run 016, a clean
# rebuild whose sign-off passed (runs/016_grade_defs.sha256).
GRADE_SUMS := runs/016_grade_defs.sha256

.PHONY: grade-unchanged
grade-unchanged:
	sha256sum --check --strict $(GRADE_SUMS)

# ============================================================================
# The whole grade
# ============================================================================

.PHONY: g1600
g1600: g1600-top g1600-equiv-final g1600-dropin

# ============================================================================
# Early checks of the grade's configurations
# ============================================================================

# Sign-off's lock and design checks, and its constraint and tap checks on the
# placed levels, each run in its own folder
G1600_CHECKS = $(BUILD_DIR)/signoff/$(1).$(2)

.PHONY: g1600-function g1600-early
g1600-function: $(G1600_SRC)/design.json
	$(SIGNOFF) run signoff/hmt_tile_g1600.toml -j $(SIGNOFF_JOBS) --only lock,design \
	    --out $(call G1600_CHECKS,hmt_tile_g1600,lock-design)
	$(SIGNOFF) run signoff/hmt_top_g1600.toml -j $(SIGNOFF_JOBS) --only lock,design \
	    --out $(call G1600_CHECKS,hmt_top_g1600,lock-design)

g1600-early: $(G1600_SRC)/design.json
	$(G1600_MAKE) hmt_tile-place hmt_top-place
	$(SIGNOFF) run signoff/hmt_tile_g1600.toml -j $(SIGNOFF_JOBS) --early $(G1600_TILE)/place/hmt_tile.def \
	    --out $(call G1600_CHECKS,hmt_tile_g1600,early)
	$(SIGNOFF) run signoff/hmt_top_g1600.toml -j $(SIGNOFF_JOBS) --early $(G1600_TOP)/place/hmt_top.def \
	    --out $(call G1600_CHECKS,hmt_top_g1600,early)
