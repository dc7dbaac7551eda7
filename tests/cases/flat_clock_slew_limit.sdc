# ----------------------------------------------------------------------------
# flat_clock_slew_limit.sdc  Functional constraints with a tight clock slew
# ----------------------------------------------------------------------------
# Bad case of scripts/clock_slew.tcl: a 5 ps clock-path limit that no clock
# pin of the layout meets.

source constraints/hmt_top_func.sdc
set_max_transition 5 -clock_path [all_clocks]
