# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing view of the tile for the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The driver of the clock port would be counted into every arc of the model.
set ::timing_views 1
set ::clock_tree_built 1
flow_load

# The top times both of its modes against one model, so the model keeps the
# scan arcs as well as the functional ones. The flow's reading of the SDC
# leaves scan_in and scan_en free already.
unset_case_analysis [get_ports test_mode]

# Extracted wires where the tile is routed, else the placement's estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    flow_read_extraction views_$corner
} else {
    estimate_parasitics -placement
}

# One corner a session, since a model written with several loaded takes the
# slow corner's clock-to-output at the fast one too.
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
