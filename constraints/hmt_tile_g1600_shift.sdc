# ----------------------------------------------------------------------------
# hmt_tile_g1600_shift.sdc  Scan-shift constraints of the tile in the 1.6 GHz grade
# ----------------------------------------------------------------------------
# Times in ps. The grade keeps every constraint of release 1.1 but the core
# period, 625 ps, which also bounds the crossings, and the clock transition
# limits of the grade (Design specification, section 12).

set ::hmt_core_period 625

source [file join [file dirname [info script]] hmt_tile_shift.sdc]
source [file join [file dirname [info script]] hmt_tile_g1600_clock_limits.sdc]
