# ----------------------------------------------------------------------------
# hmt_tile_clock_limits.sdc  Clock transition limit of the tile
# ----------------------------------------------------------------------------
# Times in ps. Read after the SDC of either mode, which creates the clock.

# ============================================================================
# clk
# ============================================================================

set_max_transition 65 -clock_path [get_clocks clk]
