# ----------------------------------------------------------------------------
# checks.mk  Tool commands of the project's own sign-off scripts
# ----------------------------------------------------------------------------

# Flat timing runs in laypnr, which takes the OpenROAD scripts as they are and
# reads both levels in seconds; openroad or sta can stand in (TIMER=openroad).
TIMER ?= $(LAYPNR)

# ============================================================================
# Scan flush: the simulator command that scan_flush.py hands its files to
# ============================================================================

# Poppy simulates the flat netlist of both levels in minutes, where Icarus
# needs about an hour.
SCAN_SIMULATE = $(POPPY) sim -nospecify --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --top scan_flush_tb

# ============================================================================
# Reset check of the RTL top: $(call reset_x_run,FOLDER,PLUSARGS)
# ============================================================================

# The RTL's clock gate is the kit's L cell, whose model is the R cell's renamed.
# RESET_X_DESIGN names the design file whose RTL is simulated.
RESET_X_DESIGN ?= design.json

define reset_x_run
	mkdir -p $(1)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
	    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(1)/cells.v
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(RESET_X_DESIGN) > $(1)/rtl.f
	$(POPPY) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -nospecify \
	    -v $(1)/cells.v -f $(1)/rtl.f scripts/reset_x_tb.sv --top reset_x_tb $(2) > $(1)/reset_x.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|note)' $(1)/reset_x.log || tail -5 $(1)/reset_x.log; \
	grep -q '^PASS reset_x' $(1)/reset_x.log && exit $$status || exit 1
endef

# ============================================================================
# Flat timing session: $(call timer_run,SCRIPT,MODE,CORNER,LOG[,VARIABLES])
# ============================================================================

define timer_run
	mkdir -p $(dir $(4))
	FLAT_MODE=$(2) FLAT_CORNER=$(3) $(5) $(TIMER) -exit -no_splash -threads $(TOOL_THREADS) $(1) > $(4) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|N/A|note)' $(4) || tail -5 $(4); \
	test $$status -eq 0 && grep -qE '^(PASS|N/A) ' $(4)
endef

# ============================================================================
# Unit bench, as one shell command: $(call unit_sim_run,FILES,TOP,PLUSARGS,FOLDER)
# ============================================================================

# Four states from power-on, with the kit's L clock gate from the R cell's
# model as in sim_run. FILES lists the sources one a line, the log is
# FOLDER/run.log and the status is the simulator's. One thread runs a unit
# as fast as four (22 s for a million cycles of the line buffer miter).
define unit_sim_run
mkdir -p $(4) && sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SIM_CELL_MODELS) > $(4)/cells.v && \
	$(POPPY) sim --threads 1 --build-threads $(TOOL_THREADS) -nospecify \
	    -v $(4)/cells.v -f $(1) --top $(2) $(3) > $(4)/run.log 2>&1
endef
