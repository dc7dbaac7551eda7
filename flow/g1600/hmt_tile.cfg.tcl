# ----------------------------------------------------------------------------
# hmt_tile.cfg.tcl  Tile settings of the 1.6 GHz grade
# ----------------------------------------------------------------------------
# Read after flow/hmt_tile.cfg.tcl; each setting here replaces that file's.
# Outline, pins, bands and grid are release 1.1's (Design specification,
# section 12).

# ============================================================================
# Repair
# ============================================================================

# Setup is repaired past zero at placement, since the routed tile read up to
# 25 ps less than the placed estimate in release 1.0.
set repair(setup_margin)  10

# ============================================================================
# Floorplan
# ============================================================================

# The pins of release 1.1's tile, exactly, so that the top takes the grade's
# tile in place
set floorplan(pin_places)  [file join [file dirname [info script]] hmt_tile.pins]
