# ----------------------------------------------------------------------------
# hmt_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/hmt_top.limits.toml"
design  = "design.json"

[files]
synth = "build/hmt_top/synth/hmt_top.v"
def   = "build/hmt_top/final/hmt_top.def"
gds   = "build/hmt_top/final/hmt_top.gds"

# The tile's views as its own flow writes them from the routed tile; its RTL
# stays in design.json. A run on a copy of them, such as the one the top was
# laid out with, names its folder: -D tile_views=FOLDER -D tile_gds=FILE.
[vars]
tile_views = "build/hmt_tile/views"
tile_gds   = "build/hmt_tile/final/hmt_tile.gds"

[[macro]]
name = "hmt_tile"
lef  = "$tile_views/hmt_tile.lef"
gds  = "$tile_gds"
lib  = { SS = "$tile_views/hmt_tile_SS.lib", TT = "$tile_views/hmt_tile_TT.lib", FF = "$tile_views/hmt_tile_FF.lib" }

# Supply enters only at the bumps: each feeds the grid over the via sites
# under its 16 um M9 pad, points on the M8 straps that the pad lands on every
# 2 um along the via array. The lines below are written by flow/top_pdn.tcl
# (build/hmt_top/pdn/sources.toml) for a die of 480.600 x 282.960 um, first
# bump at x 40.300 um, y 41.480 um, and must be written again when the die
# changes.
[power]
sources.VDD = [
    ["M8", 33.300, 38.167], ["M8", 35.300, 38.167], ["M8", 37.300, 38.167], ["M8", 39.300, 38.167], ["M8", 41.300, 38.167], ["M8", 43.300, 38.167], ["M8", 45.300, 38.167], ["M8", 47.300, 38.167],
    ["M8", 33.300, 44.417], ["M8", 35.300, 44.417], ["M8", 37.300, 44.417], ["M8", 39.300, 44.417], ["M8", 41.300, 44.417], ["M8", 43.300, 44.417], ["M8", 45.300, 44.417], ["M8", 47.300, 44.417],
    ["M8", 33.300, 138.167], ["M8", 35.300, 138.167], ["M8", 37.300, 138.167], ["M8", 39.300, 138.167], ["M8", 41.300, 138.167], ["M8", 43.300, 138.167], ["M8", 45.300, 138.167], ["M8", 47.300, 138.167],
    ["M8", 33.300, 144.417], ["M8", 35.300, 144.417], ["M8", 37.300, 144.417], ["M8", 39.300, 144.417], ["M8", 41.300, 144.417], ["M8", 43.300, 144.417], ["M8", 45.300, 144.417], ["M8", 47.300, 144.417],
    ["M8", 33.300, 238.167], ["M8", 35.300, 238.167], ["M8", 37.300, 238.167], ["M8", 39.300, 238.167], ["M8", 41.300, 238.167], ["M8", 43.300, 238.167], ["M8", 45.300, 238.167], ["M8", 47.300, 238.167],
    ["M8", 33.300, 244.417], ["M8", 35.300, 244.417], ["M8", 37.300, 244.417], ["M8", 39.300, 244.417], ["M8", 41.300, 244.417], ["M8", 43.300, 244.417], ["M8", 45.300, 244.417], ["M8", 47.300, 244.417],
    ["M8", 83.300, 88.167], ["M8", 85.300, 88.167], ["M8", 87.300, 88.167], ["M8", 89.300, 88.167], ["M8", 91.300, 88.167], ["M8", 93.300, 88.167], ["M8", 95.300, 88.167], ["M8", 97.300, 88.167],
    ["M8", 83.300, 94.417], ["M8", 85.300, 94.417], ["M8", 87.300, 94.417], ["M8", 89.300, 94.417], ["M8", 91.300, 94.417], ["M8", 93.300, 94.417], ["M8", 95.300, 94.417], ["M8", 97.300, 94.417],
    ["M8", 83.300, 188.167], ["M8", 85.300, 188.167], ["M8", 87.300, 188.167], ["M8", 89.300, 188.167], ["M8", 91.300, 188.167], ["M8", 93.300, 188.167], ["M8", 95.300, 188.167], ["M8", 97.300, 188.167],
    ["M8", 83.300, 194.417], ["M8", 85.300, 194.417], ["M8", 87.300, 194.417], ["M8", 89.300, 194.417], ["M8", 91.300, 194.417], ["M8", 93.300, 194.417], ["M8", 95.300, 194.417], ["M8", 97.300, 194.417],
    ["M8", 133.300, 38.167], ["M8", 135.300, 38.167], ["M8", 137.300, 38.167], ["M8", 139.300, 38.167], ["M8", 141.300, 38.167], ["M8", 143.300, 38.167], ["M8", 145.300, 38.167], ["M8", 147.300, 38.167],
    ["M8", 133.300, 44.417], ["M8", 135.300, 44.417], ["M8", 137.300, 44.417], ["M8", 139.300, 44.417], ["M8", 141.300, 44.417], ["M8", 143.300, 44.417], ["M8", 145.300, 44.417], ["M8", 147.300, 44.417],
    ["M8", 133.300, 138.167], ["M8", 135.300, 138.167], ["M8", 137.300, 138.167], ["M8", 139.300, 138.167], ["M8", 141.300, 138.167], ["M8", 143.300, 138.167], ["M8", 145.300, 138.167], ["M8", 147.300, 138.167],
    ["M8", 133.300, 144.417], ["M8", 135.300, 144.417], ["M8", 137.300, 144.417], ["M8", 139.300, 144.417], ["M8", 141.300, 144.417], ["M8", 143.300, 144.417], ["M8", 145.300, 144.417], ["M8", 147.300, 144.417],
    ["M8", 133.300, 238.167], ["M8", 135.300, 238.167], ["M8", 137.300, 238.167], ["M8", 139.300, 238.167], ["M8", 141.300, 238.167], ["M8", 143.300, 238.167], ["M8", 145.300, 238.167], ["M8", 147.300, 238.167],
    ["M8", 133.300, 244.417], ["M8", 135.300, 244.417], ["M8", 137.300, 244.417], ["M8", 139.300, 244.417], ["M8", 141.300, 244.417], ["M8", 143.300, 244.417], ["M8", 145.300, 244.417], ["M8", 147.300, 244.417],
    ["M8", 183.300, 88.167], ["M8", 185.300, 88.167], ["M8", 187.300, 88.167], ["M8", 189.300, 88.167], ["M8", 191.300, 88.167], ["M8", 193.300, 88.167], ["M8", 195.300, 88.167], ["M8", 197.300, 88.167],
    ["M8", 183.300, 94.417], ["M8", 185.300, 94.417], ["M8", 187.300, 94.417], ["M8", 189.300, 94.417], ["M8", 191.300, 94.417], ["M8", 193.300, 94.417], ["M8", 195.300, 94.417], ["M8", 197.300, 94.417],
    ["M8", 183.300, 188.167], ["M8", 185.300, 188.167], ["M8", 187.300, 188.167], ["M8", 189.300, 188.167], ["M8", 191.300, 188.167], ["M8", 193.300, 188.167], ["M8", 195.300, 188.167], ["M8", 197.300, 188.167],
    ["M8", 183.300, 194.417], ["M8", 185.300, 194.417], ["M8", 187.300, 194.417], ["M8", 189.300, 194.417], ["M8", 191.300, 194.417], ["M8", 193.300, 194.417], ["M8", 195.300, 194.417], ["M8", 197.300, 194.417],
    ["M8", 233.300, 38.167], ["M8", 235.300, 38.167], ["M8", 237.300, 38.167], ["M8", 239.300, 38.167], ["M8", 241.300, 38.167], ["M8", 243.300, 38.167], ["M8", 245.300, 38.167], ["M8", 247.300, 38.167],
    ["M8", 233.300, 44.417], ["M8", 235.300, 44.417], ["M8", 237.300, 44.417], ["M8", 239.300, 44.417], ["M8", 241.300, 44.417], ["M8", 243.300, 44.417], ["M8", 245.300, 44.417], ["M8", 247.300, 44.417],
    ["M8", 233.300, 138.167], ["M8", 235.300, 138.167], ["M8", 237.300, 138.167], ["M8", 239.300, 138.167], ["M8", 241.300, 138.167], ["M8", 243.300, 138.167], ["M8", 245.300, 138.167], ["M8", 247.300, 138.167],
    ["M8", 233.300, 144.417], ["M8", 235.300, 144.417], ["M8", 237.300, 144.417], ["M8", 239.300, 144.417], ["M8", 241.300, 144.417], ["M8", 243.300, 144.417], ["M8", 245.300, 144.417], ["M8", 247.300, 144.417],
    ["M8", 233.300, 238.167], ["M8", 235.300, 238.167], ["M8", 237.300, 238.167], ["M8", 239.300, 238.167], ["M8", 241.300, 238.167], ["M8", 243.300, 238.167], ["M8", 245.300, 238.167], ["M8", 247.300, 238.167],
    ["M8", 233.300, 244.417], ["M8", 235.300, 244.417], ["M8", 237.300, 244.417], ["M8", 239.300, 244.417], ["M8", 241.300, 244.417], ["M8", 243.300, 244.417], ["M8", 245.300, 244.417], ["M8", 247.300, 244.417],
    ["M8", 283.300, 88.167], ["M8", 285.300, 88.167], ["M8", 287.300, 88.167], ["M8", 289.300, 88.167], ["M8", 291.300, 88.167], ["M8", 293.300, 88.167], ["M8", 295.300, 88.167], ["M8", 297.300, 88.167],
    ["M8", 283.300, 94.417], ["M8", 285.300, 94.417], ["M8", 287.300, 94.417], ["M8", 289.300, 94.417], ["M8", 291.300, 94.417], ["M8", 293.300, 94.417], ["M8", 295.300, 94.417], ["M8", 297.300, 94.417],
    ["M8", 283.300, 188.167], ["M8", 285.300, 188.167], ["M8", 287.300, 188.167], ["M8", 289.300, 188.167], ["M8", 291.300, 188.167], ["M8", 293.300, 188.167], ["M8", 295.300, 188.167], ["M8", 297.300, 188.167],
    ["M8", 283.300, 194.417], ["M8", 285.300, 194.417], ["M8", 287.300, 194.417], ["M8", 289.300, 194.417], ["M8", 291.300, 194.417], ["M8", 293.300, 194.417], ["M8", 295.300, 194.417], ["M8", 297.300, 194.417],
    ["M8", 333.300, 38.167], ["M8", 335.300, 38.167], ["M8", 337.300, 38.167], ["M8", 339.300, 38.167], ["M8", 341.300, 38.167], ["M8", 343.300, 38.167], ["M8", 345.300, 38.167], ["M8", 347.300, 38.167],
    ["M8", 333.300, 44.417], ["M8", 335.300, 44.417], ["M8", 337.300, 44.417], ["M8", 339.300, 44.417], ["M8", 341.300, 44.417], ["M8", 343.300, 44.417], ["M8", 345.300, 44.417], ["M8", 347.300, 44.417],
    ["M8", 333.300, 138.167], ["M8", 335.300, 138.167], ["M8", 337.300, 138.167], ["M8", 339.300, 138.167], ["M8", 341.300, 138.167], ["M8", 343.300, 138.167], ["M8", 345.300, 138.167], ["M8", 347.300, 138.167],
    ["M8", 333.300, 144.417], ["M8", 335.300, 144.417], ["M8", 337.300, 144.417], ["M8", 339.300, 144.417], ["M8", 341.300, 144.417], ["M8", 343.300, 144.417], ["M8", 345.300, 144.417], ["M8", 347.300, 144.417],
    ["M8", 333.300, 238.167], ["M8", 335.300, 238.167], ["M8", 337.300, 238.167], ["M8", 339.300, 238.167], ["M8", 341.300, 238.167], ["M8", 343.300, 238.167], ["M8", 345.300, 238.167], ["M8", 347.300, 238.167],
    ["M8", 333.300, 244.417], ["M8", 335.300, 244.417], ["M8", 337.300, 244.417], ["M8", 339.300, 244.417], ["M8", 341.300, 244.417], ["M8", 343.300, 244.417], ["M8", 345.300, 244.417], ["M8", 347.300, 244.417],
    ["M8", 383.300, 88.167], ["M8", 385.300, 88.167], ["M8", 387.300, 88.167], ["M8", 389.300, 88.167], ["M8", 391.300, 88.167], ["M8", 393.300, 88.167], ["M8", 395.300, 88.167], ["M8", 397.300, 88.167],
    ["M8", 383.300, 94.417], ["M8", 385.300, 94.417], ["M8", 387.300, 94.417], ["M8", 389.300, 94.417], ["M8", 391.300, 94.417], ["M8", 393.300, 94.417], ["M8", 395.300, 94.417], ["M8", 397.300, 94.417],
    ["M8", 383.300, 188.167], ["M8", 385.300, 188.167], ["M8", 387.300, 188.167], ["M8", 389.300, 188.167], ["M8", 391.300, 188.167], ["M8", 393.300, 188.167], ["M8", 395.300, 188.167], ["M8", 397.300, 188.167],
    ["M8", 383.300, 194.417], ["M8", 385.300, 194.417], ["M8", 387.300, 194.417], ["M8", 389.300, 194.417], ["M8", 391.300, 194.417], ["M8", 393.300, 194.417], ["M8", 395.300, 194.417], ["M8", 397.300, 194.417],
    ["M8", 433.300, 38.167], ["M8", 435.300, 38.167], ["M8", 437.300, 38.167], ["M8", 439.300, 38.167], ["M8", 441.300, 38.167], ["M8", 443.300, 38.167], ["M8", 445.300, 38.167], ["M8", 447.300, 38.167],
    ["M8", 433.300, 44.417], ["M8", 435.300, 44.417], ["M8", 437.300, 44.417], ["M8", 439.300, 44.417], ["M8", 441.300, 44.417], ["M8", 443.300, 44.417], ["M8", 445.300, 44.417], ["M8", 447.300, 44.417],
    ["M8", 433.300, 138.167], ["M8", 435.300, 138.167], ["M8", 437.300, 138.167], ["M8", 439.300, 138.167], ["M8", 441.300, 138.167], ["M8", 443.300, 138.167], ["M8", 445.300, 138.167], ["M8", 447.300, 138.167],
    ["M8", 433.300, 144.417], ["M8", 435.300, 144.417], ["M8", 437.300, 144.417], ["M8", 439.300, 144.417], ["M8", 441.300, 144.417], ["M8", 443.300, 144.417], ["M8", 445.300, 144.417], ["M8", 447.300, 144.417],
    ["M8", 433.300, 238.167], ["M8", 435.300, 238.167], ["M8", 437.300, 238.167], ["M8", 439.300, 238.167], ["M8", 441.300, 238.167], ["M8", 443.300, 238.167], ["M8", 445.300, 238.167], ["M8", 447.300, 238.167],
    ["M8", 433.300, 244.417], ["M8", 435.300, 244.417], ["M8", 437.300, 244.417], ["M8", 439.300, 244.417], ["M8", 441.300, 244.417], ["M8", 443.300, 244.417], ["M8", 445.300, 244.417], ["M8", 447.300, 244.417]
]
sources.VSS = [
    ["M8", 33.300, 85.042], ["M8", 35.300, 85.042], ["M8", 37.300, 85.042], ["M8", 39.300, 85.042], ["M8", 41.300, 85.042], ["M8", 43.300, 85.042], ["M8", 45.300, 85.042], ["M8", 47.300, 85.042],
    ["M8", 33.300, 91.292], ["M8", 35.300, 91.292], ["M8", 37.300, 91.292], ["M8", 39.300, 91.292], ["M8", 41.300, 91.292], ["M8", 43.300, 91.292], ["M8", 45.300, 91.292], ["M8", 47.300, 91.292],
    ["M8", 33.300, 97.542], ["M8", 35.300, 97.542], ["M8", 37.300, 97.542], ["M8", 39.300, 97.542], ["M8", 41.300, 97.542], ["M8", 43.300, 97.542], ["M8", 45.300, 97.542], ["M8", 47.300, 97.542],
    ["M8", 33.300, 185.042], ["M8", 35.300, 185.042], ["M8", 37.300, 185.042], ["M8", 39.300, 185.042], ["M8", 41.300, 185.042], ["M8", 43.300, 185.042], ["M8", 45.300, 185.042], ["M8", 47.300, 185.042],
    ["M8", 33.300, 191.292], ["M8", 35.300, 191.292], ["M8", 37.300, 191.292], ["M8", 39.300, 191.292], ["M8", 41.300, 191.292], ["M8", 43.300, 191.292], ["M8", 45.300, 191.292], ["M8", 47.300, 191.292],
    ["M8", 33.300, 197.542], ["M8", 35.300, 197.542], ["M8", 37.300, 197.542], ["M8", 39.300, 197.542], ["M8", 41.300, 197.542], ["M8", 43.300, 197.542], ["M8", 45.300, 197.542], ["M8", 47.300, 197.542],
    ["M8", 83.300, 35.042], ["M8", 85.300, 35.042], ["M8", 87.300, 35.042], ["M8", 89.300, 35.042], ["M8", 91.300, 35.042], ["M8", 93.300, 35.042], ["M8", 95.300, 35.042], ["M8", 97.300, 35.042],
    ["M8", 83.300, 41.292], ["M8", 85.300, 41.292], ["M8", 87.300, 41.292], ["M8", 89.300, 41.292], ["M8", 91.300, 41.292], ["M8", 93.300, 41.292], ["M8", 95.300, 41.292], ["M8", 97.300, 41.292],
    ["M8", 83.300, 47.542], ["M8", 85.300, 47.542], ["M8", 87.300, 47.542], ["M8", 89.300, 47.542], ["M8", 91.300, 47.542], ["M8", 93.300, 47.542], ["M8", 95.300, 47.542], ["M8", 97.300, 47.542],
    ["M8", 83.300, 135.042], ["M8", 85.300, 135.042], ["M8", 87.300, 135.042], ["M8", 89.300, 135.042], ["M8", 91.300, 135.042], ["M8", 93.300, 135.042], ["M8", 95.300, 135.042], ["M8", 97.300, 135.042],
    ["M8", 83.300, 141.292], ["M8", 85.300, 141.292], ["M8", 87.300, 141.292], ["M8", 89.300, 141.292], ["M8", 91.300, 141.292], ["M8", 93.300, 141.292], ["M8", 95.300, 141.292], ["M8", 97.300, 141.292],
    ["M8", 83.300, 147.542], ["M8", 85.300, 147.542], ["M8", 87.300, 147.542], ["M8", 89.300, 147.542], ["M8", 91.300, 147.542], ["M8", 93.300, 147.542], ["M8", 95.300, 147.542], ["M8", 97.300, 147.542],
    ["M8", 83.300, 235.042], ["M8", 85.300, 235.042], ["M8", 87.300, 235.042], ["M8", 89.300, 235.042], ["M8", 91.300, 235.042], ["M8", 93.300, 235.042], ["M8", 95.300, 235.042], ["M8", 97.300, 235.042],
    ["M8", 83.300, 241.292], ["M8", 85.300, 241.292], ["M8", 87.300, 241.292], ["M8", 89.300, 241.292], ["M8", 91.300, 241.292], ["M8", 93.300, 241.292], ["M8", 95.300, 241.292], ["M8", 97.300, 241.292],
    ["M8", 83.300, 247.542], ["M8", 85.300, 247.542], ["M8", 87.300, 247.542], ["M8", 89.300, 247.542], ["M8", 91.300, 247.542], ["M8", 93.300, 247.542], ["M8", 95.300, 247.542], ["M8", 97.300, 247.542],
    ["M8", 133.300, 85.042], ["M8", 135.300, 85.042], ["M8", 137.300, 85.042], ["M8", 139.300, 85.042], ["M8", 141.300, 85.042], ["M8", 143.300, 85.042], ["M8", 145.300, 85.042], ["M8", 147.300, 85.042],
    ["M8", 133.300, 91.292], ["M8", 135.300, 91.292], ["M8", 137.300, 91.292], ["M8", 139.300, 91.292], ["M8", 141.300, 91.292], ["M8", 143.300, 91.292], ["M8", 145.300, 91.292], ["M8", 147.300, 91.292],
    ["M8", 133.300, 97.542], ["M8", 135.300, 97.542], ["M8", 137.300, 97.542], ["M8", 139.300, 97.542], ["M8", 141.300, 97.542], ["M8", 143.300, 97.542], ["M8", 145.300, 97.542], ["M8", 147.300, 97.542],
    ["M8", 133.300, 185.042], ["M8", 135.300, 185.042], ["M8", 137.300, 185.042], ["M8", 139.300, 185.042], ["M8", 141.300, 185.042], ["M8", 143.300, 185.042], ["M8", 145.300, 185.042], ["M8", 147.300, 185.042],
    ["M8", 133.300, 191.292], ["M8", 135.300, 191.292], ["M8", 137.300, 191.292], ["M8", 139.300, 191.292], ["M8", 141.300, 191.292], ["M8", 143.300, 191.292], ["M8", 145.300, 191.292], ["M8", 147.300, 191.292],
    ["M8", 133.300, 197.542], ["M8", 135.300, 197.542], ["M8", 137.300, 197.542], ["M8", 139.300, 197.542], ["M8", 141.300, 197.542], ["M8", 143.300, 197.542], ["M8", 145.300, 197.542], ["M8", 147.300, 197.542],
    ["M8", 183.300, 35.042], ["M8", 185.300, 35.042], ["M8", 187.300, 35.042], ["M8", 189.300, 35.042], ["M8", 191.300, 35.042], ["M8", 193.300, 35.042], ["M8", 195.300, 35.042], ["M8", 197.300, 35.042],
    ["M8", 183.300, 41.292], ["M8", 185.300, 41.292], ["M8", 187.300, 41.292], ["M8", 189.300, 41.292], ["M8", 191.300, 41.292], ["M8", 193.300, 41.292], ["M8", 195.300, 41.292], ["M8", 197.300, 41.292],
    ["M8", 183.300, 47.542], ["M8", 185.300, 47.542], ["M8", 187.300, 47.542], ["M8", 189.300, 47.542], ["M8", 191.300, 47.542], ["M8", 193.300, 47.542], ["M8", 195.300, 47.542], ["M8", 197.300, 47.542],
    ["M8", 183.300, 135.042], ["M8", 185.300, 135.042], ["M8", 187.300, 135.042], ["M8", 189.300, 135.042], ["M8", 191.300, 135.042], ["M8", 193.300, 135.042], ["M8", 195.300, 135.042], ["M8", 197.300, 135.042],
    ["M8", 183.300, 141.292], ["M8", 185.300, 141.292], ["M8", 187.300, 141.292], ["M8", 189.300, 141.292], ["M8", 191.300, 141.292], ["M8", 193.300, 141.292], ["M8", 195.300, 141.292], ["M8", 197.300, 141.292],
    ["M8", 183.300, 147.542], ["M8", 185.300, 147.542], ["M8", 187.300, 147.542], ["M8", 189.300, 147.542], ["M8", 191.300, 147.542], ["M8", 193.300, 147.542], ["M8", 195.300, 147.542], ["M8", 197.300, 147.542],
    ["M8", 183.300, 235.042], ["M8", 185.300, 235.042], ["M8", 187.300, 235.042], ["M8", 189.300, 235.042], ["M8", 191.300, 235.042], ["M8", 193.300, 235.042], ["M8", 195.300, 235.042], ["M8", 197.300, 235.042],
    ["M8", 183.300, 241.292], ["M8", 185.300, 241.292], ["M8", 187.300, 241.292], ["M8", 189.300, 241.292], ["M8", 191.300, 241.292], ["M8", 193.300, 241.292], ["M8", 195.300, 241.292], ["M8", 197.300, 241.292],
    ["M8", 183.300, 247.542], ["M8", 185.300, 247.542], ["M8", 187.300, 247.542], ["M8", 189.300, 247.542], ["M8", 191.300, 247.542], ["M8", 193.300, 247.542], ["M8", 195.300, 247.542], ["M8", 197.300, 247.542],
    ["M8", 233.300, 85.042], ["M8", 235.300, 85.042], ["M8", 237.300, 85.042], ["M8", 239.300, 85.042], ["M8", 241.300, 85.042], ["M8", 243.300, 85.042], ["M8", 245.300, 85.042], ["M8", 247.300, 85.042],
    ["M8", 233.300, 91.292], ["M8", 235.300, 91.292], ["M8", 237.300, 91.292], ["M8", 239.300, 91.292], ["M8", 241.300, 91.292], ["M8", 243.300, 91.292], ["M8", 245.300, 91.292], ["M8", 247.300, 91.292],
    ["M8", 233.300, 97.542], ["M8", 235.300, 97.542], ["M8", 237.300, 97.542], ["M8", 239.300, 97.542], ["M8", 241.300, 97.542], ["M8", 243.300, 97.542], ["M8", 245.300, 97.542], ["M8", 247.300, 97.542],
    ["M8", 233.300, 185.042], ["M8", 235.300, 185.042], ["M8", 237.300, 185.042], ["M8", 239.300, 185.042], ["M8", 241.300, 185.042], ["M8", 243.300, 185.042], ["M8", 245.300, 185.042], ["M8", 247.300, 185.042],
    ["M8", 233.300, 191.292], ["M8", 235.300, 191.292], ["M8", 237.300, 191.292], ["M8", 239.300, 191.292], ["M8", 241.300, 191.292], ["M8", 243.300, 191.292], ["M8", 245.300, 191.292], ["M8", 247.300, 191.292],
    ["M8", 233.300, 197.542], ["M8", 235.300, 197.542], ["M8", 237.300, 197.542], ["M8", 239.300, 197.542], ["M8", 241.300, 197.542], ["M8", 243.300, 197.542], ["M8", 245.300, 197.542], ["M8", 247.300, 197.542],
    ["M8", 283.300, 35.042], ["M8", 285.300, 35.042], ["M8", 287.300, 35.042], ["M8", 289.300, 35.042], ["M8", 291.300, 35.042], ["M8", 293.300, 35.042], ["M8", 295.300, 35.042], ["M8", 297.300, 35.042],
    ["M8", 283.300, 41.292], ["M8", 285.300, 41.292], ["M8", 287.300, 41.292], ["M8", 289.300, 41.292], ["M8", 291.300, 41.292], ["M8", 293.300, 41.292], ["M8", 295.300, 41.292], ["M8", 297.300, 41.292],
    ["M8", 283.300, 47.542], ["M8", 285.300, 47.542], ["M8", 287.300, 47.542], ["M8", 289.300, 47.542], ["M8", 291.300, 47.542], ["M8", 293.300, 47.542], ["M8", 295.300, 47.542], ["M8", 297.300, 47.542],
    ["M8", 283.300, 135.042], ["M8", 285.300, 135.042], ["M8", 287.300, 135.042], ["M8", 289.300, 135.042], ["M8", 291.300, 135.042], ["M8", 293.300, 135.042], ["M8", 295.300, 135.042], ["M8", 297.300, 135.042],
    ["M8", 283.300, 141.292], ["M8", 285.300, 141.292], ["M8", 287.300, 141.292], ["M8", 289.300, 141.292], ["M8", 291.300, 141.292], ["M8", 293.300, 141.292], ["M8", 295.300, 141.292], ["M8", 297.300, 141.292],
    ["M8", 283.300, 147.542], ["M8", 285.300, 147.542], ["M8", 287.300, 147.542], ["M8", 289.300, 147.542], ["M8", 291.300, 147.542], ["M8", 293.300, 147.542], ["M8", 295.300, 147.542], ["M8", 297.300, 147.542],
    ["M8", 283.300, 235.042], ["M8", 285.300, 235.042], ["M8", 287.300, 235.042], ["M8", 289.300, 235.042], ["M8", 291.300, 235.042], ["M8", 293.300, 235.042], ["M8", 295.300, 235.042], ["M8", 297.300, 235.042],
    ["M8", 283.300, 241.292], ["M8", 285.300, 241.292], ["M8", 287.300, 241.292], ["M8", 289.300, 241.292], ["M8", 291.300, 241.292], ["M8", 293.300, 241.292], ["M8", 295.300, 241.292], ["M8", 297.300, 241.292],
    ["M8", 283.300, 247.542], ["M8", 285.300, 247.542], ["M8", 287.300, 247.542], ["M8", 289.300, 247.542], ["M8", 291.300, 247.542], ["M8", 293.300, 247.542], ["M8", 295.300, 247.542], ["M8", 297.300, 247.542],
    ["M8", 333.300, 85.042], ["M8", 335.300, 85.042], ["M8", 337.300, 85.042], ["M8", 339.300, 85.042], ["M8", 341.300, 85.042], ["M8", 343.300, 85.042], ["M8", 345.300, 85.042], ["M8", 347.300, 85.042],
    ["M8", 333.300, 91.292], ["M8", 335.300, 91.292], ["M8", 337.300, 91.292], ["M8", 339.300, 91.292], ["M8", 341.300, 91.292], ["M8", 343.300, 91.292], ["M8", 345.300, 91.292], ["M8", 347.300, 91.292],
    ["M8", 333.300, 97.542], ["M8", 335.300, 97.542], ["M8", 337.300, 97.542], ["M8", 339.300, 97.542], ["M8", 341.300, 97.542], ["M8", 343.300, 97.542], ["M8", 345.300, 97.542], ["M8", 347.300, 97.542],
    ["M8", 333.300, 185.042], ["M8", 335.300, 185.042], ["M8", 337.300, 185.042], ["M8", 339.300, 185.042], ["M8", 341.300, 185.042], ["M8", 343.300, 185.042], ["M8", 345.300, 185.042], ["M8", 347.300, 185.042],
    ["M8", 333.300, 191.292], ["M8", 335.300, 191.292], ["M8", 337.300, 191.292], ["M8", 339.300, 191.292], ["M8", 341.300, 191.292], ["M8", 343.300, 191.292], ["M8", 345.300, 191.292], ["M8", 347.300, 191.292],
    ["M8", 333.300, 197.542], ["M8", 335.300, 197.542], ["M8", 337.300, 197.542], ["M8", 339.300, 197.542], ["M8", 341.300, 197.542], ["M8", 343.300, 197.542], ["M8", 345.300, 197.542], ["M8", 347.300, 197.542],
    ["M8", 383.300, 35.042], ["M8", 385.300, 35.042], ["M8", 387.300, 35.042], ["M8", 389.300, 35.042], ["M8", 391.300, 35.042], ["M8", 393.300, 35.042], ["M8", 395.300, 35.042], ["M8", 397.300, 35.042],
    ["M8", 383.300, 41.292], ["M8", 385.300, 41.292], ["M8", 387.300, 41.292], ["M8", 389.300, 41.292], ["M8", 391.300, 41.292], ["M8", 393.300, 41.292], ["M8", 395.300, 41.292], ["M8", 397.300, 41.292],
    ["M8", 383.300, 47.542], ["M8", 385.300, 47.542], ["M8", 387.300, 47.542], ["M8", 389.300, 47.542], ["M8", 391.300, 47.542], ["M8", 393.300, 47.542], ["M8", 395.300, 47.542], ["M8", 397.300, 47.542],
    ["M8", 383.300, 135.042], ["M8", 385.300, 135.042], ["M8", 387.300, 135.042], ["M8", 389.300, 135.042], ["M8", 391.300, 135.042], ["M8", 393.300, 135.042], ["M8", 395.300, 135.042], ["M8", 397.300, 135.042],
    ["M8", 383.300, 141.292], ["M8", 385.300, 141.292], ["M8", 387.300, 141.292], ["M8", 389.300, 141.292], ["M8", 391.300, 141.292], ["M8", 393.300, 141.292], ["M8", 395.300, 141.292], ["M8", 397.300, 141.292],
    ["M8", 383.300, 147.542], ["M8", 385.300, 147.542], ["M8", 387.300, 147.542], ["M8", 389.300, 147.542], ["M8", 391.300, 147.542], ["M8", 393.300, 147.542], ["M8", 395.300, 147.542], ["M8", 397.300, 147.542],
    ["M8", 383.300, 235.042], ["M8", 385.300, 235.042], ["M8", 387.300, 235.042], ["M8", 389.300, 235.042], ["M8", 391.300, 235.042], ["M8", 393.300, 235.042], ["M8", 395.300, 235.042], ["M8", 397.300, 235.042],
    ["M8", 383.300, 241.292], ["M8", 385.300, 241.292], ["M8", 387.300, 241.292], ["M8", 389.300, 241.292], ["M8", 391.300, 241.292], ["M8", 393.300, 241.292], ["M8", 395.300, 241.292], ["M8", 397.300, 241.292],
    ["M8", 383.300, 247.542], ["M8", 385.300, 247.542], ["M8", 387.300, 247.542], ["M8", 389.300, 247.542], ["M8", 391.300, 247.542], ["M8", 393.300, 247.542], ["M8", 395.300, 247.542], ["M8", 397.300, 247.542],
    ["M8", 433.300, 85.042], ["M8", 435.300, 85.042], ["M8", 437.300, 85.042], ["M8", 439.300, 85.042], ["M8", 441.300, 85.042], ["M8", 443.300, 85.042], ["M8", 445.300, 85.042], ["M8", 447.300, 85.042],
    ["M8", 433.300, 91.292], ["M8", 435.300, 91.292], ["M8", 437.300, 91.292], ["M8", 439.300, 91.292], ["M8", 441.300, 91.292], ["M8", 443.300, 91.292], ["M8", 445.300, 91.292], ["M8", 447.300, 91.292],
    ["M8", 433.300, 97.542], ["M8", 435.300, 97.542], ["M8", 437.300, 97.542], ["M8", 439.300, 97.542], ["M8", 441.300, 97.542], ["M8", 443.300, 97.542], ["M8", 445.300, 97.542], ["M8", 447.300, 97.542],
    ["M8", 433.300, 185.042], ["M8", 435.300, 185.042], ["M8", 437.300, 185.042], ["M8", 439.300, 185.042], ["M8", 441.300, 185.042], ["M8", 443.300, 185.042], ["M8", 445.300, 185.042], ["M8", 447.300, 185.042],
    ["M8", 433.300, 191.292], ["M8", 435.300, 191.292], ["M8", 437.300, 191.292], ["M8", 439.300, 191.292], ["M8", 441.300, 191.292], ["M8", 443.300, 191.292], ["M8", 445.300, 191.292], ["M8", 447.300, 191.292],
    ["M8", 433.300, 197.542], ["M8", 435.300, 197.542], ["M8", 437.300, 197.542], ["M8", 439.300, 197.542], ["M8", 441.300, 197.542], ["M8", 443.300, 197.542], ["M8", 445.300, 197.542], ["M8", 447.300, 197.542]
]

[[mode]]
name = "func"
sdc  = ["constraints/hmt_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hmt_top_shift.sdc"]

# The APB slave decodes word addresses and takes each access at its setup
# phase, where PADDR, PWRITE and PWDATA are already stable, so PENABLE and
# the byte address bits are not read.
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "word-addressed registers; accesses are taken at the APB setup phase"

# Crossings between clk and pclk and from the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_registers.apb_acknowledge"]
reason = "four-phase handshake of each APB access"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset.u_apb_sync.stage1"]
reason = "the APB reset pin, through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.stage1"]
reason = "the core reset pin, through its synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_pixel_input.pix_ready", "u_record_merge.g_column[*].g_port.port_valid", "u_reset.core_reset_q"]
reason = "the test-mode bypass of the core reset synchronizer, which test_mode holds off in this mode"

[[crossing]]
scheme = "reset"
from   = ["u_reset.core_reset_q[1]"]
reason = "the core reset, seen by the APB slave through its own synchronizer to refuse accesses"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.addr", "u_apb_bridge.write", "u_apb_bridge.wdata"]
reason = "held from the setup phase until the acknowledge is seen, and taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.apb_rdata", "u_registers.apb_error"]
reason = "held while the acknowledge is high, and taken when the synchronized acknowledge completes the access"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout flow"

# ============================================================================
# Register names
# ============================================================================

[[retimed]]
registers = ["u_distribution.*"]
reason = "the distribution's delay vectors are declared with a lowest index above 0, and synthesis names their bits by offset, so 18 registers of column 1 pair with the wrong RTL bits by name; the equivalence proof (make hmt_top-equiv) finds the synthesized netlist equal to the RTL with registers free, and the equiv check proves the final netlist equal to it"
