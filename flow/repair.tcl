# ----------------------------------------------------------------------------
# repair.tcl  Timing repair of the placed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

flow_load
flow_hook repair

# ============================================================================
# Limits and setup
# ============================================================================

# Hold waits for the clock tree, since under ideal clocks its buffers would
# pad paths whose skew is not yet known.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair(setup_margin) -max_passes $repair(setup_passes)

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report repair

flow_save
