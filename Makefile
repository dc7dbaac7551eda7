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
include eco/eco1.mk
include flow/g1600.mk
include flow/spare.mk
include eco/eco2.mk
include eco/eco2_cases.mk
include eco/eco2_metal.mk
include eco/lowpower.mk
include eco/lowpower_checks.mk
include flow/lowpower.mk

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

# The landing check of release 2.2 in two halves that run side by side, so
# their lines interleave. The function half runs the model tests of the
# releases, the records checks of both benches on their bad input, sign-off's
# lock, design, bench, coverage and mutants checks of release 1.1's ECO
# configurations on the patched copy, and its lock and design checks of the
# grade's configurations; then release 2.1's model tests, its benches'
# failing case and directed mutants, the lock, design and bench checks of its
# ECO configurations and the lock and design checks of its base's; then the
# lock, design and bench checks of release 2.2's configurations, the miter
# of its line buffer against release 2.1's and its bounded proof, each with
# its failing case, and the window case's failing case. The layout
# half synthesizes release 2.2 and proves each level equal to its RTL, places
# both levels with the early constraint check and the floorplan check, which
# counts the spare flops apart from the chains, with its failing cases, lays
# both out to GDS through the gate on each final
# database, proves each final netlist equal to its synthesized one, and runs
# the gate's, the final equivalence's and the spare check's failing cases and
# each own sign-off script on its bad input. The layouts of the earlier
# releases and the whole sign-off runs are not part of it: make
# releases-unchanged rebuilds those layouts and make signoff runs the whole
# runs. The flat scripts' bad cases read the flow's own final netlists and
# extraction, since CI has no whole sign-off run.
CI_OWN_INPUTS = BUILD_DIR=$(LP_DIR) OWN_DIR=$(LP_DIR)/ownchecks SCAN_SPARES=spare_ \
                RESET_X_DESIGN=$(LP_DIR)/grade/design.json \
                FLAT_MODE_SDC=constraints/hmt_top_g1600_MODE.sdc FLAT_LIMITS= \
                FLAT_TOP_NETLIST=$(LP_TOP)/final/hmt_top.v FLAT_TILE_NETLIST=$(LP_TILE)/final/hmt_tile.v \
                FLAT_TOP_SPEF=$(LP_TOP)/final/final.spef FLAT_TILE_SPEF=$(LP_TILE)/final/final.spef

.PHONY: ci ci-function ci-layout
ci: lock
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory eco2-src
	$(MAKE) --no-print-directory lowpower-grade
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

ci-function: model-test
	$(MAKE) --no-print-directory eco1-model-test eco1-records-case eco1-function-top eco1-function-tile eco1-coverage \
	    eco1-mutants g1600-function
	$(MAKE) --no-print-directory eco2-model-test eco2-full-case eco2-mutants-case eco2-function-tile eco2-function-top \
	    spare-function
	$(MAKE) --no-print-directory lowpower-function lowpower-miter lowpower-miter-case lowpower-window-case \
	    lowpower-miter-proof lowpower-miter-proof-case

ci-layout:
	$(MAKE) lowpower-equiv
	$(MAKE) lowpower-early
	$(MAKE) lowpower-floorplan lowpower-floorplan-case
	$(LP_MAKE) check-floorplan-case
	$(MAKE) lowpower
	$(LP_MAKE) equiv-final-case gate-case
	$(MAKE) spares-case SPARES_CASE_BUILD=$(LP_DIR)
	$(MAKE) signoff-cases $(CI_OWN_INPUTS)

# ============================================================================
# Hand-off
# ============================================================================

# GDS, abstracts, timing views, netlists, parasitics, constraints and the
# top's bumps of both levels of release 2.2 (the low-power grade), each read
# back once by the tool that uses it, with the power and drop reports of the
# own sign-off scripts, which read the whole sign-off runs of make signoff. A
# copy of a level's build kept aside is handed off as it stands, with the
# sign-off run of that layout: name its folder and empty HANDOFF_BUILD, so
# that make does not rebuild the levels first. Release 2.1's hand-off takes
# HANDOFF_TILE_BUILD=build/eco2/hmt_tile HANDOFF_TOP_BUILD=build/eco2/hmt_top
# HANDOFF_TILE_SIGNOFF=build/eco2/signoff/hmt_tile
# HANDOFF_TOP_SIGNOFF=build/eco2/signoff/hmt_top HANDOFF_BUILD=eco2, the
# folders of make signoff-2.1. Release 2.0's hand-off takes
# HANDOFF_TILE_BUILD=build/g1600/hmt_tile HANDOFF_TOP_BUILD=build/g1600/hmt_top
# HANDOFF_TILE_SIGNOFF=build/g1600/signoff/hmt_tile
# HANDOFF_TOP_SIGNOFF=build/g1600/signoff/hmt_top HANDOFF_BUILD=g1600, the
# folders of make signoff-2.0. Release 1.1's hand-off takes
# the folders of make signoff-1.1 and release 1.0's SDCs and limits:
# HANDOFF_TILE_BUILD=build/eco1/hmt_tile HANDOFF_TOP_BUILD=build/eco1/hmt_top
# HANDOFF_TILE_SIGNOFF=build/eco1/signoff/hmt_tile
# HANDOFF_TOP_SIGNOFF=build/eco1/signoff/hmt_top HANDOFF_BUILD=eco1
# HANDOFF_SDC_NAME=constraints/LEVEL_MODE.sdc
# HANDOFF_LIMITS=constraints/LEVEL_clock_limits.sdc. Release 1.0's takes the
# folders of make signoff-1.0 and those SDCs with HANDOFF_LIMITS= as well.
HANDOFF_DIR          ?= $(BUILD_DIR)/handoff
HANDOFF_TILE_BUILD   ?= $(BUILD_DIR)/lowpower/hmt_tile
HANDOFF_TOP_BUILD    ?= $(BUILD_DIR)/lowpower/hmt_top
HANDOFF_TILE_SIGNOFF ?= $(BUILD_DIR)/lowpower/signoff/hmt_tile
HANDOFF_TOP_SIGNOFF  ?= $(BUILD_DIR)/lowpower/signoff/hmt_top
HANDOFF_BUILD        ?= lowpower

# Each level's SDC of a mode, and its clock transition limits, which join the
# SDCs. The grade's SDCs hold their limits.
HANDOFF_SDC_NAME ?= constraints/LEVEL_g1600_MODE.sdc
HANDOFF_LIMITS   ?=
HANDOFF_JOBS         ?= 4

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_WORK     = $(HANDOFF_DIR)/work

# Shift mode holds the clock gates' SE at 1. With the kit's sequential
# Liberty, whose gate arcs carry a when condition on ENA and SE, OpenSTA then
# passes no clock through them, so every session reads copies of those files
# without the condition.
HANDOFF_SEQ_LIBS := $(shell echo 'source flow/kit.tcl; foreach corner {SS TT FF} { foreach lib $$kit_libs($$corner) \
                        { if {[string match *_SEQ_* $$lib]} { puts $$lib } } }' | tclsh)
HANDOFF_GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";

handoff_build   = $(if $(filter hmt_tile,$(1)),$(HANDOFF_TILE_BUILD),$(HANDOFF_TOP_BUILD))
handoff_signoff = $(if $(filter hmt_tile,$(1)),$(HANDOFF_TILE_SIGNOFF),$(HANDOFF_TOP_SIGNOFF))
handoff_lefs    = $(if $(filter hmt_top,$(1)),$(HANDOFF_DIR)/hmt_tile.lef)
handoff_libs    = $(if $(filter hmt_top,$(1)),$(HANDOFF_DIR)/hmt_tile_$(2).lib)

# Level, mode and corner of a stem such as hmt_top_func_SS
handoff_level   = $(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))
handoff_mode    = $(word 3,$(subst _, ,$(1)))
handoff_corner  = $(word 4,$(subst _, ,$(1)))

handoff_sessions = $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_SDCS     = $(foreach session,$(handoff_sessions),$(HANDOFF_DIR)/$(session).sdc)
HANDOFF_RESULTS  = $(foreach session,$(handoff_sessions),$(HANDOFF_WORK)/timing_$(session).txt) \
                   $(foreach level,$(LEVELS),$(HANDOFF_WORK)/supply_$(level).txt) \
                   $(HANDOFF_WORK)/abstract.txt $(HANDOFF_WORK)/gds.txt

.PHONY: handoff handoff-sdc handoff-readback handoff-case
handoff: $(HANDOFF_BUILD)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)/liberty
	for lib in $(HANDOFF_SEQ_LIBS); do \
	    grep -q '$(HANDOFF_GATE_CONDITION)' $$lib || { echo "FAIL handoff: no clock gate condition in $$lib"; exit 1; }; \
	    sed '/$(HANDOFF_GATE_CONDITION)/d' $$lib > $(HANDOFF_WORK)/liberty/$$(basename $$lib) || exit 1; \
	done
	$(PYTHON) scripts/handoff_files.py collect --out $(HANDOFF_DIR) \
	    --tile-build $(HANDOFF_TILE_BUILD) --tile-signoff $(HANDOFF_TILE_SIGNOFF) \
	    --top-build $(HANDOFF_TOP_BUILD) --top-signoff $(HANDOFF_TOP_SIGNOFF)
	$(PYTHON) scripts/handoff_files.py bumps --def $(HANDOFF_TOP_BUILD)/final/hmt_top.def \
	    --flow-list $(HANDOFF_TOP_BUILD)/pdn/bumps.txt --out $(HANDOFF_DIR)/hmt_top_bumps.csv
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sdc
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) -k handoff-readback; \
	for result in $(HANDOFF_RESULTS); do \
	    cat $$result 2>/dev/null || echo "FAIL $$(basename $$result .txt): the session ended without a result"; \
	done > $(HANDOFF_DIR)/readback.txt
	! grep '^FAIL' $(HANDOFF_DIR)/readback.txt
	$(MAKE) --no-print-directory signoff-power signoff-tile-ir SIGNOFF_RUNS=$(patsubst %/,%,$(dir $(HANDOFF_TOP_SIGNOFF))) \
	    FLOORPLAN_TOP_DEF=$(HANDOFF_TOP_BUILD)/final/hmt_top.def IR_TILE_DEF=$(HANDOFF_TILE_BUILD)/final/hmt_tile.def \
	    hmt_tile_VIEWS=$(HANDOFF_TILE_BUILD)/views \
	    > $(HANDOFF_DIR)/power_ir.txt 2>&1 || { tail -5 $(HANDOFF_DIR)/power_ir.txt; exit 1; }
	cp doc/integration.rst doc/power_ir.rst $(HANDOFF_DIR)/
	$(PYTHON) scripts/handoff_files.py manifest --dir $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-case

# ============================================================================
# Hand-off constraints, one session a level, mode and corner
# ============================================================================

# The SS session of the functional mode also writes the level's netlists.
handoff-sdc: $(HANDOFF_SDCS)

$(HANDOFF_DIR)/%.sdc:
	HANDOFF_LEVEL=$(call handoff_level,$*) HANDOFF_MODE=$(call handoff_mode,$*) \
	HANDOFF_CORNER=$(call handoff_corner,$*) \
	HANDOFF_DEF=$(call handoff_build,$(call handoff_level,$*))/final/$(call handoff_level,$*).def \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(call handoff_level,$*)_$(call handoff_corner,$*).spef \
	HANDOFF_SDC=$(subst MODE,$(call handoff_mode,$*),$(subst LEVEL,$(call handoff_level,$*),$(HANDOFF_SDC_NAME))) HANDOFF_OUT=$@ \
	HANDOFF_LIMITS=$(subst LEVEL,$(call handoff_level,$*),$(HANDOFF_LIMITS)) \
	HANDOFF_MACRO_LEFS="$(call handoff_lefs,$(call handoff_level,$*))" \
	HANDOFF_MACRO_LIBS="$(call handoff_libs,$(call handoff_level,$*),$(call handoff_corner,$*))" \
	HANDOFF_GATE_LIBERTY=$(HANDOFF_WORK)/liberty \
	HANDOFF_NETLIST=$(if $(filter func_SS,$(call handoff_mode,$*)_$(call handoff_corner,$*)),$(HANDOFF_DIR)/$(call handoff_level,$*)) \
	openroad -exit -no_splash -threads 1 -log $(HANDOFF_WORK)/sdc_$*.log scripts/handoff_sdc.tcl > /dev/null 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# ============================================================================
# Read-back of the views
# ============================================================================

# $(call handoff_timing_run,LEVEL,MODE,CORNER,SDC,RESULT)
define handoff_timing_run
	READBACK_PART=timing READBACK_LEVEL=$(1) READBACK_MODE=$(2) READBACK_CORNER=$(3) \
	READBACK_NETLIST=$(HANDOFF_DIR)/$(1).v READBACK_SDC=$(4) READBACK_SPEF=$(HANDOFF_DIR)/$(1)_$(3).spef \
	READBACK_MACRO_LEFS="$(call handoff_lefs,$(1))" READBACK_MACRO_LIBS="$(call handoff_libs,$(1),$(3))" \
	READBACK_GATE_LIBERTY=$(HANDOFF_WORK)/liberty READBACK_REPORT=$(call handoff_signoff,$(1))/report.json \
	READBACK_RESULT=$(5) \
	openroad -exit -no_splash -threads 1 -log $(basename $(5)).log scripts/handoff_readback.tcl > /dev/null 2>&1 \
	    || { cat $(5) 2>/dev/null || tail -5 $(basename $(5)).log; exit 1; }
endef

handoff-readback: $(HANDOFF_RESULTS)

$(HANDOFF_WORK)/timing_%.txt:
	$(call handoff_timing_run,$(call handoff_level,$*),$(call handoff_mode,$*),$(call handoff_corner,$*),$(HANDOFF_DIR)/$*.sdc,$@)

$(HANDOFF_WORK)/supply_%.txt:
	READBACK_PART=supply READBACK_LEVEL=$* READBACK_NETLIST=$(HANDOFF_DIR)/$*_pg.v \
	READBACK_MACRO_LEFS="$(call handoff_lefs,$*)" READBACK_RESULT=$@ \
	openroad -exit -no_splash -threads 1 -log $(basename $@).log scripts/handoff_readback.tcl > /dev/null 2>&1 \
	    || { cat $@ 2>/dev/null || tail -5 $(basename $@).log; exit 1; }

$(HANDOFF_WORK)/abstract.txt:
	READBACK_PART=abstract READBACK_DIR=$(HANDOFF_DIR) READBACK_LEVELS="$(LEVELS)" READBACK_RESULT=$@ \
	openroad -exit -no_splash -threads 1 -log $(basename $@).log scripts/handoff_readback.tcl > /dev/null 2>&1 \
	    || { cat $@ 2>/dev/null || tail -5 $(basename $@).log; exit 1; }

$(HANDOFF_WORK)/gds.txt:
	$(PYTHON) scripts/handoff_gds.py --dir $(HANDOFF_DIR) --result $@ > $(basename $@).log 2>&1 \
	    || { cat $@ 2>/dev/null || tail -5 $(basename $@).log; exit 1; }

# The read-back must fail on the tile's hand-off SDC with a delay on a port
# that the tile does not have, the bump list on a bump that is not drawn, and
# the collection on a sign-off run of another layout.
HANDOFF_CASE_DIR ?= $(BUILD_DIR)/check/handoff

handoff-case:
	test -f $(HANDOFF_DIR)/hmt_tile_func_SS.sdc || { echo "handoff-case: no hand-off in $(HANDOFF_DIR)"; exit 1; }
	rm -rf $(HANDOFF_CASE_DIR)
	mkdir -p $(HANDOFF_CASE_DIR)
	cat $(HANDOFF_DIR)/hmt_tile_func_SS.sdc tests/cases/handoff_missing_port.sdc > $(HANDOFF_CASE_DIR)/hmt_tile_func_SS.sdc
	! $(call handoff_timing_run,hmt_tile,func,SS,$(HANDOFF_CASE_DIR)/hmt_tile_func_SS.sdc,$(HANDOFF_CASE_DIR)/readback.txt)
	grep '^FAIL timing hmt_tile func SS sdc: .*in_vaild' $(HANDOFF_CASE_DIR)/readback.txt
	! grep '^FAIL' $(HANDOFF_CASE_DIR)/readback.txt | grep -v ' sdc: '
	! $(PYTHON) scripts/handoff_files.py bumps --def tests/cases/handoff_bumps.def \
	    --flow-list tests/cases/handoff_bumps.txt --out $(HANDOFF_CASE_DIR)/bumps.csv > $(HANDOFF_CASE_DIR)/bumps.log
	grep '^FAIL bumps: bump VSS at 75.000, 77.000 um is listed and has no pad' $(HANDOFF_CASE_DIR)/bumps.log
	! $(PYTHON) scripts/handoff_files.py collect --out $(HANDOFF_CASE_DIR) \
	    --tile-build $(HANDOFF_TILE_BUILD) --tile-signoff $(HANDOFF_TILE_SIGNOFF) \
	    --top-build $(HANDOFF_TOP_BUILD) --top-signoff tests/cases/handoff_other_layout > $(HANDOFF_CASE_DIR)/collect.log
	grep '^FAIL collect hmt_top: .*hmt_top.def is not the .* that tests/cases/handoff_other_layout signed off' \
	    $(HANDOFF_CASE_DIR)/collect.log
	echo "handoff-case: the read-back fails on the missing port in_vaild, the bump list on a moved bump," \
	    "and the collection on another layout's sign-off run"

# ============================================================================
# Pictures
# ============================================================================

# The pictures in doc/images, drawn from the layouts in build/: the routed
# tile and top, the top's grid, and the placed tile with a colour a unit.
# The unit picture needs OpenROAD's GUI, which runs offscreen.
IMAGE_DIR  ?= doc/images
IMAGE_LOGS ?= $(BUILD_DIR)/images

# The routed pictures show the released layouts, those of release 2.2; the
# unit picture, which the integration notes explain, release 1.0's placement.
# The spare picture marks release 2.1's changed tile's clusters and the
# spares that its metal-only ECO used.
IMAGE_BUILD       ?= $(BUILD_DIR)/lowpower
IMAGE_SPARE_BUILD ?= $(BUILD_DIR)/eco2

# $(call image_run,DEF,NAME,VARIABLES,GUI OPTION)
define image_run
	IMAGE_DEF=$(1) IMAGE_OUT=$(IMAGE_DIR)/$(2).png $(3) QT_QPA_PLATFORM=offscreen \
	    openroad $(4) -exit -no_splash -threads $(TOOL_THREADS) scripts/layout_image.tcl \
	    > $(IMAGE_LOGS)/$(2).log 2>&1 || { tail -5 $(IMAGE_LOGS)/$(2).log; exit 1; }
endef

.PHONY: images
images:
	mkdir -p $(IMAGE_DIR) $(IMAGE_LOGS)
	$(call image_run,$(IMAGE_BUILD)/hmt_tile/final/hmt_tile.def,hmt_tile,IMAGE_WIDTH=400)
	$(call image_run,$(IMAGE_BUILD)/hmt_top/final/hmt_top.def,hmt_top,IMAGE_WIDTH=800 IMAGE_MACRO_LEFS="$(hmt_top_MACRO_LEFS)")
	$(call image_run,$(IMAGE_BUILD)/hmt_top/final/hmt_top.def,hmt_top_grid,IMAGE_WIDTH=1200 IMAGE_GRID=1 IMAGE_MACRO_LEFS="$(hmt_top_MACRO_LEFS)")
	$(call image_run,$(BUILD_DIR)/hmt_tile/place/hmt_tile.def,hmt_tile_units,IMAGE_WIDTH=600 \
	    IMAGE_BANDS=$(BUILD_DIR)/hmt_tile/place/bands.txt IMAGE_CONFIG=flow/hmt_tile.cfg.tcl,-gui)
	$(call image_run,$(IMAGE_SPARE_BUILD)/hmt_tile/final/hmt_tile.def,hmt_tile_spares,IMAGE_WIDTH=600 \
	    IMAGE_SPARES=$(IMAGE_SPARE_BUILD)/hmt_tile/eco_metal/patch.txt,-gui)
	ls -l $(IMAGE_DIR)/*.png
