# ----------------------------------------------------------------------------
# eco.tcl  Repair of the routed design on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
flow_load
flow_hook eco

set block [ord::get_db_block]

# Pins and places of a net's cells, to find the nets that the repair touched
proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] \
            [[[$iterm getInst] getMaster] getName]]
    }
    lsort $pins
}

# ============================================================================
# Repair on extracted wires
# ============================================================================

flow_read_extraction eco_before

# Where the settings ask, the SDC is read again on the extracted wires, as
# the gate and sign-off read it, so that the port budgets count from the
# routed registers' mean arrival rather than the tree stage's estimate.
if {[info exists repair(sdc_on_extraction)] && $repair(sdc_on_extraction)} {
    flow_read_constraints
}
flow_report eco_before

set shapes [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set shapes [$net getName] [net_shape $net]
    }
}

remove_fillers
set standing [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set standing [$inst getName] [[$inst getMaster] getName]
    }
}
set_routing_layers -signal $floorplan(signal_layers) -clock $route(clock_layers)
foreach {layers adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $repair(setup_margin) -max_passes $repair(setup_passes)
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffers)

# The cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that only these move and few wires are
# routed again.
set locked {}
dict for {name master} $standing {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net whose pins changed or moved are routed anew.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $shapes $name] || [dict get $shapes $name] ne [net_shape $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: $touched nets routed anew"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# ============================================================================
# Detailed route
# ============================================================================

filler_placement $kit_fillers
global_connect
check_placement -verbose
detailed_route -output_drc $out_dir/eco.drc.rpt -droute_end_iter $route(iterations) -verbose 1
check_antennas

flow_save

flow_read_extraction eco
flow_report eco
flow_report_clock eco
