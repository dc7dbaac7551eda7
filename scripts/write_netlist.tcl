# ----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a placed or routed DEF
# ----------------------------------------------------------------------------
# openroad -exit write_netlist.tcl, with NETLIST_DEF, NETLIST_OUT and
# NETLIST_MACRO_LEFS set.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach lef [split [string trim $::env(NETLIST_MACRO_LEFS)]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
