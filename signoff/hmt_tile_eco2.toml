# ----------------------------------------------------------------------------
# hmt_tile_eco2.toml  Sign-off of the tile after the metal-only ECO
# ----------------------------------------------------------------------------

include = ["signoff/hmt_tile.limits.toml", "signoff/hmt_tile.common.toml"]
design  = "build/eco2/grade/designs/hmt_tile.json"

# The patched copy of the sources, its resynthesized tile, and the layout
# that eco/eco2_metal.mk makes from the base's final tile on its spare cells
# (Design specification, section 13.3). Equivalence of the layout with the
# resynthesized tile proves the spares' function.
[files]
synth = "build/eco2/hmt_tile/synth/hmt_tile.v"
def   = "build/eco2/hmt_tile/final/hmt_tile.def"
gds   = "build/eco2/hmt_tile/final/hmt_tile.gds"

# The grade's SDCs
[[mode]]
name = "func"
sdc  = ["constraints/hmt_tile_g1600_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hmt_tile_g1600_shift.sdc"]

[[extra_bench]]
top      = "hmt_tile_tb"
files    = ["build/eco2/src/tb/hmt_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# ============================================================================
# Metal-only change of the base
# ============================================================================

# Every cell of the base, fill, decap, taps and ties included, stands where
# it stood with the same master; only wires and vias change. The rerouted
# nets take the tile's routing layers M1 to M6 and cuts V1 to V5, so the
# layers above stay as they were.
[frozen]
start  = "build/spare/hmt_tile/final/hmt_tile.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the change is made by metal on the base's spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# ============================================================================
# The grade's period
# ============================================================================

[[goal]]
figure = "period_clk_ns"
max = 0.625
