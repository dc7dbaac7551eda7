# ----------------------------------------------------------------------------
# tile_floorplan.tcl  Outline, rows, pins, taps and bands of the tile
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

flow_read_views
read_verilog $::env(FLOW_INPUT)
link_design $level
flow_read_constraints

set block [ord::get_db_block]

# ============================================================================
# Outline
# ============================================================================

set dbu    [$block getDbUnitsPerMicron]
set margin $floorplan(core_margin)
lassign $floorplan(outline) width height
set aspect [expr {($height - 2 * $margin) / ($width - 2 * $margin)}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {$floorplan(placed_area) ne ""} {
    set core_w [expr {sqrt($floorplan(placed_area) / $floorplan(utilization) / $aspect)}]
    set width  [expr {$core_w + 2 * $margin}]
    set height [expr {$core_w * $aspect + 2 * $margin}]
}

# Rows and sites fill the core exactly, so the outline is snapped to them.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} {
        break
    }
}
set site_w [expr {[$site getWidth]  / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]
set sites  [expr {int(($width  - 2 * $margin) / $site_w)}]
set rows   [expr {int(($height - 2 * $margin) / $row_h)}]
set width  [expr {$sites * $site_w + 2 * $margin}]
set height [expr {$rows  * $row_h  + 2 * $margin}]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit_tracks
set_routing_layers -signal $floorplan(signal_layers)

set core_w [expr {sqrt($cell_area / $floorplan(utilization) / $aspect)}]
puts [format "tile outline %.3f x %.3f um, netlist cells %.1f um2, %.1f%% of the core (%.0f%% would need %.1f x %.1f um)" \
    $width $height $cell_area [expr {100.0 * $cell_area / ($sites * $site_w * $rows * $row_h)}] \
    [expr {100 * $floorplan(utilization)}] [expr {$core_w + 2 * $margin}] [expr {$core_w * $aspect + 2 * $margin}]]

# ============================================================================
# Pins
# ============================================================================

# Every pin is on the south edge, which faces the spine. The clock pin is at
# the middle, the groups in order from west to east. A level that replaces an
# earlier release in place takes that release's pins from pin_places.
if {[info exists floorplan(pin_places)]} {
    flow_place_pins $floorplan(pin_places)
} else {
    place_pin -pin_name $floorplan(clock_pin) -layer $floorplan(pin_layer) \
        -location [list [expr {$width / 2}] 0] -force_to_die_boundary

    foreach {group patterns from to} $floorplan(pin_groups) {
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                lappend names [get_full_name $port]
            }
        }
        set names [lsort -dictionary $names]
        set_io_pin_constraint -pin_names $names -group -order \
            -region [format "bottom:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]]
    }
    place_pins -hor_layers M4 -ver_layers $floorplan(pin_layer) -min_distance 2 -min_distance_in_tracks
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $floorplan(tap_distance) -tapcell_master $kit_tap -endcap_master $kit_tap

# ============================================================================
# Bands
# ============================================================================

# Each band's height follows the cell area of its units, with the least
# height of the template array band kept. The placer treats every region as a
# fence, so the other cells (configuration and glue) join the band that holds
# most of their neighbours. place.tcl lifts the regions after global
# placement, before repair and the clock tree add cells.
set core_y0  $margin
set core_h   [expr {$rows * $row_h}]
set band_area [dict create]
set band_insts [dict create]
set band_of [dict create]
foreach {band units} $floorplan(bands) {
    dict set band_area  $band 0.0
    dict set band_insts $band {}
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {band units} $floorplan(bands) {
        foreach unit $units {
            if {[string match "$unit.*" $name]} {
                set master [$inst getMaster]
                dict set band_area $band [expr {[dict get $band_area $band] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                dict lappend band_insts $band $inst
                dict set band_of $inst $band
            }
        }
    }
}

set free {}
foreach inst [$block getInsts] {
    if {![dict exists $band_of $inst] && ![$inst isFixed]} {
        lappend free $inst
    }
}
for {set pass 0} {$pass < 20 && [llength $free]} {incr pass} {
    set still {}
    foreach inst $free {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $band_of $neighbour]} {
                    dict incr votes [dict get $band_of $neighbour]
                }
            }
        }
        if {[dict size $votes]} {
            set band [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set band_of $inst $band
            dict lappend band_insts $band $inst
        } else {
            lappend still $inst
        }
    }
    set free $still
}
foreach inst $free {
    set band $floorplan(middle_band)
    dict set band_of $inst $band
    dict lappend band_insts $band $inst
}

# The array band keeps its least height only while the other bands stay
# within their most density; else it gets what they leave.
set total    [tcl::mathop::+ {*}[dict values $band_area]]
set others   [expr {$total - [dict get $band_area $floorplan(middle_band)]}]
set share    [expr {[dict get $band_area $floorplan(middle_band)] / max($total, 1e-9)}]
set core_w   [expr {$width - 2 * $margin}]
set left     [expr {$core_h - $others / ($floorplan(band_most) * $core_w)}]
set middle_h [expr {min(max($floorplan(middle_least), $share * $core_h), $left)}]
if {$middle_h < $floorplan(middle_least)} {
    puts [format "WARNING: band %s gets %.1f um, under its least height of %.1f um, so that the other bands stay within %.0f%%" \
        $floorplan(middle_band) $middle_h $floorplan(middle_least) [expr {100 * $floorplan(band_most)}]]
}

set top_y [expr {$core_y0 + $core_h}]
foreach {band units} $floorplan(bands) {
    if {$band eq $floorplan(middle_band)} {
        set band_h $middle_h
    } else {
        set band_h [expr {($core_h - $middle_h) * [dict get $band_area $band] / max($others, 1e-9)}]
    }
    set band_h [expr {round($band_h / $row_h) * $row_h}]
    set low_y  [expr {max($core_y0, $top_y - $band_h)}]
    if {[lindex $floorplan(bands) end-1] eq $band} {
        set low_y $core_y0
    }

    set region [odb::dbRegion_create $block $band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $margin] [ord::microns_to_dbu $low_y] \
        [ord::microns_to_dbu [expr {$width - $margin}]] [ord::microns_to_dbu $top_y]
    set group [odb::dbGroup_create $region $band]
    foreach inst [dict get $band_insts $band] {
        $group addInst $inst
    }
    puts [format "band %-7s y %7.2f to %7.2f, %5d cells, units %8.1f um2 (%.0f%% of the band)" $band $low_y $top_y \
        [llength [dict get $band_insts $band]] [dict get $band_area $band] \
        [expr {100.0 * [dict get $band_area $band] / (($top_y - $low_y) * ($width - 2 * $margin))}]]
    set top_y $low_y
}

flow_save
