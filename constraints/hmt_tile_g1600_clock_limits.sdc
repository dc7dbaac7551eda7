# ----------------------------------------------------------------------------
# hmt_tile_g1600_clock_limits.sdc  Clock transition limit of the tile in the 1.6 GHz grade
# ----------------------------------------------------------------------------
# Times in ps. Read after the SDC of either mode, which creates the clock.
# A tenth of the grade's 625 ps period, by the rule of the Design
# specification, section 6.3, rounded down to the picosecond.

set_max_transition 62 -clock_path [get_clocks clk]
