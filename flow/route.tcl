# ----------------------------------------------------------------------------
# route.tcl  Detailed routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow_load
flow_hook route

# ============================================================================
# Detailed route
# ============================================================================

# The guides are made again from the saved placement, as the global route of
# the stage before.
set_routing_layers -signal $floorplan(signal_layers) -clock $route(clock_layers)
foreach {layers adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt

# Fillers and decaps go in ahead of the router, which then keeps its wires
# clear of their metal.
filler_placement $kit_fillers
global_connect
check_placement -verbose

detailed_route -output_drc $out_dir/route.drc.rpt -droute_end_iter $route(iterations) -verbose 1
check_antennas

# ============================================================================
# Timing on extracted wires
# ============================================================================

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
flow_save

flow_read_extraction route
flow_report route
flow_report_clock route
