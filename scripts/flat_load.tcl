# ----------------------------------------------------------------------------
# flat_load.tcl  Both levels linked with their parasitics for timing
# ----------------------------------------------------------------------------
# Sourced by the flat checks, with check set to the check's name. The
# environment gives FLAT_MODE, FLAT_CORNER, FLAT_TOP_NETLIST,
# FLAT_TILE_NETLIST, FLAT_TOP_SPEF and FLAT_TILE_SPEF. The session reads the
# top's SDC of the mode (FLAT_MODE_SDC, with MODE for the mode, names a speed
# grade's) and then the clock limits files that FLAT_LIMITS lists (none when
# it is empty); FLAT_SDC, a list of files, may stand in for all of them. FLAT_NO_SPEF=1 times without parasitics, which never passes.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl

proc flat_fail {text} {
    puts "FAIL $::check: $text"
    exit 1
}

proc flat_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flat_fail "$name is not set"
    }
    return $::env($name)
}

set mode   [flat_env FLAT_MODE]
set corner [flat_env FLAT_CORNER]
if {![info exists ::env(FLAT_LIMITS)]} {
    flat_fail "FLAT_LIMITS is not set"
}
set mode_sdc $root/constraints/hmt_top_MODE.sdc
if {[info exists ::env(FLAT_MODE_SDC)] && $::env(FLAT_MODE_SDC) ne ""} {
    set mode_sdc [file normalize $::env(FLAT_MODE_SDC)]
}
set sdc [list [string map [list MODE $mode] $mode_sdc]]
foreach path $::env(FLAT_LIMITS) {
    lappend sdc [file normalize $path]
}
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set sdc $::env(FLAT_SDC)
}
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF)}]
set inputs [list [flat_env FLAT_TOP_NETLIST] [flat_env FLAT_TILE_NETLIST] {*}$sdc]
if {!$no_spef} {
    lappend inputs [flat_env FLAT_TOP_SPEF] [flat_env FLAT_TILE_SPEF]
}
foreach path $inputs {
    if {![file isfile $path]} {
        flat_fail "$mode $corner: no $path"
    }
}
if {![info exists kit_libs($corner)]} {
    flat_fail "no corner $corner in flow/kit.tcl"
}

# ============================================================================
# Views and netlists
# ============================================================================

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach lib $kit_libs($corner) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# The tile copies stay instances, so that each reads the tile's SPEF under
# its own path.
link_design -hier hmt_top

# The tile instances as the top's floorplan lists them
source $root/flow/hmt_top.cfg.tcl
set tiles [lmap {name column row} $floorplan(tiles) { set name }]
foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || ![string match hmt_tile* [get_property $cell ref_name]]} {
        flat_fail "$mode $corner: no instance $tile of hmt_tile in the top netlist"
    }
}

# ============================================================================
# Parasitics
# ============================================================================

# A SPEF states its own hierarchy divider, which a flat layout may have
# changed from the slash.
proc read_parasitics {path args} {
    set channel [open $path]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $channel
    if {$divider eq "/"} {
        read_spef {*}$args $path
    } elseif {[llength [info commands sta::set_path_divider]]} {
        sta::set_path_divider $divider
        read_spef {*}$args $path
        sta::set_path_divider /
    } else {
        flat_fail "$::mode $::corner: [file tail $path] divides names by $divider, which this timer cannot take"
    }
}

if {!$no_spef} {
    read_parasitics $::env(FLAT_TOP_SPEF)
    foreach tile $tiles {
        read_parasitics $::env(FLAT_TILE_SPEF) -path $tile
    }
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
foreach path $sdc {
    read_sdc $path
}

if {!$no_spef} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
              -> unannotated listed partial]} {
        flat_fail "$mode $corner: unparsed parasitic annotation report"
    }

    # A driver whose net reaches no other pin has no wire to extract.
    set loaded {}
    set unloaded 0
    # A driver is a cell's output pin or an input port of the top.
    foreach name [split [string trim $listed] \n] {
        set name [string trim $name]
        set driver [get_pins -quiet $name]
        set others 1
        if {[llength $driver] != 1} {
            set driver [get_ports -quiet $name]
            set others 0
        }
        if {[llength $driver] != 1} {
            flat_fail "$mode $corner: unparsed line in the annotation report: $name"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > $others} {
            lappend loaded $name
        } else {
            incr unloaded
        }
    }
    if {[llength $loaded] || [llength $loaded] + $unloaded != $unannotated} {
        flat_fail "$mode $corner: [llength $loaded] loaded drivers without parasitics, such as [lindex $loaded 0]"
    }
    if {$unloaded} {
        puts "note: $mode $corner: $unloaded drivers without parasitics drive no other pin"
    }

    # The extracted SPEF of a level can leave a few loads unjoined, which
    # its own sign-off judges.
    if {$partial} {
        puts "note: $mode $corner: $partial drivers with some loads not joined by the extraction"
    }
}
set flat_note [expr {$no_spef ? " (no parasitics: development run only)" : ""}]
