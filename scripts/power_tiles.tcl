# ----------------------------------------------------------------------------
# power_tiles.tcl  Power of one level for each activity scope
# ----------------------------------------------------------------------------

# ============================================================================
# Design, parasitics and constraints
# ============================================================================

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# The SPEF's own divider is set while it is read.
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# ============================================================================
# Each scope of each dump
# ============================================================================

# Pins that count, those of cells with Liberty power and not of hardened
# blocks, each with its net's name as the dump writes it
set pins {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $::env(POWER_BLOCKS)} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        set net [$pin net]
        if {$net ne "NULL"} { lappend pins $pin [string map {\\ {}} [get_full_name $net]] }
    }
}
puts "PINS [expr {[llength $pins] / 2}]"

# Each pin takes the activity of its net in the dump.
foreach {label file} $::env(POWER_RUNS) {
    array unset ::activity
    source $file
    set annotated 0
    foreach {pin net} $pins {
        if {[info exists ::activity($net)]} {
            sta::set_power_pin_activity $pin {*}$::activity($net)
            incr annotated
        }
    }
    # Total, sequential, combinational, clock, macro and pad, each as
    # internal, switching, leakage and total
    puts "POWER $label $annotated [sta::design_power [sta::cmd_scene]]"
}
