# ----------------------------------------------------------------------------
# eco_map.tcl  gatesyn: an ECO's logic onto the spare cells' kinds
# ----------------------------------------------------------------------------

set args  [dict merge {threads 1} $argv]
set logic [dict get $args logic]
set kinds [dict get $args kinds]
set out   [dict get $args out]
source [file join [file dirname [info script]] .. flow kit.tcl]

foreach lib $kit_libs(SS) {
    read_liberty $lib
}

# Only the kinds that the clusters hold may be used.
set_dont_use *
unset_dont_use $kinds
set_thread_count [dict get $args threads]

read_verilog $logic
synthesize -goal area
write_netlist -flat $out
report_cell_usage > [file rootname $out].cells.txt
