# ----------------------------------------------------------------------------
# eco2_metal.mk  Release 2.1: the change by metal on the base's spares
# ----------------------------------------------------------------------------
# Include after eco/eco2.mk and flow/spare.mk. The patch works on the base's
# final tile database, which spare.mk builds; every stage here runs under
# build/eco2 with the grade's SDCs and the base's settings. The top keeps
# the base's layout and takes the new tile's views and GDS.

ECO2_TOP     := $(ECO2_DIR)/hmt_top
ECO2_PATCH   := $(ECO2_TILE)/eco_metal/patch
ECO2_REACH   := 40

# The spare kinds, as the base's settings give them
spare_kinds = $(shell echo 'source $(SPARE_SETTINGS)/hmt_tile.cfg.tcl; puts [dict keys $$spare(kinds)]' | tclsh)
ECO2_FLOP   := $(filter SDF%,$(call spare_kinds))
ECO2_GATES  := $(filter-out SDF%,$(call spare_kinds))
ECO2_LEFS    = $(KIT_CELL_LEFS)

ECO2_GRADE = hmt_tile_SDC=$(call G1600_SDC,hmt_tile,func) hmt_top_SDC=$(call G1600_SDC,hmt_top,func) \
             $(foreach level,hmt_tile hmt_top,$(foreach mode,func shift,$(level)_$(mode)_SDC=$(call G1600_SDC,$(level),$(mode)))) \
             FLOW_SETTINGS=$(SPARE_SETTINGS) FLOW_COMMON="$(SPARE_COMMON)"

# ============================================================================
# Design files for sign-off
# ============================================================================

# The patched copy's, with clk at the grade's period, the grade's SDCs and
# the base's settings
$(ECO2_DIR)/grade/design.json: $(ECO2_SRC)/applied scripts/grade_designs.py $(wildcard constraints/*_g1600_*.sdc) \
                               $(wildcard $(SPARE_SETTINGS)/*.cfg.tcl)
	$(PYTHON) scripts/grade_designs.py $(ECO2_SRC) $(ECO2_DIR)/grade $(G1600_PERIOD) g1600 $(SPARE_SETTINGS) \
	    design.json designs/hmt_tile.json

.PHONY: eco2-grade
eco2-grade: $(ECO2_DIR)/grade/design.json

# ============================================================================
# Patch, mapped onto the spare kinds and bound to spares
# ============================================================================

# The registers whose inputs changed, the new ones, and the gates of the
# resynthesized tile between them and the nets that the base has; then the
# same logic in the spares' kinds; then each gate and register on the
# nearest free spare of its kind within ECO2_REACH um.
ECO2_LIBERTY := $(shell echo 'source flow/kit.tcl; puts $$kit_libs(SS)' | tclsh)

$(ECO2_PATCH)/logic.v: $(ECO2_TILE)/synth/hmt_tile.v $(SPARE_TILE)/final/hmt_tile.odb scripts/eco_patch.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_patch.py --top hmt_tile --new $(ECO2_TILE)/synth/hmt_tile.v \
	    --final $(SPARE_TILE)/final/hmt_tile.v --prefix eco2_ --liberty $(ECO2_LIBERTY) --spares spare_ \
	    --out $(dir $@)patch.tcl --summary $(dir $@)patch_summary.txt --logic $@

$(ECO2_PATCH)/mapped.v: $(ECO2_PATCH)/logic.v tools/eco_map.tcl $(SPARE_SETTINGS)/hmt_tile.cfg.tcl
	$(call eco_map_run,$<,$(ECO2_GATES),$@)

$(ECO2_PATCH)/binding.tcl: $(ECO2_PATCH)/mapped.v scripts/eco_spares.py
	$(PYTHON) scripts/eco_spares.py --mapped $< --key $(ECO2_PATCH)/logic.json \
	    --def $(SPARE_TILE)/final/hmt_tile.def --lef $(ECO2_LEFS) --flop $(ECO2_FLOP) --reach $(ECO2_REACH) \
	    --prefix eco2_ --out $@ --summary $(ECO2_PATCH)/binding.txt

# ============================================================================
# Metal-only stage on the base's final tile
# ============================================================================

# No cell is added, removed, moved or resized; the nets whose pins changed
# are routed again.
$(ECO2_TILE)/eco_metal/hmt_tile.odb: hmt_tile_SDC = $(call G1600_SDC,hmt_tile,func)
$(ECO2_TILE)/eco_metal/hmt_tile.odb: $(SPARE_TILE)/final/hmt_tile.odb $(ECO2_PATCH)/binding.tcl flow/eco_metal.tcl \
                                     flow/eco_common.tcl $(SPARE_COMMON) $(call G1600_SDC,hmt_tile,func)
	$(call layout_run,hmt_tile,eco_metal,flow/eco_metal.tcl,$<,FLOW_SETTINGS=$(SPARE_SETTINGS) \
	    ECO_BINDING=$(ECO2_PATCH)/binding.tcl ECO_CHAINS=$(SPARE_TILE)/cts ECO_NAME=eco_metal,,$(ECO2_DIR))
	mkdir -p $(ECO2_TILE)/cts
	cp $(ECO2_TILE)/eco_metal/chains/chain_*.txt $(ECO2_TILE)/eco_metal/chains/chains.txt $(ECO2_TILE)/cts/

# The level's own rules serve for the final stage, gate, GDS, views and the
# final netlist's equivalence with the resynthesized one, with the metal
# stage in place of the routed database.
ECO2_TILE_LAYOUT = $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_DIR) $(ECO2_GRADE) \
                   hmt_tile_DESIGN=$(ECO2_SRC)/designs/hmt_tile.json \
                   hmt_tile_ROUTED=$(ECO2_TILE)/eco_metal/hmt_tile.odb \
                   hmt_tile_EQUIV_RENAMES=$(ECO2_TILE)/eco_metal/registers.map

.PHONY: eco2-metal eco2-tile eco2-tile-gate eco2-equiv-final
eco2-metal: $(ECO2_TILE)/eco_metal/hmt_tile.odb

$(ECO2_TILE)/views/done: $(ECO2_TILE)/eco_metal/hmt_tile.odb $(SPARE_TILE)/views/hmt_tile.lef
	$(ECO2_TILE_LAYOUT) hmt_tile-gds hmt_tile-views
	cmp $(ECO2_TILE)/views/hmt_tile.lef $(SPARE_TILE)/views/hmt_tile.lef
	echo "eco2: the changed tile's abstract equals the base's"
	touch $@

eco2-tile: $(ECO2_TILE)/views/done

eco2-tile-gate: eco2-metal
	$(ECO2_TILE_LAYOUT) hmt_tile-gate

eco2-equiv-final: eco2-tile
	$(ECO2_TILE_LAYOUT) hmt_tile-equiv-final

# ============================================================================
# The top with the changed tile
# ============================================================================

# The top's final database is the base's, copied with the files that the
# own scripts read; its GDS is drawn with the changed tile, and its gate and
# timing views read the changed tile's views. The gate reads the base's own
# copy, since in build/eco2 the level's rules would lay the top out afresh.
ECO2_TOP_COPY := final/hmt_top.odb final/hmt_top.def final/hmt_top.v final/hmt_top_power.v \
                 pdn/bumps.txt pdn/sources.toml cts/chains.txt $(foreach chain,32 33 34 35,cts/chain_$(chain).txt)
ECO2_TILE_LIBS := $(foreach corner,SS TT FF,$(ECO2_TILE)/views/hmt_tile_$(corner).lib)
ECO2_TOP_VIEWS  = FLOW_MACRO_LEFS=$(ECO2_TILE)/views/hmt_tile.lef FLOW_MACRO_LIBS="$(ECO2_TILE_LIBS)" \
                  FLOW_SETTINGS=$(SPARE_SETTINGS)

$(ECO2_TOP)/final/hmt_top.def: $(SPARE_TOP)/final/hmt_top.odb
	for file in $(ECO2_TOP_COPY); do \
	    mkdir -p $(ECO2_TOP)/$$(dirname $$file) && cp $(SPARE_TOP)/$$file $(ECO2_TOP)/$$file || exit 1; \
	done

$(ECO2_TOP)/final/hmt_top.gds: $(ECO2_TOP)/final/hmt_top.def $(ECO2_TILE)/views/done scripts/def_to_gds.py
	$(call gds_run,hmt_top,$(ECO2_TILE)/views/hmt_tile.lef,$(ECO2_TILE)/final/hmt_tile.gds,$(ECO2_DIR))

$(ECO2_TOP)/views/hmt_top_%.lib: hmt_top_SDC = $(call G1600_SDC,hmt_top,func)
$(ECO2_TOP)/views/hmt_top_%.lib: $(ECO2_TOP)/final/hmt_top.def $(ECO2_TILE)/views/done flow/views.tcl $(SPARE_COMMON)
	$(call layout_run,hmt_top,views,flow/views.tcl,$(ECO2_TOP)/final/hmt_top.odb,FLOW_CORNER=$* $(ECO2_TOP_VIEWS),_$*,$(ECO2_DIR))

$(ECO2_TOP)/views/hmt_top.lef: $(ECO2_TOP)/views/hmt_top_SS.lib

.PHONY: eco2-top eco2-top-gate
eco2-top-gate: $(ECO2_TOP)/final/hmt_top.def $(ECO2_TILE)/views/done
	$(MAKE) --no-print-directory hmt_top-gate BUILD_DIR=$(ECO2_DIR) $(ECO2_GRADE) \
	    hmt_top_GATE_INPUT=$(SPARE_TOP)/final/hmt_top.odb hmt_top_GATE_DRC=$(SPARE_TOP)/eco/eco.drc.rpt

eco2-top: $(ECO2_TOP)/final/hmt_top.gds $(ECO2_TOP)/views/hmt_top.lef \
          $(foreach corner,SS TT FF,$(ECO2_TOP)/views/hmt_top_$(corner).lib) eco2-top-gate eco2-top-unchanged
	cmp $(ECO2_TOP)/views/hmt_top.lef $(SPARE_TOP)/views/hmt_top.lef
	echo "eco2: the top's abstract equals the base's"

# Sign-off's frozen check refuses a final DEF equal to its start, which the
# unchanged top is (signoff/pending), so make compares the two byte by byte:
# every cell, wire, pin and the outline of the top are the base's. The check
# must fail on a copy with one character changed.
ECO2_TOP_CASE := $(BUILD_DIR)/check/eco2_top

.PHONY: eco2-top-unchanged eco2-top-unchanged-case
eco2-top-unchanged: $(ECO2_TOP)/final/hmt_top.def
	cmp $(ECO2_TOP)/final/hmt_top.def $(SPARE_TOP)/final/hmt_top.def
	echo "eco2-top-unchanged: the top's final DEF equals the base's"

eco2-top-unchanged-case: $(ECO2_TOP)/final/hmt_top.def
	rm -rf $(ECO2_TOP_CASE)
	mkdir -p $(ECO2_TOP_CASE)/hmt_top/final
	sed '0,/^DESIGN hmt_top/s//DESIGN hmt_tpo/' $< > $(ECO2_TOP_CASE)/hmt_top/final/hmt_top.def
	! $(MAKE) --no-print-directory eco2-top-unchanged ECO2_TOP=$(ECO2_TOP_CASE)/hmt_top > $(ECO2_TOP_CASE)/check.log 2>&1
	grep -q 'differ' $(ECO2_TOP_CASE)/check.log
	echo "eco2-top-unchanged-case: the comparison fails on the top's DEF with one character changed"

# ============================================================================
# Everything release 2.1 lays out
# ============================================================================

.PHONY: eco2 spare
spare: spare-top

eco2: eco2-grade eco2-tile-gate eco2-equiv-final
	$(MAKE) --no-print-directory eco2-top

# ============================================================================
# The binding on its bad inputs
# ============================================================================

# The binding must fail with a plain message where the patch needs a kind
# that no cluster holds (its first gate made a NAND3), and where no spare of
# a kind lies within reach (1 um).
ECO2_CASE_DIR := $(BUILD_DIR)/check/eco2_spares

.PHONY: eco2-spares-case
eco2-spares-case: $(ECO2_PATCH)/mapped.v
	rm -rf $(ECO2_CASE_DIR)
	mkdir -p $(ECO2_CASE_DIR)
	sed -E '0,/^  [A-Za-z0-9]+_ASAP7_75t_L /s//  NAND3x1_ASAP7_75t_L /' $< > $(ECO2_CASE_DIR)/mapped.v
	! $(PYTHON) scripts/eco_spares.py --mapped $(ECO2_CASE_DIR)/mapped.v --key $(ECO2_PATCH)/logic.json \
	    --def $(SPARE_TILE)/final/hmt_tile.def --lef $(ECO2_LEFS) --flop $(ECO2_FLOP) --reach $(ECO2_REACH) \
	    --prefix eco2_ --out $(ECO2_CASE_DIR)/kind.tcl --summary $(ECO2_CASE_DIR)/kind.txt > $(ECO2_CASE_DIR)/kind.log
	grep '^FAIL eco_spares: no spare NAND3x1_ASAP7_75t_L is left for mapped gate' $(ECO2_CASE_DIR)/kind.log
	! $(PYTHON) scripts/eco_spares.py --mapped $< --key $(ECO2_PATCH)/logic.json \
	    --def $(SPARE_TILE)/final/hmt_tile.def --lef $(ECO2_LEFS) --flop $(ECO2_FLOP) --reach 1 \
	    --prefix eco2_ --out $(ECO2_CASE_DIR)/reach.tcl --summary $(ECO2_CASE_DIR)/reach.txt > $(ECO2_CASE_DIR)/reach.log
	grep '^FAIL eco_spares: no spare .* within 1 um of' $(ECO2_CASE_DIR)/reach.log
	echo "eco2-spares-case: the binding fails on a kind that no cluster holds and on spares out of reach"

# The metal stage must stop before routing, with a plain message, where the
# bound patch misses timing: here every gate of the patch is bound in the
# cluster at the die's far corner, 130 um from the logic that it serves.
ECO2_TIMING_CASE := $(BUILD_DIR)/check/eco2_bound_timing

.PHONY: eco2-bound-timing-case eco2-bound-timing-run
eco2-bound-timing-case: $(ECO2_PATCH)/binding.tcl $(SPARE_TILE)/final/hmt_tile.odb
	rm -rf $(ECO2_TIMING_CASE)
	mkdir -p $(ECO2_TIMING_CASE)/patch
	sed -E '/^    \{spare_[0-9]+_[a-z0-9]+_[0-9]+ [A-Z]/{/ SDF/!s/^    \{spare_[0-9]+_/    {spare_24_/}' $< \
	    > $(ECO2_TIMING_CASE)/patch/binding.tcl
	grep -q '^    {spare_24_' $(ECO2_TIMING_CASE)/patch/binding.tcl
	! $(MAKE) --no-print-directory eco2-bound-timing-run > $(ECO2_TIMING_CASE)/check.log 2>&1
	grep 'the bound patch misses setup before routing' $(ECO2_TIMING_CASE)/check.log
	echo "eco2-bound-timing-case: the metal stage stops before routing on a patch bound 130 um away"

eco2-bound-timing-run: hmt_tile_SDC = $(call G1600_SDC,hmt_tile,func)
eco2-bound-timing-run:
	$(call layout_run,hmt_tile,eco_metal,flow/eco_metal.tcl,$(SPARE_TILE)/final/hmt_tile.odb,FLOW_SETTINGS=$(SPARE_SETTINGS) \
	    ECO_BINDING=$(ECO2_TIMING_CASE)/patch/binding.tcl ECO_CHAINS=$(SPARE_TILE)/cts ECO_NAME=eco_metal,,$(ECO2_TIMING_CASE))

# ============================================================================
# Early checks of release 2.1's configurations
# ============================================================================

# Sign-off's frozen check and the goals of the tile's ECO configuration,
# with the placement and slack groups that measure the die and the period,
# and the top's frozen check, which stays open on the pending list (the top
# is unchanged; its goals need the bench of the whole run), each run in its
# own folder.
.PHONY: eco2-frozen
eco2-frozen: eco2
	$(SIGNOFF) run signoff/hmt_tile_eco2.toml -j $(SIGNOFF_JOBS) --only frozen,placement,slack,goals \
	    --out $(call ECO1_CHECKS,hmt_tile_eco2,frozen) | tee $(ECO2_DIR)/frozen_tile.log
	tail -1 $(ECO2_DIR)/frozen_tile.log | grep -q '^SIGNOFF PARTIAL '
	$(SIGNOFF) run signoff/hmt_top_eco2.toml -j $(SIGNOFF_JOBS) --only frozen \
	    --out $(call ECO1_CHECKS,hmt_top_eco2,frozen)
