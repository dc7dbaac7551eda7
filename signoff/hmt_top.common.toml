# ----------------------------------------------------------------------------
# hmt_top.common.toml  Top settings shared by the sign-off of each release
# ----------------------------------------------------------------------------

# Supply enters only at the bumps: each feeds the grid over the via sites
# under its 16 um M9 pad, one point at each via array between a strip of the
# pad and an M8 strap below it. The lines below are written by flow/top_pdn.tcl
# (build/hmt_top/pdn/sources.toml) for a die of 480.600 x 282.960 um, first
# bump at x 40.300 um, y 41.480 um, and must be written again when the die
# changes. Power and drop are taken over the workload's pixel stream alone, as
# at the tile.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
sources.VDD = [
    ["M8", 33.800, 38.167],
    ["M8", 33.800, 44.417],
    ["M8", 33.800, 138.167],
    ["M8", 33.800, 144.417],
    ["M8", 33.800, 238.167],
    ["M8", 33.800, 244.417],
    ["M8", 36.400, 38.167],
    ["M8", 36.400, 44.417],
    ["M8", 36.400, 138.167],
    ["M8", 36.400, 144.417],
    ["M8", 36.400, 238.167],
    ["M8", 36.400, 244.417],
    ["M8", 39.000, 38.167],
    ["M8", 39.000, 44.417],
    ["M8", 39.000, 138.167],
    ["M8", 39.000, 144.417],
    ["M8", 39.000, 238.167],
    ["M8", 39.000, 244.417],
    ["M8", 41.600, 38.167],
    ["M8", 41.600, 44.417],
    ["M8", 41.600, 138.167],
    ["M8", 41.600, 144.417],
    ["M8", 41.600, 238.167],
    ["M8", 41.600, 244.417],
    ["M8", 44.200, 38.167],
    ["M8", 44.200, 44.417],
    ["M8", 44.200, 138.167],
    ["M8", 44.200, 144.417],
    ["M8", 44.200, 238.167],
    ["M8", 44.200, 244.417],
    ["M8", 46.800, 38.167],
    ["M8", 46.800, 44.417],
    ["M8", 46.800, 138.167],
    ["M8", 46.800, 144.417],
    ["M8", 46.800, 238.167],
    ["M8", 46.800, 244.417],
    ["M8", 83.800, 88.167],
    ["M8", 83.800, 94.417],
    ["M8", 83.800, 188.167],
    ["M8", 83.800, 194.417],
    ["M8", 86.400, 88.167],
    ["M8", 86.400, 94.417],
    ["M8", 86.400, 188.167],
    ["M8", 86.400, 194.417],
    ["M8", 89.000, 88.167],
    ["M8", 89.000, 94.417],
    ["M8", 89.000, 188.167],
    ["M8", 89.000, 194.417],
    ["M8", 91.600, 88.167],
    ["M8", 91.600, 94.417],
    ["M8", 91.600, 188.167],
    ["M8", 91.600, 194.417],
    ["M8", 94.200, 88.167],
    ["M8", 94.200, 94.417],
    ["M8", 94.200, 188.167],
    ["M8", 94.200, 194.417],
    ["M8", 96.800, 88.167],
    ["M8", 96.800, 94.417],
    ["M8", 96.800, 188.167],
    ["M8", 96.800, 194.417],
    ["M8", 133.800, 38.167],
    ["M8", 133.800, 44.417],
    ["M8", 133.800, 138.167],
    ["M8", 133.800, 144.417],
    ["M8", 133.800, 238.167],
    ["M8", 133.800, 244.417],
    ["M8", 136.400, 38.167],
    ["M8", 136.400, 44.417],
    ["M8", 136.400, 138.167],
    ["M8", 136.400, 144.417],
    ["M8", 136.400, 238.167],
    ["M8", 136.400, 244.417],
    ["M8", 139.000, 38.167],
    ["M8", 139.000, 44.417],
    ["M8", 139.000, 138.167],
    ["M8", 139.000, 144.417],
    ["M8", 139.000, 238.167],
    ["M8", 139.000, 244.417],
    ["M8", 141.600, 38.167],
    ["M8", 141.600, 44.417],
    ["M8", 141.600, 138.167],
    ["M8", 141.600, 144.417],
    ["M8", 141.600, 238.167],
    ["M8", 141.600, 244.417],
    ["M8", 144.200, 38.167],
    ["M8", 144.200, 44.417],
    ["M8", 144.200, 138.167],
    ["M8", 144.200, 144.417],
    ["M8", 144.200, 238.167],
    ["M8", 144.200, 244.417],
    ["M8", 146.800, 38.167],
    ["M8", 146.800, 44.417],
    ["M8", 146.800, 138.167],
    ["M8", 146.800, 144.417],
    ["M8", 146.800, 238.167],
    ["M8", 146.800, 244.417],
    ["M8", 183.800, 88.167],
    ["M8", 183.800, 94.417],
    ["M8", 183.800, 188.167],
    ["M8", 183.800, 194.417],
    ["M8", 186.400, 88.167],
    ["M8", 186.400, 94.417],
    ["M8", 186.400, 188.167],
    ["M8", 186.400, 194.417],
    ["M8", 189.000, 88.167],
    ["M8", 189.000, 94.417],
    ["M8", 189.000, 188.167],
    ["M8", 189.000, 194.417],
    ["M8", 191.600, 88.167],
    ["M8", 191.600, 94.417],
    ["M8", 191.600, 188.167],
    ["M8", 191.600, 194.417],
    ["M8", 194.200, 88.167],
    ["M8", 194.200, 94.417],
    ["M8", 194.200, 188.167],
    ["M8", 194.200, 194.417],
    ["M8", 196.800, 88.167],
    ["M8", 196.800, 94.417],
    ["M8", 196.800, 188.167],
    ["M8", 196.800, 194.417],
    ["M8", 233.800, 38.167],
    ["M8", 233.800, 44.417],
    ["M8", 233.800, 138.167],
    ["M8", 233.800, 144.417],
    ["M8", 233.800, 238.167],
    ["M8", 233.800, 244.417],
    ["M8", 236.400, 38.167],
    ["M8", 236.400, 44.417],
    ["M8", 236.400, 138.167],
    ["M8", 236.400, 144.417],
    ["M8", 236.400, 238.167],
    ["M8", 236.400, 244.417],
    ["M8", 239.000, 38.167],
    ["M8", 239.000, 44.417],
    ["M8", 239.000, 138.167],
    ["M8", 239.000, 144.417],
    ["M8", 239.000, 238.167],
    ["M8", 239.000, 244.417],
    ["M8", 241.600, 38.167],
    ["M8", 241.600, 44.417],
    ["M8", 241.600, 138.167],
    ["M8", 241.600, 144.417],
    ["M8", 241.600, 238.167],
    ["M8", 241.600, 244.417],
    ["M8", 244.200, 38.167],
    ["M8", 244.200, 44.417],
    ["M8", 244.200, 138.167],
    ["M8", 244.200, 144.417],
    ["M8", 244.200, 238.167],
    ["M8", 244.200, 244.417],
    ["M8", 246.800, 38.167],
    ["M8", 246.800, 44.417],
    ["M8", 246.800, 138.167],
    ["M8", 246.800, 144.417],
    ["M8", 246.800, 238.167],
    ["M8", 246.800, 244.417],
    ["M8", 283.800, 88.167],
    ["M8", 283.800, 94.417],
    ["M8", 283.800, 188.167],
    ["M8", 283.800, 194.417],
    ["M8", 286.400, 88.167],
    ["M8", 286.400, 94.417],
    ["M8", 286.400, 188.167],
    ["M8", 286.400, 194.417],
    ["M8", 289.000, 88.167],
    ["M8", 289.000, 94.417],
    ["M8", 289.000, 188.167],
    ["M8", 289.000, 194.417],
    ["M8", 291.600, 88.167],
    ["M8", 291.600, 94.417],
    ["M8", 291.600, 188.167],
    ["M8", 291.600, 194.417],
    ["M8", 294.200, 88.167],
    ["M8", 294.200, 94.417],
    ["M8", 294.200, 188.167],
    ["M8", 294.200, 194.417],
    ["M8", 296.800, 88.167],
    ["M8", 296.800, 94.417],
    ["M8", 296.800, 188.167],
    ["M8", 296.800, 194.417],
    ["M8", 333.800, 38.167],
    ["M8", 333.800, 44.417],
    ["M8", 333.800, 138.167],
    ["M8", 333.800, 144.417],
    ["M8", 333.800, 238.167],
    ["M8", 333.800, 244.417],
    ["M8", 336.400, 38.167],
    ["M8", 336.400, 44.417],
    ["M8", 336.400, 138.167],
    ["M8", 336.400, 144.417],
    ["M8", 336.400, 238.167],
    ["M8", 336.400, 244.417],
    ["M8", 339.000, 38.167],
    ["M8", 339.000, 44.417],
    ["M8", 339.000, 138.167],
    ["M8", 339.000, 144.417],
    ["M8", 339.000, 238.167],
    ["M8", 339.000, 244.417],
    ["M8", 341.600, 38.167],
    ["M8", 341.600, 44.417],
    ["M8", 341.600, 138.167],
    ["M8", 341.600, 144.417],
    ["M8", 341.600, 238.167],
    ["M8", 341.600, 244.417],
    ["M8", 344.200, 38.167],
    ["M8", 344.200, 44.417],
    ["M8", 344.200, 138.167],
    ["M8", 344.200, 144.417],
    ["M8", 344.200, 238.167],
    ["M8", 344.200, 244.417],
    ["M8", 346.800, 38.167],
    ["M8", 346.800, 44.417],
    ["M8", 346.800, 138.167],
    ["M8", 346.800, 144.417],
    ["M8", 346.800, 238.167],
    ["M8", 346.800, 244.417],
    ["M8", 383.800, 88.167],
    ["M8", 383.800, 94.417],
    ["M8", 383.800, 188.167],
    ["M8", 383.800, 194.417],
    ["M8", 386.400, 88.167],
    ["M8", 386.400, 94.417],
    ["M8", 386.400, 188.167],
    ["M8", 386.400, 194.417],
    ["M8", 389.000, 88.167],
    ["M8", 389.000, 94.417],
    ["M8", 389.000, 188.167],
    ["M8", 389.000, 194.417],
    ["M8", 391.600, 88.167],
    ["M8", 391.600, 94.417],
    ["M8", 391.600, 188.167],
    ["M8", 391.600, 194.417],
    ["M8", 394.200, 88.167],
    ["M8", 394.200, 94.417],
    ["M8", 394.200, 188.167],
    ["M8", 394.200, 194.417],
    ["M8", 396.800, 88.167],
    ["M8", 396.800, 94.417],
    ["M8", 396.800, 188.167],
    ["M8", 396.800, 194.417],
    ["M8", 433.800, 38.167],
    ["M8", 433.800, 44.417],
    ["M8", 433.800, 138.167],
    ["M8", 433.800, 144.417],
    ["M8", 433.800, 238.167],
    ["M8", 433.800, 244.417],
    ["M8", 436.400, 38.167],
    ["M8", 436.400, 44.417],
    ["M8", 436.400, 138.167],
    ["M8", 436.400, 144.417],
    ["M8", 436.400, 238.167],
    ["M8", 436.400, 244.417],
    ["M8", 439.000, 38.167],
    ["M8", 439.000, 44.417],
    ["M8", 439.000, 138.167],
    ["M8", 439.000, 144.417],
    ["M8", 439.000, 238.167],
    ["M8", 439.000, 244.417],
    ["M8", 441.600, 38.167],
    ["M8", 441.600, 44.417],
    ["M8", 441.600, 138.167],
    ["M8", 441.600, 144.417],
    ["M8", 441.600, 238.167],
    ["M8", 441.600, 244.417],
    ["M8", 444.200, 38.167],
    ["M8", 444.200, 44.417],
    ["M8", 444.200, 138.167],
    ["M8", 444.200, 144.417],
    ["M8", 444.200, 238.167],
    ["M8", 444.200, 244.417],
    ["M8", 446.800, 38.167],
    ["M8", 446.800, 44.417],
    ["M8", 446.800, 138.167],
    ["M8", 446.800, 144.417],
    ["M8", 446.800, 238.167],
    ["M8", 446.800, 244.417]
]
sources.VSS = [
    ["M8", 33.800, 85.042],
    ["M8", 33.800, 91.292],
    ["M8", 33.800, 97.542],
    ["M8", 33.800, 185.042],
    ["M8", 33.800, 191.292],
    ["M8", 33.800, 197.542],
    ["M8", 36.400, 85.042],
    ["M8", 36.400, 91.292],
    ["M8", 36.400, 97.542],
    ["M8", 36.400, 185.042],
    ["M8", 36.400, 191.292],
    ["M8", 36.400, 197.542],
    ["M8", 39.000, 85.042],
    ["M8", 39.000, 91.292],
    ["M8", 39.000, 97.542],
    ["M8", 39.000, 185.042],
    ["M8", 39.000, 191.292],
    ["M8", 39.000, 197.542],
    ["M8", 41.600, 85.042],
    ["M8", 41.600, 91.292],
    ["M8", 41.600, 97.542],
    ["M8", 41.600, 185.042],
    ["M8", 41.600, 191.292],
    ["M8", 41.600, 197.542],
    ["M8", 44.200, 85.042],
    ["M8", 44.200, 91.292],
    ["M8", 44.200, 97.542],
    ["M8", 44.200, 185.042],
    ["M8", 44.200, 191.292],
    ["M8", 44.200, 197.542],
    ["M8", 46.800, 85.042],
    ["M8", 46.800, 91.292],
    ["M8", 46.800, 97.542],
    ["M8", 46.800, 185.042],
    ["M8", 46.800, 191.292],
    ["M8", 46.800, 197.542],
    ["M8", 83.800, 35.042],
    ["M8", 83.800, 41.292],
    ["M8", 83.800, 47.542],
    ["M8", 83.800, 135.042],
    ["M8", 83.800, 141.292],
    ["M8", 83.800, 147.542],
    ["M8", 83.800, 235.042],
    ["M8", 83.800, 241.292],
    ["M8", 83.800, 247.542],
    ["M8", 86.400, 35.042],
    ["M8", 86.400, 41.292],
    ["M8", 86.400, 47.542],
    ["M8", 86.400, 135.042],
    ["M8", 86.400, 141.292],
    ["M8", 86.400, 147.542],
    ["M8", 86.400, 235.042],
    ["M8", 86.400, 241.292],
    ["M8", 86.400, 247.542],
    ["M8", 89.000, 35.042],
    ["M8", 89.000, 41.292],
    ["M8", 89.000, 47.542],
    ["M8", 89.000, 135.042],
    ["M8", 89.000, 141.292],
    ["M8", 89.000, 147.542],
    ["M8", 89.000, 235.042],
    ["M8", 89.000, 241.292],
    ["M8", 89.000, 247.542],
    ["M8", 91.600, 35.042],
    ["M8", 91.600, 41.292],
    ["M8", 91.600, 47.542],
    ["M8", 91.600, 135.042],
    ["M8", 91.600, 141.292],
    ["M8", 91.600, 147.542],
    ["M8", 91.600, 235.042],
    ["M8", 91.600, 241.292],
    ["M8", 91.600, 247.542],
    ["M8", 94.200, 35.042],
    ["M8", 94.200, 41.292],
    ["M8", 94.200, 47.542],
    ["M8", 94.200, 135.042],
    ["M8", 94.200, 141.292],
    ["M8", 94.200, 147.542],
    ["M8", 94.200, 235.042],
    ["M8", 94.200, 241.292],
    ["M8", 94.200, 247.542],
    ["M8", 96.800, 35.042],
    ["M8", 96.800, 41.292],
    ["M8", 96.800, 47.542],
    ["M8", 96.800, 135.042],
    ["M8", 96.800, 141.292],
    ["M8", 96.800, 147.542],
    ["M8", 96.800, 235.042],
    ["M8", 96.800, 241.292],
    ["M8", 96.800, 247.542],
    ["M8", 133.800, 85.042],
    ["M8", 133.800, 91.292],
    ["M8", 133.800, 97.542],
    ["M8", 133.800, 185.042],
    ["M8", 133.800, 191.292],
    ["M8", 133.800, 197.542],
    ["M8", 136.400, 85.042],
    ["M8", 136.400, 91.292],
    ["M8", 136.400, 97.542],
    ["M8", 136.400, 185.042],
    ["M8", 136.400, 191.292],
    ["M8", 136.400, 197.542],
    ["M8", 139.000, 85.042],
    ["M8", 139.000, 91.292],
    ["M8", 139.000, 97.542],
    ["M8", 139.000, 185.042],
    ["M8", 139.000, 191.292],
    ["M8", 139.000, 197.542],
    ["M8", 141.600, 85.042],
    ["M8", 141.600, 91.292],
    ["M8", 141.600, 97.542],
    ["M8", 141.600, 185.042],
    ["M8", 141.600, 191.292],
    ["M8", 141.600, 197.542],
    ["M8", 144.200, 85.042],
    ["M8", 144.200, 91.292],
    ["M8", 144.200, 97.542],
    ["M8", 144.200, 185.042],
    ["M8", 144.200, 191.292],
    ["M8", 144.200, 197.542],
    ["M8", 146.800, 85.042],
    ["M8", 146.800, 91.292],
    ["M8", 146.800, 97.542],
    ["M8", 146.800, 185.042],
    ["M8", 146.800, 191.292],
    ["M8", 146.800, 197.542],
    ["M8", 183.800, 35.042],
    ["M8", 183.800, 41.292],
    ["M8", 183.800, 47.542],
    ["M8", 183.800, 135.042],
    ["M8", 183.800, 141.292],
    ["M8", 183.800, 147.542],
    ["M8", 183.800, 235.042],
    ["M8", 183.800, 241.292],
    ["M8", 183.800, 247.542],
    ["M8", 186.400, 35.042],
    ["M8", 186.400, 41.292],
    ["M8", 186.400, 47.542],
    ["M8", 186.400, 135.042],
    ["M8", 186.400, 141.292],
    ["M8", 186.400, 147.542],
    ["M8", 186.400, 235.042],
    ["M8", 186.400, 241.292],
    ["M8", 186.400, 247.542],
    ["M8", 189.000, 35.042],
    ["M8", 189.000, 41.292],
    ["M8", 189.000, 47.542],
    ["M8", 189.000, 135.042],
    ["M8", 189.000, 141.292],
    ["M8", 189.000, 147.542],
    ["M8", 189.000, 235.042],
    ["M8", 189.000, 241.292],
    ["M8", 189.000, 247.542],
    ["M8", 191.600, 35.042],
    ["M8", 191.600, 41.292],
    ["M8", 191.600, 47.542],
    ["M8", 191.600, 135.042],
    ["M8", 191.600, 141.292],
    ["M8", 191.600, 147.542],
    ["M8", 191.600, 235.042],
    ["M8", 191.600, 241.292],
    ["M8", 191.600, 247.542],
    ["M8", 194.200, 35.042],
    ["M8", 194.200, 41.292],
    ["M8", 194.200, 47.542],
    ["M8", 194.200, 135.042],
    ["M8", 194.200, 141.292],
    ["M8", 194.200, 147.542],
    ["M8", 194.200, 235.042],
    ["M8", 194.200, 241.292],
    ["M8", 194.200, 247.542],
    ["M8", 196.800, 35.042],
    ["M8", 196.800, 41.292],
    ["M8", 196.800, 47.542],
    ["M8", 196.800, 135.042],
    ["M8", 196.800, 141.292],
    ["M8", 196.800, 147.542],
    ["M8", 196.800, 235.042],
    ["M8", 196.800, 241.292],
    ["M8", 196.800, 247.542],
    ["M8", 233.800, 85.042],
    ["M8", 233.800, 91.292],
    ["M8", 233.800, 97.542],
    ["M8", 233.800, 185.042],
    ["M8", 233.800, 191.292],
    ["M8", 233.800, 197.542],
    ["M8", 236.400, 85.042],
    ["M8", 236.400, 91.292],
    ["M8", 236.400, 97.542],
    ["M8", 236.400, 185.042],
    ["M8", 236.400, 191.292],
    ["M8", 236.400, 197.542],
    ["M8", 239.000, 85.042],
    ["M8", 239.000, 91.292],
    ["M8", 239.000, 97.542],
    ["M8", 239.000, 185.042],
    ["M8", 239.000, 191.292],
    ["M8", 239.000, 197.542],
    ["M8", 241.600, 85.042],
    ["M8", 241.600, 91.292],
    ["M8", 241.600, 97.542],
    ["M8", 241.600, 185.042],
    ["M8", 241.600, 191.292],
    ["M8", 241.600, 197.542],
    ["M8", 244.200, 85.042],
    ["M8", 244.200, 91.292],
    ["M8", 244.200, 97.542],
    ["M8", 244.200, 185.042],
    ["M8", 244.200, 191.292],
    ["M8", 244.200, 197.542],
    ["M8", 246.800, 85.042],
    ["M8", 246.800, 91.292],
    ["M8", 246.800, 97.542],
    ["M8", 246.800, 185.042],
    ["M8", 246.800, 191.292],
    ["M8", 246.800, 197.542],
    ["M8", 283.800, 35.042],
    ["M8", 283.800, 41.292],
    ["M8", 283.800, 47.542],
    ["M8", 283.800, 135.042],
    ["M8", 283.800, 141.292],
    ["M8", 283.800, 147.542],
    ["M8", 283.800, 235.042],
    ["M8", 283.800, 241.292],
    ["M8", 283.800, 247.542],
    ["M8", 286.400, 35.042],
    ["M8", 286.400, 41.292],
    ["M8", 286.400, 47.542],
    ["M8", 286.400, 135.042],
    ["M8", 286.400, 141.292],
    ["M8", 286.400, 147.542],
    ["M8", 286.400, 235.042],
    ["M8", 286.400, 241.292],
    ["M8", 286.400, 247.542],
    ["M8", 289.000, 35.042],
    ["M8", 289.000, 41.292],
    ["M8", 289.000, 47.542],
    ["M8", 289.000, 135.042],
    ["M8", 289.000, 141.292],
    ["M8", 289.000, 147.542],
    ["M8", 289.000, 235.042],
    ["M8", 289.000, 241.292],
    ["M8", 289.000, 247.542],
    ["M8", 291.600, 35.042],
    ["M8", 291.600, 41.292],
    ["M8", 291.600, 47.542],
    ["M8", 291.600, 135.042],
    ["M8", 291.600, 141.292],
    ["M8", 291.600, 147.542],
    ["M8", 291.600, 235.042],
    ["M8", 291.600, 241.292],
    ["M8", 291.600, 247.542],
    ["M8", 294.200, 35.042],
    ["M8", 294.200, 41.292],
    ["M8", 294.200, 47.542],
    ["M8", 294.200, 135.042],
    ["M8", 294.200, 141.292],
    ["M8", 294.200, 147.542],
    ["M8", 294.200, 235.042],
    ["M8", 294.200, 241.292],
    ["M8", 294.200, 247.542],
    ["M8", 296.800, 35.042],
    ["M8", 296.800, 41.292],
    ["M8", 296.800, 47.542],
    ["M8", 296.800, 135.042],
    ["M8", 296.800, 141.292],
    ["M8", 296.800, 147.542],
    ["M8", 296.800, 235.042],
    ["M8", 296.800, 241.292],
    ["M8", 296.800, 247.542],
    ["M8", 333.800, 85.042],
    ["M8", 333.800, 91.292],
    ["M8", 333.800, 97.542],
    ["M8", 333.800, 185.042],
    ["M8", 333.800, 191.292],
    ["M8", 333.800, 197.542],
    ["M8", 336.400, 85.042],
    ["M8", 336.400, 91.292],
    ["M8", 336.400, 97.542],
    ["M8", 336.400, 185.042],
    ["M8", 336.400, 191.292],
    ["M8", 336.400, 197.542],
    ["M8", 339.000, 85.042],
    ["M8", 339.000, 91.292],
    ["M8", 339.000, 97.542],
    ["M8", 339.000, 185.042],
    ["M8", 339.000, 191.292],
    ["M8", 339.000, 197.542],
    ["M8", 341.600, 85.042],
    ["M8", 341.600, 91.292],
    ["M8", 341.600, 97.542],
    ["M8", 341.600, 185.042],
    ["M8", 341.600, 191.292],
    ["M8", 341.600, 197.542],
    ["M8", 344.200, 85.042],
    ["M8", 344.200, 91.292],
    ["M8", 344.200, 97.542],
    ["M8", 344.200, 185.042],
    ["M8", 344.200, 191.292],
    ["M8", 344.200, 197.542],
    ["M8", 346.800, 85.042],
    ["M8", 346.800, 91.292],
    ["M8", 346.800, 97.542],
    ["M8", 346.800, 185.042],
    ["M8", 346.800, 191.292],
    ["M8", 346.800, 197.542],
    ["M8", 383.800, 35.042],
    ["M8", 383.800, 41.292],
    ["M8", 383.800, 47.542],
    ["M8", 383.800, 135.042],
    ["M8", 383.800, 141.292],
    ["M8", 383.800, 147.542],
    ["M8", 383.800, 235.042],
    ["M8", 383.800, 241.292],
    ["M8", 383.800, 247.542],
    ["M8", 386.400, 35.042],
    ["M8", 386.400, 41.292],
    ["M8", 386.400, 47.542],
    ["M8", 386.400, 135.042],
    ["M8", 386.400, 141.292],
    ["M8", 386.400, 147.542],
    ["M8", 386.400, 235.042],
    ["M8", 386.400, 241.292],
    ["M8", 386.400, 247.542],
    ["M8", 389.000, 35.042],
    ["M8", 389.000, 41.292],
    ["M8", 389.000, 47.542],
    ["M8", 389.000, 135.042],
    ["M8", 389.000, 141.292],
    ["M8", 389.000, 147.542],
    ["M8", 389.000, 235.042],
    ["M8", 389.000, 241.292],
    ["M8", 389.000, 247.542],
    ["M8", 391.600, 35.042],
    ["M8", 391.600, 41.292],
    ["M8", 391.600, 47.542],
    ["M8", 391.600, 135.042],
    ["M8", 391.600, 141.292],
    ["M8", 391.600, 147.542],
    ["M8", 391.600, 235.042],
    ["M8", 391.600, 241.292],
    ["M8", 391.600, 247.542],
    ["M8", 394.200, 35.042],
    ["M8", 394.200, 41.292],
    ["M8", 394.200, 47.542],
    ["M8", 394.200, 135.042],
    ["M8", 394.200, 141.292],
    ["M8", 394.200, 147.542],
    ["M8", 394.200, 235.042],
    ["M8", 394.200, 241.292],
    ["M8", 394.200, 247.542],
    ["M8", 396.800, 35.042],
    ["M8", 396.800, 41.292],
    ["M8", 396.800, 47.542],
    ["M8", 396.800, 135.042],
    ["M8", 396.800, 141.292],
    ["M8", 396.800, 147.542],
    ["M8", 396.800, 235.042],
    ["M8", 396.800, 241.292],
    ["M8", 396.800, 247.542],
    ["M8", 433.800, 85.042],
    ["M8", 433.800, 91.292],
    ["M8", 433.800, 97.542],
    ["M8", 433.800, 185.042],
    ["M8", 433.800, 191.292],
    ["M8", 433.800, 197.542],
    ["M8", 436.400, 85.042],
    ["M8", 436.400, 91.292],
    ["M8", 436.400, 97.542],
    ["M8", 436.400, 185.042],
    ["M8", 436.400, 191.292],
    ["M8", 436.400, 197.542],
    ["M8", 439.000, 85.042],
    ["M8", 439.000, 91.292],
    ["M8", 439.000, 97.542],
    ["M8", 439.000, 185.042],
    ["M8", 439.000, 191.292],
    ["M8", 439.000, 197.542],
    ["M8", 441.600, 85.042],
    ["M8", 441.600, 91.292],
    ["M8", 441.600, 97.542],
    ["M8", 441.600, 185.042],
    ["M8", 441.600, 191.292],
    ["M8", 441.600, 197.542],
    ["M8", 444.200, 85.042],
    ["M8", 444.200, 91.292],
    ["M8", 444.200, 97.542],
    ["M8", 444.200, 185.042],
    ["M8", 444.200, 191.292],
    ["M8", 444.200, 197.542],
    ["M8", 446.800, 85.042],
    ["M8", 446.800, 91.292],
    ["M8", 446.800, 97.542],
    ["M8", 446.800, 185.042],
    ["M8", 446.800, 191.292],
    ["M8", 446.800, 197.542]
]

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
