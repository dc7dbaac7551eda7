# ----------------------------------------------------------------------------
# gate_tile_fast_clock.sdc  Tile's functional constraints at 500 ps
# ----------------------------------------------------------------------------
# Times in ps. A bad case for the gate: the tile meets 667 ps and misses this.

source constraints/hmt_tile_func.sdc

create_clock -name clk -period 500 [get_ports clk]
