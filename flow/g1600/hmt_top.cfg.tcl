# ----------------------------------------------------------------------------
# hmt_top.cfg.tcl  Top settings of the 1.6 GHz grade
# ----------------------------------------------------------------------------
# Read after flow/hmt_top.cfg.tcl; each setting here replaces that file's.
# Die, bumps, pins, tile sites and grid are release 1.1's (Design
# specification, section 12).

# ============================================================================
# Repair
# ============================================================================

set repair(setup_margin)  10

# ============================================================================
# Floorplan
# ============================================================================

# The pins of release 1.1's top, exactly, so that the processor's floorplan
# takes the grade in place
set floorplan(pin_places)  [file join [file dirname [info script]] hmt_top.pins]
