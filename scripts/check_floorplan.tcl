# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------
# openroad -exit check_floorplan.tcl, with CHECK_LEVEL, CHECK_DEF and
# CHECK_MACRO_LEFS set; CHECK_BANDS names the tile's band file, CHECK_SPARES
# the name prefix of spare flops and CHECK_ONLY a subset of the checks. Exits
# 1 if any check fails or cannot run.

set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(CHECK_LEVEL)
source $root/flow/kit.tcl
source $root/flow/$level.cfg.tcl

set failures 0
set verdicts 0
proc verdict {check ok detail} {
    global failures verdicts
    incr verdicts
    if {$ok} {
        puts "PASS $check: $detail"
    } else {
        puts "FAIL $check: $detail"
        incr failures
    }
}
proc wanted {check} {
    expr {![info exists ::env(CHECK_ONLY)] || $check in $::env(CHECK_ONLY)}
}

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach lef [split [string trim [expr {[info exists ::env(CHECK_MACRO_LEFS)] ? $::env(CHECK_MACRO_LEFS) : ""}]]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

proc um {value} {
    expr {$value / double($::dbu)}
}

# Pin box in um and the die edge it lies on
proc pin_place {bterm} {
    global dbu die_w die_h
    set box [$bterm getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set edge none
    if {$y0 <= 0.001} {
        set edge bottom
    } elseif {$y1 >= $die_h - 0.001} {
        set edge top
    } elseif {$x0 <= 0.001} {
        set edge left
    } elseif {$x1 >= $die_w - 0.001} {
        set edge right
    }
    list $edge [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc ports_of {patterns} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

proc ports_of_supply {} {
    lmap bterm [$::block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} continue; set bterm }
}

# Standard cells that are not taps or end caps
proc logic_cells {} {
    global block kit_tap
    lmap inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $kit_tap || [$master getType] ne "CORE"} continue
        set inst
    }
}

# Tiles, by the cfg's rows, with their outlines in um
set tiles {}
if {$level eq "hmt_top"} {
    foreach {name column row} $floorplan(tiles) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            verdict macros 0 "$name is missing"
            continue
        }
        set box [$inst getBBox]
        dict set tiles $name [list $column $row [$inst getOrient] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set spine_y0 -1e9
    set spine_y1 1e9
    dict for {name tile} $tiles {
        lassign $tile column row orient x0 y0 x1 y1
        if {$row eq "south"} {
            set spine_y0 [expr {max($spine_y0, $y1)}]
        } else {
            set spine_y1 [expr {min($spine_y1, $y0)}]
        }
    }
}

# ============================================================================
# Utilization
# ============================================================================

if {[wanted utilization]} {
    set area 0.0
    foreach inst [logic_cells] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    if {$level eq "hmt_tile"} {
        set free [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
        set share [expr {100.0 * $area / $free}]
        set target [expr {100.0 * $floorplan(utilization)}]
        set detail [format "%.1f%% of the core (%.1f um2), target %.0f%% at RTL freeze" $share $area $target]
        if {!$floorplan(hold_util)} {
            puts "NOTE utilization: $detail; reported only until RTL freeze"
        } else {
            verdict utilization [expr {abs($share - $target) <= 2.0}] $detail
        }
    } else {
        set spine [expr {($spine_y1 - $spine_y0) * ([um [$core xMax]] - [um [$core xMin]] - $floorplan(west_margin))}]
        puts [format "NOTE utilization: top cells %.1f um2, %.1f%% of the spine (%.1f um high), planned %.0f%%" \
            $area [expr {100.0 * $area / $spine}] [expr {$spine_y1 - $spine_y0}] [expr {100.0 * $floorplan(spine_util)}]]
    }
}

# ============================================================================
# Pin sides
# ============================================================================

if {[wanted pins]} {
    set wrong {}
    set order {}
    if {$level eq "hmt_tile"} {
        foreach {group patterns from to} $floorplan(pin_groups) {
            set low  [expr {$from * $die_w - 0.1}]
            set high [expr {$to * $die_w + 0.1}]
            set xs {}
            foreach bterm [ports_of $patterns] {
                lassign [pin_place $bterm] edge x y
                if {$edge ne "bottom" || $x < $low || $x > $high} {
                    lappend wrong [format "%s at (%.2f %.2f) on %s, not bottom %.1f to %.1f" \
                        [$bterm getName] $x $y $edge $low $high]
                }
                lappend xs $x
            }
            if {[llength $xs]} {
                lappend order [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
            }
        }
        lassign [pin_place [$block findBTerm $floorplan(clock_pin)]] edge x y
        if {$edge ne "bottom" || abs($x - $die_w / 2) > 1.0} {
            lappend wrong [format "%s at (%.2f %.2f) on %s, not at the middle of the bottom edge" \
                $floorplan(clock_pin) $x $y $edge]
        }
        for {set index 1} {$index < [llength $order]} {incr index} {
            lassign [lindex $order [expr {$index - 1}]] west_group - west_end
            lassign [lindex $order $index] east_group east_start -
            if {$west_end >= $east_start} {
                lappend wrong "$west_group reaches past the start of $east_group"
            }
        }
    } else {
        set column_x {}
        dict for {name tile} $tiles {
            lassign $tile column row orient x0 y0 x1 y1
            dict set column_x $column [list $x0 $x1]
        }
        foreach {group patterns edge where at} $floorplan(pin_groups) {
            switch $where {
                corner {
                    lassign $at low high
                }
                spine {
                    lassign [list $spine_y0 $spine_y1] low high
                }
                channel {
                    set gap_x0 [lindex [dict get $column_x $at] 1]
                    set gap_x1 [lindex [dict get $column_x [expr {$at + 1}]] 0]
                    set count  [llength [ports_of $patterns]]
                    set middle [expr {($gap_x0 + $gap_x1) / 2}]
                    set span   [expr {max($gap_x1 - $gap_x0, $count * 0.2)}]
                    lassign [list [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]] low high
                }
            }
            foreach bterm [ports_of $patterns] {
                lassign [pin_place $bterm] pin_edge x y
                set along [expr {$edge in {bottom top} ? $x : $y}]
                if {$pin_edge ne $edge || $along < $low - 0.1 || $along > $high + 0.1} {
                    lappend wrong [format "%s at (%.2f %.2f) on %s, not %s %.1f to %.1f" \
                        [$bterm getName] $x $y $pin_edge $edge $low $high]
                }
            }
        }
    }
    verdict pins [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] misplaced, such as [lindex $wrong 0]" : "every signal pin on its edge and stretch"}]
}

# ============================================================================
# Macro orientation and channels
# ============================================================================

if {$level eq "hmt_top" && [wanted macros]} {
    set wrong {}
    dict for {name tile} $tiles {
        lassign $tile column row orient
        if {$orient ne [dict get $floorplan(orient) $row]} {
            lappend wrong "$name in the $row row is $orient"
        }
    }
    verdict macros [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong "; "] : "north row R0, south row MX"}]

    set widths {}
    set wrong {}
    foreach row {north south} {
        set boxes [lsort -real -index 0 [lmap {name tile} $tiles { if {[lindex $tile 1] ne $row} continue; lrange $tile 3 6 }]]
        for {set index 1} {$index < [llength $boxes]} {incr index} {
            set gap [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 2]}]
            lappend widths [format %.2f $gap]
            if {$gap > $floorplan(channel_most) || $gap <= 0} {
                lappend wrong [format "%.2f um in the %s row" $gap $row]
            }
        }
    }
    verdict channels [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong "; "] : "widths [lsort -unique $widths] um, at most $floorplan(channel_most)"}]
}

# ============================================================================
# Keep-outs
# ============================================================================

if {[wanted keepouts]} {
    set wrong {}
    if {$level eq "hmt_top"} {
        # No cell on a tile, only repeaters in the channels, nothing in the
        # edge margins past the west margin or beside the tiles to the east
        set rows_y0 1e9
        set rows_y1 -1e9
        set east_x -1e9
        set boxes {}
        dict for {name tile} $tiles {
            lassign $tile column row orient x0 y0 x1 y1
            lappend boxes [list $x0 $y0 $x1 $y1]
            set rows_y0 [expr {min($rows_y0, $y0)}]
            set rows_y1 [expr {max($rows_y1, $y1)}]
            set east_x  [expr {max($east_x, $x1)}]
        }
        set west_x [expr {[um [$core xMin]] + $floorplan(west_margin)}]
        foreach inst [logic_cells] {
            set box [$inst getBBox]
            set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set master [[$inst getMaster] getName]
            set repeater [regexp {^(BUF|INV|HB|CKINV)} $master]
            set where ""
            foreach tile $boxes {
                lassign $tile x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                    set where "on a tile"
                }
            }
            if {$where eq "" && ($cy < $rows_y0 || $cy > $rows_y1) && $cx > $west_x} {
                set where "in an edge margin"
            }
            if {$where eq "" && $cx > $east_x && ($cy < $spine_y0 || $cy > $spine_y1)} {
                set where "in the east margin beside a tile"
            }
            if {$where eq "" && !$repeater && $cx > $west_x && $cx < $east_x && ($cy < $spine_y0 || $cy > $spine_y1)} {
                set where "in a channel"
            }
            if {$where ne ""} {
                lappend wrong "[$inst getName] ($master) $where"
            }
        }
        verdict keepouts [expr {![llength $wrong]}] \
            [expr {[llength $wrong] ? "[llength $wrong] cells, such as [lindex $wrong 0]" : "tiles, margins and channels hold only what they may"}]
    } elseif {[info exists ::env(CHECK_BANDS)] && $::env(CHECK_BANDS) ne ""} {
        # Each unit's cells in the band that the floorplan gave it, within
        # two rows
        set channel [open $::env(CHECK_BANDS)]
        set bands [read $channel]
        close $channel
        foreach {band y0 y1 units} $bands {
            set total 0
            set outside 0
            foreach inst [logic_cells] {
                set name [$inst getName]
                set member 0
                foreach unit $units {
                    if {[string match "$unit.*" $name]} {
                        set member 1
                    }
                }
                if {!$member} {
                    continue
                }
                incr total
                set box [$inst getBBox]
                set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
                if {$cy < $y0 - 2 * $kit_row_pitch || $cy > $y1 + 2 * $kit_row_pitch} {
                    incr outside
                }
            }
            set share [expr {$total ? 100.0 * ($total - $outside) / $total : 0.0}]
            verdict keepouts [expr {$total && $share >= 95.0}] \
                [format "band %s (y %.1f to %.1f): %.1f%% of %d cells of %s inside" $band $y0 $y1 $share $total $units]
        }
    } else {
        verdict keepouts 0 "no band file (CHECK_BANDS) to hold the tile's units to"
    }
}

# ============================================================================
# Scan chains
# ============================================================================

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

# Input pins that a net reaches, also behind the buffers that repair put in
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# The net ahead of the buffers that repair put on a net
proc source_net {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

if {[wanted chains]} {
    set test_mode [[$block findBTerm test_mode] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set flops $inst 0
        }
    }
    set lengths {}
    foreach {chain clock} $scan(chains) {
        set problems {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while 1 {
            set next ""
            set gate ""
            foreach iterm [loads_through_buffers $net] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $flops $inst]} {
                    if {$next ne ""} {
                        lappend problems "[$net getName] feeds two scan inputs"
                    }
                    set next $inst
                }
                if {[$inst getName] eq "scan_out_gate_$chain"} {
                    set gate $inst
                }
            }
            if {$next eq "" || [llength $problems]} {
                break
            }
            if {[dict get $flops $next]} {
                lappend problems "[$next getName] is in two chains"
                break
            }
            dict set flops $next 1
            incr length
            if {[clock_root [[$next findITerm CLK] getNet]] ne $clock} {
                lappend problems "[$next getName] is not on $clock"
            }
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        if {$gate eq ""} {
            lappend problems "the chain does not reach scan_out_gate_$chain"
        } else {
            if {[source_net [[$gate findITerm B] getNet]] ne $test_mode} {
                lappend problems "its output gate is not on test_mode"
            }
            if {[[[$gate findITerm Y] getNet] getName] ne [[[$block findBTerm "scan_out\[$chain\]"] getNet] getName]} {
                lappend problems "its output gate does not drive scan_out\[$chain\]"
            }
        }
        if {$last ne ""} {
            foreach pattern $scan(first_stage) {
                if {[string match $pattern [$last getName]]} {
                    lappend problems "it ends on the synchronizer first stage [$last getName]"
                }
            }
        }
        if {!$length} {
            lappend problems "no scan flop follows scan_in\[$chain\]"
        }
        lappend lengths $length
        verdict chains [expr {![llength $problems]}] \
            "chain $chain on $clock, $length flops[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"
    }
    # Spare flops stay off the chains until a metal change uses them, so
    # those whose names start with CHECK_SPARES are counted apart.
    set spare_prefix [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
    set loose {}
    set spares 0
    dict for {inst seen} $flops {
        if {$seen} continue
        if {$spare_prefix ne "" && [string match $spare_prefix* [$inst getName]]} {
            incr spares
            continue
        }
        lappend loose [$inst getName]
    }
    set chained [expr {[dict size $flops] - $spares}]
    verdict chains [expr {![llength $loose]}] \
        [expr {[llength $loose] ? "[llength $loose] scan flops in no chain, such as [lindex $loose 0]" : "$chained scan flops, each in one chain, lengths $lengths[expr {$spares ? ", and $spares spare flops off the chains" : ""}]"}]

    # The scan enable reaches its loads through a buffer tree.
    set widest 0
    set buffers 0
    set sinks 0
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    verdict chains [expr {$widest <= $place(max_fanout)}] \
        "scan_en reaches $sinks pins through $buffers buffers, widest net $widest loads (most $place(max_fanout))"
}

# ============================================================================
# Routing layers
# ============================================================================

if {[wanted layers]} {
    # The flow's layer settings against the specification's
    set channel [open $root/signoff/$level.limits.toml]
    set limits [read $channel]
    close $channel
    regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
    regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
    lassign [split $floorplan(signal_layers) -] low high
    verdict layers [expr {$high eq $top_layer}] "signals routed up to $high, limit $top_layer"

    # Pins and supply wires of the layout
    set tech [$block getTech]
    set top_signal [[$tech findLayer $top_layer] getRoutingLevel]
    set top_supply [[$tech findLayer $top_supply_layer] getRoutingLevel]
    set wrong {}
    foreach bterm [$block getBTerms] {
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] > ($supply ? $top_supply : $top_signal)} {
                    lappend wrong "pin [$bterm getName] on [$layer getName]"
                }
                if {$supply && $level eq "hmt_tile" && [$layer getName] ne $pdn(pin_layer)} {
                    lappend wrong "supply pin [$bterm getName] on [$layer getName], not $pdn(pin_layer)"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply} {
                    lappend wrong "[$net getName] wire on [$layer getName]"
                    break
                }
            }
        }
    }
    if {$level eq "hmt_tile" && ![llength [ports_of_supply]]} {
        lappend wrong "no supply pins"
    }
    verdict layers [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] shapes too high, such as [lindex $wrong 0]" : "pins and supply wires within $top_layer and $top_supply_layer"}]
}

if {!$verdicts} {
    verdict run 0 "no check ran (CHECK_ONLY [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : {}}])"
}
puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
