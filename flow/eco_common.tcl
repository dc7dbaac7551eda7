# ----------------------------------------------------------------------------
# eco_common.tcl  Start state, room and routing of an ECO on a routed level
# ----------------------------------------------------------------------------
# Sourced by the ECO stages after flow_load.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Pins and places of a net's cells, to find the nets that the ECO touched
proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list PORT [$bterm getName]]
    }
    lsort $pins
}

proc is_filler {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Start state
# ============================================================================

# Master, place and status of every cell, and the pins of every signal and
# clock net, as the ECO found them
proc eco_start {} {
    global block start_place shapes
    set start_place [dict create]
    foreach inst [$block getInsts] {
        dict set start_place [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    set shapes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set shapes [$net getName] [net_shape $net]
        }
    }
}

# Cells and nets of the start keep their sizes and places while a repair
# runs; a net of the start whose pins changed may take buffers, and with
# hold_nets 0 every net may.
proc hold_start {{hold_nets 1}} {
    global block start_place shapes
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_place [$inst getName]]} {
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held [list $inst PLACED]
            }
            lappend held [list $inst ""]
        }
    }
    foreach net [expr {$hold_nets ? [$block getNets] : {}}] {
        set name [$net getName]
        if {[dict exists $shapes $name] && [dict get $shapes $name] eq [net_shape $net]} {
            $net setDoNotTouch 1
            lappend held [list $net ""]
        }
    }
    return $held
}

proc release_start {held} {
    foreach entry $held {
        lassign $entry object status
        $object setDoNotTouch 0
        if {$status ne ""} {
            $object setPlacementStatus $status
        }
    }
}

# The cells of the start that moved, which must be none
proc eco_check_moved {stage} {
    global block start_place
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_place $name]} {
            lassign [dict get $start_place $name] master location orient status
            if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                lappend moved $name
            }
        }
    }
    if {[llength $moved]} {
        error "$stage: [llength $moved] cells of the start moved, such as [lindex $moved 0]"
    }
}

# ============================================================================
# Room
# ============================================================================

# Runs of fillers and decaps that abut in a row: orient, row, first and last
# x, and the cells
proc eco_filler_runs {} {
    global block eco_runs eco_removed_fillers site_width
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set eco_removed_fillers {}
    set eco_runs {}
    set run {}
    foreach inst [lsort -command {apply {{a b} {
            lassign [$a getLocation] ax ay
            lassign [$b getLocation] bx by
            expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
        }}} [lmap inst [$block getInsts] { expr {[is_filler $inst] ? $inst : [continue]} }]] {
        set box [$inst getBBox]
        if {[llength $run] && [lindex $run 1] == [$box yMin] && [lindex $run 3] == [$box xMin]} {
            lset run 3 [$box xMax]
            lset run 4 [concat [lindex $run 4] [list $inst]]
        } else {
            if {[llength $run]} {
                lappend eco_runs $run
            }
            set run [list [$inst getOrient] [$box yMin] [$box xMin] [$box xMax] [list $inst]]
        }
    }
    lappend eco_runs $run
}

# A new cell takes the nearest run that holds it, in the row of that run and
# on its sites, centred on x y where it can be. The fillers under it are
# removed, and the rest of the gap is filled again later. Returns the
# distance from x y in um.
proc eco_slot {inst x y stage} {
    global eco_runs eco_removed_fillers site_width dbu
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    set index 0
    foreach candidate $eco_runs {
        lassign $candidate orient row_y run_x0 run_x1 members
        if {$run_x1 - $run_x0 >= $width} {
            set slot [expr {min(max($x - $width / 2, $run_x0), $run_x1 - $width)}]
            set slot [expr {$run_x0 + (($slot - $run_x0) / $site_width) * $site_width}]
            set distance [expr {abs($slot + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
                set best_slot $slot
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "$stage: no run of fillers holds [$inst getName]"
    }
    lassign [lindex $eco_runs $best] orient row_y run_x0 run_x1 members
    set slot_end [expr {$best_slot + $width}]
    set kept_left {}
    set kept_right {}
    foreach filler $members {
        set box [$filler getBBox]
        if {[$box xMax] <= $best_slot} {
            lappend kept_left $filler
        } elseif {[$box xMin] >= $slot_end} {
            lappend kept_right $filler
        } else {
            lappend eco_removed_fillers [$filler getName]
            odb::dbInst_destroy $filler
        }
    }
    # What is left of the run on either side stays usable, filler by filler.
    set pieces {}
    if {[llength $kept_left]} {
        lappend pieces [list $orient $row_y $run_x0 [[[lindex $kept_left end] getBBox] xMax] $kept_left]
    }
    if {[llength $kept_right]} {
        lappend pieces [list $orient $row_y [[[lindex $kept_right 0] getBBox] xMin] $run_x1 $kept_right]
    }
    set eco_runs [lreplace $eco_runs $best $best {*}$pieces]

    $inst setOrient $orient
    $inst setLocation $best_slot $row_y
    $inst setPlacementStatus PLACED
    expr {$best_distance / double($dbu)}
}

# ============================================================================
# Route what changed
# ============================================================================

# The incremental global route starts before the first edit.
proc eco_route_start {} {
    global floorplan route
    set_routing_layers -signal $floorplan(signal_layers) -clock $route(clock_layers)
    foreach {layers adjustment} $route(adjustments) {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -start_incremental
}

# Gaps are filled, and every net whose pins changed or moved loses its wires
# and is routed again. Returns those nets.
proc eco_route {name prefix} {
    global block shapes out_dir route kit_fillers
    filler_placement -prefix [string toupper $prefix]FILLER_ $kit_fillers
    global_connect
    check_placement -verbose

    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net_name [$net getName]
        if {![dict exists $shapes $net_name] || [dict get $shapes $net_name] ne [net_shape $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend rerouted $net_name
        }
    }
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
    detailed_route -output_drc $out_dir/$name.drc.rpt -droute_end_iter $route(iterations) -verbose 1
    check_antennas
    return $rerouted
}

# Fillers added and cells of the start that changed size
proc eco_counts {} {
    global block start_place
    set added_fillers 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_place $name]} {
            if {[is_filler $inst]} {
                incr added_fillers
            }
        } elseif {[lindex [dict get $start_place $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    list $added_fillers $resized
}
