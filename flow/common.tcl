# ----------------------------------------------------------------------------
# common.tcl  Settings, views and checkpoints shared by every stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set out_dir  $::env(FLOW_OUT)
set corner   [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
file mkdir $out_dir

source $flow_dir/kit.tcl
source $flow_dir/$level.cfg.tcl

# A speed grade's settings of the level, in the folder that FLOW_SETTINGS
# names, are read after the level's own and replace those that they set.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source [file join $::env(FLOW_SETTINGS) $level.cfg.tcl]
}

set_thread_count $::env(FLOW_THREADS)

# Hooks that only the layout tool understands, kept with the tool's files
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# ============================================================================
# Views and constraints
# ============================================================================

# Every stage times the slow and the fast corner in one session. A view of the
# tile is written with its one corner alone, since a model made with several
# loaded takes the slow corner's clock-to-output at the fast one too.
set flow_corners [expr {[info exists ::env(FLOW_CORNER)] ? [list $corner] : {SS FF}}]

proc flow_read_views {} {
    global kit_tech_lef kit_cell_lefs kit_libs flow_corners
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    foreach lef [split [string trim $::env(FLOW_MACRO_LEFS)]] {
        if {$lef ne ""} {
            read_lef $lef
        }
    }

    # Block views are named LEVEL_CORNER.lib.
    set several [expr {[llength $flow_corners] > 1}]
    if {$several} {
        define_corners {*}$flow_corners
    }
    foreach view_corner $flow_corners {
        set libs $kit_libs($view_corner)
        foreach lib [split [string trim $::env(FLOW_MACRO_LIBS)]] {
            if {[string match *_$view_corner.lib $lib]} {
                lappend libs $lib
            }
        }
        foreach lib $libs {
            if {$several} {
                read_liberty -corner $view_corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# The functional SDC with scan_en left free, so that shift paths are timed too
proc flow_read_constraints {} {
    global kit_rc kit_upper_rc kit_dont_use
    set ::flow_scan_free 1
    read_sdc $::env(FLOW_SDC)
    source $kit_rc
    # The kit's wire values stop at M7, which would leave the power-only
    # layers without resistance.
    foreach {layer resistance} $kit_upper_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_dont_use $kit_dont_use
}

proc flow_load {} {
    flow_read_views
    read_db $::env(FLOW_INPUT)
    flow_read_constraints
}

# Extracted parasitics of the routed design, one set of rules for both corners
proc flow_read_extraction {name} {
    global out_dir kit_rcx_rules flow_corners
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $out_dir/$name.spef
    if {[llength $flow_corners] > 1} {
        foreach scene $flow_corners {
            read_spef -corner $scene $out_dir/$name.spef
        }
    } else {
        read_spef $out_dir/$name.spef
    }
}

# Steps that only the layout tool offers stand in its hook file as procs
# named hook_POINT, and run where a stage names the point.
proc flow_hook {point} {
    if {[info procs ::hook_$point] ne ""} {
        ::hook_$point
    }
}

# ============================================================================
# Pins at given places
# ============================================================================

# Each line of the file: name, layer, centre x and y, width and height in um.
# Every signal port must be listed.
proc flow_place_pins {path} {
    set channel [open $path]
    set placed 0
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $channel
    set ports 0
    foreach port [get_ports *] {
        if {[get_full_name $port] ni {VDD VSS}} {
            incr ports
        }
    }
    if {$placed != $ports} {
        error "flow_place_pins: $path places $placed pins of $ports signal ports"
    }
}

# ============================================================================
# Checkpoint
# ============================================================================

proc flow_save {} {
    global out_dir level
    write_db  $out_dir/$level.odb
    write_def $out_dir/$level.def
}

proc flow_report {name} {
    global out_dir
    foreach {kind command} {
        area  {report_design_area}
        setup {report_checks -path_delay max -group_path_count 10 -digits 1}
        hold  {report_checks -path_delay min -group_path_count 10 -digits 1}
        slack {report_worst_slack -max -digits 1; report_tns -max -digits 1
               report_worst_slack -min -digits 1; report_tns -min -digits 1}
    } {
        with_output_to_variable text $command
        set channel [open $out_dir/$name.$kind.txt w]
        puts -nonewline $channel $text
        close $channel
    }
    flow_report_units $name
    flow_report_flavors $name
    flow_hook report
}

# Cells by threshold flavor, taps, fillers and decaps aside
proc flow_report_flavors {name} {
    global out_dir
    set count [dict create L 0 SL 0 other 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {![regexp {_ASAP7_75t_(L|SL)$} $master -> flavor]} {
            set flavor other
        }
        dict incr count $flavor
    }
    set total [tcl::mathop::+ {*}[dict values $count]]
    set channel [open $out_dir/$name.flavors.txt w]
    puts $channel [format "cells %d  LVT %d  SLVT %d  other %d  SLVT share %.1f%%" $total \
        [dict get $count L] [dict get $count SL] [dict get $count other] \
        [expr {$total ? 100.0 * [dict get $count SL] / $total : 0.0}]]
    close $channel
}

# Failing setup ends by unit, with each unit's worst path. A unit is the chain
# of u_ instances that leads to the end, or the level itself.
proc flow_report_units {name} {
    global out_dir level
    with_output_to_variable text {
        report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max 0 -format end -digits 1
    }
    set units [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)$} $line -> end slack]} {
            continue
        }
        set path [lrange [split [lindex [split $end /] 0] .] 0 end-1]
        set unit {}
        foreach part $path {
            if {![string match u_* $part]} {
                break
            }
            lappend unit $part
        }
        set unit [expr {[llength $unit] ? [join $unit .] : $level}]
        dict lappend units $unit [list $slack $end]
    }

    set channel [open $out_dir/$name.units.txt w]
    puts $channel [format "%-28s %8s %10s %10s  %s" unit ends worst total "worst end"]
    set worst_ends {}
    dict for {unit ends} $units {
        set ends [lsort -real -index 0 $ends]
        set total [tcl::mathop::+ {*}[lmap entry $ends { lindex $entry 0 }]]
        lassign [lindex $ends 0] slack end
        puts $channel [format "%-28s %8d %10.1f %10.1f  %s" $unit [llength $ends] $slack $total $end]
        lappend worst_ends $end
    }
    foreach end $worst_ends {
        set pattern [string map {\[ \\[ \] \\]} $end]
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            set pins [get_ports -quiet [lindex [split $pattern] 0]]
        }
        if {[llength $pins]} {
            with_output_to_variable path { report_checks -path_delay max -to $pins -digits 1 }
            puts $channel \n$path
        }
    }
    close $channel
}

# Clock latency of each register clock pin of a clock at one corner, midway
# between early and late as the port budgets take it: a dict of instance
# name and time
proc flow_register_latency {clock scene} {
    set found [dict create]
    if {[info procs ::clock_arrival::sinks] ne ""} {
        set sinks [::clock_arrival::sinks $clock]
        if {[dict exists $sinks $scene]} {
            dict for {pin time} [dict get $sinks $scene] {
                dict set found [get_full_name [get_cells -of_objects $pin]] $time
            }
        }
    } else {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            if {[dict exists $corners $scene]} {
                dict set found [get_full_name [get_cells -of_objects $pin]] \
                    [sta::time_sta_ui [dict get $corners $scene]]
            }
        }
    }
    return $found
}

# Rising clock arrival at one pin, midway between early and late
proc flow_pin_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "flow_pin_arrival: no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Clock arrival at the registers by clock and corner, and the tree's skew
proc flow_report_clock {name} {
    global out_dir flow_corners
    set channel [open $out_dir/$name.clock.txt w]
    puts $channel [format "%-6s %-6s %7s %8s %8s %8s %8s" clock corner sinks least mean most spread]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach scene $flow_corners {
            set values [dict values [flow_register_latency $clock_name $scene]]
            if {![llength $values]} {
                continue
            }
            set least [tcl::mathfunc::min {*}$values]
            set most  [tcl::mathfunc::max {*}$values]
            set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $channel [format "%-6s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock_name $scene [llength $values] \
                $least $mean $most [expr {$most - $least}]]
        }
    }
    with_output_to_variable text { report_clock_skew -digits 1 }
    puts $channel \n$text
    close $channel
}
