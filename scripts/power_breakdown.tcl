# ----------------------------------------------------------------------------
# power_breakdown.tcl  Power of a sign-off run by cell, with flop clock pins
# ----------------------------------------------------------------------------

# ============================================================================
# The run's design, parasitics, ports and activity
# ============================================================================

source flow/kit.tcl
set run $::env(BREAKDOWN_RUN)

foreach lib $kit_libs(SS) { read_liberty $lib }
foreach lib [glob -nocomplain $run/power/macro*.lib] { read_liberty $lib }
read_db $run/layout/final.odb

set spef $run/parasitics/SS.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# ============================================================================
# Cell kinds
# ============================================================================

proc cell_kind {cell} {
    if {[string match ICGx* $cell]} { return clock_gate }
    if {[regexp {^(S?DFF|SDF|DHL|DLL)} $cell]} { return flop }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} { return physical }
    if {![string match *_ASAP7_* $cell]} { return macro }
    return logic
}

proc pin_driver {pin} {
    set net [$pin net]
    if {$net eq "NULL"} { return "" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        return [$driver instance]
    }
    return ""
}

# Buffers and inverters on the way from every clock pin of a flop, clock
# gate or block up to the clock port are the clock tree.
set clock_sinks {}
foreach inst [sta::network_leaf_instances] {
    set kind [cell_kind [get_property $inst ref_name]]
    if {$kind ni {flop clock_gate macro}} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] ne "input"} continue
        if {[lindex [split [get_full_name $pin] /] end] in {CLK clk pclk}} { lappend clock_sinks $inst $pin }
    }
}

# Sinks are counted by their group: the first level of the hierarchy, and
# in the line buffer its history (lines of release 2.1, columns of release
# 2.2), window register and the rest.
proc sink_group {name} {
    set parts [split $name .]
    set group [lindex $parts 0]
    if {$group eq "u_line_buffer" && [llength $parts] > 1} {
        switch -glob -- [lindex $parts 1] {
            g_line* - g_column* { append group .history }
            window* { append group .window }
            default { append group .other }
        }
    }
    return $group
}

array set tree_sinks {}
foreach {sink pin} $clock_sinks {
    set group [sink_group [string map {\\ {}} [get_full_name $sink]]]
    set driver [pin_driver $pin]
    while {$driver ne "" && [regexp {^(BUF|INV|CKINV|HB)} [get_property $driver ref_name]]} {
        dict incr tree_sinks([string map {\\ {}} [get_full_name $driver]]) $group
        set input [lindex [get_pins -of_objects $driver -filter "direction==input"] 0]
        set driver [pin_driver $input]
    }
}

# ============================================================================
# Power of every cell, then of the flops with their clock pin alone toggling
# ============================================================================

set table [open $::env(BREAKDOWN_OUT) w]
puts $table "instance\tcell\tkind\tdriver\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\tsinks"

set flops {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    set kind [cell_kind $cell]
    if {[info exists tree_sinks($name)]} { set kind clock_tree }
    set driver ""
    if {$kind eq "logic" && [regexp {^(BUF|INV|HB)} $cell]} {
        set input [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
        set source [pin_driver $input]
        while {$source ne "" && [string first . [get_full_name $source]] < 0
               && [regexp {^(BUF|INV|HB)} [get_property $source ref_name]]} {
            set input [lindex [get_pins -of_objects $source -filter "direction==input"] 0]
            set source [pin_driver $input]
        }
        set driver [expr {$source eq "" ? "port" : [string map {\\ {}} [get_full_name $source]]}]
    }
    set power($name) [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
    set row($name) [list $cell $kind $driver]
    if {$kind eq "flop"} { lappend flops $inst }
}

foreach inst $flops {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[lindex [split [get_full_name $pin] /] end] eq "CLK"} continue
        if {[$pin net] eq "NULL"} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        set duty 0.5
        if {[info exists ::so::activity($name)]} { set duty [lindex $::so::activity($name) 1] }
        sta::set_power_pin_activity $pin 0 $duty
    }
}
foreach inst $flops {
    set name [string map {\\ {}} [get_full_name $inst]]
    set clock_pin($name) [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}

foreach name [lsort [array names power]] {
    set sinks ""
    if {[info exists tree_sinks($name)]} {
        dict for {group count} $tree_sinks($name) { lappend sinks $group=$count }
        set sinks [join $sinks ,]
    }
    set clock 0
    if {[info exists clock_pin($name)]} { set clock $clock_pin($name) }
    puts $table [join [list $name {*}$row($name) {*}$power($name) $clock $sinks] \t]
}
close $table
puts "BREAKDOWN [array size power] cells, [llength $flops] flops, [array size tree_sinks] tree cells"
