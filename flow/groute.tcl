# ----------------------------------------------------------------------------
# groute.tcl  Global routing and repair on its wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow_load
flow_hook groute

# ============================================================================
# Global route
# ============================================================================

# The route stops with an error on overflow, after writing the congestion
# report, so that detailed routing never starts on a congested design.
set_routing_layers -signal $floorplan(signal_layers) -clock $route(clock_layers)
foreach {layers adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# The kit's LEF states no antenna rules, so this finds nothing today. It stays
# ahead of repair, where a diode or bridge would still be cheap.
repair_antennas

# ============================================================================
# Repair on the routes
# ============================================================================

estimate_parasitics -global_routing
flow_report groute_first

repair_design
repair_timing -setup -setup_margin $repair(setup_margin) -max_passes $repair(setup_passes)
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffers)

# New and resized cells are legalized, and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
flow_report groute
flow_report_clock groute

flow_save
