# ----------------------------------------------------------------------------
# layout_image.tcl  Picture of a level's routed layout
# ----------------------------------------------------------------------------
# QT_QPA_PLATFORM=offscreen openroad -exit layout_image.tcl, with IMAGE_DEF and
# IMAGE_OUT set; IMAGE_MACRO_LEFS and IMAGE_WIDTH (pixels, default 400) are
# optional. With IMAGE_GRID=1 it draws the supply nets alone on M7 to M9,
# where the bump pads and the top straps of the power grid lie.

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

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 400}]
save_image -width $width {*}$hidden $::env(IMAGE_OUT)
