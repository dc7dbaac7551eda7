# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ----------------------------------------------------------------------------
# Sourced by place.tcl after the first global placement. The scan flops of
# each clock are split into bands by y, one band a chain, and each chain runs
# west to east through its band in columns of alternating direction. Every
# chain output is gated by test_mode at its port, so the scan outputs hold 0
# in functional mode.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Clock root of a net, through clock gates, buffers and inverters
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_roots($net) $root
    return $root
}

# A new gate goes halfway between its driver and its port, for the
# legalizer to settle.
proc place_between {gate inst port} {
    lassign [$inst getLocation] x0 y0
    set box [$port getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $gate setPlacementStatus PLACED
}

# ============================================================================
# Scan flops by clock
# ============================================================================

array unset flops
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        error "scan_stitch: no clock port reaches [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set chain_clocks [lsort -unique [lmap {chain clock} $scan(chains) { set clock }]]
foreach root [array names flops] {
    if {$root ni $chain_clocks} {
        error "scan_stitch: [llength $flops($root)] scan flops on $root, which has no chain"
    }
}

# ============================================================================
# Chain order
# ============================================================================

set test_mode [[$block findBTerm test_mode] getNet]
set and2      [$db findMaster $kit_and2]
set report    {}

foreach clock $chain_clocks {
    set chains [lmap {chain on} $scan(chains) { if {$on ne $clock} continue; set chain }]
    set members [lsort -real -index 2 $flops($clock)]
    set count   [llength $members]
    set bands   [llength $chains]

    for {set band 0} {$band < $bands} {incr band} {
        set chain [lindex $chains $band]
        set first [expr {$band * $count / $bands}]
        set last  [expr {($band + 1) * $count / $bands - 1}]
        set order {}
        foreach flop [lrange $members $first $last] {
            lassign $flop inst x y
            set column [expr {int($x / $scan(column))}]
            set rank   [expr {$column % 2 ? -$y : $y}]
            lappend order [list $inst $column $rank]
        }
        set order [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $order]] { lindex $entry 0 }]

        # A chain must not end on a synchronizer's first stage, whose output
        # may feed only its second stage.
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            set name [[lindex $order $index] getName]
            if {![tcl::mathfunc::max 0 {*}[lmap pattern $scan(first_stage) { string match $pattern $name }]]} {
                break
            }
        }
        if {$index < 0} {
            error "scan_stitch: chain $chain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        # Port to first flop, flop to flop
        set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous $scan_in
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # Last flop to port through the test_mode gate. The tie that the RTL
        # leaves on the unstitched output keeps its other loads, if any.
        set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set loads {}
        set ties  {}
        foreach iterm [$scan_out getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
                continue
            }
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName] in the netlist"
            }
            $iterm disconnect
            lappend ties $iterm
        }
        if {[llength $loads]} {
            set rest [odb::dbNet_create $block "scan_out_tie_$chain"]
            foreach iterm [concat $ties $loads] {
                $iterm disconnect
                $iterm connect $rest
            }
        } else {
            foreach iterm $ties {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set gate [odb::dbInst_create $block $and2 "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $test_mode
        [$gate findITerm Y] connect $scan_out
        place_between $gate [lindex $order end] [$block findBTerm "scan_out\[$chain\]"]

        lappend report [list $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
        set channel [open $out_dir/chain_$chain.txt w]
        foreach inst $order {
            puts $channel [string map {\\ {}} [$inst getName]]
        }
        close $channel
    }
}

# Chains of hardened blocks pass through to their ports, gated by test_mode
# there as well, since the block's own gate is invisible in its timing view.
if {[info exists scan(passed)]} {
    lassign $scan(passed) low high
    for {set chain $low} {$chain <= $high} {incr chain} {
        set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set drivers [lmap iterm [$scan_out getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $drivers] != 1 || ![[[[lindex $drivers 0] getInst] getMaster] isBlock]} {
            error "scan_stitch: scan_out\[$chain\] is not driven by one hardened block"
        }
        set driver [lindex $drivers 0]
        set block_out [odb::dbNet_create $block "scan_out_block_$chain"]
        $driver disconnect
        $driver connect $block_out
        set gate [odb::dbInst_create $block $and2 "scan_out_gate_$chain"]
        [$gate findITerm A] connect $block_out
        [$gate findITerm B] connect $test_mode
        [$gate findITerm Y] connect $scan_out
        place_between $gate [$driver getInst] [$block findBTerm "scan_out\[$chain\]"]
        lappend report [list $chain [[$driver getInst] getName] - - -]
    }
}

set channel [open $out_dir/chains.txt w]
puts $channel [format "%-6s %-6s %7s  %s" chain clock length "first / last"]
foreach row $report {
    lassign $row chain clock length first last
    puts $channel [format "%-6s %-6s %7s  %s / %s" $chain $clock $length \
        [string map {\\ {}} $first] [string map {\\ {}} $last]]
}
close $channel
puts "scan_stitch: [llength $report] chains, [tcl::mathop::+ 0 {*}[lmap row $report { string map {- 0} [lindex $row 2] }]] flops"
