# ----------------------------------------------------------------------------
# flow.mk  Synthesis and layout targets by level and stage
# ----------------------------------------------------------------------------
# Include tools/tools.mk first, for the recipes and the synthesis script.
# Each stage starts from the database that the stage before it saved, so make
# redoes only what a change reaches.

BUILD_DIR        ?= build
LEVELS           := hmt_tile hmt_top

# Name prefix of the spare flops that the floorplan check counts apart from
# the chains (release 2.1's spare step names them spare_N_...)
CHECK_SPARES     ?=
LAYOUT_STAGES    := floorplan pdn scan place repair cts groute route final

# ============================================================================
# Levels
# ============================================================================

# RTL file list: the "files" array of a design JSON, or a file of one path a line
hmt_tile_DESIGN  ?= designs/hmt_tile.json
hmt_top_DESIGN   ?= design.json

hmt_tile_SDC     ?= constraints/hmt_tile_func.sdc
hmt_top_SDC      ?= constraints/hmt_top_func.sdc

# Files that a level's SDC reads, which its synthesis depends on too
hmt_tile_SDC_READS ?=
hmt_top_SDC_READS  ?=
hmt_tile_RESETS  := reset
hmt_tile_ECO     := 1
hmt_top_ECO      := 1
hmt_top_RESETS   := rst_n presetn
hmt_tile_CLOCKS  := clk
hmt_top_CLOCKS   := clk pclk

# The top sees the tile as a hardened block: synthesis by its slow view, the
# layout by its abstract and its three timing views, the GDS by its layout.
# Each is a prerequisite, so that a clean build finishes the tile first.
hmt_tile_VIEWS   := $(BUILD_DIR)/hmt_tile/views
hmt_top_BLACKBOX := hmt_tile
hmt_top_MACRO_LEFS  = $(hmt_tile_VIEWS)/hmt_tile.lef
hmt_top_MACRO_LIBS  = $(hmt_tile_VIEWS)/hmt_tile_SS.lib
hmt_top_MACRO_VIEWS = $(foreach corner,SS TT FF,$(hmt_tile_VIEWS)/hmt_tile_$(corner).lib)
hmt_top_MACRO_GDS   = $(BUILD_DIR)/hmt_tile/final/hmt_tile.gds

# The top's scan outputs come from the tiles' pins in synthesis and from the
# tiles' chains, gated by test_mode, in the layout.
hmt_top_EQUIV_FREE  := scan_out

hmt_tile_floorplan_SCRIPT := flow/tile_floorplan.tcl
hmt_top_floorplan_SCRIPT  := flow/top_floorplan.tcl
hmt_tile_pdn_SCRIPT       := flow/tile_pdn.tcl
hmt_top_pdn_SCRIPT        := flow/top_pdn.tcl
scan_SCRIPT               := flow/scan_swap.tcl
place_SCRIPT              := flow/place.tcl flow/scan_stitch.tcl
repair_SCRIPT             := flow/repair.tcl
hmt_tile_cts_SCRIPT       := flow/cts.tcl flow/scan_reorder.tcl
hmt_top_cts_SCRIPT        := flow/top_cts.tcl flow/scan_reorder.tcl
groute_SCRIPT             := flow/groute.tcl
route_SCRIPT              := flow/route.tcl
final_SCRIPT              := flow/finish.tcl
eco_SCRIPT                := flow/eco.tcl
eco_clock_SCRIPT          := flow/eco_clock.tcl flow/eco_channel.tcl flow/eco_common.tcl

# The clock ECO's margin covers the difference between the flow's extraction
# and sign-off's, up to 1.3 ps on the nets that it mended in release 1.1.
CLOCK_ECO_MARGIN          := 2

FLOW_COMMON := flow/common.tcl flow/kit.tcl

# Kit files as kit.tcl names them
kit_value     = $(shell echo 'source flow/kit.tcl; puts [set $(1)]' | tclsh)
KIT_TECH_LEF  := $(call kit_value,kit_tech_lef)
KIT_CELL_LEFS := $(call kit_value,kit_cell_lefs)
KIT_GDS       := $(call kit_value,kit_gds)

design_files = $(if $(filter %.json,$(1)),$(shell python3 -c \
    'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null),$(shell \
    grep -v '^\s*\#' $(1) 2>/dev/null))

# ============================================================================
# Rules of one level
# ============================================================================

define level_rules
$(1)_NETLIST := $(BUILD_DIR)/$(1)/synth/$(1).v

$$($(1)_NETLIST): $$(call design_files,$$($(1)_DESIGN)) $$($(1)_DESIGN) $$($(1)_SDC) $$($(1)_SDC_READS) \
                  $$(SYNTH_SCRIPT) flow/kit.tcl $$($(1)_MACRO_LIBS)
	$$(call synth_run,$(1))

$(BUILD_DIR)/$(1)/floorplan/$(1).odb: $$($(1)_NETLIST) $$($(1)_floorplan_SCRIPT) flow/$(1).cfg.tcl \
                                      $$(FLOW_COMMON) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_VIEWS)
	$$(call layout_run,$(1),floorplan,$$($(1)_floorplan_SCRIPT),$$<)

$(BUILD_DIR)/$(1)/pdn/$(1).odb: $(BUILD_DIR)/$(1)/floorplan/$(1).odb $$($(1)_pdn_SCRIPT) flow/$(1).cfg.tcl \
                                $$(FLOW_COMMON)
	$$(call layout_run,$(1),pdn,$$($(1)_pdn_SCRIPT),$$<)

$(BUILD_DIR)/$(1)/scan/$(1).odb: $(BUILD_DIR)/$(1)/pdn/$(1).odb $$(scan_SCRIPT) flow/$(1).cfg.tcl \
                                 $$(FLOW_COMMON)
	$$(call layout_run,$(1),scan,$$(scan_SCRIPT),$$<)

$(BUILD_DIR)/$(1)/place/$(1).odb: $(BUILD_DIR)/$(1)/scan/$(1).odb $$(place_SCRIPT) flow/$(1).cfg.tcl \
                                  $$(FLOW_COMMON)
	$$(call layout_run,$(1),place,$$(firstword $$(place_SCRIPT)),$$<)

$(BUILD_DIR)/$(1)/repair/$(1).odb: $(BUILD_DIR)/$(1)/place/$(1).odb $$(repair_SCRIPT) flow/$(1).cfg.tcl \
                                   $$(FLOW_COMMON) $$($(1)_SDC)
	$$(call layout_run,$(1),repair,$$(repair_SCRIPT),$$<)

$(BUILD_DIR)/$(1)/cts/$(1).odb: $(BUILD_DIR)/$(1)/repair/$(1).odb $$($(1)_cts_SCRIPT) flow/$(1).cfg.tcl \
                                $$(FLOW_COMMON) $$($(1)_SDC)
	$$(call layout_run,$(1),cts,$$(firstword $$($(1)_cts_SCRIPT)),$$<)

$(BUILD_DIR)/$(1)/groute/$(1).odb: $(BUILD_DIR)/$(1)/cts/$(1).odb $$(groute_SCRIPT) flow/$(1).cfg.tcl \
                                   $$(FLOW_COMMON) $$($(1)_SDC)
	$$(call layout_run,$(1),groute,$$(groute_SCRIPT),$$<)

$(BUILD_DIR)/$(1)/route/$(1).odb: $(BUILD_DIR)/$(1)/groute/$(1).odb $$(route_SCRIPT) flow/$(1).cfg.tcl \
                                  $$(FLOW_COMMON) $$($(1)_SDC)
	$$(call layout_run,$(1),route,$$(route_SCRIPT),$$<)

# The ECO stage runs over the routed database of a level that sets LEVEL_ECO,
# and on demand for the others; the final stage takes its result where it
# exists. A level that sets LEVEL_CLOCK_LIMITS, a file of clock transition
# limits, has its clock nets over them mended after the ECO stage.
$(1)_ROUTED = $$(if $$($(1)_CLOCK_LIMITS),$(BUILD_DIR)/$(1)/eco_clock/$(1).odb,$$(if \
                  $$($(1)_ECO),$(BUILD_DIR)/$(1)/eco/$(1).odb,$$(firstword \
                  $$(wildcard $(BUILD_DIR)/$(1)/eco/$(1).odb) $(BUILD_DIR)/$(1)/route/$(1).odb)))

$(BUILD_DIR)/$(1)/eco/$(1).odb: $(BUILD_DIR)/$(1)/route/$(1).odb $$(eco_SCRIPT) flow/$(1).cfg.tcl \
                                $$(FLOW_COMMON) $$($(1)_SDC)
	$$(call layout_run,$(1),eco,$$(eco_SCRIPT),$$<)

$(BUILD_DIR)/$(1)/eco_clock/$(1).odb: $(BUILD_DIR)/$(1)/eco/$(1).odb $$(eco_clock_SCRIPT) flow/$(1).cfg.tcl \
                                      $$(FLOW_COMMON) $$($(1)_SDC) $$($(1)_CLOCK_LIMITS)
	$$(call layout_run,$(1),eco_clock,$$(firstword $$(eco_clock_SCRIPT)),$$<,ECO_PREFIX=clock_eco_ ECO_NAME=eco_clock \
	    ECO_CLOCK_LIMITS=$$($(1)_CLOCK_LIMITS) ECO_CLOCK_MARGIN=$$(CLOCK_ECO_MARGIN))

$(BUILD_DIR)/$(1)/final/$(1).odb: $$($(1)_ROUTED) $$(final_SCRIPT) flow/$(1).cfg.tcl $$(FLOW_COMMON) $$($(1)_SDC)
	$$(call layout_run,$(1),final,$$(final_SCRIPT),$$<)

# The gate must pass before the GDS is written.
$(BUILD_DIR)/$(1)/final/$(1).gds: $(BUILD_DIR)/$(1)/final/$(1).odb scripts/def_to_gds.py $$($(1)_MACRO_GDS) | $(1)-gate
	$$(call gds_run,$(1),$$($(1)_MACRO_LEFS),$$($(1)_MACRO_GDS))

.PHONY: $(1)-synth $(1)-equiv $(1)-equiv-final $(foreach stage,$(LAYOUT_STAGES),$(1)-$(stage)) $(1)-check-floorplan
$(1)-synth: $$($(1)_NETLIST)

$(1)-equiv: $$($(1)_NETLIST)
	$$(call equiv_run,$(1),$$($(1)_CLOCKS),$$($(1)_MACRO_LIBS))

# The layout's netlist against the synthesized one, which equiv proves against
# the RTL
$(1)-equiv-final: $(BUILD_DIR)/$(1)/final/$(1).odb $$($(1)_NETLIST)
	$$(call equiv_final_run,$(1),$$($(1)_CLOCKS),$$($(1)_MACRO_LIBS),$$($(1)_EQUIV_FREE),$(BUILD_DIR)/$(1)/final/$(1).v,$(BUILD_DIR)/$(1)/equiv_final,$$($(1)_EQUIV_RENAMES))

$(foreach stage,$(LAYOUT_STAGES),$(1)-$(stage): $(BUILD_DIR)/$(1)/$(stage)/$(1).odb
)
.PHONY: $(1)-eco $(1)-gds
$(1)-eco: $(BUILD_DIR)/$(1)/eco/$(1).odb
$(1)-gds: $(BUILD_DIR)/$(1)/final/$(1).gds

$(1)-check-floorplan: $(BUILD_DIR)/$(1)/place/$(1).odb
	CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD_DIR)/$(1)/place/$(1).def \
	CHECK_MACRO_LEFS="$$($(1)_MACRO_LEFS)" CHECK_BANDS=$(BUILD_DIR)/$(1)/place/bands.txt CHECK_SPARES=$(CHECK_SPARES) \
	openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ============================================================================
# Gate on the final database
# ============================================================================

# Each level's final database must have no router marker after its last
# detailed route, no open net, no loose supply pin and no placement fault, and
# meet setup and hold at both corners of every mode. One session checks the
# layout and one times each mode. Each writes a line for each of its items to
# build/LEVEL/gate/PART.txt, and LEVEL-gate fails if any line says FAIL. A
# failing item that the pending list names as LEVEL.gate.ITEM says OPEN.
# LEVEL_GATE_INPUT and LEVEL_GATE_DRC point the gate at another database, and
# BUILD_DIR then takes its results elsewhere.
GATE_MODES   ?= func shift
GATE_PENDING ?= signoff/pending

# $(call gate_run,LEVEL,PART,VARIABLES)
define gate_run
	$(call layout_run,$(1),gate,flow/gate.tcl,$($(1)_GATE_INPUT),GATE_PART=$(2) GATE_PENDING=$(GATE_PENDING) $(3),_$(2))
endef

# $(call gate_verdict,RESULT FILES)
gate_verdict = cat $(1) && ! grep -q '^FAIL' $(1)

# The router's report comes from the stage that LEVEL_ROUTED names.
define gate_rules
$(1)_GATE_INPUT ?= $(BUILD_DIR)/$(1)/final/$(1).odb
$(1)_GATE_DRC   ?= $$(dir $$($(1)_ROUTED))$$(notdir $$(patsubst %/,%,$$(dir $$($(1)_ROUTED)))).drc.rpt
$(foreach mode,$(GATE_MODES),$(1)_$(mode)_SDC ?= constraints/$(1)_$(mode).sdc
)
$(BUILD_DIR)/$(1)/gate/layout.txt: $$($(1)_GATE_INPUT) flow/gate.tcl $$(FLOW_COMMON) $$(wildcard $$(GATE_PENDING))
	$$(call gate_run,$(1),layout,GATE_DRC=$$($(1)_GATE_DRC))

$(foreach mode,$(GATE_MODES),$(BUILD_DIR)/$(1)/gate/$(mode).txt: $$($(1)_GATE_INPUT) $$($(1)_$(mode)_SDC) \
                               flow/gate.tcl $$(FLOW_COMMON) $$(wildcard $$(GATE_PENDING))
	$$(call gate_run,$(1),$(mode),FLOW_SDC=$$($(1)_$(mode)_SDC))

)
.PHONY: $(1)-gate
$(1)-gate: $(foreach part,layout $(GATE_MODES),$(BUILD_DIR)/$(1)/gate/$(part).txt)
	$$(call gate_verdict,$$^)
endef

$(foreach level,$(LEVELS),$(eval $(call gate_rules,$(level))))

# The gate must fail on the tile with one router marker and a faster clock.
GATE_CASE_DIR := $(BUILD_DIR)/check/gate

.PHONY: gate-case
gate-case: $(BUILD_DIR)/hmt_tile/final/hmt_tile.odb
	rm -rf $(GATE_CASE_DIR)
	mkdir -p $(GATE_CASE_DIR)
	! $(MAKE) --no-print-directory hmt_tile-gate BUILD_DIR=$(GATE_CASE_DIR) GATE_MODES=func GATE_PENDING=/dev/null \
	    hmt_tile_GATE_INPUT=$< hmt_tile_GATE_DRC=tests/cases/gate_drc_marker.rpt \
	    hmt_tile_func_SDC=tests/cases/gate_tile_fast_clock.sdc > $(GATE_CASE_DIR)/make.log 2>&1
	grep '^FAIL gate hmt_tile drc: 1 marker in tests/cases/gate_drc_marker.rpt$$' $(GATE_CASE_DIR)/make.log
	grep '^FAIL gate hmt_tile setup/func: worst -' $(GATE_CASE_DIR)/make.log
	echo "gate-case: the tile fails with one router marker and a 500 ps clock"

# ============================================================================
# Tile views for the top
# ============================================================================

# The abstract and the timing views come from the routed tile, one session a
# corner. An earlier stage may stand in while the tile is not yet routed.
hmt_tile_VIEW_SOURCE ?= final
hmt_tile_VIEW_ODB    := $(BUILD_DIR)/hmt_tile/$(hmt_tile_VIEW_SOURCE)/hmt_tile.odb

$(hmt_tile_VIEWS)/hmt_tile_%.lib: $(hmt_tile_VIEW_ODB) flow/views.tcl $(FLOW_COMMON) $(hmt_tile_SDC)
	$(call layout_run,hmt_tile,views,flow/views.tcl,$<,FLOW_CORNER=$*,_$*)

$(hmt_tile_VIEWS)/hmt_tile.lef: $(hmt_tile_VIEWS)/hmt_tile_SS.lib

.PHONY: hmt_tile-views
hmt_tile-views: $(hmt_tile_VIEWS)/hmt_tile.lef $(foreach corner,SS TT FF,$(hmt_tile_VIEWS)/hmt_tile_$(corner).lib)

# The top's own abstract and timing views, for the chip, from its final layout
hmt_top_VIEWS := $(BUILD_DIR)/hmt_top/views

$(hmt_top_VIEWS)/hmt_top_%.lib: $(BUILD_DIR)/hmt_top/final/hmt_top.odb flow/views.tcl $(FLOW_COMMON) $(hmt_top_SDC)
	$(call layout_run,hmt_top,views,flow/views.tcl,$<,FLOW_CORNER=$*,_$*)

$(hmt_top_VIEWS)/hmt_top.lef: $(hmt_top_VIEWS)/hmt_top_SS.lib

.PHONY: hmt_top-views
hmt_top-views: $(hmt_top_VIEWS)/hmt_top.lef $(foreach corner,SS TT FF,$(hmt_top_VIEWS)/hmt_top_$(corner).lib)

# ============================================================================
# Floorplan check on its bad case
# ============================================================================

# The check must fail on a tile pin moved to the north edge.
.PHONY: check-floorplan-case
check-floorplan-case:
	mkdir -p $(BUILD_DIR)/check
	! CHECK_LEVEL=hmt_tile CHECK_DEF=tests/cases/hmt_tile_pin_north.def CHECK_ONLY=pins \
	  openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl > $(BUILD_DIR)/check/pin_north.log 2>&1
	grep '^FAIL pins: 1 misplaced, such as rec_data\[0\]' $(BUILD_DIR)/check/pin_north.log

# The layout's equivalence on a tile netlist with its first AND2 made an OR2
EQUIV_CASE_DIR := $(BUILD_DIR)/check/equiv_final

equiv-final-case: $(BUILD_DIR)/hmt_tile/final/hmt_tile.odb $(hmt_tile_NETLIST)
	mkdir -p $(EQUIV_CASE_DIR)
	sed '0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /' $(BUILD_DIR)/hmt_tile/final/hmt_tile.v > $(EQUIV_CASE_DIR)/hmt_tile.v
	grep -m 1 -o 'AND2x2_ASAP7_75t_L [^ ]*' $(BUILD_DIR)/hmt_tile/final/hmt_tile.v | cut -d' ' -f2 > $(EQUIV_CASE_DIR)/changed.txt
	! $(MAKE) --no-print-directory equiv-final-bad > $(EQUIV_CASE_DIR)/make.log 2>&1
	$(call equiv_refuted,$(EQUIV_CASE_DIR)/run,$$(cat $(EQUIV_CASE_DIR)/changed.txt))
	echo "equiv-final-case: the tile netlist with $$(cat $(EQUIV_CASE_DIR)/changed.txt) made an OR2 fails, at that cell"

.PHONY: equiv-final-bad
equiv-final-bad:
	$(call equiv_final_run,hmt_tile,$(hmt_tile_CLOCKS),,,$(EQUIV_CASE_DIR)/hmt_tile.v,$(EQUIV_CASE_DIR)/run)

# ============================================================================
# Stages over both levels
# ============================================================================

.PHONY: synth equiv equiv-final equiv-final-case floorplan pdn scan place repair cts groute route final gds check-floorplan
synth:           $(foreach level,$(LEVELS),$(level)-synth)
equiv:           $(foreach level,$(LEVELS),$(level)-equiv)
equiv-final:     $(foreach level,$(LEVELS),$(level)-equiv-final)
floorplan:       $(foreach level,$(LEVELS),$(level)-floorplan)
pdn:             $(foreach level,$(LEVELS),$(level)-pdn)
scan:            $(foreach level,$(LEVELS),$(level)-scan)
place:           $(foreach level,$(LEVELS),$(level)-place)
repair:          $(foreach level,$(LEVELS),$(level)-repair)
cts:             $(foreach level,$(LEVELS),$(level)-cts)
groute:          $(foreach level,$(LEVELS),$(level)-groute)
route:           $(foreach level,$(LEVELS),$(level)-route)
final:           $(foreach level,$(LEVELS),$(level)-final)
gds:             $(foreach level,$(LEVELS),$(level)-gds)
check-floorplan: $(foreach level,$(LEVELS),$(level)-check-floorplan)

# ============================================================================
# GDS: $(call gds_run,LEVEL,MACRO_LEFS,MACRO_GDS[,BUILD])
# ============================================================================

# KLayout draws the routed DEF with the kit's layer map and puts the cells'
# own layouts (standard cells, hardened blocks) in place of their abstracts.
# BUILD names another build folder, such as an ECO's.
define gds_run
	klayout -zz -r scripts/def_to_gds.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd design=$(or $(4),$(BUILD_DIR))/$(1)/final/$(1).def \
	    -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(2)" -rd gds="$(KIT_GDS) $(3)" \
	    -rd out=$(or $(4),$(BUILD_DIR))/$(1)/final/$(1).gds > $(or $(4),$(BUILD_DIR))/$(1)/final/gds.log 2>&1 \
	    || { tail -5 $(or $(4),$(BUILD_DIR))/$(1)/final/gds.log; exit 1; }
	tail -1 $(or $(4),$(BUILD_DIR))/$(1)/final/gds.log
endef
