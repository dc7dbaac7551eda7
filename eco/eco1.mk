# ----------------------------------------------------------------------------
# eco1.mk  Release 1.1: frame-end record count as an ECO on the routed tile
# ----------------------------------------------------------------------------
# Include after flow/flow.mk. Release 1.0's sources stay as they are; the
# patches below are applied to a copy, and the ECO works on release 1.0's
# final tile database, which make rebuilds from the committed files.

ECO1_DIR     := $(BUILD_DIR)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
# Of tb/, only the two benches are inputs of the copy: a unit bench beside
# them changes no release, and must not make the releases be laid out again.
ECO1_SOURCES := $(shell find rtl model tests designs -type f 2>/dev/null) tb/hmt_tb.sv tb/hmt_tile_tb.sv design.json
ECO1_TILE    := $(ECO1_DIR)/hmt_tile
ECO1_TOP     := $(ECO1_DIR)/hmt_top

# ============================================================================
# Patched sources
# ============================================================================

# The patches change the tile's RTL (eco1_rtl), the reference model and its
# tests (eco1_model) and both benches (eco1_bench). The copy's cases are
# written again by the patched model's generator. The copy's design files
# name the copied sources and cases; the specification, flow settings and
# constraints stay those of the repository.
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(ECO1_SOURCES) eco/eco1_sources.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests designs design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py > $(ECO1_SRC)/gen_cases.log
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
                                flow/eco_patch.tcl flow/eco_common.tcl flow/hmt_tile.cfg.tcl $(FLOW_COMMON) $(hmt_tile_SDC)
	$(call layout_run,hmt_tile,eco1,flow/eco_patch.tcl,$<,ECO_PATCH=$(ECO1_TILE)/eco1/patch.tcl \
	    ECO_CHAINS=$(BUILD_DIR)/hmt_tile/cts ECO_PREFIX=eco1_ ECO_NAME=eco1 ECO_SETUP_MARGIN=40,,$(ECO1_DIR))

.PHONY: eco1-patch
eco1-patch: $(ECO1_TILE)/eco1/hmt_tile.odb

# ============================================================================
# Final database, gate, GDS and views of the ECO'd tile
# ============================================================================

# Clock nets over their transition limit (Design specification, section 6.3)
# are mended on the patched tile. The margin of 2 ps covers the difference
# between the flow's extraction and sign-off's, up to 1.3 ps on these nets.
$(ECO1_TILE)/eco1_clock/hmt_tile.odb: $(ECO1_TILE)/eco1/hmt_tile.odb constraints/hmt_tile_clock_limits.sdc \
                                      flow/eco_clock.tcl flow/eco_channel.tcl flow/eco_common.tcl flow/hmt_tile.cfg.tcl $(FLOW_COMMON) \
                                      $(hmt_tile_SDC)
	$(call layout_run,hmt_tile,eco1_clock,flow/eco_clock.tcl,$<,ECO_PREFIX=eco1_ ECO_NAME=eco1_clock \
	    ECO_CLOCK_LIMITS=constraints/hmt_tile_clock_limits.sdc ECO_CLOCK_MARGIN=2,,$(ECO1_DIR))

# The level's own rules serve with the ECO's folder as the build folder and
# the ECO stage in place of the routed database. The rules here make its
# final database and synthesized netlist first, so that the level's rules
# find them newer than all they are made from.
ECO1_TILE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) \
                 hmt_tile_ROUTED=$(ECO1_TILE)/eco1_clock/hmt_tile.odb hmt_tile_DESIGN=$(ECO1_SRC)/designs/hmt_tile.json

$(ECO1_TILE)/final/hmt_tile.odb: $(ECO1_TILE)/eco1_clock/hmt_tile.odb flow/finish.tcl flow/hmt_tile.cfg.tcl \
                                 $(FLOW_COMMON)
	$(call layout_run,hmt_tile,final,flow/finish.tcl,$<,,,$(ECO1_DIR))

$(ECO1_TILE)/cts/chains.txt: $(ECO1_TILE)/eco1/hmt_tile.odb
	mkdir -p $(dir $@)
	cp $(ECO1_TILE)/eco1/chains/chain_*.txt $(ECO1_TILE)/eco1/chains/chains.txt $(dir $@)

# GDS and views of the ECO'd tile. Pins and outline are frozen, so its
# abstract must equal release 1.0's.
$(ECO1_TILE)/views/done: $(ECO1_TILE)/final/hmt_tile.odb $(hmt_tile_VIEWS)/hmt_tile.lef scripts/def_to_gds.py \
                         flow/views.tcl $(FLOW_COMMON) $(hmt_tile_SDC)
	$(ECO1_TILE_MAKE) hmt_tile-gds hmt_tile-views
	cmp $(ECO1_TILE)/views/hmt_tile.lef $(hmt_tile_VIEWS)/hmt_tile.lef
	echo "eco1: the ECO'd tile's abstract equals release 1.0's"
	touch $@

.PHONY: eco1-final eco1-gate eco1-tile-views eco1-equiv-final
eco1-final: $(ECO1_TILE)/final/hmt_tile.odb $(ECO1_TILE)/cts/chains.txt

eco1-gate: eco1-final
	$(ECO1_TILE_MAKE) hmt_tile-gate

eco1-tile-views: $(ECO1_TILE)/views/done

# The ECO'd netlist against the resynthesized patched RTL, register by register
eco1-equiv-final: eco1-final
	$(ECO1_TILE_MAKE) hmt_tile-equiv-final

# ============================================================================
# The top with the ECO'd tile
# ============================================================================

# The top keeps release 1.0's layout but for its clock nets over their
# transition limit, which are mended on a copy of its final database timed
# against the new tile's views. Its GDS is drawn with the new tile, and its
# own timing views are written against the new tile's views.
ECO1_TILE_LEF  := $(ECO1_TILE)/views/hmt_tile.lef
ECO1_TILE_LIBS := $(foreach corner,SS TT FF,$(ECO1_TILE)/views/hmt_tile_$(corner).lib)
ECO1_TOP_VIEWS  = FLOW_MACRO_LEFS=$(ECO1_TILE_LEF) FLOW_MACRO_LIBS="$(ECO1_TILE_LIBS)"
ECO1_TOP_COPY  := pdn/bumps.txt pdn/sources.toml cts/chains.txt $(foreach chain,32 33 34 35,cts/chain_$(chain).txt)

$(ECO1_TOP)/eco1_clock/hmt_top.odb: $(BUILD_DIR)/hmt_top/final/hmt_top.odb $(ECO1_TILE)/views/done \
                                    constraints/hmt_top_clock_limits.sdc flow/eco_clock.tcl flow/eco_channel.tcl flow/eco_common.tcl \
                                    flow/hmt_top.cfg.tcl $(FLOW_COMMON) $(hmt_top_SDC)
	$(call layout_run,hmt_top,eco1_clock,flow/eco_clock.tcl,$<,ECO_PREFIX=eco1_ ECO_NAME=eco1_clock \
	    ECO_CLOCK_LIMITS=constraints/hmt_top_clock_limits.sdc ECO_CLOCK_MARGIN=2 \
	    $(ECO1_TOP_VIEWS),,$(ECO1_DIR))

$(ECO1_TOP)/final/hmt_top.odb: $(ECO1_TOP)/eco1_clock/hmt_top.odb flow/finish.tcl flow/hmt_top.cfg.tcl $(FLOW_COMMON) \
                               $(hmt_top_SDC)
	$(call layout_run,hmt_top,final,flow/finish.tcl,$<,$(ECO1_TOP_VIEWS),,$(ECO1_DIR))
	for file in $(ECO1_TOP_COPY); do \
	    mkdir -p $(ECO1_TOP)/$$(dirname $$file) && cp $(BUILD_DIR)/hmt_top/$$file $(ECO1_TOP)/$$file || exit 1; \
	done

$(ECO1_TOP)/final/hmt_top.gds: $(ECO1_TOP)/final/hmt_top.odb $(ECO1_TILE)/views/done scripts/def_to_gds.py
	$(call gds_run,hmt_top,$(ECO1_TILE_LEF),$(ECO1_TILE)/final/hmt_tile.gds,$(ECO1_DIR))

$(ECO1_TOP)/views/hmt_top_%.lib: $(ECO1_TOP)/final/hmt_top.odb $(ECO1_TILE)/views/done flow/views.tcl $(FLOW_COMMON) \
                                 $(hmt_top_SDC)
	$(call layout_run,hmt_top,views,flow/views.tcl,$<,FLOW_CORNER=$* $(ECO1_TOP_VIEWS),_$*,$(ECO1_DIR))

$(ECO1_TOP)/views/hmt_top.lef: $(ECO1_TOP)/views/hmt_top_SS.lib

# The top's gate on its ECO'd database, timed against the new tile views
.PHONY: eco1-top eco1-top-gate
eco1-top-gate: $(ECO1_TOP)/final/hmt_top.odb $(ECO1_TILE)/views/done
	$(MAKE) --no-print-directory hmt_top-gate BUILD_DIR=$(ECO1_DIR) hmt_tile_VIEWS=$(ECO1_TILE)/views \
	    hmt_top_ROUTED=$(ECO1_TOP)/eco1_clock/hmt_top.odb

eco1-top: $(ECO1_TOP)/final/hmt_top.gds $(ECO1_TOP)/views/hmt_top.lef \
          $(foreach corner,SS TT FF,$(ECO1_TOP)/views/hmt_top_$(corner).lib) eco1-top-gate

# ============================================================================
# Everything release 1.1 signs off
# ============================================================================

# No layout stage of either level may have run under the ECO's folder,
# whose cts, pdn and final folders hold only what the ECO copies or writes.
ECO1_STRAYS = $(foreach level,hmt_tile hmt_top,$(foreach stage,$(filter-out cts pdn final,$(LAYOUT_STAGES)),\
                  $(ECO1_DIR)/$(level)/$(stage))) $(ECO1_TILE)/pdn $(ECO1_TOP)/synth

.PHONY: eco1
eco1: eco1-final eco1-gate eco1-equiv-final eco1-tile-views
	$(MAKE) --no-print-directory eco1-top
	for folder in $(ECO1_STRAYS); do \
	    test ! -e $$folder || { echo "FAIL eco1: $$folder was built under the ECO's folder"; exit 1; }; \
	done

# ============================================================================
# Function of the patched copy
# ============================================================================

# The model's tests and cases, and sign-off's lock, design, bench, coverage
# and mutants checks of both ECO configurations, each run in its own folder
ECO1_CHECKS = $(BUILD_DIR)/signoff/$(1).$(subst $(comma),-,$(2))

.PHONY: eco1-model-test eco1-function-tile eco1-function-top eco1-coverage eco1-mutants
eco1-model-test: $(ECO1_SRC)/applied
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py --check > /dev/null
	cd $(ECO1_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

eco1-function-tile: $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/hmt_tile_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	    --out $(call ECO1_CHECKS,hmt_tile_eco1,lock$(comma)design$(comma)bench)

eco1-function-top: $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/hmt_top_eco1.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	    --out $(call ECO1_CHECKS,hmt_top_eco1,lock$(comma)design$(comma)bench)

eco1-coverage: $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/hmt_top_eco1.toml -j $(SIGNOFF_JOBS) --only coverage \
	    --out $(call ECO1_CHECKS,hmt_top_eco1,coverage)

eco1-mutants: $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/hmt_top_eco1.toml -j $(SIGNOFF_JOBS) --only mutants \
	    --out $(call ECO1_CHECKS,hmt_top_eco1,mutants)

# ============================================================================
# The records checks on their bad input
# ============================================================================

# Each directed part of both benches must fail on a bench that expects one
# record fewer (+records_fewer), with the frame-end record that differs.
ECO1_CASE_DIR := $(BUILD_DIR)/check/eco1_records
ECO1_PERIOD   := +period_ns=0.667

# $(call eco1_bench_files,DESIGN JSON,BENCH FILE): the design's files and a bench
eco1_bench_files = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    print("\n".join(d["files"] + sys.argv[2:]))'

.PHONY: eco1-records-case
eco1-records-case: $(ECO1_SRC)/applied
	rm -rf $(ECO1_CASE_DIR)
	mkdir -p $(ECO1_CASE_DIR)
	$(call eco1_bench_files) $(ECO1_SRC)/design.json $(ECO1_SRC)/tb/hmt_tb.sv > $(ECO1_CASE_DIR)/top.f
	$(call eco1_bench_files) $(ECO1_SRC)/designs/hmt_tile.json $(ECO1_SRC)/tb/hmt_tile_tb.sv > $(ECO1_CASE_DIR)/tile.f
	for test in records_empty records_blocked; do \
	    $(call sim_fail_run,$(ECO1_CASE_DIR)/top.f,hmt_tb,+test=$$test +records_fewer \
	        +cases=$(ECO1_SRC)/tests/cases/ $(ECO1_PERIOD),$(ECO1_CASE_DIR)/$$test,^BENCH FAIL $$test: .*records) || exit 1; \
	done
	for test in empty_frames ready_low saturation; do \
	    $(call sim_fail_run,$(ECO1_CASE_DIR)/tile.f,hmt_tile_tb,+seed=1 +test=$$test +records_fewer \
	        $(ECO1_PERIOD),$(ECO1_CASE_DIR)/$$test,^BENCH FAIL hmt_tile_tb: .*records) || exit 1; \
	done
	echo "eco1-records-case: every directed records part fails on a bench that expects one record fewer"
