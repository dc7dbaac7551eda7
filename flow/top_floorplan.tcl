# ----------------------------------------------------------------------------
# top_floorplan.tcl  Die, tile placement, spine, keep-outs and pins of the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

flow_read_views
read_verilog $::env(FLOW_INPUT)
link_design $level
flow_read_constraints

# Settings of the layout tool that the database keeps for the later stages
flow_hook crosstalk

set block [ord::get_db_block]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} {
        break
    }
}
set dbu    [$block getDbUnitsPerMicron]
set site_w [expr {[$site getWidth]  / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# ============================================================================
# Die
# ============================================================================

# The tile outline comes from its abstract, the spine's height from the top's
# own cells, and the east and edge margins make up the aspect ratio.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set tile_w [expr {[$master getWidth]  / double($dbu)}]
        set tile_h [expr {[$master getHeight] / double($dbu)}]
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

if {$floorplan(placed_area) ne ""} {
    set cell_area $floorplan(placed_area)
}

set margin   $floorplan(core_margin)
set west     [snap $floorplan(west_margin) $site_w]
set channel  [snap $floorplan(channel) $site_w]
set tiles_w  [expr {4 * [snap $tile_w $site_w] + 3 * $channel}]
set width    [expr {2 * $margin + $west + $tiles_w + $floorplan(east_least)}]
for {set pass 0} {$pass < 20} {incr pass} {
    set spine_h [expr {$cell_area / ($floorplan(spine_util) * ($width - 2 * $margin - $west))}]
    set spine_h [snap [expr {max($spine_h, $floorplan(spine_least))}] $row_h]
    set edge    [snap $floorplan(edge_least) $row_h]
    set height  [expr {2 * $tile_h + $spine_h + 2 * $edge + 2 * $margin}]
    if {$width < $floorplan(aspect) * $height} {
        set width [expr {$floorplan(aspect) * $height}]
    } else {
        set edge   [snap [expr {($width / $floorplan(aspect) - 2 * $margin - 2 * $tile_h - $spine_h) / 2}] $row_h]
        set height [expr {2 * $tile_h + $spine_h + 2 * $edge + 2 * $margin}]
        break
    }
}
set width  [expr {[snap [expr {$width - 2 * $margin}] $site_w] + 2 * $margin}]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $kit_tracks
set_routing_layers -signal $floorplan(signal_layers)

# ============================================================================
# Tiles
# ============================================================================

set south_y  [expr {$margin + $edge}]
set spine_y0 [expr {$south_y + $tile_h}]
set spine_y1 [expr {$spine_y0 + $spine_h}]
set north_y  $spine_y1
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [snap [expr {$margin + $west + $column * ([snap $tile_w $site_w] + $channel)}] \
        $floorplan(tile_x_grid)]
}
set east_x [expr {[lindex $column_x 3] + $tile_w}]

foreach {name column row} $floorplan(tiles) {
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list [lindex $column_x $column] $y] \
        -orientation [dict get $floorplan(orient) $row] -exact
    [$block findInst $name] setPlacementStatus FIRM
}

puts [format "die %.3f x %.3f um (%.2f:1), tiles %.3f x %.3f um, spine %.2f um from y %.2f, edge margins %.2f um, east margin %.2f um" \
    $width $height [expr {$width / $height}] $tile_w $tile_h $spine_h $spine_y0 $edge \
    [expr {$width - $margin - $east_x}]]
puts [format "top cells %.1f um2, %.1f%% of the spine" $cell_area \
    [expr {100.0 * $cell_area / ($spine_h * ($width - 2 * $margin - $west))}]]

# ============================================================================
# Rows, keep-outs and taps
# ============================================================================

# Rows stay only where cells may go: the spine and the west margin, which
# carries the clock trunk. The channels are plain wiring, since no path
# through them needs a repeater at their budgets (APB 2.2 ns, scan 3 ns), and
# the edge margins and the east margin beside the tiles hold nothing.
cut_rows -halo_width_x $floorplan(tile_halo) -halo_width_y $floorplan(tile_halo)

set core_x1   [expr {$width - $margin}]
set north_top [expr {$north_y + $tile_h}]
set west_x    [expr {$margin + $west}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0  [expr {[$box xMin] / double($dbu)}]
    set x1  [expr {[$box xMax] / double($dbu)}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set in_spine [expr {$y > $spine_y0 && $y < $spine_y1}]
    if {$in_spine || $x1 <= $west_x + $floorplan(tile_halo)} {
        continue
    }
    set name    [$row getName]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    set sites   [expr {int(round(($west_x - $x0) * $dbu / $spacing))}]
    odb::dbRow_destroy $row
    if {$x0 < $west_x && $sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

# Regions hold the top's cells through global placement: the west units in
# the west margin beside the spine, next to the pixel pins, and the rest in
# the spine. The margin away from the spine is left to the clock trunk, since
# its grid is far from the bumps. place.tcl lifts the regions before repair.
proc region_box {region x0 y0 x1 y1} {
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

set west_y0 [expr {$spine_y0 - $floorplan(west_reach)}]
set west_y1 [expr {$spine_y1 + $floorplan(west_reach)}]
set west_region [odb::dbRegion_create $block west]
$west_region setRegionType INCLUSIVE
region_box $west_region $margin $west_y0 $west_x $west_y1
set west_group [odb::dbGroup_create $west_region west]

# Cells held at a point of the spine, a share of its length from the west
# margin, in a box of held_size
set held_groups {}
foreach {pattern share} $floorplan(held_cells) {
    lassign $floorplan(held_size) held_w held_h
    set x [expr {$west_x + $share * ($core_x1 - $west_x) - $held_w / 2}]
    set y [expr {$spine_y0 + [snap [expr {($spine_h - $held_h) / 2}] $row_h]}]
    set held_region [odb::dbRegion_create $block held[llength $held_groups]]
    $held_region setRegionType INCLUSIVE
    region_box $held_region $x $y [expr {$x + $held_w}] [expr {$y + $held_h}]
    lappend held_groups $pattern [odb::dbGroup_create $held_region [$held_region getName]]
}

# The east end of the spine, beyond the last tile column, holds the record
# port's cells next to their pins.
set east_end [expr {$east_x + $floorplan(tile_halo)}]
set east_region [odb::dbRegion_create $block east]
$east_region setRegionType INCLUSIVE
region_box $east_region $east_end $spine_y0 $core_x1 $spine_y1
set east_group [odb::dbGroup_create $east_region east]

set region [odb::dbRegion_create $block spine]
$region setRegionType INCLUSIVE
region_box $region $west_x $spine_y0 $east_end $spine_y1
set group [odb::dbGroup_create $region spine]

# Names are matched without the database's escapes.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set target $group
    foreach {pattern held_group} $held_groups {
        if {[string match $pattern $name]} {
            set target $held_group
        }
    }
    foreach pattern $floorplan(east_cells) {
        if {[string match $pattern $name]} {
            set target $east_group
        }
    }
    if {$target eq $group && [lindex [split $name .] 0] in $floorplan(west_units)} {
        set target $west_group
    }
    $target addInst $inst
}

tapcell -distance $floorplan(tap_distance) -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $floorplan(tile_halo) -halo_width_y $floorplan(tile_halo)

# ============================================================================
# Pins
# ============================================================================

# A level that replaces an earlier release in place takes that release's pins
# from pin_places.
set pitch 0.2
foreach {group patterns edge where at} [expr {[info exists floorplan(pin_places)] ? {} : $floorplan(pin_groups)}] {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set names [lsort -dictionary $names]
    switch $where {
        corner {
            lassign $at from to
        }
        spine {
            lassign [list $spine_y0 $spine_y1] from to
        }
        channel {
            set middle [expr {([lindex $column_x $at] + $tile_w + [lindex $column_x [expr {$at + 1}]]) / 2}]
            set span   [expr {max($channel, [llength $names] * $pitch)}]
            lassign [list [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]] from to
        }
    }
    set_io_pin_constraint -pin_names $names -group -order -region [format "%s:%.3f-%.3f" $edge $from $to]
}
if {[info exists floorplan(pin_places)]} {
    flow_place_pins $floorplan(pin_places)
} else {
    place_pins -hor_layers [dict get $floorplan(pin_layers) left] -ver_layers [dict get $floorplan(pin_layers) bottom] \
        -min_distance $floorplan(pin_spacing) -min_distance_in_tracks
}

flow_save
