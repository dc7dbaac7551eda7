# ----------------------------------------------------------------------------
# spares.tcl  Spare cell clusters after global placement
# ----------------------------------------------------------------------------
# Sourced by place.tcl where the level's settings hold a spare plan.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    return $master
}

# ============================================================================
# Rows
# ============================================================================

# Cells start on the row nearest their place, so that legalisation moves
# them little.
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
set row_h [[[lindex $rows 0 0] getSite] getHeight]
set site_w [[lindex $rows 0 0] getSpacing]

proc spare_row_y {y} {
    global rows
    set best [lindex $rows 0 1]
    foreach entry $rows {
        if {abs([lindex $entry 1] - $y) < abs($best - $y)} {
            set best [lindex $entry 1]
        }
    }
    return $best
}

# ============================================================================
# Clusters
# ============================================================================

# Every input is tied low. Flops and gates take a tie cell each, which keeps
# both nets under the fanout limit. Outputs stay open.
set tie_master [spare_master [lindex $spare(tie) 0]]
set tie_pin    [lindex $spare(tie) 1]
set spares {}
set index 0
foreach centre $spare(clusters) {
    lassign $centre x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]

    # Flops on the row below the centre, gates on the row above, each run
    # centred on the cluster's centre
    set runs [dict create flops {} gates {}]
    dict for {master_name count} $spare(kinds) {
        set kind [expr {[string match SDF* $master_name] ? "flops" : "gates"}]
        set short [string tolower [lindex [split $master_name _] 0]]
        for {set copy 0} {$copy < $count} {incr copy} {
            dict lappend runs $kind [list $master_name spare_${index}_${short}_$copy]
        }
    }
    foreach kind {flops gates} offset [list [expr {-$row_h}] 0] {
        set tie [odb::dbInst_create $block $tie_master spare_${index}_tie_$kind]
        set tie_net [odb::dbNet_create $block spare_${index}_tie_${kind}_low]
        [$tie findITerm $tie_pin] connect $tie_net
        set members [concat [list [list "" $tie]] [dict get $runs $kind]]
        set placed {}
        set width 0
        foreach member $members {
            lassign $member master_name inst
            if {$master_name ne ""} {
                set inst [odb::dbInst_create $block [spare_master $master_name] $inst]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
            lappend placed $inst
            incr width [[$inst getMaster] getWidth]
        }
        set left [expr {($x - $width / 2) / $site_w * $site_w}]
        set row_y [spare_row_y [expr {$y + $offset}]]
        foreach inst $placed {
            $inst setLocation $left $row_y
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
            lappend spares $inst
        }
        $tie_net setDoNotTouch 1
    }
    incr index
}

# Repair, the tree and every later stage leave the spares as they are.
foreach inst $spares {
    $inst setDoNotTouch 1
}
global_connect
puts "spares: [llength $spares] cells in $index clusters"
