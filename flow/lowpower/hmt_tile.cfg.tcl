# ----------------------------------------------------------------------------
# hmt_tile.cfg.tcl  Tile settings of the low-power grade
# ----------------------------------------------------------------------------
# Read after flow/hmt_tile.cfg.tcl: the settings and spare plan of release 2.1's
# base (Design specification, section 14).

source [file join [file dirname [info script]] .. spare hmt_tile.cfg.tcl]
