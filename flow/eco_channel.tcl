# ----------------------------------------------------------------------------
# eco_channel.tcl  Clock repeater at a pin in a channel without rows
# ----------------------------------------------------------------------------
# Sourced after eco_common.tcl, on a routed level.

# ============================================================================
# Queries
# ============================================================================

proc repeater_um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

# Followpin rails on M1 by centre line, and upright straps above M2, of
# both supply nets
proc supply_shapes {} {
    global block repeater_rails repeater_straps
    set repeater_rails [dict create]
    set repeater_straps [dict create VDD {} VSS {}]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [$box getTechLayer]
                set type  [$box getWireShapeType]
                if {[$layer getName] eq "M1" && $type eq "FOLLOWPIN"} {
                    dict set repeater_rails [expr {([$box yMin] + [$box yMax]) / 2}] \
                        [list $net_name [expr {[$box yMax] - [$box yMin]}]]
                } elseif {$type eq "STRIPE" && [$layer getRoutingLevel] > 2 && [$box getDX] < [$box getDY]} {
                    dict lappend repeater_straps $net_name [list [$layer getName] [$layer getRoutingLevel] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}

# Net and width of the M1 rail centred on y, or "" where no row has one
proc rail_net {y} {
    global repeater_rails
    expr {[dict exists $repeater_rails $y] ? [dict get $repeater_rails $y] : ""}
}

# Straps of a net that cross y between x0 and x1 with room for their via
# stack, lowest layer first
proc straps_across {net_name y x0 x1} {
    global repeater_straps
    set found {}
    foreach strap [dict get $repeater_straps $net_name] {
        lassign $strap layer_name level sx0 sy0 sx1 sy1
        if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 < $y && $sy1 > $y} {
            set reach [stack_reach $net_name $strap]
            if {$reach ne "" && $sy0 <= $y - $reach && $sy1 >= $y + $reach} {
                lappend found $strap
            }
        }
    }
    lsort -integer -index 1 $found
}

# Half height of the via stack of a net's straps on a layer, or "" where
# the grid has no stack from M2 to them
proc stack_reach {net_name strap} {
    global repeater_reach
    set key $net_name/[lindex $strap 0]
    if {![info exists repeater_reach($key)]} {
        if {[catch {strap_stack $net_name $strap} stack]} {
            set repeater_reach($key) ""
            return ""
        }
        set reach 0
        foreach entry $stack {
            if {[lindex $entry 0] eq "via"} {
                set box [[lindex $entry 1] getBBox]
                set reach [expr {max($reach, -[$box yMin], [$box yMax])}]
            } else {
                set reach [expr {max($reach, -[lindex $entry 3], [lindex $entry 5])}]
            }
        }
        set repeater_reach($key) $reach
    }
    return $repeater_reach($key)
}

# The via stack from the top rail to a strap, as pdngen drew it where the
# strap crosses a rail of the spine: boxes relative to the crossing
proc strap_stack {net_name strap} {
    global block pdn
    set rail_level [expr {$pdn(m2_rails) ? 2 : 1}]
    lassign $strap layer_name level x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    set rows [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                set bottom [[$via getBottomLayer] getRoutingLevel]
                if {$bottom >= $rail_level && $bottom < $level} {
                    dict lappend rows $y [list via $via [expr {([$box xMin] + [$box xMax]) / 2 - $centre}] 0]
                }
            } elseif {[$box getWireShapeType] eq "DRCFILL"} {
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] > $rail_level && [$layer getRoutingLevel] < $level} {
                    dict lappend rows $y [list fill $layer [expr {[$box xMin] - $centre}] [expr {[$box yMin] - $y}] \
                        [expr {[$box xMax] - $centre}] [expr {[$box yMax] - $y}]]
                }
            }
        }
    }
    # A whole stack has a via from every layer between the rail and the strap.
    dict for {y boxes} $rows {
        set levels [lsort -unique [lmap entry $boxes {
            expr {[lindex $entry 0] eq "via" ? [[[lindex $entry 1] getBottomLayer] getRoutingLevel] : [continue]}
        }]]
        if {[llength $levels] == $level - $rail_level} {
            return $boxes
        }
    }
    error "strap_stack: no via stack from M$rail_level to $layer_name on $net_name at x [repeater_um $centre]"
}

# ============================================================================
# Rows
# ============================================================================

# The shortest run of sites nearest the pin, between the tile halos beside
# it, whose two rails each cross a strap of their own net. Returns row
# index, y, first site x, sites, and for each rail its net, y, width and
# strap.
proc repeater_window {pin_x pin_y sites} {
    global block floorplan
    set halo [expr {round($floorplan(tile_halo) * [$block getDbUnitsPerMicron])}]
    set west ""
    set east ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= $pin_x && ($west eq "" || [$box xMax] > $west)} {
            set west [$box xMax]
        }
        if {[$box xMin] >= $pin_x && ($east eq "" || [$box xMin] < $east)} {
            set east [$box xMin]
        }
    }
    set west [expr {$west + $halo}]
    set east [expr {$east - $halo}]
    supply_shapes

    set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
    set first_row [lindex $rows 0 0]
    lassign [$first_row getOrigin] grid_x grid_y
    set site_w [$first_row getSpacing]
    set row_h  [[$first_row getSite] getHeight]
    set first_site [expr {int(ceil(($west - $grid_x) / double($site_w)))}]
    set last_site  [expr {int(floor(($east - $grid_x) / double($site_w))) - $sites}]
    set width [expr {$sites * $site_w}]

    # Rows nearest the pin first, until a row is farther than the best run
    set top [[$block getCoreArea] yMax]
    set order {}
    for {set index 0} {$grid_y + ($index + 1) * $row_h <= $top} {incr index} {
        lappend order [list $index [expr {abs($grid_y + ($index + 0.5) * $row_h - $pin_y)}]]
    }
    set best ""
    foreach entry [lsort -real -index 1 $order] {
        lassign $entry index row_distance
        if {$best ne "" && $row_distance > $best_cost} {
            break
        }
        set y [expr {$grid_y + $index * $row_h}]
        set rails {}
        foreach rail_y [list $y [expr {$y + $row_h}]] {
            lassign [rail_net $rail_y] net_name rail_w
            if {$net_name eq ""} {
                set rails ""
                break
            }
            lappend rails [list $net_name $rail_y $rail_w]
        }
        if {$rails eq ""} {
            continue
        }
        for {set site $first_site} {$site <= $last_site} {incr site} {
            set x [expr {$grid_x + $site * $site_w}]
            set fed {}
            foreach rail $rails {
                lassign $rail net_name rail_y rail_w
                set straps [straps_across $net_name $rail_y $x [expr {$x + $width}]]
                if {![llength $straps]} {
                    break
                }
                lappend fed [concat $rail [list [lindex $straps 0]]]
            }
            if {[llength $fed] < 2} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $pin_x) + abs($y + $row_h / 2 - $pin_y)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $index $y $x $sites $fed]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "repeater_window: no run of $sites sites between x [repeater_um $west] and\
            [repeater_um $east] has both rails under a strap"
    }
    return $best
}

# A row of the existing grid's orientation pattern, its followpin rails on
# M1 and M2 and a via stack at each rail's strap
proc repeater_row {name window} {
    global block db pdn
    lassign $window index y x sites fed
    set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
    set first_row [lindex $rows 0 0]
    set site [$first_row getSite]
    set site_w [$first_row getSpacing]
    set flip [dict create R0 MX MX R0]
    set orient [$first_row getOrient]
    if {$index % 2} {
        set orient [dict get $flip $orient]
    }
    set row [odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_w]
    set x1 [expr {$x + $sites * $site_w}]

    # The M1 to M2 rail via is one of pdngen's, made as long as the rail.
    set tech [$db getTech]
    set model ""
    foreach via [$block getVias] {
        if {[string match via1_2_* [$via getName]] && [$via getViaGenerateRule] ne "NULL"} {
            set model $via
            break
        }
    }
    set m2_rails $pdn(m2_rails)

    foreach rail $fed {
        lassign $rail net_name rail_y rail_w strap
        set net [$block findNet $net_name]
        set swire [odb::dbSWire_create $net ROUTED]
        set half [expr {$rail_w / 2}]
        odb::dbSBox_create $swire [$tech findLayer M1] $x [expr {$rail_y - $half}] $x1 [expr {$rail_y + $half}] FOLLOWPIN
        if {$m2_rails} {
            odb::dbSBox_create $swire [$tech findLayer M2] $x [expr {$rail_y - $half}] $x1 [expr {$rail_y + $half}] FOLLOWPIN
            set params [$model getViaParams]
            set pitch  [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
            set cuts   [expr {($x1 - $x) / $pitch}]
            set via_name [format "via1_2_%d_%d_1_%d_%d_%d" [expr {$x1 - $x}] $rail_w $cuts $pitch $pitch]
            set via ""
            foreach existing [$block getVias] {
                if {[$existing getName] eq $via_name} {
                    set via $existing
                }
            }
            if {$via eq ""} {
                set via [odb::dbVia_create $block $via_name]
                $via setViaGenerateRule [$model getViaGenerateRule]
                $params setNumCutCols $cuts
                $via setViaParams $params
            }
            odb::dbSBox_create $swire $via [expr {($x + $x1) / 2}] $rail_y FOLLOWPIN
        }

        # Stack at the strap's middle, as in the spine
        lassign $strap layer_name level strap_x0 strap_y0 strap_x1 strap_y1
        set centre [expr {($strap_x0 + $strap_x1) / 2}]
        foreach entry [strap_stack $net_name $strap] {
            if {[lindex $entry 0] eq "via"} {
                lassign $entry kind via dx dy
                odb::dbSBox_create $swire $via [expr {$centre + $dx}] $rail_y STRIPE
            } else {
                lassign $entry kind layer fx0 fy0 fx1 fy1
                odb::dbSBox_create $swire $layer [expr {$centre + $fx0}] [expr {$rail_y + $fy0}] \
                    [expr {$centre + $fx1}] [expr {$rail_y + $fy1}] DRCFILL
            }
        }
        puts [format "repeater_row: %s rail at y %s, x %s to %s, via stack to %s strap at x %s" $net_name \
            [repeater_um $rail_y] [repeater_um $x] [repeater_um $x1] $layer_name [repeater_um $strap_x0]]
    }
    return $row
}

# ============================================================================
# Repeater
# ============================================================================

# Puts a buffer of master beside the clock port and hands the port's loads
# to it: a row is made for it in the channel, fed from the straps that cross
# there, and closed by taps at both ends as tapcell does. Returns the buffer.
proc channel_repeater {port_name master_name prefix} {
    global block db kit_tap
    set bterm  [$block findBTerm $port_name]
    set net    [$bterm getNet]
    set box    [$bterm getBBox]
    set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [$db findMaster $master_name]
    set tap    [$db findMaster $kit_tap]
    set site_w [[lindex [$block getRows] 0] getSpacing]
    set sites  [expr {([$master getWidth] + 2 * [$tap getWidth]) / $site_w}]

    set window [repeater_window $pin_x $pin_y $sites]
    set row [repeater_row ${prefix}ROW $window]
    lassign $window index y x
    set orient [$row getOrient]
    set mirror [dict get {R0 MY MX R180} $orient]

    # Taps
    set left [odb::dbInst_create $block $tap ${prefix}TAP_left]
    $left setOrient $orient
    $left setLocation $x $y
    $left setPlacementStatus LOCKED
    set right [odb::dbInst_create $block $tap ${prefix}TAP_right]
    $right setOrient $mirror
    $right setLocation [expr {$x + [$tap getWidth] + [$master getWidth]}] $y
    $right setPlacementStatus LOCKED

    # Buffer and its net
    set buffer [odb::dbInst_create $block $master ${prefix}repeater]
    $buffer setOrient $orient
    $buffer setLocation [expr {$x + [$tap getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}repeater_net]
    $output setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $output setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    global_connect

    puts [format "channel_repeater: %s %s at (%s, %s) %s in row %s, %s sites, %.2f um from %s" \
        [$buffer getName] $master_name [repeater_um [lindex [$buffer getLocation] 0]] [repeater_um $y] \
        $orient [$row getName] $sites [expr {(abs([lindex [$buffer getLocation] 0] - $pin_x) + abs($y - $pin_y)) / 1000.0}] \
        $port_name]
    return $buffer
}
