# ----------------------------------------------------------------------------
# tools.mk  Tool commands and the recipes that run them
# ----------------------------------------------------------------------------

GATESYN       ?= gatesyn
LAYPNR        ?= laypnr
POPPY         ?= poppy
EQCHECK       ?= eqcheck

SYNTH_SCRIPT  := tools/synth.tcl
LAYOUT_HOOKS  := tools/layout_hooks.tcl
TOOL_THREADS  ?= 4

# ============================================================================
# Synthesis: $(call synth_run,LEVEL)
# ============================================================================

define synth_run
	mkdir -p $(BUILD_DIR)/$(1)/synth
	$(GATESYN) --run-record $(BUILD_DIR)/$(1)/synth/record.json \
	    $(SYNTH_SCRIPT) top $(1) design $($(1)_DESIGN) sdc $($(1)_SDC) \
	    out $(BUILD_DIR)/$(1)/synth threads $(TOOL_THREADS) \
	    resets "$($(1)_RESETS)" blackbox "$($(1)_BLACKBOX)" macro_libs "$($(1)_MACRO_LIBS)" \
	    > $(BUILD_DIR)/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/$(1)/synth/synth.log; exit 1; }
endef

# ============================================================================
# An ECO's logic onto spare kinds: $(call eco_map_run,LOGIC,KINDS,OUT)
# ============================================================================

define eco_map_run
	$(GATESYN) tools/eco_map.tcl logic $(1) kinds "$(2)" out $(3) threads 1 > $(3).log 2>&1 \
	    || { tail -20 $(3).log; exit 1; }
endef

# ============================================================================
# Layout stage: $(call layout_run,LEVEL,STAGE,SCRIPT,INPUT[,VARIABLES,LOG_SUFFIX,BUILD])
# ============================================================================

# BUILD puts the stage under another build folder, such as an ECO's.
define layout_run
	mkdir -p $(or $(7),$(BUILD_DIR))/$(1)/$(2)
	FLOW_LEVEL=$(1) FLOW_INPUT=$(4) FLOW_OUT=$(or $(7),$(BUILD_DIR))/$(1)/$(2) \
	FLOW_SDC=$($(1)_SDC) FLOW_MACRO_LEFS="$($(1)_MACRO_LEFS)" FLOW_MACRO_LIBS="$(or $($(1)_MACRO_VIEWS),$($(1)_MACRO_LIBS))" \
	FLOW_THREADS=$(TOOL_THREADS) FLOW_HOOKS=$(LAYOUT_HOOKS) $(5) \
	$(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS) \
	    -log $(or $(7),$(BUILD_DIR))/$(1)/$(2)/$(2)$(6).log $(3) > /dev/null 2>&1 \
	    || { tail -20 $(or $(7),$(BUILD_DIR))/$(1)/$(2)/$(2)$(6).log; exit 1; }
endef

# ============================================================================
# Equivalence of a synthesized level with its RTL: $(call equiv_run,LEVEL,CLOCKS[,MACRO_LIBS])
# ============================================================================

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
define equiv_run
	rm -rf $(BUILD_DIR)/$(1)/equiv
	mkdir -p $(BUILD_DIR)/$(1)/equiv/in
	cp -r $(BUILD_DIR)/$(1)/synth/reference.v $(BUILD_DIR)/$(1)/synth/reference.v.boxes \
	      $(BUILD_DIR)/$(1)/synth/$(1).v $(BUILD_DIR)/$(1)/synth/stages $(BUILD_DIR)/$(1)/equiv/in/
	tclsh tools/eqcheck_job.tcl $(1) "$(2)" $(BUILD_DIR)/$(1)/equiv "$(3)"
	cd $$(realpath $(BUILD_DIR)/$(1)/equiv) && $(EQCHECK) --config job.yaml > equiv.log 2>&1 \
	    || { tail -5 equiv.log; exit 1; }
	tail -1 $(BUILD_DIR)/$(1)/equiv/equiv.log
endef

# ============================================================================
# Equivalence of a layout's netlist with the synthesized one:
# $(call equiv_final_run,LEVEL,CLOCKS,MACRO_LIBS,FREE_PORTS,NETLIST,FOLDER[,RENAMES])
# ============================================================================

# FREE_PORTS are outputs that the layout drives and synthesis leaves to a
# block's pins (the scan outputs through the top), taken off both copies.
# RENAMES, a file of "OLD NEW" lines, names the layout's spare flops by the
# registers that they hold after a metal-only ECO.
define equiv_final_run
	rm -rf $(6)
	mkdir -p $(6)/in
	$(PYTHON) tools/strip_ports.py $(BUILD_DIR)/$(1)/synth/$(1).v $(6)/in/synth.v $(4)
	$(PYTHON) tools/strip_ports.py $(5) $(6)/in/final.v $(4)
	$(if $(7),$(PYTHON) tools/rename_cells.py $(6)/in/final.v $(7))
	tclsh tools/eqcheck_job.tcl $(1) "$(2)" $(6) "$(3)" final
	cd $$(realpath $(6)) && $(EQCHECK) --config job.yaml > equiv.log 2>&1 \
	    || { tail -3 equiv.log; exit 1; }
	grep -m 1 -o 'Verdict: EQUIVALENT[^;]*' $(6)/equiv.log
endef

# A job that ended on a difference whose suspects include the changed cell, not
# on a refused job or a spent budget: $(call equiv_refuted,FOLDER,INSTANCE)
define equiv_refuted
	grep -qE 'Verdict: (NOT-EQUIVALENT|INCONCLUSIVE \(exit 2\): unmatched-registers)' $(1)/equiv.log \
	    || { tail -3 $(1)/equiv.log; exit 1; }
	grep -qF "suspect: $(2) (" $(1)/equiv.log || { tail -3 $(1)/equiv.log; exit 1; }
endef

# ============================================================================
# Testbench in the simulator: $(call sim_run,DESIGN,PLUSARGS,SEED,FOLDER,LOG)
# ============================================================================

# The kit has Verilog models only for its R cells. The L clock gate that the
# RTL instantiates has the same function, so a renamed copy stands in for it.
SIM_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Four-state from power-on, with the design's and the bench's files, bench
# top and first clock period taken from the design JSON
define sim_run
	mkdir -p $(4)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SIM_CELL_MODELS) > $(4)/cells.v
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	    print("\n".join(d["files"] + b["files"] + ["--top", b["top"], "+period_ns=%g" % d["clocks"][0]["period_ns"]]))' \
	    $(1) > $(4)/args.f
	$(POPPY) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -nospecify \
	    -v $(4)/cells.v -f $(4)/args.f --seed $(3) $(2) > $(5) 2>&1 \
	    || { grep -m 20 -E 'ERROR|BENCH FAIL' $(5); tail -3 $(5); exit 1; }
	tail -1 $(5) | grep -qx 'BENCH PASS' || { tail -5 $(5); exit 1; }
	echo "$(2) seed $(3): BENCH PASS"
endef

# A bench run that must fail with a line matching PATTERN, as one shell
# command: $(call sim_fail_run,FILES,TOP,PLUSARGS,FOLDER,PATTERN)
# FILES is a file of source paths, one a line; the run's log is FOLDER/run.log.
define sim_fail_run
mkdir -p $(4) && sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SIM_CELL_MODELS) > $(4)/cells.v && \
	{ ! $(POPPY) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -nospecify \
	    -v $(4)/cells.v -f $(1) --top $(2) --seed 1 $(3) > $(4)/run.log 2>&1; } && \
	grep -m 1 -E "$(5)" $(4)/run.log
endef

# ============================================================================
# Versions
# ============================================================================

.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version
