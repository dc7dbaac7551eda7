# ----------------------------------------------------------------------------
# eco1.mk  Release 1.1: frame-end record count as an ECO on the routed tile
# ----------------------------------------------------------------------------
# Include after flow/flow.mk. Release 1.0's sources stay as they are; the
# patches below are applied to a copy, and the ECO works on release 1.0's
# final tile database, which make rebuilds from the committed files.

ECO1_DIR     := $(BUILD_DIR)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_SOURCES := $(shell find rtl tb model tests designs -type f 2>/dev/null) design.json
ECO1_TILE    := $(ECO1_DIR)/hmt_tile
ECO1_TOP     := $(ECO1_DIR)/hmt_top

# ============================================================================
# Patched sources
# ============================================================================

# The copy's design files name the copied sources; the specification,
# flow settings and constraints stay those of the repository.
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(ECO1_SOURCES) eco/eco1_sources.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests designs design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	$(PYTHON) eco/eco1_sources.py $(ECO1_SRC) design.json designs/hmt_tile.json
	touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# ============================================================================
# Synthesis of the patched tile
# ============================================================================

$(ECO1_TILE)/synth/hmt_tile.v: $(ECO1_SRC)/applied $(SYNTH_SCRIPT) flow/kit.tcl $(hmt_tile_SDC)
	$(MAKE) --no-print-directory hmt_tile-synth BUILD_DIR=$(ECO1_DIR) hmt_tile_DESIGN=$(ECO1_SRC)/designs/hmt_tile.json

.PHONY: eco1-synth eco1-equiv
eco1-synth: $(ECO1_TILE)/synth/hmt_tile.v

eco1-equiv: $(ECO1_TILE)/synth/hmt_tile.v
	$(MAKE) --no-print-directory hmt_tile-equiv BUILD_DIR=$(ECO1_DIR) hmt_tile_DESIGN=$(ECO1_SRC)/designs/hmt_tile.json

# ============================================================================
# ECO stage on release 1.0's final tile
# ============================================================================

# The patch: registers whose inputs changed, new registers, and the gates of
# the resynthesized netlist between them and nets that the layout has
ECO1_LIBERTY := $(shell echo 'source flow/kit.tcl; puts $$kit_libs(SS)' | tclsh)

$(ECO1_TILE)/eco1/patch.tcl: $(ECO1_TILE)/synth/hmt_tile.v \
                             $(BUILD_DIR)/hmt_tile/final/hmt_tile.odb scripts/eco_patch.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_patch.py --top hmt_tile --new $(ECO1_TILE)/synth/hmt_tile.v \
	    --final $(BUILD_DIR)/hmt_tile/final/hmt_tile.v --prefix eco1_ --liberty $(ECO1_LIBERTY) \
	    --out $@ --summary $(dir $@)patch_summary.txt

$(ECO1_TILE)/eco1/hmt_tile.odb: $(BUILD_DIR)/hmt_tile/final/hmt_tile.odb $(ECO1_TILE)/eco1/patch.tcl \
                                flow/eco_patch.tcl flow/hmt_tile.cfg.tcl $(FLOW_COMMON) $(hmt_tile_SDC)
	$(call layout_run,hmt_tile,eco1,flow/eco_patch.tcl,$<,ECO_PATCH=$(ECO1_TILE)/eco1/patch.tcl \
	    ECO_CHAINS=$(BUILD_DIR)/hmt_tile/cts ECO_PREFIX=eco1_ ECO_NAME=eco1 ECO_SETUP_MARGIN=40,,$(ECO1_DIR))

.PHONY: eco1-patch
eco1-patch: $(ECO1_TILE)/eco1/hmt_tile.odb

# ============================================================================
# Final database, gate, GDS and views of the ECO'd tile
# ============================================================================

# The level's own rules serve with the ECO's folder as the build folder and
# the ECO stage in place of the routed database.
ECO1_TILE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) hmt_tile_ROUTED=$(ECO1_TILE)/eco1/hmt_tile.odb \
                 hmt_tile_DESIGN=$(ECO1_SRC)/designs/hmt_tile.json

$(ECO1_TILE)/final/hmt_tile.odb: $(ECO1_TILE)/eco1/hmt_tile.odb flow/finish.tcl flow/hmt_tile.cfg.tcl $(FLOW_COMMON)
	$(call layout_run,hmt_tile,final,flow/finish.tcl,$<,,,$(ECO1_DIR))

$(ECO1_TILE)/cts/chains.txt: $(ECO1_TILE)/eco1/hmt_tile.odb
	mkdir -p $(dir $@)
	cp $(ECO1_TILE)/eco1/chains/chain_*.txt $(ECO1_TILE)/eco1/chains/chains.txt $(dir $@)

.PHONY: eco1-final eco1-gate eco1-gds eco1-views eco1-equiv-final eco1-lef
eco1-final: $(ECO1_TILE)/final/hmt_tile.odb $(ECO1_TILE)/cts/chains.txt

eco1-gate: eco1-final
	$(ECO1_TILE_MAKE) hmt_tile-gate

eco1-gds: eco1-final
	$(ECO1_TILE_MAKE) hmt_tile-gds

eco1-views: eco1-final
	$(ECO1_TILE_MAKE) hmt_tile-views

# The ECO'd netlist against the resynthesized patched RTL, register by register
eco1-equiv-final: eco1-final
	$(ECO1_TILE_MAKE) hmt_tile-equiv-final

# Pins and outline are frozen, so the tile's abstract must not change.
eco1-lef: eco1-views $(hmt_tile_VIEWS)/hmt_tile.lef
	cmp $(ECO1_TILE)/views/hmt_tile.lef $(hmt_tile_VIEWS)/hmt_tile.lef
	echo "eco1-lef: the ECO'd tile's abstract equals release 1.0's"
