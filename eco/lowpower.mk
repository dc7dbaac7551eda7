# ----------------------------------------------------------------------------
# lowpower.mk  Release 2.2: sources of the low-power grade
# ----------------------------------------------------------------------------
# Include after eco/eco2.mk. The patches below are applied to a copy of
# release 2.1's patched sources; rtl/, the benches and the earlier patches
# stay as they are.

LP_DIR      := $(BUILD_DIR)/lowpower
LP_SRC      := $(LP_DIR)/src
LP_PATCHES  := $(sort $(wildcard eco/lowpower_*.patch))
LP_SETTINGS := flow/lowpower

# ============================================================================
# Patched sources
# ============================================================================

# Release 2.1's copy with its cases as written there, and design files that
# name this copy's sources and cases. The top bench's reset_core run ends on
# the line buffer's window case instead of shapes, which the shapes run plays,
# because the bench may have no more than twelve runs.
LP_CASE := tests/cases/window_edges

$(LP_SRC)/applied: $(ECO2_SRC)/applied $(LP_PATCHES) eco/eco1_sources.py design.json designs/hmt_tile.json \
                   scripts/gen_lowpower_cases.py scripts/bench_case.py $(wildcard $(LP_CASE)/*)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/designs
	cp -r $(addprefix $(ECO2_SRC)/,rtl tb model tests) $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	    patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	$(PYTHON) eco/eco1_sources.py $(LP_SRC) design.json designs/hmt_tile.json
	$(PYTHON) scripts/gen_lowpower_cases.py --model $(LP_SRC)/model --check
	cp -r $(LP_CASE) $(LP_SRC)/tests/cases/
	$(PYTHON) scripts/bench_case.py $(LP_SRC)/design.json reset_core $(notdir $(LP_CASE))
	touch $@

# The copy's design files with clk at the grade's period, the grade's SDCs
# and the release's settings
$(LP_DIR)/grade/design.json: $(LP_SRC)/applied scripts/grade_designs.py $(wildcard constraints/*_g1600_*.sdc) \
                             $(wildcard $(LP_SETTINGS)/*.cfg.tcl)
	$(PYTHON) scripts/grade_designs.py $(LP_SRC) $(LP_DIR)/grade $(G1600_PERIOD) g1600 $(LP_SETTINGS) \
	    design.json designs/hmt_tile.json

$(LP_DIR)/grade/designs/hmt_tile.json: $(LP_DIR)/grade/design.json

.PHONY: lowpower-src lowpower-grade
lowpower-src: $(LP_SRC)/applied
lowpower-grade: $(LP_DIR)/grade/design.json
