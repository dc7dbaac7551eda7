# ----------------------------------------------------------------------------
# repair.tcl  Timing repair of the placed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

flow_load
flow_hook repair

# ============================================================================
# Limits, setup and hold
# ============================================================================

# Setup binds at the slow corner and hold at the fast one; both corners are
# loaded, so each repair sees the corner where its check is worst.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair(setup_margin) -max_passes $repair(setup_passes)
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffers)

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report repair

flow_save
