# ----------------------------------------------------------------------------
# checks.mk  Own sign-off scripts and their bad cases
# ----------------------------------------------------------------------------
# Include after tools/checks.mk and flow/flow.mk. Each script prints PASS or
# FAIL with its figure and fails on a missing input. The layouts are read
# from build/, never written; all results go to OWN_DIR.

OWN_DIR      ?= $(BUILD_DIR)/ownchecks
SIGNOFF_RUNS ?= $(BUILD_DIR)/signoff

OWN_CHECKS := signoff-scan-tile signoff-scan-top signoff-reset-x signoff-flat-timing \
              signoff-clock-tree signoff-vt-share signoff-floorplan signoff-power \
              signoff-tile-ir signoff-clock-slew

.PHONY: signoff signoff-2.1 signoff-1.1 signoff-1.0 signoff-own signoff-summary signoff-cases releases $(OWN_CHECKS)

# ============================================================================
# Sign-off of release 2.2, the low-power grade
# ============================================================================
# make signoff lays release 2.1 out from whatever build/ holds, since its
# final DEFs are the frozen starts of release 2.2, beside release 2.2's tile.
# The tile's whole run goes beside the top's layout, its equivalence and the
# drop-in check of the abstracts; then the top's whole run, and every own
# script on both runs and layouts, with one line for each. It fails if a run
# says anything but SIGNOFF PASS or a script fails.

LP_RUNS := $(BUILD_DIR)/lowpower/signoff
LP_OWN  := $(BUILD_DIR)/lowpower/ownchecks

signoff:
	rm -rf $(LP_OWN)/signoff
	mkdir -p $(LP_OWN)/signoff
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory g1600-src spare-src eco2-src
	$(MAKE) --no-print-directory lowpower-grade
	$(MAKE) --no-print-directory release-2.1-layouts & reference=$$!; \
	$(MAKE) --no-print-directory lowpower-tile; built=$$?; \
	wait $$reference || exit 1; exit $$built
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_tile_lowpower SIGNOFF_OUT=$(LP_RUNS)/hmt_tile \
	    SIGNOFF_LOGS=$(LP_OWN)/signoff & tile_run=$$!; \
	$(MAKE) --no-print-directory lowpower lowpower-dropin; built=$$?; \
	wait $$tile_run; exit $$built
	-$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_top_lowpower SIGNOFF_OUT=$(LP_RUNS)/hmt_top \
	    SIGNOFF_OPTIONS="-D tile_report=$(LP_RUNS)/hmt_tile/report.json" \
	    SIGNOFF_LOGS=$(LP_OWN)/signoff
	-$(MAKE) --no-print-directory signoff-own $(LP_OWN_VARIABLES)
	$(MAKE) --no-print-directory signoff-summary SIGNOFF_LEVELS="hmt_tile_lowpower hmt_top_lowpower" \
	    SIGNOFF_LOGS=$(LP_OWN)/signoff OWN_CHECKS="$(OWN_CHECKS_21)"

# The own scripts read the grade's folder as their build folder, the grade's
# SDCs, which hold its clock transition limits, and the RTL of its copy of
# the sources, with the spare check of release 2.1.
LP_OWN_VARIABLES = BUILD_DIR=$(BUILD_DIR)/lowpower SIGNOFF_RUNS=$(LP_RUNS) OWN_DIR=$(LP_OWN) \
                   SIGNOFF_LOGS=$(LP_OWN)/signoff RESET_X_DESIGN=$(BUILD_DIR)/lowpower/grade/design.json \
                   FLAT_MODE_SDC=constraints/hmt_top_g1600_MODE.sdc FLAT_LIMITS= \
                   POWER_TILES_DESIGN=$(BUILD_DIR)/lowpower/grade/design.json \
                   POWER_TILES_TILE_SDC=constraints/hmt_tile_g1600_func.sdc \
                   POWER_TILES_TOP_SDC=constraints/hmt_top_g1600_func.sdc OWN_CHECKS="$(OWN_CHECKS_21)" \
                   SCAN_SPARES=spare_

# Release 2.1's layouts: the spare-cell base and the metal-only ECO
.PHONY: release-2.1-layouts
release-2.1-layouts:
	$(MAKE) --no-print-directory spare-top
	$(MAKE) --no-print-directory eco2

# Releases 1.0 to 2.1 built from whatever build/ holds, and their final DEFs
# checked against run 014's, run 016's and run 019's checksums. Release
# 2.1's are those of the layouts that run 019's sign-off runs judged, with
# run 018's figures.
RELEASE_21_SUMS := runs/019_release_2_1_defs.sha256

.PHONY: releases-unchanged release-2.1-unchanged
releases-unchanged:
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory g1600-src spare-src eco2-src
	$(MAKE) --no-print-directory releases-2.0
	$(MAKE) --no-print-directory release-2.1-layouts
	$(MAKE) --no-print-directory release-2.1-unchanged
	echo "releases-unchanged: the final DEFs of releases 1.0, 1.1, 2.0 and 2.1 equal their checksums"

release-2.1-unchanged:
	sha256sum --check --strict $(RELEASE_21_SUMS)

# ============================================================================
# Sign-off of release 2.1: the spare-cell base and the metal-only ECO
# ============================================================================
# make signoff-2.1 builds releases 1.0, 1.1 and 2.0 from whatever build/ holds
# (everything, from a clean checkout) and checks their final DEFs against
# committed checksums, beside the base's tile. The base's tile goes through
# its whole sign-off run while the base's top and the ECO are laid out; then
# the base's top and the ECO'd tile run side by side, then the ECO's top.
# Every own script runs on each configuration's runs and layouts, and one
# line is printed for each. It fails if a run says anything but SIGNOFF PASS
# or a script fails.

SIGNOFF_LOGS := $(OWN_DIR)/signoff

# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv in
# place of comparing them, after a change that moves them on purpose.
SIGNOFF_RECORD ?=

SPARE_RUNS := $(BUILD_DIR)/spare/signoff
SPARE_OWN  := $(BUILD_DIR)/spare/ownchecks
ECO2_RUNS  := $(BUILD_DIR)/eco2/signoff
ECO2_OWN   := $(BUILD_DIR)/eco2/ownchecks

# Release 2.1 adds the spare check to the own scripts.
OWN_CHECKS_21 := $(OWN_CHECKS) signoff-spares

signoff-2.1:
	rm -rf $(SPARE_OWN)/signoff $(ECO2_OWN)/signoff
	mkdir -p $(SPARE_OWN)/signoff $(ECO2_OWN)/signoff
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory g1600-src spare-src
	$(MAKE) --no-print-directory releases-2.0 & releases=$$!; \
	$(MAKE) --no-print-directory spare-tile; built=$$?; \
	wait $$releases || exit 1; exit $$built
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_tile_spare SIGNOFF_OUT=$(SPARE_RUNS)/hmt_tile \
	    SIGNOFF_LOGS=$(SPARE_OWN)/signoff & tile_run=$$!; \
	$(MAKE) --no-print-directory spare-top && $(MAKE) --no-print-directory eco2; built=$$?; \
	wait $$tile_run; exit $$built
	-$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_top_spare SIGNOFF_OUT=$(SPARE_RUNS)/hmt_top \
	    SIGNOFF_OPTIONS="-D tile_report=$(SPARE_RUNS)/hmt_tile/report.json" \
	    SIGNOFF_LOGS=$(SPARE_OWN)/signoff & top_run=$$!; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_tile_eco2 SIGNOFF_OUT=$(ECO2_RUNS)/hmt_tile \
	    SIGNOFF_LOGS=$(ECO2_OWN)/signoff; wait $$top_run
	-$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_top_eco2 SIGNOFF_OUT=$(ECO2_RUNS)/hmt_top \
	    SIGNOFF_OPTIONS="-D tile_report=$(ECO2_RUNS)/hmt_tile/report.json" \
	    SIGNOFF_LOGS=$(ECO2_OWN)/signoff
	-$(MAKE) --no-print-directory signoff-own $(SPARE_OWN_VARIABLES)
	-$(MAKE) --no-print-directory signoff-own $(ECO2_OWN_VARIABLES)
	$(MAKE) --no-print-directory signoff-summary SIGNOFF_LEVELS="hmt_tile_spare hmt_top_spare" \
	    SIGNOFF_LOGS=$(SPARE_OWN)/signoff OWN_CHECKS="$(OWN_CHECKS_21)"; base=$$?; \
	$(MAKE) --no-print-directory signoff-summary SIGNOFF_LEVELS="hmt_tile_eco2 hmt_top_eco2" \
	    SIGNOFF_LOGS=$(ECO2_OWN)/signoff OWN_CHECKS="$(OWN_CHECKS_21)" || exit 1; exit $$base

# The own scripts read each configuration's folder as their build folder,
# the grade's SDCs, which hold its clock transition limits, and the RTL of
# its copy of the sources.
SPARE_OWN_VARIABLES = BUILD_DIR=$(BUILD_DIR)/spare SIGNOFF_RUNS=$(SPARE_RUNS) OWN_DIR=$(SPARE_OWN) \
                      SIGNOFF_LOGS=$(SPARE_OWN)/signoff RESET_X_DESIGN=$(BUILD_DIR)/spare/src/design.json \
                      FLAT_MODE_SDC=constraints/hmt_top_g1600_MODE.sdc FLAT_LIMITS= \
                      POWER_TILES_DESIGN=$(BUILD_DIR)/spare/src/design.json \
                      POWER_TILES_TILE_SDC=constraints/hmt_tile_g1600_func.sdc \
                      POWER_TILES_TOP_SDC=constraints/hmt_top_g1600_func.sdc OWN_CHECKS="$(OWN_CHECKS_21)" \
                      SCAN_SPARES=spare_
ECO2_OWN_VARIABLES  = BUILD_DIR=$(BUILD_DIR)/eco2 SIGNOFF_RUNS=$(ECO2_RUNS) OWN_DIR=$(ECO2_OWN) \
                      SIGNOFF_LOGS=$(ECO2_OWN)/signoff RESET_X_DESIGN=$(BUILD_DIR)/eco2/grade/design.json \
                      FLAT_MODE_SDC=constraints/hmt_top_g1600_MODE.sdc FLAT_LIMITS= \
                      POWER_TILES_DESIGN=$(BUILD_DIR)/eco2/grade/design.json \
                      POWER_TILES_TILE_SDC=constraints/hmt_tile_g1600_func.sdc \
                      POWER_TILES_TOP_SDC=constraints/hmt_top_g1600_func.sdc OWN_CHECKS="$(OWN_CHECKS_21)" \
                      SCAN_SPARES=spare_

# Releases 1.0, 1.1 and 2.0, built and checked against their checksums
.PHONY: releases-2.0 signoff-2.0
releases-2.0:
	$(MAKE) --no-print-directory releases & releases=$$!; \
	$(MAKE) --no-print-directory g1600-top; built=$$?; \
	wait $$releases || exit 1; exit $$built
	$(MAKE) --no-print-directory g1600
	$(MAKE) --no-print-directory grade-unchanged

# ============================================================================
# Sign-off of release 2.0, the 1.6 GHz grade
# ============================================================================
# make signoff-2.0 builds releases 1.0 and 1.1 from whatever build/ holds
# and checks their final DEFs against run 014's, beside the grade's tile.
# The grade's tile goes through its whole sign-off run while the grade's
# top is laid out. Then come the grade's equivalence and drop-in checks, the
# top's whole run (reading the tile's report through -D tile_report), every
# own script on those two runs and the grade's layouts, and one line for
# each.

G1600_RUNS := $(BUILD_DIR)/g1600/signoff
G1600_OWN  := $(BUILD_DIR)/g1600/ownchecks

signoff-2.0:
	rm -rf $(G1600_OWN)/signoff
	mkdir -p $(G1600_OWN)/signoff
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory releases & releases=$$!; \
	$(MAKE) --no-print-directory g1600-tile; built=$$?; \
	wait $$releases || exit 1; exit $$built
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_tile_g1600 SIGNOFF_OUT=$(G1600_RUNS)/hmt_tile \
	    SIGNOFF_LOGS=$(G1600_OWN)/signoff & tile_run=$$!; \
	$(MAKE) --no-print-directory g1600; built=$$?; \
	wait $$tile_run; exit $$built
	-$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_top_g1600 SIGNOFF_OUT=$(G1600_RUNS)/hmt_top \
	    SIGNOFF_OPTIONS="-D tile_report=$(G1600_RUNS)/hmt_tile/report.json" \
	    SIGNOFF_LOGS=$(G1600_OWN)/signoff
	-$(MAKE) --no-print-directory signoff-own $(G1600_OWN_VARIABLES)
	$(MAKE) --no-print-directory signoff-summary SIGNOFF_LEVELS="hmt_tile_g1600 hmt_top_g1600" SIGNOFF_LOGS=$(G1600_OWN)/signoff

# The own scripts read the grade's folder as their build folder, the grade's
# SDCs, which hold its clock transition limits, and the RTL of the patched
# copy.
G1600_OWN_VARIABLES = BUILD_DIR=$(BUILD_DIR)/g1600 SIGNOFF_RUNS=$(G1600_RUNS) OWN_DIR=$(G1600_OWN) \
                      SIGNOFF_LOGS=$(G1600_OWN)/signoff RESET_X_DESIGN=$(BUILD_DIR)/g1600/src/design.json \
                      FLAT_MODE_SDC=constraints/hmt_top_g1600_MODE.sdc FLAT_LIMITS= \
                      POWER_TILES_DESIGN=$(BUILD_DIR)/g1600/src/design.json \
                      POWER_TILES_TILE_SDC=constraints/hmt_tile_g1600_func.sdc \
                      POWER_TILES_TOP_SDC=constraints/hmt_top_g1600_func.sdc

# Releases 1.0 and 1.1, built and checked against run 014
releases:
	$(MAKE) --no-print-directory hmt_tile-gds hmt_tile-views hmt_top-gds hmt_top-views
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory release-1.1-unchanged

# ============================================================================
# Sign-off of release 1.1
# ============================================================================
# make signoff-1.1 builds release 1.0's levels to GDS and views from whatever
# build/ holds, runs the ECO stage and the top's copy under build/eco1, runs
# the whole sign-off of both ECO configurations into build/eco1/signoff, the
# tile's first, since the top's levels check and power read its report, runs
# every own script on those two runs and the ECO'd layouts, and prints one
# line for each.

ECO1_RUNS := $(BUILD_DIR)/eco1/signoff
ECO1_OWN  := $(BUILD_DIR)/eco1/ownchecks

signoff-1.1:
	rm -rf $(ECO1_OWN)/signoff
	mkdir -p $(ECO1_OWN)/signoff
	$(MAKE) --no-print-directory hmt_tile-gds hmt_tile-views hmt_top-gds hmt_top-views
	$(MAKE) --no-print-directory eco1
	-$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_tile_eco1 SIGNOFF_OUT=$(ECO1_RUNS)/hmt_tile \
	    SIGNOFF_LOGS=$(ECO1_OWN)/signoff
	-$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_top_eco1 SIGNOFF_OUT=$(ECO1_RUNS)/hmt_top \
	    SIGNOFF_OPTIONS="-D tile_report=$(ECO1_RUNS)/hmt_tile/report.json" \
	    SIGNOFF_LOGS=$(ECO1_OWN)/signoff
	-$(MAKE) --no-print-directory signoff-own $(ECO1_OWN_VARIABLES)
	$(MAKE) --no-print-directory signoff-summary SIGNOFF_LEVELS="hmt_tile_eco1 hmt_top_eco1" SIGNOFF_LOGS=$(ECO1_OWN)/signoff

# The own scripts read the ECO's folder as their build folder, which holds
# the ECO'd tile and the top's copy, and the RTL of the patched copy.
ECO1_OWN_VARIABLES = BUILD_DIR=$(BUILD_DIR)/eco1 SIGNOFF_RUNS=$(ECO1_RUNS) OWN_DIR=$(ECO1_OWN) \
                     SIGNOFF_LOGS=$(ECO1_OWN)/signoff RESET_X_DESIGN=$(BUILD_DIR)/eco1/src/design.json

# ============================================================================
# Sign-off of release 1.0
# ============================================================================
# make signoff-1.0 builds both levels to GDS and views from whatever build/
# holds, runs the tile's whole run beside the top's layout stages, then the
# top's (reading the tile report through -D tile_report), then every own
# script on those two runs, as release 1.0 was signed off.

signoff-1.0:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory hmt_tile-gds hmt_tile-views
	$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_tile & tile_run=$$!; \
	$(MAKE) --no-print-directory hmt_top-gds hmt_top-views; built=$$?; \
	wait $$tile_run; exit $$built
	-$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=hmt_top \
	    SIGNOFF_OPTIONS="-D tile_report=$(SIGNOFF_RUNS)/hmt_tile/report.json"
	-$(MAKE) --no-print-directory signoff-own FLAT_LIMITS=
	$(MAKE) --no-print-directory signoff-summary

# One whole run; its verdict is the last line of its log.
SIGNOFF_CONFIG  ?=
SIGNOFF_OUT     ?= $(SIGNOFF_RUNS)/$(SIGNOFF_CONFIG)
SIGNOFF_OPTIONS ?=

.PHONY: signoff-run
signoff-run:
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/$(SIGNOFF_CONFIG).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_RECORD) \
	    $(SIGNOFF_OPTIONS) > $(SIGNOFF_LOGS)/$(SIGNOFF_CONFIG).log 2>&1; tail -1 $(SIGNOFF_LOGS)/$(SIGNOFF_CONFIG).log
	tail -1 $(SIGNOFF_LOGS)/$(SIGNOFF_CONFIG).log | grep -q '^SIGNOFF PASS '

# Every script runs, and each one's exit status is kept for the summary.
signoff-own:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; \
	    code=$$?; echo $$code > $(SIGNOFF_LOGS)/$$check.status; \
	    grep -E '^(PASS|FAIL|N/A)' $(SIGNOFF_LOGS)/$$check.log; [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# One line a level and a script; a missing log counts as a failure. A script
# that passed without judging anything, all its lines N/A, says N/A. A run
# whose failures are all pending says OPEN, which is not signed off either.
SIGNOFF_LEVELS ?= hmt_tile hmt_top

signoff-summary:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(tail -1 $(SIGNOFF_LOGS)/$$level.log 2>/dev/null); \
	    case "$$verdict" in "SIGNOFF PASS "*) result=PASS;; "SIGNOFF OPEN "*) result=OPEN; status=1;; \
	        *) result=FAIL; status=1;; esac; \
	    echo "$$result  $$level  $${verdict:-no sign-off run}"; \
	done; \
	for check in $(OWN_CHECKS); do \
	    code=$$(cat $(SIGNOFF_LOGS)/$$check.status 2>/dev/null); \
	    if [ "$$code" != "0" ]; then result=FAIL; status=1; \
	    elif ! grep -q '^PASS' $(SIGNOFF_LOGS)/$$check.log && grep -q '^N/A' $(SIGNOFF_LOGS)/$$check.log; then result=N/A; \
	    else result=PASS; fi; \
	    echo "$$result  $$check  ($(SIGNOFF_LOGS)/$$check.log)"; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every level and script passed or had nothing to judge"; \
	else echo "signoff: FAILED"; fi; exit $$status

# ============================================================================
# Scan shift through every chain
# ============================================================================

# The final netlist once the flow has written it, else one written from the
# placed DEF
scan_netlist = $(firstword $(wildcard $(BUILD_DIR)/$(1)/final/$(1).v) $(OWN_DIR)/$(1)/place.v)

define placed_netlist
$(OWN_DIR)/$(1)/place.v: $(BUILD_DIR)/$(1)/place/$(1).def scripts/write_netlist.tcl
	mkdir -p $$(dir $$@)
	NETLIST_DEF=$$< NETLIST_OUT=$$@ NETLIST_MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	    openroad -exit -no_splash -threads $$(TOOL_THREADS) scripts/write_netlist.tcl > $$@.log 2>&1 \
	    || { tail -5 $$@.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call placed_netlist,$(level))))

# Chain lists of the netlist's stage: the tree stage reorders the chains
# that placement stitched.
scan_chains = $(patsubst %/chains.txt,%,$(firstword \
                  $(if $(wildcard $(BUILD_DIR)/$(1)/final/$(1).v),$(wildcard $(BUILD_DIR)/$(1)/cts/chains.txt)) \
                  $(BUILD_DIR)/$(1)/place/chains.txt))

SCAN_STUCK ?=

# Release 2.1's spare flops stay off the chains until a metal change uses
# them (Design specification, section 13.2).
SCAN_SPARES ?=

signoff-scan-tile: $(call scan_netlist,hmt_tile)
	$(PYTHON) scripts/scan_flush.py --top hmt_tile --netlist $< --chains $(call scan_chains,hmt_tile) \
	    --hold reset=0 --work $(OWN_DIR)/scan/hmt_tile --simulate "$(SCAN_SIMULATE)" \
	    $(if $(SCAN_STUCK),--stuck $(SCAN_STUCK)) $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))

signoff-scan-top: $(call scan_netlist,hmt_top) $(call scan_netlist,hmt_tile)
	$(PYTHON) scripts/scan_flush.py --top hmt_top --netlist $< --netlist $(word 2,$^) \
	    --chains $(call scan_chains,hmt_top) --block-chains $(call scan_chains,hmt_tile) --passed 0-31 \
	    --clocks clk pclk --hold rst_n=1 presetn=1 --work $(OWN_DIR)/scan/hmt_top --simulate "$(SCAN_SIMULATE)" \
	    $(if $(SCAN_STUCK),--stuck $(SCAN_STUCK)) $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))

# ============================================================================
# Known outputs of the RTL top after reset
# ============================================================================

RESET_X_ARGS ?=

signoff-reset-x:
	$(call reset_x_run,$(OWN_DIR)/reset_x,$(RESET_X_ARGS))

# ============================================================================
# Flat timing of both levels
# ============================================================================

# Netlists and parasitics of the whole sign-off runs; CORNER in a SPEF path
# stands for the session's corner.
FLAT_TOP_NETLIST  ?= $(SIGNOFF_RUNS)/hmt_top/layout/final.v
FLAT_TILE_NETLIST ?= $(SIGNOFF_RUNS)/hmt_tile/layout/final.v
FLAT_TOP_SPEF     ?= $(SIGNOFF_RUNS)/hmt_top/parasitics/CORNER.spef
FLAT_TILE_SPEF    ?= $(SIGNOFF_RUNS)/hmt_tile/parasitics/CORNER.spef
FLAT_SDC          ?=
FLAT_MODE_SDC     ?=

# Clock transition limits of both levels, read after the mode's SDC; make
# signoff-1.0 reads none, as release 1.0 set none.
FLAT_LIMITS ?= constraints/hmt_tile_clock_limits.sdc constraints/hmt_top_clock_limits.sdc

flat_inputs = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
              FLAT_TOP_SPEF=$(subst CORNER,$(1),$(FLAT_TOP_SPEF)) \
              FLAT_TILE_SPEF=$(subst CORNER,$(1),$(FLAT_TILE_SPEF)) FLAT_LIMITS='$(FLAT_LIMITS)' \
              $(if $(FLAT_SDC),FLAT_SDC='$(FLAT_SDC)') $(if $(FLAT_MODE_SDC),FLAT_MODE_SDC='$(FLAT_MODE_SDC)')

# Each mode and corner in a session of its own, as sign-off times them
flat_each = status=0; for mode in $(1); do for corner in $(2); do \
	$(MAKE) --no-print-directory flat-session FLAT_SCRIPT=$(3) FLAT_SESSION_MODE=$$mode FLAT_SESSION_CORNER=$$corner \
	    || status=1; done; done; exit $$status

.PHONY: flat-session
flat-session:
	$(call timer_run,$(FLAT_SCRIPT),$(FLAT_SESSION_MODE),$(FLAT_SESSION_CORNER),$(OWN_DIR)/flat/$(notdir $(basename $(FLAT_SCRIPT))).$(FLAT_SESSION_MODE).$(FLAT_SESSION_CORNER).log,$(call flat_inputs,$(FLAT_SESSION_CORNER)) FLAT_REPORT=$(OWN_DIR)/flat/paths.$(FLAT_SESSION_MODE).$(FLAT_SESSION_CORNER).txt)

signoff-flat-timing:
	@$(call flat_each,$(or $(FLAT_MODES),func shift),$(or $(FLAT_CORNERS),SS FF),scripts/flat_timing.tcl)

# Insertion delay and skew are budgeted at the slow corner.
signoff-clock-tree:
	@$(call flat_each,$(or $(FLAT_MODES),func shift),SS,scripts/clock_tree.tcl)

signoff-clock-slew:
	@$(call flat_each,$(or $(FLAT_MODES),func shift),$(or $(FLAT_CORNERS),SS FF),scripts/clock_slew.tcl)

# ============================================================================
# Spare clusters of release 2.1
# ============================================================================

# Each level's final DEF: the clusters' contents, every logic cell within
# 20 um of a cluster's centre, and the spares' share of the standard-cell
# area. The pclk repeater stands in a channel without rows, where no cluster
# can stand (Design specification, section 13.2).
SPARE_TILE_DEF  ?= $(BUILD_DIR)/hmt_tile/final/hmt_tile.def
SPARE_TOP_DEF   ?= $(BUILD_DIR)/hmt_top/final/hmt_top.def
SPARE_LEAVE_OUT := clock_pclk_repeater

.PHONY: signoff-spares spares-case
signoff-spares:
	mkdir -p $(OWN_DIR)/spares
	$(PYTHON) scripts/spare_check.py --def $(SPARE_TILE_DEF) --lef $(KIT_CELL_LEFS) --level hmt_tile \
	    --flop $(ECO2_FLOP) --report $(OWN_DIR)/spares/hmt_tile.txt
	$(PYTHON) scripts/spare_check.py --def $(SPARE_TOP_DEF) --lef $(KIT_CELL_LEFS) $(BUILD_DIR)/hmt_tile/views/hmt_tile.lef \
	    --level hmt_top --flop $(ECO2_FLOP) --leave-out $(SPARE_LEAVE_OUT) --report $(OWN_DIR)/spares/hmt_top.txt

# The check must fail on a top with its first cluster taken out, and the
# scan flush on a tile without its spare flops named: those of the base, or
# of the build folder that SPARES_CASE_BUILD names.
SPARES_CASE_DIR   := $(BUILD_DIR)/check/spares
SPARES_CASE_BUILD ?= $(SPARE_DIR)

spares-case: $(SPARES_CASE_BUILD)/hmt_top/final/hmt_top.def
	rm -rf $(SPARES_CASE_DIR)
	mkdir -p $(SPARES_CASE_DIR)
	count=$$(awk '/^COMPONENTS/, /^END COMPONENTS/' $< | grep -c '^    - spare_0_'); \
	awk -v count=$$count '/^COMPONENTS [0-9]+ ;$$/ { $$2 -= count; cells = 1 } /^END COMPONENTS/ { cells = 0 } \
	    !(cells && /^    - spare_0_/) { print }' $< > $(SPARES_CASE_DIR)/hmt_top.def
	! $(MAKE) --no-print-directory signoff-spares BUILD_DIR=$(SPARES_CASE_BUILD) OWN_DIR=$(SPARES_CASE_DIR) \
	    SPARE_TOP_DEF=$(SPARES_CASE_DIR)/hmt_top.def > $(SPARES_CASE_DIR)/check.log 2>&1
	grep -m1 '^FAIL spare_check: hmt_top: [0-9]* cells lie farther than 20 um' $(SPARES_CASE_DIR)/check.log
	echo "spares-case: the check fails on $(SPARES_CASE_BUILD)'s top with its first cluster taken out"
	! $(MAKE) --no-print-directory signoff-scan-tile BUILD_DIR=$(SPARES_CASE_BUILD) OWN_DIR=$(SPARES_CASE_DIR) \
	    > $(SPARES_CASE_DIR)/scan.log 2>&1
	grep -m1 '^FAIL scan_flush: [0-9]* scan flops of hmt_tile are on no chain, such as spare_' $(SPARES_CASE_DIR)/scan.log
	echo "spares-case: the scan flush fails on $(SPARES_CASE_BUILD)'s tile where its spare flops are not named as such"

# ============================================================================
# Cells, floorplan, power and drop of the final layouts
# ============================================================================

VT_TILE ?= $(BUILD_DIR)/hmt_tile/final/hmt_tile.v
VT_TOP  ?= $(BUILD_DIR)/hmt_top/final/hmt_top.v

signoff-vt-share:
	$(PYTHON) scripts/vt_share.py --tile $(VT_TILE) --top $(VT_TOP)

# Tile utilization and the channels between tiles
FLOORPLAN_TOP_DEF ?= $(BUILD_DIR)/hmt_top/final/hmt_top.def

signoff-floorplan:
	$(PYTHON) scripts/floorplan_final.py --tile-def $(BUILD_DIR)/hmt_tile/final/hmt_tile.def \
	    --top-def $(FLOORPLAN_TOP_DEF) --tile-lef $(hmt_top_MACRO_LEFS)

signoff-power:
	$(PYTHON) scripts/power_report.py --tile $(SIGNOFF_RUNS)/hmt_tile --top $(SIGNOFF_RUNS)/hmt_top

IR_TOP        ?= $(SIGNOFF_RUNS)/hmt_top/ir/
IR_TOP_REPORT ?= $(SIGNOFF_RUNS)/hmt_top/report.json
IR_TILE       ?= $(SIGNOFF_RUNS)/hmt_tile/ir/
IR_TILE_DEF   ?= $(BUILD_DIR)/hmt_tile/final/hmt_tile.def

signoff-tile-ir:
	$(PYTHON) scripts/tile_ir.py --top-ir $(IR_TOP) --top-report $(IR_TOP_REPORT) --tile-ir $(IR_TILE) \
	    --top-def $(FLOORPLAN_TOP_DEF) --tile-def $(IR_TILE_DEF) --tile-lef $(hmt_top_MACRO_LEFS)

# ============================================================================
# Power of each tile copy from its own activity, and the drop under it
# ============================================================================

# The workload runs on the final netlists of both sign-off runs. A table that
# the script wrote (power.tsv) can stand in for that run. The first run takes
# about an hour (35 minutes to build the simulation), so the target makes the
# tables of the power and drop report and is not one of the sign-off scripts
# that make signoff runs; tile_ir.py judges each placement there.
POWER_TILES_TABLE       ?=
POWER_TILES_TILE_REPORT ?= $(SIGNOFF_RUNS)/hmt_tile/report.json
POWER_TILES_TOP_REPORT  ?= $(SIGNOFF_RUNS)/hmt_top/report.json
POWER_TILES_TILE_IR     ?= $(SIGNOFF_RUNS)/hmt_tile/ir/
POWER_TILES_TOP_IR      ?= $(SIGNOFF_RUNS)/hmt_top/ir/
POWER_TILES_TILE_DEF    ?= $(SIGNOFF_RUNS)/hmt_tile/layout/final.def
POWER_TILES_TOP_DEF     ?= $(SIGNOFF_RUNS)/hmt_top/layout/final.def
POWER_TILES_DESIGN      ?= design.json
POWER_TILES_TILE_SDC    ?= constraints/hmt_tile_func.sdc
POWER_TILES_TOP_SDC     ?= constraints/hmt_top_func.sdc

signoff-power-tiles:
	$(PYTHON) scripts/power_tiles.py --tile-run $(SIGNOFF_RUNS)/hmt_tile --top-run $(SIGNOFF_RUNS)/hmt_top \
	    --tile-report $(POWER_TILES_TILE_REPORT) --top-report $(POWER_TILES_TOP_REPORT) \
	    --tile-ir $(POWER_TILES_TILE_IR) --top-ir $(POWER_TILES_TOP_IR) \
	    --tile-def $(POWER_TILES_TILE_DEF) --top-def $(POWER_TILES_TOP_DEF) --tile-lef $(hmt_top_MACRO_LEFS) \
	    --tile-view $(hmt_top_MACRO_LIBS) --tile-sdc $(POWER_TILES_TILE_SDC) \
	    --top-sdc $(POWER_TILES_TOP_SDC) --design $(POWER_TILES_DESIGN) --work $(OWN_DIR)/power_tiles --threads $(TOOL_THREADS) \
	    $(if $(POWER_TILES_TABLE),--power $(POWER_TILES_TABLE))

# Each unit's power in the whole runs, split into clock tree, clock gates,
# flop clock pins, flop data, logic and leakage by threshold voltage (power
# and drop report, section 9.1)
BREAKDOWN_RUNS ?= $(SIGNOFF_RUNS)
BREAKDOWN_DIR  ?= $(OWN_DIR)/breakdown

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(BREAKDOWN_DIR)
	for level in hmt_tile hmt_top; do \
	    BREAKDOWN_RUN=$(BREAKDOWN_RUNS)/$$level BREAKDOWN_OUT=$(BREAKDOWN_DIR)/$$level.tsv \
	        openroad -exit -no_splash -threads $(TOOL_THREADS) scripts/power_breakdown.tcl \
	        > $(BREAKDOWN_DIR)/$$level.log 2>&1 || { tail -5 $(BREAKDOWN_DIR)/$$level.log; exit 1; }; \
	done
	$(PYTHON) scripts/power_breakdown.py --tile $(BREAKDOWN_DIR)/hmt_tile.tsv --top $(BREAKDOWN_DIR)/hmt_top.tsv \
	    > $(BREAKDOWN_DIR)/breakdown.txt || { cat $(BREAKDOWN_DIR)/breakdown.txt; exit 1; }
	cat $(BREAKDOWN_DIR)/breakdown.txt

# ============================================================================
# Bad cases: each script must fail on its own
# ============================================================================

# $(call own_case,NAME,TARGET AND VARIABLES,EXPECTED LINE)
define own_case
	mkdir -p $(OWN_DIR)/cases
	! $(MAKE) --no-print-directory $(2) > $(OWN_DIR)/cases/$(1).log 2>&1
	grep -m1 '$(3)' $(OWN_DIR)/cases/$(1).log
endef

signoff-cases:
	$(call own_case,scan_stuck,signoff-scan-tile SCAN_STUCK=2:1000 OWN_DIR=$(OWN_DIR)/cases/run,^FAIL chain 2: )
	$(call own_case,reset_skipped,signoff-reset-x RESET_X_ARGS=+skip_reset OWN_DIR=$(OWN_DIR)/cases/run,^FAIL reset_x: .* with pix_ready)
	$(call own_case,flat_setup,flat-session FLAT_SCRIPT=scripts/flat_timing.tcl FLAT_SESSION_MODE=func FLAT_SESSION_CORNER=SS FLAT_SDC=tests/cases/flat_setup_uncertainty.sdc OWN_DIR=$(OWN_DIR)/cases/run,^FAIL flat_timing: func SS: setup -)
	$(call own_case,late_clock,flat-session FLAT_SCRIPT=scripts/clock_tree.tcl FLAT_SESSION_MODE=func FLAT_SESSION_CORNER=SS FLAT_SDC=tests/cases/flat_late_clock.sdc OWN_DIR=$(OWN_DIR)/cases/run,^FAIL clock_tree: func SS clk: .* insertion [1-9][0-9][0-9][0-9]\.)
	$(call own_case,clock_slew,flat-session FLAT_SCRIPT=scripts/clock_slew.tcl FLAT_SESSION_MODE=func FLAT_SESSION_CORNER=SS FLAT_SDC=tests/cases/flat_clock_slew_limit.sdc OWN_DIR=$(OWN_DIR)/cases/run,^FAIL clock_slew: func SS clk: .* limit 5 ps)
	$(call own_case,slvt_heavy,signoff-vt-share VT_TILE=tests/cases/vt_share_tile.v VT_TOP=tests/cases/vt_share_top.v,^FAIL vt_share hmt_tile: 3 SLVT of 4 cells)
	$(call own_case,wide_channel,signoff-floorplan FLOORPLAN_TOP_DEF=tests/cases/hmt_top_channel_wide.def,^FAIL floorplan: .*[0-9] um in the row at y 152.55)
	$(call own_case,power_missing,signoff-power SIGNOFF_RUNS=$(OWN_DIR)/cases/no_runs,^FAIL power: )
	$(call own_case,ir_high,signoff-tile-ir IR_TOP=tests/cases/tile_ir_top_ IR_TOP_REPORT=tests/cases/tile_ir_top_report.json IR_TILE=tests/cases/tile_ir_tile_ IR_TILE_DEF=tests/cases/tile_ir_tile.def FLOORPLAN_TOP_DEF=tests/cases/hmt_top_channel_wide.def,^FAIL tile_ir u_tile5 VDD)
	$(call own_case,power_tiles_hot,signoff-power-tiles POWER_TILES_TABLE=tests/cases/power_tiles_hot.tsv POWER_TILES_TILE_REPORT=tests/cases/power_tiles_tile_report.json POWER_TILES_TOP_REPORT=tests/cases/power_tiles_top_report.json POWER_TILES_TILE_IR=tests/cases/tile_ir_tile_ POWER_TILES_TOP_IR=tests/cases/power_tiles_top_ POWER_TILES_TILE_DEF=tests/cases/tile_ir_tile.def POWER_TILES_TOP_DEF=tests/cases/hmt_top_channel_wide.def OWN_DIR=$(OWN_DIR)/cases/run,^FAIL power_tiles u_tile5 VDD: )
	@echo "signoff-cases: every script failed on its bad case"

# ============================================================================
# Figures of the integration notes
# ============================================================================

# Pins, abstract, bumps and chains come from the layout folders, which must
# hold the DEFs that the whole sign-off runs judged. Clock arrivals come from
# flat sessions on both whole runs.
INTEG_DIR  ?= $(BUILD_DIR)/integwork
INTEG_TOP  ?= $(BUILD_DIR)/hmt_top
INTEG_TILE ?= $(BUILD_DIR)/hmt_tile

.PHONY: integration-figures
integration-figures:
	mkdir -p $(INTEG_DIR)
	for corner in SS FF; do \
	    FLAT_MODE=func FLAT_CORNER=$$corner $(call flat_inputs,$$corner) \
	        $(TIMER) -exit -no_splash -threads $(TOOL_THREADS) scripts/integration_clock.tcl \
	        > $(INTEG_DIR)/clock.$$corner.log 2>&1 || { tail -5 $(INTEG_DIR)/clock.$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/integration_figures.py --top-def $(INTEG_TOP)/final/hmt_top.def \
	    --tile-def $(INTEG_TILE)/final/hmt_tile.def --top-lef $(INTEG_TOP)/views/hmt_top.lef --bumps $(INTEG_TOP)/pdn/bumps.txt \
	    --top-chains $(INTEG_TOP)/cts/chains.txt --tile-chains $(INTEG_TILE)/cts/chains.txt \
	    --top-report $(SIGNOFF_RUNS)/hmt_top/report.json --tile-report $(SIGNOFF_RUNS)/hmt_tile/report.json \
	    --clock-log $(INTEG_DIR)/clock.SS.log $(INTEG_DIR)/clock.FF.log > $(INTEG_DIR)/figures.txt; \
	status=$$?; cat $(INTEG_DIR)/figures.txt; exit $$status
