# ----------------------------------------------------------------------------
# hmt_tile_spare.toml  Sign-off of the tile of the spare-cell base
# ----------------------------------------------------------------------------

include = ["signoff/hmt_tile.limits.toml", "signoff/hmt_tile.common.toml"]
design  = "build/spare/src/designs/hmt_tile.json"

# Release 2.0, the 1.6 GHz grade, laid out afresh with spare cells by
# flow/spare.mk (Design specification, section 13.2)
[files]
synth = "build/spare/hmt_tile/synth/hmt_tile.v"
def   = "build/spare/hmt_tile/final/hmt_tile.def"
gds   = "build/spare/hmt_tile/final/hmt_tile.gds"

# The grade's SDCs read release 1.0's with the core period at 625 ps and the
# grade's clock transition limit (Design specification, section 12).
[[mode]]
name = "func"
sdc  = ["constraints/hmt_tile_g1600_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hmt_tile_g1600_shift.sdc"]

[[extra_bench]]
top      = "hmt_tile_tb"
files    = ["build/eco1/src/tb/hmt_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# ============================================================================
# Drop-in for release 1.1
# ============================================================================

# The grade's tile has release 1.1's outline and pins, so that the top's
# floorplan takes it in place (Design specification, section 12.1).
[frozen]
start  = "build/eco1/hmt_tile/final/hmt_tile.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the base is a drop-in replacement of release 1.1's tile; its logic and placement are new"

# ============================================================================
# The grade's period
# ============================================================================

# A slower SDC cannot pass as the grade.
[[goal]]
figure = "period_clk_ns"
max = 0.625
