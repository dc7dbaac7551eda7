# ----------------------------------------------------------------------------
# eco_clock.tcl  Clock nets over their transition limit, mended on a routed level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow_load
flow_hook eco
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_channel.tcl]
set prefix $::env(ECO_PREFIX)
set stage  $::env(ECO_NAME)

# ============================================================================
# Limits and transitions
# ============================================================================

read_sdc $::env(ECO_CLOCK_LIMITS)
set limits [dict create]
set channel [open $::env(ECO_CLOCK_LIMITS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s+(\S+)\s+-clock_path\s+\[get_clocks\s+(\S+)\]\s*$} $line -> value clock]} {
        dict set limits $clock $value
    } elseif {[regexp {^\s*set_max_transition} $line]} {
        error "$stage: unread limit: $line"
    }
}
close $channel
if {![dict size $limits]} {
    error "$stage: no clock transition limit in $::env(ECO_CLOCK_LIMITS)"
}

# Clock pins over their clock's limit less the margin at either corner: a
# dict of net name and a list of pin, slew and limit. The margin covers the
# difference between the flow's extraction and sign-off's.
set margin $::env(ECO_CLOCK_MARGIN)

proc clock_misses {{net_names {}}} {
    global limits margin
    set misses [dict create]
    set nets [expr {[llength $net_names] ? [get_nets $net_names] : [sta::find_all_clk_nets]}]
    foreach pin [get_pins -of_objects $nets] {
        set slew [get_property $pin slew_max]
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {[dict exists $limits $name] && $slew > [dict get $limits $name] - $margin} {
                set net [get_full_name [get_nets -of_objects $pin]]
                dict lappend misses $net [list [get_full_name $pin] $slew [dict get $limits $name]]
            }
        }
    }
    return $misses
}

eco_start
flow_read_extraction ${stage}_start
set before [clock_misses]
set report [list "clock pins over their limit less $margin ps before the ECO: [llength [concat {*}[dict values $before]]]"]
dict for {net pins} $before {
    foreach entry $pins {
        lappend report [format "  %-50s %-50s %6.1f ps, limit %s ps" $net {*}$entry]
    }
}

eco_route_start
eco_filler_runs

# ============================================================================
# Drivers
# ============================================================================

# A cell that drives a net over its limit takes its SLVT twin where it has
# one, which keeps its footprint and its place, if that alone mends the net.
set swapped {}
dict for {net pins} $before {
    set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] 0]
    if {$driver eq ""} {
        continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [$inst getMaster]
    if {[regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL twin] && [$db findMaster $twin] ne "NULL"} {
        $inst swapMaster [$db findMaster $twin]
        if {[dict size [clock_misses [list $net]]]} {
            $inst swapMaster $master
        } else {
            lappend swapped [$inst getName]
            lappend report "  $net: driver [$inst getName] swapped from [$master getName] to $twin"
        }
    }
}

# ============================================================================
# Buffers
# ============================================================================

# Where a pin is still over its limit on the old wires, it is the wire that
# sets its transition: the pins within 15 um of one another take a buffer
# like their driver, or of the tree's kind, halfway between the driver and
# them. A port is the outside driver of the SDC, so its buffer goes beside
# the pin, and the wire beyond is the buffer's to drive.
# Where the driver of a net is, and whether it is a port
proc driver_point {net} {
    global block
    set odb_net [$block findNet $net]
    foreach iterm [$odb_net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list 0 {*}[cell_centre [$iterm getInst]]]
        }
    }
    foreach bterm [$odb_net getBTerms] {
        set box [$bterm getBBox]
        return [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "driver_point: net $net has no driver"
}

set inserted {}
set count 0
dict for {net pins} [clock_misses] {
    set loads {}
    foreach entry $pins {
        set pin [get_pins [lindex $entry 0]]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        lappend loads [list [$inst findITerm [get_property $pin lib_pin_name]] {*}[cell_centre $inst]]
    }
    set groups {}
    foreach load $loads {
        lassign $load iterm x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex [lindex $groups $index] 0] first fx fy
            if {abs($fx - $x) + abs($fy - $y) <= 15 * $dbu} {
                lset groups $index [concat [lindex $groups $index] [list $load]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $load]
        }
    }
    lassign [driver_point $net] from_port driver_x driver_y
    set odb_net [$block findNet $net]

    # A port's pin may lie in a channel without rows, where the repeater
    # gets a row of its own (eco_channel.tcl).
    if {$from_port} {
        set port [[lindex [$odb_net getBTerms] 0] getName]
        set buffer [channel_repeater $port [lindex $cts(buffers) end] ${prefix}channel_]
        lappend inserted [$buffer getName] ${prefix}channel_TAP_left ${prefix}channel_TAP_right
        lappend report "  $net: [$buffer getName] added beside the pin of $port, in a row of its own"
        continue
    }

    # A cell's net whose loads lie within 100 um of one another is a local
    # branch: one buffer at the middle of all its loads takes them all, so
    # that the branch keeps its balance and the cell drives a short wire.
    set all_loads {}
    foreach iterm [$odb_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend all_loads [list $iterm {*}[cell_centre [$iterm getInst]]]
        }
    }
    set xs [lmap load $all_loads { lindex $load 1 }]
    set ys [lmap load $all_loads { lindex $load 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= 100 * $dbu} {
        set groups [list $all_loads]
        set driver_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set driver_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
    set master [$db findMaster [expr {[info exists cts(buffers)] ? [lindex $cts(buffers) end] : $cts(trunk_buffer)}]]
    foreach iterm [$odb_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set master [[$iterm getInst] getMaster]
        }
    }
    foreach group $groups {
        set xs [lmap load $group { lindex $load 1 }]
        set ys [lmap load $group { lindex $load 2 }]
        set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $driver_x) / 2}]
        set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $driver_y) / 2}]
        set buffer [odb::dbInst_create $block $master ${prefix}clock_buffer_$count]
        set output [odb::dbNet_create $block ${prefix}clock_net_$count]
        $output setSigType CLOCK
        incr count
        [$buffer findITerm A] connect $odb_net
        [$buffer findITerm Y] connect $output
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $output
        }
        set distance [eco_slot $buffer $x $y $stage]
        lappend inserted [$buffer getName]
        lappend report [format "  %s: %s added %.1f um from halfway to %d pins, such as %s" $net [$buffer getName] \
            $distance [llength $group] [[[lindex $group 0 0] getInst] getName]]
    }
}

eco_check_moved $stage

# ============================================================================
# Route and results
# ============================================================================

set rerouted [eco_route $stage $prefix]
flow_read_extraction $stage

# ============================================================================
# Hold
# ============================================================================

# A branch that now arrives later may break hold, mostly on the scan paths
# between neighbours. The rows have no room for the repair's own hold
# cells, which keeps every filler, so each end that misses the hold margin
# on the extracted wires gets a small buffer in front of its pin, placed in
# the nearest run of fillers, and is routed in turn.
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set hold_count 0
for {set round 1} {$round <= 3 && [worst_slack -min] < $repair(hold_margin)} {incr round} {
    global_route -start_incremental
    eco_filler_runs
    set ends [lsort -unique [lmap path_end [find_timing_paths -path_delay min -slack_max $repair(hold_margin) \
        -group_path_count 1000 -endpoint_path_count 1] { get_full_name [get_property $path_end endpoint] }]]
    foreach end $ends {
        set pin [get_pins $end]
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block $hold_buffer ${prefix}hold_buffer_$hold_count]
        set output [odb::dbNet_create $block ${prefix}hold_net_$hold_count]
        incr hold_count
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm disconnect
        $iterm connect $output
        lassign [cell_centre $inst] x y
        eco_slot $buffer $x $y $stage
        lappend inserted [$buffer getName]
        lappend report "  [$buffer getName] added in front of $end in hold round $round"
    }
    eco_check_moved $stage
    set rerouted [lsort -unique [concat $rerouted [eco_route $stage $prefix]]]
    flow_read_extraction $stage
}

flow_save
set after [clock_misses]
lassign [eco_counts] added_fillers resized
lappend report "cells added: [llength $inserted]; cells resized: $resized; fillers removed:\
    [llength $eco_removed_fillers]; fillers added: $added_fillers; nets rerouted: [llength $rerouted]"
lappend report "clock pins over their limit less $margin ps after the ECO: [llength [concat {*}[dict values $after]]]"
dict for {net pins} $after {
    foreach entry $pins {
        lappend report [format "  %-50s %-50s %6.1f ps, limit %s ps" $net {*}$entry]
    }
}
foreach name [lsort $inserted] {
    lappend report "added $name"
}
foreach name [lsort $swapped] {
    lappend report "resized $name"
}
foreach name [lsort $eco_removed_fillers] {
    lappend report "removed $name"
}
foreach name [lsort $rerouted] {
    lappend report "rerouted $name"
}
set channel [open $out_dir/clock.txt w]
puts $channel [join $report \n]
close $channel
puts [join [lrange $report 0 20] \n]

flow_report $stage
flow_report_clock $stage
if {[dict size $after]} {
    error "$stage: [llength [concat {*}[dict values $after]]] clock pins are still over their limit"
}
