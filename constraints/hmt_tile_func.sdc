# ----------------------------------------------------------------------------
# hmt_tile_func.sdc  Functional-mode constraints of the tile
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ============================================================================
# Clock
# ============================================================================

# The core period is release 1.0's 667 ps unless a speed grade's SDC sets
# hmt_core_period before it reads this file (Design specification, section 12).
set clk_period [expr {[info exists ::hmt_core_period] ? $::hmt_core_period : 667}]

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds test_mode at 0.
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds scan_en at 0 and ignores scan_in, which is held at 0
# so that the scan inputs of the first flops carry no path. The layout flow
# reads this file with flow_scan_free set and leaves both free, so that the
# shift paths from scan_in on are timed and get hold repair there.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_in[*]]
}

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
# Every tile port is registered inside the tile and again in the spine, so the
# budgets below are the outside part of a register-to-register path at the
# top. The spine register of a port sits under the tile's pin span, at most
# 17 um (half the spine) across and 45 um along the edge from the pin. At SS
# (LVT Liberty, 5% derate) an SDFHx1 driving 10 fF takes 115 ps, one BUFx4
# repeater on that 62 um wire 67 ps, and the spine register's setup 38 ps.
# The port registers of each level may sit up to 30 ps from their level's
# mean clock arrival, so 60 ps of skew is added on both sides.
#
#   input   115 + 67 + 60 = 242 ps, rounded up to 250 ps
#   output   67 + 38 + 60 = 165 ps, rounded up to 200 ps
#
# This leaves the tile 397 ps from an input pin to its register and 447 ps
# from a register to an output pin.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Pixel beats
set beat_in [get_ports {in_valid in_data[*] in_sol in_sof in_eof in_pad}]
set_input_delay  {*}$core -max 250 $beat_in
set_input_delay  {*}$core -min   0 $beat_in
set_output_delay {*}$core -max 200 [get_ports in_ready]
set_output_delay {*}$core -min   0 [get_ports in_ready]

# Reset
set_input_delay  {*}$core -max 250 [get_ports reset]
set_input_delay  {*}$core -min   0 [get_ports reset]

# Configuration and status
set config_in  [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set config_out [get_ports {cfg_idle cfg_dropped[*]}]
set_input_delay  {*}$core -max 250 $config_in
set_input_delay  {*}$core -min   0 $config_in
set_output_delay {*}$core -max 200 $config_out
set_output_delay {*}$core -min   0 $config_out

# Records
set record_out [get_ports {rec_valid rec_data[*]}]
set_input_delay  {*}$core -max 250 [get_ports rec_ready]
set_input_delay  {*}$core -min   0 [get_ports rec_ready]
set_output_delay {*}$core -max 200 $record_out
set_output_delay {*}$core -min   0 $record_out

# Scan inputs in the layout flow. Hold is the same check as in shift mode,
# and setup takes the budget of the other inputs.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay {*}$core -max 250 [get_ports scan_in[*]]
    set_input_delay {*}$core -min   0 [get_ports scan_in[*]]
}
