# ----------------------------------------------------------------------------
# hmt_top_spare.toml  Sign-off of the top of the spare-cell base
# ----------------------------------------------------------------------------

include = ["signoff/hmt_top.limits.toml", "signoff/hmt_top.common.toml"]
design  = "build/spare/src/design.json"

# Release 2.0, the 1.6 GHz grade, laid out afresh with spare cells by
# flow/spare.mk, with the base's tiles (Design specification, section 13.2)
[files]
synth = "build/spare/hmt_top/synth/hmt_top.v"
def   = "build/spare/hmt_top/final/hmt_top.def"
gds   = "build/spare/hmt_top/final/hmt_top.gds"

[vars]
tile_views  = "build/spare/hmt_tile/views"
tile_gds    = "build/spare/hmt_tile/final/hmt_tile.gds"
tile_report = "build/spare/signoff/hmt_tile/report.json"

[[macro]]
name = "hmt_tile"
lef  = "$tile_views/hmt_tile.lef"
gds  = "$tile_gds"
lib  = { SS = "$tile_views/hmt_tile_SS.lib", TT = "$tile_views/hmt_tile_TT.lib", FF = "$tile_views/hmt_tile_FF.lib" }
report = "$tile_report"

# The grade's SDCs read release 1.0's with the core period at 625 ps, which
# also bounds the crossings, and the grade's clock transition limits (Design
# specification, section 12).
[[mode]]
name = "func"
sdc  = ["constraints/hmt_top_g1600_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hmt_top_g1600_shift.sdc"]

# ============================================================================
# Drop-in for release 1.1
# ============================================================================

# The die, the top's pins and their order are release 1.1's, so that the
# processor's floorplan and package take the grade in place (Design
# specification, section 12.1). The bumps are checked by make, which compares
# the grid's bump list with release 1.0's.
[frozen]
start  = "build/eco1/hmt_top/final/hmt_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the base is a drop-in replacement of release 1.1's top; its logic and placement are new"

# ============================================================================
# The grade's period
# ============================================================================

# A slower SDC cannot pass as the grade.
[[goal]]
figure = "period_clk_ns"
max = 0.625

# Nor can a slower bound on the crossings and asynchronous inputs.
[[goal]]
figure = "max_delays_ns"
max = 0.625
