# ----------------------------------------------------------------------------
# flat_setup_uncertainty.sdc  Functional constraints with setup made impossible
# ----------------------------------------------------------------------------
# Bad case of scripts/flat_timing.tcl: a setup uncertainty above the core
# period leaves every core path with negative slack.

source constraints/hmt_top_func.sdc
set_clock_uncertainty -setup 700 [get_clocks clk]
