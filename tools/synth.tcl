# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level with gatesyn
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl top T design FILE sdc FILE out DIR [resets PORTS]
#                         [blackbox MODULES] [macro_libs FILES] [threads N]

set args [dict merge {resets {} blackbox {} macro_libs {} threads 4} $argv]
set top    [dict get $args top]
set design [dict get $args design]
set sdc    [dict get $args sdc]
set out    [dict get $args out]
file mkdir $out

source [file join [file dirname [info script]] .. flow kit.tcl]

# ============================================================================
# Libraries
# ============================================================================

# The slow corner sets every delay. Macro views come last, since the first
# file gives the units.
foreach lib $kit_libs(SS) {
    read_liberty $lib
}
foreach lib [dict get $args macro_libs] {
    read_liberty $lib
}
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs

# Scan flops are put in by the layout flow.
set_dont_use [concat $kit_dont_use {SDF*}]

# Each constant output gets its own tie cell, which scan stitching replaces
# on the scan outputs.
set_tie_cells -per_port

set_thread_count [dict get $args threads]

# ============================================================================
# RTL
# ============================================================================

# The file list is the "files" array of a design JSON, or one path a line.
set text [read [set channel [open $design]]]
close $channel
set includes {}
if {[file extension $design] eq ".json"} {
    regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> quoted
    set files [regexp -all -inline {"[^"]+"} $quoted]
    set files [lmap name $files { string trim $name \" }]
    if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> quoted]} {
        set includes [lmap name [regexp -all -inline {"[^"]+"} $quoted] { string trim $name \" }]
    }
} else {
    set files {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend files $line
        }
    }
}
if {![llength $files]} {
    error "synth.tcl: no RTL files in $design"
}

set read_options [list -top $top]
foreach folder $includes {
    lappend read_options -include $folder
}
foreach module [dict get $args blackbox] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$files

if {[llength [dict get $args resets]]} {
    set_reset_inputs [dict get $args resets]
}

# Logic is optimised across the module borders and then grouped back into its
# modules, so that every cell of the flat netlist carries its unit's name for
# the placement regions of the floorplan.
set_keep_hierarchy -all -across

# ============================================================================
# Registers
# ============================================================================

# Registers keep their RTL names and polarity and are never joined, because
# sign-off pairs them with the RTL's and flat synthesis would merge equal
# pipeline registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Constraints and build
# ============================================================================

set flow_scan_free 1
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# ============================================================================
# Results
# ============================================================================

write_netlist -flat -paths $out/$top.v
write_register_record $out/registers.tsv
write_reference $out/reference.v

report_results                 > $out/results.txt
report_cell_usage              > $out/cells.txt
report_design_area            >> $out/results.txt
report_checks -path_count 20   > $out/paths.txt
report_check_types -violators  > $out/electrical.txt
report_self_check             >> $out/results.txt

# Cells by threshold flavor
set netlist [read [set channel [open $out/$top.v]]]
close $channel
set count(L) 0
set count(SL) 0
foreach {match flavor} [regexp -all -inline -line {^\s*\w+_ASAP7_75t_(L|SL)\s} $netlist] {
    incr count($flavor)
}
set total [expr {$count(L) + $count(SL)}]
set share [expr {$total ? 100.0 * $count(SL) / $total : 0.0}]
set channel [open $out/flavors.txt w]
puts $channel [format "cells %d  LVT %d  SLVT %d  SLVT share %.1f%%" $total $count(L) $count(SL) $share]
close $channel
puts [format "synth.tcl: %s cells %d, SLVT %.1f%%" $top $total $share]
