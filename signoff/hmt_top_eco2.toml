# ----------------------------------------------------------------------------
# hmt_top_eco2.toml  Sign-off of the top with the metal-only ECO'd tile
# ----------------------------------------------------------------------------

include = ["signoff/hmt_top.limits.toml", "signoff/hmt_top.common.toml"]
design  = "build/eco2/grade/design.json"

# The top keeps the base's netlist and layout; its GDS is drawn with the
# changed tile in place, and it is timed against the changed tile's views.
[files]
synth = "build/spare/hmt_top/synth/hmt_top.v"
def   = "build/eco2/hmt_top/final/hmt_top.def"
gds   = "build/eco2/hmt_top/final/hmt_top.gds"

[vars]
tile_views  = "build/eco2/hmt_tile/views"
tile_gds    = "build/eco2/hmt_tile/final/hmt_tile.gds"
tile_report = "build/eco2/signoff/hmt_tile/report.json"

[[macro]]
name = "hmt_tile"
lef  = "$tile_views/hmt_tile.lef"
gds  = "$tile_gds"
lib  = { SS = "$tile_views/hmt_tile_SS.lib", TT = "$tile_views/hmt_tile_TT.lib", FF = "$tile_views/hmt_tile_FF.lib" }
report = "$tile_report"

# The grade's SDCs
[[mode]]
name = "func"
sdc  = ["constraints/hmt_top_g1600_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hmt_top_g1600_shift.sdc"]

# ============================================================================
# Unchanged top
# ============================================================================

# The top's own cells and wiring are the base's; only the tiles' masks
# change.
[frozen]
start  = "build/spare/hmt_top/final/hmt_top.def"
keep   = ["base_layers", "netlist", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the change is made by metal inside the tiles"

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

[[goal]]
figure = "max_delays_ns"
max = 0.625
