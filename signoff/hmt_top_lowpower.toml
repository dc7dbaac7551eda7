# ----------------------------------------------------------------------------
# hmt_top_lowpower.toml  Sign-off of the top of the low-power grade
# ----------------------------------------------------------------------------

include = ["signoff/hmt_top.limits.toml", "signoff/hmt_top.common.toml"]
design  = "build/lowpower/grade/design.json"

# Release 2.1's function with the line buffer of release 2.2, laid out afresh
# with spare cells by flow/lowpower.mk, with the grade's tiles (Design
# specification, section 14)
[files]
synth = "build/lowpower/hmt_top/synth/hmt_top.v"
def   = "build/lowpower/hmt_top/final/hmt_top.def"
gds   = "build/lowpower/hmt_top/final/hmt_top.gds"

[vars]
tile_views  = "build/lowpower/hmt_tile/views"
tile_gds    = "build/lowpower/hmt_tile/final/hmt_tile.gds"
tile_report = "build/lowpower/signoff/hmt_tile/report.json"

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
# Drop-in for release 2.1
# ============================================================================

# The die, the top's pins and their order are release 2.1's, so that the
# processor's floorplan and package take the grade in place (Design
# specification, section 14.1). The bumps are checked by make, which compares
# the grid's bump list with release 1.0's.
[frozen]
start  = "build/eco2/hmt_top/final/hmt_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power grade is a drop-in replacement of release 2.1's top; its logic and placement are new"

# ============================================================================
# The grade's period and power
# ============================================================================

# A slower SDC cannot pass as the grade.
[[goal]]
figure = "period_clk_ns"
max = 0.625

# Nor can a slower bound on the crossings and asynchronous inputs.
[[goal]]
figure = "max_delays_ns"
max = 0.625

# The block at the workload, 10% below release 2.1's 192.48 mW
[[goal]]
figure = "power_mw"
max = 173.2
