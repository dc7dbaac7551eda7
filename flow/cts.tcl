# ----------------------------------------------------------------------------
# cts.tcl  Clock tree of the tile and repair behind it
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

flow_load
flow_hook cts

# ============================================================================
# Tree
# ============================================================================

# The tree's trunks are priced by the layers that they will be routed on, so
# these are set ahead of the tree. Leaf nets are estimated as M5 rather than
# by the kit's average clock wire, which has over twice its resistance.
set_routing_layers -signal $floorplan(signal_layers) -clock $route(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -max_skew $cts(max_skew) -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter)

source $flow_dir/scan_reorder.tcl

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again with the tree built.
set ::clock_tree_built 1
flow_read_constraints
set_wire_rc -clock -layer $cts(wire_layer)
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
flow_report_clock cts_tree

# ============================================================================
# Repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $repair(setup_margin) -max_passes $repair(setup_passes)
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffers)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report cts
flow_report_clock cts

flow_save
