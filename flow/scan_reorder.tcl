# ----------------------------------------------------------------------------
# scan_reorder.tcl  Scan chains reordered by clock tree leaf
# ----------------------------------------------------------------------------
# Sourced by cts.tcl once the tree is built. Each chain keeps its flops, its
# scan input and its output gate. Flops on the same leaf net follow each other,
# so most shift links share the whole tree and need no hold buffer; the leaves
# are taken in the order of the placement stitch, which keeps links short.

set block [ord::get_db_block]

# ============================================================================
# Netlist walks
# ============================================================================

# Scan flops behind a net, through the buffers and inverters that repair put
# in, with the count of inversions on the way
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
            lappend found [list $inst $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output [expr {$inverted ^ [string match INV* $master]}]]
            }
        }
    }
    return $found
}

# Whether a net reaches the chain's output gate, through buffers and pairs of
# inverters, which repair can leave there once the last flop's output also
# feeds logic
proc reaches_gate {net name {inverted 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] eq $name} {
            if {!$inverted} {
                return 1
            }
            continue
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [reaches_gate $output $name [expr {$inverted ^ [string match INV* $master]}]]} {
                return 1
            }
        }
    }
    return 0
}

# Buffers and inverters that drive nothing once the old links are gone,
# spare cells aside
proc remove_idle_buffers {block} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# ============================================================================
# Chains
# ============================================================================

set report {}
foreach {chain clock} $scan(chains) {
    set gate [$block findInst "scan_out_gate_$chain"]

    # Chain as stitched
    set order {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next [scan_loads $net]
        if {![llength $next]} {
            break
        }
        lassign [lindex $next 0] inst inverted
        if {[llength $next] > 1 || $inverted} {
            error "scan_reorder: chain $chain forks or inverts ahead of [$inst getName]"
        }
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {![llength $order]} {
        error "scan_reorder: no scan flop follows scan_in\[$chain\]"
    }
    if {![reaches_gate [[[lindex $order end] findITerm QN] getNet] [$gate getName]]} {
        error "scan_reorder: chain $chain does not end at [$gate getName]"
    }
    set head [[[lindex $order 0] findITerm SI] getNet]

    # Leaves in the order of their mean place in the chain
    set leaves [dict create]
    set rank 0
    foreach inst $order {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $rank $inst]
        incr rank
    }
    set ranked {}
    dict for {leaf members} $leaves {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
        lappend ranked [list $mean $members]
    }
    set new_order {}
    foreach entry [lsort -real -index 0 $ranked] {
        foreach member [lindex $entry 1] {
            lappend new_order [lindex $member 1]
        }
    }

    # A chain must not end on a synchronizer's first stage, whose output may
    # feed only its second stage.
    for {set index [expr {[llength $new_order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $new_order $index] getName]
        if {![tcl::mathfunc::max 0 {*}[lmap pattern $scan(first_stage) { string match $pattern $name }]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_reorder: chain $chain holds only synchronizer first stages"
    }
    set new_order [concat [lreplace $new_order $index $index] [list [lindex $new_order $index]]]

    # Stitch anew
    set previous $head
    foreach inst $new_order {
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set gate_in [$gate findITerm A]
    $gate_in disconnect
    $gate_in connect $previous

    set changes 0
    set previous ""
    foreach inst $new_order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    lappend report [list $chain $clock [llength $new_order] [dict size $leaves] $changes]

    set channel [open $out_dir/chain_$chain.txt w]
    foreach inst $new_order {
        puts $channel [string map {\\ {}} [$inst getName]]
    }
    close $channel
}
set removed [remove_idle_buffers $block]

set channel [open $out_dir/chains.txt w]
puts $channel [format "%-6s %-6s %7s %7s %12s" chain clock length leaves "leaf changes"]
foreach row $report {
    puts $channel [format "%-6s %-6s %7d %7d %12d" {*}$row]
}
close $channel
puts "scan_reorder: [llength $report] chains, $removed idle buffers removed"
