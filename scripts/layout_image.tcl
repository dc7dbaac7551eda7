# ----------------------------------------------------------------------------
# layout_image.tcl  Pictures of a level's layout
# ----------------------------------------------------------------------------
# QT_QPA_PLATFORM=offscreen openroad -exit layout_image.tcl, with IMAGE_DEF and
# IMAGE_OUT set; IMAGE_MACRO_LEFS and IMAGE_WIDTH (pixels, default 400) are
# optional. With IMAGE_GRID=1 it draws the supply nets alone on M7 to M9,
# where the bump pads and the top straps of the power grid lie.
#
# With IMAGE_BANDS naming a floorplan's bands.txt it draws the cells of each
# unit of the bands in a colour of its own, shades every second band and adds
# a legend. IMAGE_CONFIG may name the level's settings, whose pin groups are
# then labelled. This needs openroad -gui -exit, since OpenROAD highlights
# instances only with its GUI up, and -exit ends the GUI on an error too.
# IMAGE_SPARES draws a level's spare clusters in the same way.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
if {[info exists ::env(IMAGE_MACRO_LEFS)]} {
    foreach lef [split [string trim $::env(IMAGE_MACRO_LEFS)]] {
        if {$lef ne ""} {
            read_lef $lef
        }
    }
}
read_def $::env(IMAGE_DEF)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 400}]
set bands [expr {[info exists ::env(IMAGE_BANDS)] ? $::env(IMAGE_BANDS) : ""}]

if {[info exists ::env(IMAGE_GRID)] && $::env(IMAGE_GRID)} {
    set hidden {}
    foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6} {
        lappend hidden -display_option [list Layers/$layer false]
    }
    lappend hidden -display_option {Nets/Signal false} -display_option {Nets/Clock false}
} else {
    # Supply nets and the pin-access layers hide the signal routes at this
    # scale, and they make the file large.
    set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
    foreach layer {M1 V1 M2 V2 M3 V3} {
        lappend hidden -display_option [list Layers/$layer false]
    }
}

set spares [expr {[info exists ::env(IMAGE_SPARES)] ? $::env(IMAGE_SPARES) : ""}]
if {$bands eq "" && $spares eq ""} {
    save_image -width $width {*}$hidden $::env(IMAGE_OUT)
    exit
}

# ============================================================================
# Units and bands
# ============================================================================

proc image_fail {text} {
    puts "ERROR: layout_image: $text"
    exit 1
}

if {![gui::enabled]} {
    image_fail "IMAGE_BANDS and IMAGE_SPARES need openroad -gui, since highlights are refused without it"
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# The highlight groups' own colours, in group order, as OpenROAD fills
# them. The legend repeats them.
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}

# ============================================================================
# Spare clusters
# ============================================================================

# IMAGE_SPARES names a file of the cells that a metal-only ECO used ("used
# NAME" lines of its patch.txt), or is 1 for none. Spare cells are drawn in
# green, used ones in red, and each cluster is numbered at its centre.
if {$spares ne ""} {
    # Cells alone, without wires, so that the clusters show
    set hidden {}
    foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
        lappend hidden -display_option [list Layers/$layer false]
    }
    set used {}
    if {$spares ne "1"} {
        if {![file isfile $spares]} {
            image_fail "no $spares"
        }
        set channel [open $spares]
        while {[gets $channel line] >= 0} {
            if {[lindex $line 0] eq "used"} {
                lappend used [lindex $line 1]
            }
        }
        close $channel
    }
    set centres [dict create]
    set counts [dict create spare 0 used 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_(\d+)_} $name -> cluster]} {
            continue
        }
        set kind [expr {$name in $used ? "used" : "spare"}]
        gui::highlight_inst $name [expr {$kind eq "used" ? 4 : 0}]
        dict incr counts $kind
        set box [$inst getBBox]
        dict lappend centres $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    if {![dict size $centres] || [dict get $counts used] != [llength $used]} {
        image_fail "[dict size $centres] clusters and [dict get $counts used] of [llength $used] used cells found"
    }
    dict for {cluster points} $centres {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        gui::add_label $x [expr {$y + 1.5}] $cluster "bottom center" "#ffffff" 9 ""
    }
    set legend_x [expr {$die_w + 6.0}]
    set line_y   [expr {$die_h - 4.0}]
    foreach {kind colour label} {spare #00ff00 "spare cells" used #ff0000 "used by the ECO"} {
        gui::add_label $legend_x $line_y "\u25a0" "left center" $colour 11 ""
        gui::add_label [expr {$legend_x + 4.0}] $line_y $label "left center" "#ffffff" 11 ""
        puts [format "%-16s %s %6d cells" $label $colour [dict get $counts $kind]]
        set line_y [expr {$line_y - 5.0}]
    }
    puts "[dict size $centres] clusters"
    save_image -width $width -area [list -4.0 -4.0 [expr {$die_w + 48.0}] [expr {$die_h + 4.0}]] \
        {*}$hidden $::env(IMAGE_OUT)
    exit
}

if {![file isfile $bands]} {
    image_fail "no $bands"
}
set channel [open $bands]
set band_list {}
set units {}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[catch {lassign $line band low top members}] || ![string is double -strict $low] \
            || ![string is double -strict $top] || ![llength $members]} {
        image_fail "unparsed line in $bands: $line"
    }
    lappend band_list $band $low $top
    lappend units {*}$members
}
close $channel
if {[llength $units] > [llength $colours]} {
    image_fail "[llength $units] units, more than the [llength $colours] highlight groups"
}

set counts [dict create]
foreach unit $units {
    dict set counts $unit 0
}
set others 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [lindex [split [string map {\\ {}} $name] .] 0]
    if {[dict exists $counts $unit]} {
        gui::highlight_inst $name [lsearch -exact $units $unit]
        dict incr counts $unit
    } elseif {![[$inst getMaster] isFiller]} {
        incr others
    }
}

# Legend right of the die, a swatch and a name a line
set legend_x [expr {$die_w + 6.0}]
set line_y   [expr {$die_h - 4.0}]
foreach unit $units colour [lrange $colours 0 [llength $units]-1] {
    if {[dict get $counts $unit] == 0} {
        image_fail "no cell of $unit in $::env(IMAGE_DEF)"
    }
    gui::add_label $legend_x $line_y "\u25a0" "left center" $colour 11 ""
    gui::add_label [expr {$legend_x + 4.0}] $line_y $unit "left center" "#ffffff" 11 ""
    puts [format "%-18s %s %6d cells" $unit $colour [dict get $counts $unit]]
    set line_y [expr {$line_y - 5.0}]
}
gui::add_label $legend_x $line_y "\u25a0" "left center" "#a0a0a0" 11 ""
gui::add_label [expr {$legend_x + 4.0}] $line_y "other cells" "left center" "#ffffff" 11 ""
puts [format "%-18s %s %6d cells" "other" "#a0a0a0" $others]

# Every second band gets the grey ground that the GUI draws under a region,
# and each is named left of the die.
set shade 0
foreach {band low top} $band_list {
    if {$shade} {
        set region [odb::dbRegion_create $block image_$band]
        odb::dbBox_create $region 0 [ord::microns_to_dbu $low] [$die xMax] [ord::microns_to_dbu $top]
    }
    set shade [expr {1 - $shade}]
    gui::add_label -1.0 [expr {($low + $top) / 2}] $band "right center" "#ffffff" 11 ""
    puts [format "band %-7s y %7.2f to %7.2f um" $band $low $top]
}

# ============================================================================
# Pin groups
# ============================================================================

# Each group of the level's settings is labelled under the middle of its
# pins, on two lines in turn so that neighbours do not overlap.
if {[info exists ::env(IMAGE_CONFIG)] && $::env(IMAGE_CONFIG) ne ""} {
    source $::env(IMAGE_CONFIG)
    set groups {}
    foreach {group patterns from to} $floorplan(pin_groups) {
        lappend groups $group $patterns
    }
    if {[info exists floorplan(clock_pin)]} {
        lappend groups $floorplan(clock_pin) [list $floorplan(clock_pin)]
    }
    set placed {}
    foreach {group patterns} $groups {
        set xs {}
        foreach pattern $patterns {
            foreach port [get_ports -quiet $pattern] {
                set box [[$block findBTerm [get_full_name $port]] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
        if {![llength $xs]} {
            image_fail "no pin of group $group in $::env(IMAGE_DEF)"
        }
        lappend placed [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] $group]
    }
    set row 0
    foreach entry [lsort -real -index 0 $placed] {
        lassign $entry x group
        gui::add_label $x [expr {-1.5 - 4.5 * $row}] $group "top center" "#ffffff" 11 ""
        set row [expr {1 - $row}]
    }
}

save_image -width $width -area [list -16.0 -11.0 [expr {$die_w + 48.0}] [expr {$die_h + 2.0}]] \
    {*}$hidden $::env(IMAGE_OUT)
exit
