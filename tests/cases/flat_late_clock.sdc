# ----------------------------------------------------------------------------
# flat_late_clock.sdc  Functional constraints with a late clock source
# ----------------------------------------------------------------------------
# Bad case of scripts/clock_tree.tcl: 700 ps of source latency puts every
# flop past the 650 ps insertion budget.

source constraints/hmt_top_func.sdc
set_clock_latency -source 700 [get_clocks clk]
