# ----------------------------------------------------------------------------
# hmt_top_eco1.toml  Sign-off of the top with the ECO'd tile
# ----------------------------------------------------------------------------

include = ["signoff/hmt_top.limits.toml", "signoff/hmt_top.common.toml"]
design  = "build/eco1/src/design.json"

# The top keeps release 1.0's netlist, with the buffers of its clock ECO, and
# its layout; its GDS is drawn with the ECO'd tile in place, and it is timed
# against the ECO'd tile's views.
[files]
synth = "build/hmt_top/synth/hmt_top.v"
def   = "build/eco1/hmt_top/final/hmt_top.def"
gds   = "build/eco1/hmt_top/final/hmt_top.gds"

[vars]
tile_views  = "build/eco1/hmt_tile/views"
tile_gds    = "build/eco1/hmt_tile/final/hmt_tile.gds"
tile_report = "build/eco1/signoff/hmt_tile/report.json"

[[macro]]
name = "hmt_tile"
lef  = "$tile_views/hmt_tile.lef"
gds  = "$tile_gds"
lib  = { SS = "$tile_views/hmt_tile_SS.lib", TT = "$tile_views/hmt_tile_TT.lib", FF = "$tile_views/hmt_tile_FF.lib" }
report = "$tile_report"

# Release 1.1 limits the transition of every clock pin (Design specification,
# section 6.3); the layout flow of release 1.0 read no such limit.
[[mode]]
name = "func"
sdc  = ["constraints/hmt_top_func.sdc", "constraints/hmt_top_clock_limits.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hmt_top_shift.sdc", "constraints/hmt_top_clock_limits.sdc"]

# ============================================================================
# ECO against release 1.0
# ============================================================================

# The top keeps release 1.0's layout but for its clock ECO (Design
# specification, section 11.4): its ports, pins, outline, logic and the
# places of every cell of release 1.0 are unchanged; the clock buffers that
# it adds change the netlist, the clock tree and the wires of the nets that
# they join.
[frozen]
start  = "build/hmt_top/final/hmt_top.def"
keep   = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
reason = "the clock ECO adds buffers to clock nets over their transition limit"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 8
