# ----------------------------------------------------------------------------
# views.tcl  Abstract and timing view of the tile for the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The driver of the clock port would be counted into every arc of the model.
set ::timing_views 1
flow_load

# The top times both of its modes against one model, so the model keeps the
# scan arcs as well as the functional ones.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_in[*]]

# One corner a session, since a model written with several loaded takes the
# slow corner's clock-to-output at the fast one too.
write_timing_model -library_name ${level}_$corner -cell_name $level $out_dir/${level}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
