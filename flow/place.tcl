# ----------------------------------------------------------------------------
# place.tcl  Global placement, scan stitching and detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

flow_load

# ============================================================================
# Global placement and scan chains
# ============================================================================

# The placement regions (the tile's bands, the top's spine) hold the first
# pass, so it weights nets by timing but adds no buffers, which would need
# rows outside every region.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place(density)

source $flow_dir/scan_stitch.tcl

# Spare cells join after the chains are stitched, so that they stay off them.
if {[info exists spare(clusters)]} {
    source $flow_dir/spares.tcl
}

# The placer holds every region as a fence, which would leave repair and
# clock buffers no rows, so the regions are lifted once they have shaped the
# placement. The tile's bands stay on file for the floorplan check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $out_dir/bands.txt w]
foreach region [$block getRegions] {
    if {![info exists floorplan(bands)]} {
        break
    }
    set box [lindex [$region getBoundaries] 0]
    puts $channel [list [$region getName] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
        [dict get $floorplan(bands) [$region getName]]]
}
close $channel
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# ============================================================================
# Repair
# ============================================================================

# Buffer trees on scan_en and the other wide nets come from the slew,
# capacitance and fanout limits, also on the ports that the mode holds
# (test_mode).
estimate_parasitics -placement
set_max_fanout $place(max_fanout) [current_design]
repair_design -case_ports

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
flow_report place

flow_save
