# ----------------------------------------------------------------------------
# repair.tcl  Timing repair of the placed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

flow_load
flow_hook repair

# ============================================================================
# Limits and setup
# ============================================================================

# Every input that switches gets a buffer of its own at the pin, so that the
# top's wire sees one known load. Hold waits for the clock tree, since under
# ideal clocks its buffers would pad paths whose skew is not yet known.
estimate_parasitics -placement
buffer_ports -inputs

# The scan outputs hold 0 in the mode that the flow times, so buffer_ports
# passes them by, and each output gate gets its buffer here.
foreach port [get_ports scan_out[*]] {
    regexp {\[([0-9]+)\]} [get_full_name $port] -> chain
    insert_buffer -buffer_cell $kit_buffer -net [get_full_name [get_nets -of_objects $port]] \
        -buffer_name scan_out_buffer_$chain -net_name scan_out_gated_$chain
}

# A level whose outputs leave logic rather than registers buffers them at
# the pin as well.
if {[info exists repair(buffer_outputs)] && $repair(buffer_outputs)} {
    buffer_ports -outputs
}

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
