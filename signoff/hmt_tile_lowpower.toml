# ----------------------------------------------------------------------------
# hmt_tile_lowpower.toml  Sign-off of the tile of the low-power grade
# ----------------------------------------------------------------------------

include = ["signoff/hmt_tile.limits.toml", "signoff/hmt_tile.common.toml"]
design  = "build/lowpower/grade/designs/hmt_tile.json"

# Release 2.1's function with the line buffer of release 2.2, laid out afresh
# with spare cells by flow/lowpower.mk (Design specification, section 14)
[files]
synth = "build/lowpower/hmt_tile/synth/hmt_tile.v"
def   = "build/lowpower/hmt_tile/final/hmt_tile.def"
gds   = "build/lowpower/hmt_tile/final/hmt_tile.gds"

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
files    = ["build/lowpower/src/tb/hmt_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# ============================================================================
# Drop-in for release 2.1
# ============================================================================

# The tile keeps release 2.1's outline and pins, so that the top's floorplan
# takes it in place (Design specification, section 14.1).
[frozen]
start  = "build/eco2/hmt_tile/final/hmt_tile.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power grade is a drop-in replacement of release 2.1's tile; its logic and placement are new"

# ============================================================================
# The grade's period and power
# ============================================================================

# A slower SDC cannot pass as the grade.
[[goal]]
figure = "period_clk_ns"
max = 0.625

# The tile's share of the block's power at the workload (Design
# specification, section 14.1)
[[goal]]
figure = "power_mw"
max = 19.8
