# ----------------------------------------------------------------------------
# hmt_top_shift.sdc  Scan-shift constraints of the top
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================

# Crossings are bounded by the core period of function: release 1.0's 667 ps
# unless a speed grade's SDC sets hmt_core_period before it reads this file
# (Design specification, section 12).
set clk_period [expr {[info exists ::hmt_core_period] ? $::hmt_core_period : 667}]

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds test_mode at 1, so rst_n and presetn act directly.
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
# clk
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Core ports and the 35 core scan chains (32 in the tiles, 3 in the spine)
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_in  [get_ports [concat {rst_n pix_data[*] pix_valid pix_sol pix_sof rec_tready
                                 scan_en test_mode} $core_scan_in]]
set core_out [get_ports [concat {pix_ready rec_tdata[*] rec_tvalid} $core_scan_out]]
set_input_delay  {*}$core -max 3000 $core_in
set_input_delay  {*}$core -min    0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min    0 $core_out

# ============================================================================
# pclk
# ============================================================================

set apb [at_mean_arrival pclk]

# APB ports and the APB scan chain
set apb_in  [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]
                        scan_in[35]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[35]}]
set_input_delay  {*}$apb -max 3000 $apb_in
set_input_delay  {*}$apb -min    0 $apb_in
set_output_delay {*}$apb -max 3000 $apb_out
set_output_delay {*}$apb -min    0 $apb_out

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# clk and pclk are asynchronous in function. Every crossing enters a
# synchronizer or is data held stable under a synchronized four-phase
# handshake, so each path is bounded by one core period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
