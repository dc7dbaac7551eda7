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
	$(SIGNOFF) run signoff/hmt_tile.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/hmt_tile/place/hmt_tile.def \
	    --out $(BUILD_DIR)/signoff/hmt_tile.early

early-top: $(BUILD_DIR)/hmt_top/place/hmt_top.odb
	$(SIGNOFF) run signoff/hmt_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/hmt_top/place/hmt_top.def \
	    --out $(BUILD_DIR)/signoff/hmt_top.early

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
# of the bench, equivalence of each synthesized netlist, the floorplan check
# with its failing case, the early constraint check on each placed level, the
# flow of both levels at full size to GDS, which stops at the gate on each
# final database, the gate's failing case, equivalence of each final netlist
# with its failing case, and each own sign-off script on its bad input. The
# whole sign-off runs are not part of it.
# CI has no whole sign-off run, so the flat scripts' bad cases read the flow's
# own final netlists and extraction.
CI_FLAT_INPUTS = FLAT_TOP_NETLIST=$(BUILD_DIR)/hmt_top/final/hmt_top.v \
                 FLAT_TILE_NETLIST=$(BUILD_DIR)/hmt_tile/final/hmt_tile.v \
                 FLAT_TOP_SPEF=$(BUILD_DIR)/hmt_top/final/final.spef \
                 FLAT_TILE_SPEF=$(BUILD_DIR)/hmt_tile/final/final.spef

.PHONY: ci
ci: model-test lock function-top function-tile coverage mutants
	$(MAKE) synth
	$(MAKE) equiv
	$(MAKE) hmt_tile-place hmt_top-place
	$(MAKE) check-floorplan check-floorplan-case
	$(MAKE) early-tile early-top
	$(MAKE) hmt_tile-gds hmt_tile-views
	$(MAKE) hmt_top-gds
	$(MAKE) equiv-final equiv-final-case gate-case
	$(MAKE) signoff-cases $(CI_FLAT_INPUTS)

# ============================================================================
# Hand-off
# ============================================================================

# GDS, abstracts, timing views, netlists, parasitics and constraints of both
# levels, with the power and drop reports of the own sign-off scripts, which
# read the whole sign-off runs.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff

.PHONY: handoff
handoff: hmt_tile-gds hmt_tile-views hmt_top-gds hmt_top-views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for level in hmt_tile hmt_top; do \
	    cp $(BUILD_DIR)/$$level/final/$$level.gds $(BUILD_DIR)/$$level/final/$$level.v $(HANDOFF_DIR)/ && \
	    cp $(BUILD_DIR)/$$level/final/final.spef $(HANDOFF_DIR)/$$level.spef && \
	    cp $(BUILD_DIR)/$$level/views/$$level.lef $(BUILD_DIR)/$$level/views/$${level}_*.lib $(HANDOFF_DIR)/ \
	    || exit 1; \
	done
	cp constraints/*.sdc $(HANDOFF_DIR)/
	$(MAKE) --no-print-directory signoff-power signoff-tile-ir > $(HANDOFF_DIR)/power_ir.txt 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/power_ir.txt; exit 1; }
	ls $(HANDOFF_DIR)

# ============================================================================
# Pictures
# ============================================================================

# The pictures in doc/images, drawn from the layouts in build/: the routed
# tile and top, the top's grid, and the placed tile with a colour a unit.
# The unit picture needs OpenROAD's GUI, which runs offscreen.
IMAGE_DIR  ?= doc/images
IMAGE_LOGS ?= $(BUILD_DIR)/images

# $(call image_run,DEF,NAME,VARIABLES,GUI OPTION)
define image_run
	IMAGE_DEF=$(1) IMAGE_OUT=$(IMAGE_DIR)/$(2).png $(3) QT_QPA_PLATFORM=offscreen \
	    openroad $(4) -exit -no_splash -threads $(TOOL_THREADS) scripts/layout_image.tcl \
	    > $(IMAGE_LOGS)/$(2).log 2>&1 || { tail -5 $(IMAGE_LOGS)/$(2).log; exit 1; }
endef

.PHONY: images
images:
	mkdir -p $(IMAGE_DIR) $(IMAGE_LOGS)
	$(call image_run,$(BUILD_DIR)/hmt_tile/final/hmt_tile.def,hmt_tile,IMAGE_WIDTH=400)
	$(call image_run,$(BUILD_DIR)/hmt_top/final/hmt_top.def,hmt_top,IMAGE_WIDTH=1200 IMAGE_MACRO_LEFS="$(hmt_top_MACRO_LEFS)")
	$(call image_run,$(BUILD_DIR)/hmt_top/final/hmt_top.def,hmt_top_grid,IMAGE_WIDTH=1200 IMAGE_GRID=1 IMAGE_MACRO_LEFS="$(hmt_top_MACRO_LEFS)")
	$(call image_run,$(BUILD_DIR)/hmt_tile/place/hmt_tile.def,hmt_tile_units,IMAGE_WIDTH=600 \
	    IMAGE_BANDS=$(BUILD_DIR)/hmt_tile/place/bands.txt IMAGE_CONFIG=flow/hmt_tile.cfg.tcl,-gui)
	ls -l $(IMAGE_DIR)/*.png
