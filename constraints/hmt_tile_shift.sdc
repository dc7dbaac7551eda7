# ----------------------------------------------------------------------------
# hmt_tile_shift.sdc  Scan-shift constraints of the tile
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds test_mode at 1.
set_case_analysis 1 [get_ports test_mode]

# Shift mode holds scan_en at 1, so every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Derates, drivers and loads
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Timing views are written without the driver, which would be counted into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Port budgets on clk
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set tile_in [all_inputs -no_clocks]
set_input_delay  {*}$core -max 3000 $tile_in
set_input_delay  {*}$core -min    0 $tile_in
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min    0 [all_outputs]
