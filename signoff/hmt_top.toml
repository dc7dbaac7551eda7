# ----------------------------------------------------------------------------
# hmt_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = ["signoff/hmt_top.limits.toml", "signoff/hmt_top.common.toml"]
design  = "design.json"

[files]
synth = "build/hmt_top/synth/hmt_top.v"
def   = "build/hmt_top/final/hmt_top.def"
gds   = "build/hmt_top/final/hmt_top.gds"

# The tile's views as its own flow writes them from the routed tile; its RTL
# stays in design.json. A run on a copy of them, such as the one the top was
# laid out with, names its folder: -D tile_views=FOLDER -D tile_gds=FILE.
[vars]
tile_views  = "build/hmt_tile/views"
tile_gds    = "build/hmt_tile/final/hmt_tile.gds"
tile_report = "build/signoff/hmt_tile/report.json"

[[macro]]
name = "hmt_tile"
lef  = "$tile_views/hmt_tile.lef"
gds  = "$tile_gds"
lib  = { SS = "$tile_views/hmt_tile_SS.lib", TT = "$tile_views/hmt_tile_TT.lib", FF = "$tile_views/hmt_tile_FF.lib" }
report = "$tile_report"

[[mode]]
name = "func"
sdc  = ["constraints/hmt_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hmt_top_shift.sdc"]
