# ----------------------------------------------------------------------------
# eco_patch.tcl  Functional patch on a routed level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow_load
flow_hook eco

source [file join [file dirname [info script]] eco_common.tcl]
set prefix $::env(ECO_PREFIX)
source $::env(ECO_PATCH)

# ============================================================================
# Start state
# ============================================================================

eco_start

# Clock arrival at every register on the extracted wires, for the new flops'
# clock leaves
flow_read_extraction $::env(ECO_NAME)_start
set latency [flow_register_latency clk SS]

eco_route_start

# ============================================================================
# Cells and nets of the patch
# ============================================================================

proc patch_net {ref} {
    global block patch_net_of
    switch -- [lindex $ref 0] {
        new {
            return [dict get $patch_net_of [lindex $ref 1]]
        }
        pin {
            lassign $ref kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_patch: no instance $name in the layout"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco_patch: $name/$pin drives no net"
            }
            return $net
        }
        port {
            # A port that feeds one buffer is read behind it.
            set net [[$block findBTerm [lindex $ref 1]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        default {
            error "eco_patch: unhandled reference $ref"
        }
    }
}

set patch_net_of [dict create]
foreach name $patch_nets {
    dict set patch_net_of $name [odb::dbNet_create $block $name]
}

set added {}
foreach gate $patch_gates {
    lassign $gate name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_patch: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin ref} $pins {
        [$inst findITerm $pin] connect [patch_net $ref]
    }
    lappend added $inst
}

# New registers become scan flops, like every flop of the layout.
set new_flops {}
foreach flop $patch_flops {
    lassign $flop name master_name pins sharing
    if {![regexp {^(DFF\w+)_ASAP7_75t_(L|SL)$} $master_name -> plain flavor] ||
        ![dict exists $kit_scan_swap $plain]} {
        error "eco_patch: no scan twin for $master_name"
    }
    set master [$db findMaster [dict get $kit_scan_swap $plain]_ASAP7_75t_$flavor]
    # The database keeps the brackets of register names escaped.
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    dict for {pin ref} $pins {
        [$inst findITerm $pin] connect [patch_net $ref]
    }
    lappend added $inst
    lappend new_flops [list $inst $sharing]
}

# Changed registers take their new inputs; the old input nets are kept to
# find what the patch leaves dead.
set released {}
foreach entry $patch_rewired {
    lassign $entry name pin ref
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: no register $name in the layout"
    }
    set iterm [$inst findITerm $pin]
    lappend released [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $ref]
}

# ============================================================================
# Dead gates
# ============================================================================

# A gate whose outputs no longer reach a pin or a port is removed, and its
# inputs are looked at in turn.
set swept {}
set queue $released
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers || $driver eq ""} {
        continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set other [$iterm getNet]
            if {[llength [$other getBTerms]] || [llength [$other getITerms]] > 1} {
                set busy 1
            }
        }
    }
    if {$busy || [string match {*DFF*} [[$driver getMaster] getName]] ||
        [string match {SDF*} [[$driver getMaster] getName]] || [string match {ICG*} [[$driver getMaster] getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend queue $input
        }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
}
foreach net $released {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# ============================================================================
# Places
# ============================================================================

# Each new cell starts at the mean of the cells it connects to, the new ones
# taken where the round before put them.
set added_names [lmap inst $added { $inst getName }]
set target_of [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set name [$neighbour getName]
                if {[dict exists $target_of $name]} {
                    lassign [dict get $target_of $name] x y
                } elseif {$name in $added_names} {
                    continue
                } else {
                    lassign [cell_centre $neighbour] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set target_of [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

foreach inst $added {
    lassign [dict get $target_of [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock and scan enable of the new flops
# ============================================================================

# The new flops join leaves of the tree whose flops within 20 um of them see
# a clock arrival within 10 ps of the mean over the unit's flops of that
# clock, so that the new paths see the unit's skew. Each takes the nearest
# such leaf that still has fewer sinks than the tree's cluster size, and the
# scan enable of the flop that stands for that leaf.
set leaves_of [dict create]
foreach flop $new_flops {
    lassign $flop inst sharing
    set unit [join [lrange [split [$inst getName] .] 0 end-1] .]
    set key [list $unit [lindex $sharing 0]]
    if {[dict exists $leaves_of $key]} {
        continue
    }
    set members [lmap other $new_flops {
        expr {[lindex $other 1] eq $sharing ? [lindex $other 0] : [continue]}
    }]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex [cell_centre $member] 0 }]] / [llength $members]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex [cell_centre $member] 1 }]] / [llength $members]}]
    set arrivals [lmap name $sharing {
        expr {[string match $unit.* $name] && [dict exists $latency $name] ? [dict get $latency $name] : [continue]}
    }]
    if {![llength $arrivals]} {
        set arrivals [lmap name $sharing { expr {[dict exists $latency $name] ? [dict get $latency $name] : [continue]} }]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set leaves [dict create]
    foreach name $sharing {
        set other [$block findInst $name]
        if {$other eq "NULL" || ![dict exists $latency $name] || abs([dict get $latency $name] - $mean) > 10.0} {
            continue
        }
        lassign [cell_centre $other] ox oy
        if {abs($ox - $centre_x) + abs($oy - $centre_y) > 20 * $dbu} {
            continue
        }
        set leaf [[$other findITerm CLK] getNet]
        if {![dict exists $leaves $leaf]} {
            dict set leaves $leaf [list $other [expr {[llength [$leaf getITerms]] - 1}]]
        }
    }
    if {![dict size $leaves]} {
        error "eco_patch: no clock leaf near the new flops of $unit at its arrival"
    }
    puts [format "eco_patch: %d clock leaves near the new flops of %s within 10 ps of its mean arrival %.1f ps" \
        [dict size $leaves] $unit $mean]
    dict set leaves_of $key $leaves
}
foreach flop $new_flops {
    lassign $flop inst sharing
    set unit [join [lrange [split [$inst getName] .] 0 end-1] .]
    set key [list $unit [lindex $sharing 0]]
    set leaves [dict get $leaves_of $key]
    lassign [cell_centre $inst] x y
    set best ""
    dict for {leaf entry} $leaves {
        lassign $entry other sinks
        if {$sinks >= $cts(cluster_size)} {
            continue
        }
        lassign [cell_centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_patch: every clock leaf near [$inst getName] is full"
    }
    lassign [dict get $leaves $best] other sinks
    [$inst findITerm CLK] connect $best
    [$inst findITerm SE] connect [[$other findITerm SE] getNet]
    dict set leaves $best [list $other [incr sinks]]
    dict set leaves_of $key $leaves
}

# ============================================================================
# Scan chain
# ============================================================================

# The new flops go into the chain of the nearest chain flop, ahead of it, in
# the order of a path from the flop before it.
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
set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $new_flops { lindex [cell_centre [lindex $flop 0]] 0 }]] / [llength $new_flops]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $new_flops { lindex [cell_centre [lindex $flop 0]] 1 }]] / [llength $new_flops]}]
set next ""
dict for {name position} $chain_of {
    if {[lindex $position 1] == 0} {
        continue
    }
    lassign [cell_centre [$block findInst $name]] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$next eq "" || $distance < $next_distance} {
        set next $name
        set next_distance $distance
    }
}
lassign [dict get $chain_of $next] chain index
set previous [lindex [dict get $chains $chain] [expr {$index - 1}]]
lassign [cell_centre [$block findInst $previous]] x y
set left [lmap flop $new_flops { lindex $flop 0 }]
set order {}
while {[llength $left]} {
    set best ""
    foreach inst $left {
        lassign [cell_centre $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    lassign [cell_centre $best] x y
}

set next_in [[$block findInst $next] findITerm SI]
set link [$next_in getNet]
foreach inst $order {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
}
$next_in disconnect
$next_in connect $link

set flops [dict get $chains $chain]
set flops [linsert $flops $index {*}[lmap inst $order { string map {\\ {}} [$inst getName] }]]
dict set chains $chain $flops
file mkdir $out_dir/chains
set channel [open $out_dir/chains/chains.txt w]
puts $channel [format "%-6s %-6s %7s %7s %12s" chain clock length leaves "leaf changes"]
dict for {number names} $chains {
    set leaves [dict create]
    set changes 0
    set last ""
    foreach name $names {
        set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
        dict set leaves $leaf 1
        if {$last ne "" && $leaf ne $last} {
            incr changes
        }
        set last $leaf
    }
    puts $channel [format "%-6s %-6s %7d %7d %12d" $number clk [llength $names] [dict size $leaves] $changes]
    set list [open $out_dir/chains/chain_$number.txt w]
    puts $list [join $names \n]
    close $list
}
close $channel

# ============================================================================
# Timing of the patch
# ============================================================================

# Hold is repaired where the patch's cells stand now, on top of the others,
# so that its buffers find room with them. Cells and nets of the start keep
# their sizes and places; a net of the start whose pins changed may take
# buffers.
set held [hold_start]
estimate_parasitics -placement
repair_timing -hold -hold_margin $repair(hold_margin)
release_start $held

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_place [$inst getName]]} {
        lappend added $inst
    }
}
set added_names [lmap inst $added { $inst getName }]
foreach inst $added {
    if {![dict exists $target_of [$inst getName]]} {
        dict set target_of [$inst getName] [cell_centre $inst]
    }
}

# ============================================================================
# Room
# ============================================================================

# Each new cell takes the nearest run of fillers and decaps that holds it.
eco_filler_runs
set displacements {}

# The cell with most connections to cells already in place goes next, at the
# mean of those, so that the patch stays together.
proc settled_target {inst placed} {
    global block
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && ([dict exists $placed [$neighbour getName]] ||
                                        ![dict exists $::target_of [$neighbour getName]])} {
                lassign [cell_centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    list [llength $xs] $xs $ys
}
set placed [dict create]
set waiting $added
while {[llength $waiting]} {
    set inst ""
    foreach candidate $waiting {
        lassign [settled_target $candidate $placed] count xs ys
        if {$inst eq "" || $count > $best_count} {
            set inst $candidate
            set best_count $count
            set best_xs $xs
            set best_ys $ys
        }
    }
    set waiting [lsearch -all -inline -not -exact $waiting $inst]
    dict set placed [$inst getName] 1
    if {$best_count} {
        set x [expr {[tcl::mathop::+ {*}$best_xs] / $best_count}]
        set y [expr {[tcl::mathop::+ {*}$best_ys] / $best_count}]
    } else {
        lassign [dict get $target_of [$inst getName]] x y
    }
    lappend displacements [eco_slot $inst $x $y eco_patch]
}

# Synthesis leaves the new logic untimed, like the rest of the design until
# its repair. Once the patch has its places, its own cells change threshold
# where setup needs it, which keeps their footprints.
set held [hold_start]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap
release_start $held

set displacements [lsort -real $displacements]
puts [format "eco_patch: cells placed %.2f um from their targets on average, %.2f um at most" \
    [expr {[tcl::mathop::+ {*}$displacements] / [llength $displacements]}] [lindex $displacements end]]

eco_check_moved eco_patch

# ============================================================================
# Route what changed
# ============================================================================

set rerouted [eco_route $::env(ECO_NAME) $prefix]

# ============================================================================
# Results
# ============================================================================

lassign [eco_counts] added_fillers resized
set channel [open $out_dir/patch.txt w]
puts $channel "cells added:     [llength $added] ([llength $patch_gates] gates and [llength $new_flops] flops of the patch before repair)"
puts $channel "fillers added:   $added_fillers"
puts $channel "cells resized:   $resized"
puts $channel "gates swept:     [llength $swept]"
puts $channel "fillers removed: [llength $eco_removed_fillers]"
puts $channel "nets rerouted:   [llength $rerouted]"
puts $channel "chain $chain: [llength $order] flops ahead of $next"
foreach name [lsort $swept] {
    puts $channel "swept $name"
}
foreach name [lsort $eco_removed_fillers] {
    puts $channel "removed $name"
}
foreach name [lsort $rerouted] {
    puts $channel "rerouted $name"
}
close $channel

flow_save
flow_read_extraction $::env(ECO_NAME)
flow_report $::env(ECO_NAME)
flow_report_clock $::env(ECO_NAME)
