# ----------------------------------------------------------------------------
# hmt_top_func.sdc  Functional-mode constraints of the top
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================

# The core period is release 1.0's 667 ps unless a speed grade's SDC sets
# hmt_core_period before it reads this file (Design specification, section 12).
set clk_period [expr {[info exists ::hmt_core_period] ? $::hmt_core_period : 667}]

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds test_mode at 0, so the reset synchronizers are in use.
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
set_load  5 [get_ports pix_ready]

# ============================================================================
# clk
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Pixel input
set pixel_in [get_ports {pix_data[*] pix_valid pix_sol pix_sof}]
set_input_delay  {*}$core -max 270 $pixel_in
set_input_delay  {*}$core -min   0 $pixel_in
set_output_delay {*}$core -max 270 [get_ports pix_ready]
set_output_delay {*}$core -min   0 [get_ports pix_ready]

# Record output
set record_out [get_ports {rec_tdata[*] rec_tvalid}]
set_input_delay  {*}$core -max 330 [get_ports rec_tready]
set_input_delay  {*}$core -min   0 [get_ports rec_tready]
set_output_delay {*}$core -max 330 $record_out
set_output_delay {*}$core -min   0 $record_out

# Scan inputs in the layout flow: the 32 chains that pass to the tiles and
# the top's three core chains. Hold is the same check as in shift mode. Their
# setup is judged in shift mode only, since the chains that cross the die to
# a tile would need repeaters at 667 ps that a 10 ns shift clock does not.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set core_scan_in {}
    for {set chain 0} {$chain < 35} {incr chain} {
        lappend core_scan_in "scan_in\[$chain\]"
    }
    set_input_delay {*}$core -max 0 [get_ports $core_scan_in]
    set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
}

# Core reset
# rst_n is asynchronous to clk and is sampled only by the core reset
# synchronizer, so its path to the first stage is bounded by one core period
# and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_false_path -hold -from [get_ports rst_n]
} else {
    # Shift mode times rst_n as an input of clk with a hold check, which the
    # layout flow repairs from here.
    set_input_delay {*}$core -min 0 [get_ports rst_n]
}

# ============================================================================
# pclk
# ============================================================================

set apb [at_mean_arrival pclk]

# APB slave
set apb_in  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 2200 $apb_in
set_input_delay  {*}$apb -min    0 $apb_in
set_output_delay {*}$apb -max 2200 $apb_out
set_output_delay {*}$apb -min    0 $apb_out

# The APB scan chain's input in the layout flow
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay {*}$apb -max 2200 [get_ports {scan_in[35]}]
    set_input_delay {*}$apb -min    0 [get_ports {scan_in[35]}]
}

# APB reset
# presetn is asynchronous to pclk and is sampled only by the APB reset
# synchronizer, so its path to the first stage is bounded by one core period
# and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn]
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_false_path -hold -from [get_ports presetn]
} else {
    # Shift mode times presetn as an input of pclk with a hold check, which
    # the layout flow repairs from here.
    set_input_delay {*}$apb -min 0 [get_ports presetn]
}

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# clk and pclk are asynchronous. Every crossing enters a synchronizer or is
# data held stable under a synchronized four-phase handshake, so each path is
# bounded by one core period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
