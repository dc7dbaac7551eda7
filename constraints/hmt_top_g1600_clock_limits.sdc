# ----------------------------------------------------------------------------
# hmt_top_g1600_clock_limits.sdc  Clock transition limits of the top in the 1.6 GHz grade
# ----------------------------------------------------------------------------
# Times in ps. Read after the SDC of either mode, which creates the clocks.
# clk: a tenth of the grade's 625 ps period, by the rule of the Design
# specification, section 6.3, rounded down to the picosecond. pclk keeps
# release 1.1's 80 ps, since its period is unchanged.

set_max_transition 62 -clock_path [get_clocks clk]
set_max_transition 80 -clock_path [get_clocks pclk]
