# ----------------------------------------------------------------------------
# eco_metal.tcl  Metal-only functional patch on spare cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow_load
flow_hook eco

source [file join [file dirname [info script]] eco_common.tcl]
source $::env(ECO_BINDING)
set stage $::env(ECO_NAME)

# ============================================================================
# Start state
# ============================================================================

eco_start
set start_cells [lsort [lmap inst [$block getInsts] { $inst getName }]]

# Clock arrival at every register on the extracted wires, for the used
# spare flops' clock leaves
flow_read_extraction ${stage}_start
set latency [flow_register_latency clk SS]

eco_route_start

# ============================================================================
# Nets of the patch
# ============================================================================

set patch_net_of [dict create]
proc patch_net {ref} {
    global block patch_net_of
    switch -- [lindex $ref 0] {
        new {
            set name [lindex $ref 1]
            if {![dict exists $patch_net_of $name]} {
                dict set patch_net_of $name [odb::dbNet_create $block $name]
            }
            return [dict get $patch_net_of $name]
        }
        pin {
            lassign $ref kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "$::stage: no instance $name in the layout"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "$::stage: $name/$pin drives no net"
            }
            return $net
        }
        port {
            set net [[$block findBTerm [lindex $ref 1]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        default {
            error "$::stage: unhandled reference $ref"
        }
    }
}

# A spare's pin leaves its tie net for the patch's net; a pin bound to 0
# stays on the tie.
proc bind_pin {inst pin ref} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$::stage: [$inst getName] has no pin $pin"
    }
    if {[lindex $ref 0] eq "constant"} {
        if {[lindex $ref 1] ne "0" || [$iterm getNet] eq "NULL"} {
            error "$::stage: [$inst getName]/$pin is bound to [lindex $ref 1], which no tie gives"
        }
        return
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [patch_net $ref]
}

# A used spare and its tie net are free to change from here on.
proc spare_inst {name master_name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        error "$::stage: no spare $name of $master_name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    return $inst
}

# ============================================================================
# Spare gates and flops
# ============================================================================

set used {}
foreach gate $metal_gates {
    lassign $gate name master_name pins
    set inst [spare_inst $name $master_name]
    dict for {pin ref} $pins {
        bind_pin $inst $pin $ref
    }
    lappend used $name
}

set spare_flops {}
foreach flop $metal_flops {
    lassign $flop name register pins sharing
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
        error "$stage: no spare flop $name"
    }
    spare_inst $name [[$inst getMaster] getName]
    dict for {pin ref} $pins {
        bind_pin $inst $pin $ref
    }
    lappend spare_flops [list $inst $register $sharing]
    lappend used $name
}

# Changed registers take their new inputs. The gates that drove the old
# inputs stay, idle, since no cell may be removed.
foreach entry $metal_rewired {
    lassign $entry name pin ref
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$stage: no register $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $ref]
}

# ============================================================================
# Clock and scan enable of the used spare flops
# ============================================================================

# Each takes the nearest leaf net of the registers that share its clock,
# among those whose flops within 20 um see an arrival within 10 ps of the
# mean over its unit's flops of that clock, and that have fewer sinks than
# the tree's cluster size. Its scan enable is that of the leaf's flop.
foreach flop $spare_flops {
    lassign $flop inst register sharing
    set unit [join [lrange [split $register .] 0 end-1] .]
    lassign [cell_centre $inst] x y
    set arrivals [lmap name $sharing {
        expr {[string match $unit.* $name] && [dict exists $latency $name] ? [dict get $latency $name] : [continue]}
    }]
    if {![llength $arrivals]} {
        set arrivals [lmap name $sharing { expr {[dict exists $latency $name] ? [dict get $latency $name] : [continue]} }]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set best ""
    foreach name $sharing {
        set other [$block findInst $name]
        if {$other eq "NULL" || ![dict exists $latency $name] || abs([dict get $latency $name] - $mean) > 10.0} {
            continue
        }
        lassign [cell_centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance > 20 * $dbu} {
            continue
        }
        set leaf [[$other findITerm CLK] getNet]
        if {[llength [$leaf getITerms]] - 1 >= $cts(cluster_size)} {
            continue
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "$stage: no clock leaf within 20 um of [$inst getName] at the arrival of $unit"
    }
    foreach pin {CLK SE} {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [[$best findITerm $pin] getNet]
    }
    puts [format "%s: %s (for %s) on the clock leaf %s of %s, %.1f um away, mean arrival %.1f ps" $stage \
        [$inst getName] $register [[[$best findITerm CLK] getNet] getName] [$best getName] \
        [expr {$best_distance / double($dbu)}] $mean]
}

# ============================================================================
# Scan chain
# ============================================================================

# Each used spare flop goes into the chain of the nearest chain flop, ahead
# of it: the flop before feeds its scan input, and its output feeds that
# chain flop's.
set chain_of [dict create]
set chains [dict create]
foreach path [lsort [glob $::env(ECO_CHAINS)/chain_*.txt]] {
    regexp {chain_(\d+)\.txt$} $path -> chain
    set channel [open $path]
    set flops [split [string trim [read $channel]] \n]
    close $channel
    dict set chains $chain $flops
    set index 0
    foreach name $flops {
        dict set chain_of $name [list $chain $index]
        incr index
    }
}
# The link goes where the chain flops on either side share the spare's
# clock leaf, or failing that the one after it, so that the shift paths see
# no skew that no buffer could mend; the nearest such place is taken.
set spliced {}
foreach flop $spare_flops {
    lassign $flop inst register
    lassign [cell_centre $inst] x y
    set leaf [[$inst findITerm CLK] getNet]
    set next ""
    set next_rank 4
    dict for {name position} $chain_of {
        lassign $position chain index
        if {$index == 0} {
            continue
        }
        set candidate [$block findInst $name]
        set previous [$block findInst [lindex [dict get $chains $chain] [expr {$index - 1}]]]
        set rank [expr {([[$candidate findITerm CLK] getNet] eq $leaf ? 0 : 2) + \
                        ([[$previous findITerm CLK] getNet] eq $leaf ? 0 : 1)}]
        lassign [cell_centre $candidate] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$rank < $next_rank || ($rank == $next_rank && $distance < $next_distance)} {
            set next $name
            set next_rank $rank
            set next_distance $distance
        }
    }
    lassign [dict get $chain_of $next] chain index
    set next_in [[$block findInst $next] findITerm SI]
    set link [$next_in getNet]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $link
    $next_in disconnect
    $next_in connect [[$inst findITerm QN] getNet]
    set name [string map {\\ {}} [$inst getName]]
    dict set chains $chain [linsert [dict get $chains $chain] $index $name]
    set index 0
    foreach member [dict get $chains $chain] {
        dict set chain_of $member [list $chain $index]
        incr index
    }
    lappend spliced [format "chain %s: %s ahead of %s, %s" $chain $name $next \
        [lindex {"both neighbours on its clock leaf" "the next flop on its clock leaf"
                 "the previous flop on its clock leaf" "no neighbour on its clock leaf"} $next_rank]]
}

file mkdir $out_dir/chains
set channel [open $out_dir/chains/chains.txt w]
puts $channel [format "%-6s %-6s %7s" chain clock length]
dict for {number names} $chains {
    puts $channel [format "%-6s %-6s %7d" $number clk [llength $names]]
    set list [open $out_dir/chains/chain_$number.txt w]
    puts $list [join $names \n]
    close $list
}
close $channel

# ============================================================================
# Timing of the bound patch
# ============================================================================

# The binding picks spares by distance alone, so the patch is timed before
# any wire changes: the start's extraction for the nets that kept their
# pins, placement estimates for the others. A used spare on a path that
# misses setup or hold stops the stage here, since routing would not mend
# it; the worst such path is written beside the log.
array set worst_slack {setup INF hold INF}
array set worst_pin {setup "" hold ""}
foreach pin [get_pins -of_objects [get_cells $used]] {
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {$slack ne "INF" && ($worst_slack($check) eq "INF" || $slack < $worst_slack($check))} {
            set worst_slack($check) $slack
            set worst_pin($check) [get_full_name $pin]
        }
    }
}

set bound_timing {}
foreach {check delay} {setup max hold min} {
    if {$worst_slack($check) eq "INF"} {
        error "$stage: no $check path runs through the used spares"
    }
    lappend bound_timing [format "%s before routing: %+.1f ps at %s" $check $worst_slack($check) $worst_pin($check)]
    puts "$stage: [lindex $bound_timing end]"
    if {$worst_slack($check) < 0} {
        with_output_to_variable text {
            report_checks -path_delay $delay -through [get_pins $worst_pin($check)] -digits 1
        }
        set channel [open $out_dir/$stage.bound_$check.txt w]
        puts -nonewline $channel $text
        close $channel
        error [format "%s: the bound patch misses %s before routing by %.1f ps at %s (%s)" $stage $check \
            [expr {-$worst_slack($check)}] $worst_pin($check) $out_dir/$stage.bound_$check.txt]
    }
}

# ============================================================================
# Route what changed
# ============================================================================

# The base layers must stay as they were: no cell added, removed, moved or
# resized, and no filler added where the routing needs none.
eco_check_moved $stage
set rerouted [eco_route $stage eco_metal_]
lassign [eco_counts] added_fillers resized
set end_cells [lsort [lmap inst [$block getInsts] { $inst getName }]]
if {$end_cells ne $start_cells || $added_fillers || $resized} {
    error "$stage: the cells changed ([llength $start_cells] before, [llength $end_cells] after,\
        $added_fillers fillers added, $resized resized)"
}

# ============================================================================
# Results
# ============================================================================

# Each used spare flop and the register that it holds, for equivalence
set channel [open $out_dir/registers.map w]
foreach flop $spare_flops {
    lassign $flop inst register
    puts $channel "[string map {\\ {}} [$inst getName]] $register"
}
close $channel

set channel [open $out_dir/patch.txt w]
puts $channel "spare gates used: [llength $metal_gates]"
puts $channel "spare flops used: [llength $metal_flops]"
puts $channel "registers rewired: [llength $metal_rewired]"
puts $channel "cells added, removed, moved or resized: 0"
puts $channel "nets rerouted: [llength $rerouted]"
foreach line $bound_timing {
    puts $channel $line
}
foreach line $spliced {
    puts $channel $line
}
foreach name [lsort $used] {
    puts $channel "used $name"
}
foreach name [lsort $rerouted] {
    puts $channel "rerouted $name"
}
close $channel

flow_save
flow_read_extraction $stage
flow_report $stage
flow_report_clock $stage
