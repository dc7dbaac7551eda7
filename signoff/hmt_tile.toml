# ----------------------------------------------------------------------------
# hmt_tile.toml  Sign-off configuration of the hardened tile
# ----------------------------------------------------------------------------

include = ["signoff/hmt_tile.limits.toml", "signoff/hmt_tile.common.toml"]
design  = "designs/hmt_tile.json"

[files]
synth = "build/hmt_tile/synth/hmt_tile.v"
def   = "build/hmt_tile/final/hmt_tile.def"
gds   = "build/hmt_tile/final/hmt_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/hmt_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hmt_tile_shift.sdc"]

# The top's bench reaches the tile only through the top, which holds
# pix_ready low through a core reset, so the tile's own reset rule for
# in_ready and rec_valid (Interface specification, section 9.1) is checked by
# a bench of the tile alone.
[[extra_bench]]
top      = "hmt_tile_tb"
files    = ["tb/hmt_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
