# ----------------------------------------------------------------------------
# finish.tcl  Fillers, final database, DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow_load
flow_hook finish

# ============================================================================
# Checks
# ============================================================================

# Every gap holds a filler from routing on, so this adds none.
filler_placement $kit_fillers
global_connect
check_placement -verbose

# ============================================================================
# Results
# ============================================================================

flow_save
write_verilog $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/${level}_power.v

flow_read_extraction final
flow_report final
flow_report_clock final
