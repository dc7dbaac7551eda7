# ----------------------------------------------------------------------------
# top_pdn.tcl  Power grid of the top from the bumps to the tiles
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

flow_load

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [list [[$block getDieArea] dx] [[$block getDieArea] dy]] die_w die_h
set die_w  [expr {$die_w / double($dbu)}]
set die_h  [expr {$die_h / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Bump sites
# ============================================================================

# A checkerboard centred on the die, VDD where i + j is even
set pitch $pdn(bump_pitch)
set x0 [expr {$pitch / 2 + ($die_w - $pitch * floor($die_w / $pitch)) / 2}]
set y0 [expr {$pitch / 2 + ($die_h - $pitch * floor($die_h / $pitch)) / 2}]
set bumps {}
for {set i 0} {$x0 + $i * $pitch < $die_w} {incr i} {
    for {set j 0} {$y0 + $j * $pitch < $die_h} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $i $j [expr {$x0 + $i * $pitch}] [expr {$y0 + $j * $pitch}] $net]
    }
}

# ============================================================================
# Grid
# ============================================================================

# Spine rails and straps as in the tile, M7 to M9 over the whole die. The
# core grid stops at the tiles' obstructions below M7.
define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
if {$pdn(m2_rails)} {
    add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
}
foreach {layer width spacing strap_pitch offset} $pdn(spine_straps) {
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing \
        -pitch $strap_pitch -offset $offset
}
lassign $pdn(m7) width spacing strap_pitch offset
add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $strap_pitch \
    -offset $offset -extend_to_boundary
# M8 pairs repeat a whole number of times a bump pitch, and each pad's edges
# fall in the gaps between straps, so that no pad half covers a strap.
lassign $pdn(m8) width pairs
set strap_pitch [expr {$pitch / $pairs}]
set spacing [expr {$strap_pitch / 2 - $width}]
# The offset places the first strap's centre line.
set offset  [expr {fmod($y0 - $pdn(pad) / 2 - $width / 2 - $spacing / 2 - $core_y + 10 * $pitch, $strap_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $strap_pitch \
    -offset $offset -extend_to_boundary -starts_with POWER

set spine_layers [lmap {layer width spacing strap_pitch offset} $pdn(spine_straps) { set layer }]
if {$pdn(m2_rails)} {
    add_pdn_connect -grid top -layers {M1 M2}
    add_pdn_connect -grid top -layers [list M2 [lindex $spine_layers 0]]
} else {
    add_pdn_connect -grid top -layers [list M1 [lindex $spine_layers 0]]
}
add_pdn_connect -grid top -layers $spine_layers
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [dict get $pdn(cut_pitch) M6]
add_pdn_connect -grid top -layers {M7 M8}

# The tiles' M6 pins meet the M7 straps above them.
define_pdn_grid -name tiles -macro -cells hmt_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [dict get $pdn(cut_pitch) M6]

# The top has no supply pins: it is fed at the bumps.
pdngen -dont_add_pins

# ============================================================================
# Bump pads and M9 straps
# ============================================================================

# A 16 um M9 pad on each site, and M9 straps in pairs centred in each gap
# between two pad columns. A second pass over the wires that stand joins each
# to the M8 straps of its own net.
set m9 [[$block getTech] findLayer M9]
proc m9_box {net x0 y0 x1 y1} {
    global block m9 dbu
    set swire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $swire $m9 [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}

# M9 is at most 2 um wide, so each pad is drawn as upright strips of the
# straps' width and spacing across its 16 um.
lassign $pdn(m9) width spacing pairs
set half    [expr {$pdn(pad) / 2}]
set strips  [expr {int(($pdn(pad) + $spacing) / ($width + $spacing))}]
set span    [expr {$strips * ($width + $spacing) - $spacing}]
foreach bump $bumps {
    lassign $bump i j x y net
    for {set strip 0} {$strip < $strips} {incr strip} {
        set left [expr {$x - $span / 2 + $strip * ($width + $spacing)}]
        m9_box $net $left [expr {$y - $half}] [expr {$left + $width}] [expr {$y + $half}]
    }
}

lassign $pdn(m9) width spacing pairs
set pair_pitch [expr {2 * ($width + $spacing)}]
set first [expr {$pitch / 2 - ($pairs * $pair_pitch - $spacing) / 2}]
for {set column -1} {$x0 + $column * $pitch < $die_w} {incr column} {
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set x [expr {$x0 + $column * $pitch + $first + $pair * $pair_pitch}]
        foreach net {VDD VSS} {
            if {$x > $core_x && $x + $width < $die_w - $core_x} {
                m9_box $net $x $core_y [expr {$x + $width}] [expr {$die_h - $core_y}]
            }
            set x [expr {$x + $width + $spacing}]
        }
    }
}

pdngen -reset
define_pdn_grid -name pads -existing
add_pdn_connect -grid pads -layers {M8 M9} -cut_pitch [dict get $pdn(cut_pitch) M8]
pdngen -dont_add_pins

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# ============================================================================
# Bump list
# ============================================================================

set channel [open $out_dir/bumps.txt w]
puts $channel [format "%-3s %-3s %9s %9s %s" i j x y net]
foreach bump $bumps {
    lassign $bump i j x y net
    puts $channel [format "%-3d %-3d %9.3f %9.3f %s" $i $j $x $y $net]
}
close $channel
puts "top_pdn: [llength $bumps] bumps, x0 $x0 um, y0 $y0 um"

# ============================================================================
# Feed points
# ============================================================================

# The drop analysis feeds each bump over the via sites under its pad: points
# on each M8 strap that the pad lands on, every source_step along the via
# array. They are written as the [power] sources of the sign-off
# configuration.
set points [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
                continue
            }
            if {[[$via getBottomLayer] getName] ne "M8" || [[$via getTopLayer] getName] ne "M9"} {
                continue
            }
            set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set under_pad 0
            foreach bump $bumps {
                lassign $bump i j bump_x bump_y
                if {abs($x - $bump_x) <= $half && abs($y - $bump_y) <= $half} {
                    set under_pad 1
                    break
                }
            }
            if {!$under_pad} {
                continue
            }
            set count [expr {max(1, int(floor($width / $pdn(source_step))))}]
            set first [expr {[$box xMin] / double($dbu) + ($width - ($count - 1) * $pdn(source_step)) / 2}]
            set row {}
            for {set index 0} {$index < $count} {incr index} {
                lappend row [list [expr {$first + $index * $pdn(source_step)}] $y]
            }
            dict lappend points $net $row
        }
    }
}

# One line for each via array, in the form of the sign-off configuration
set channel [open $out_dir/sources.toml w]
puts $channel "# Written by flow/top_pdn.tcl: via sites under the bump pads"
foreach net {VDD VSS} {
    set lines {}
    foreach row [lsort -real -index {0 0} [lsort -real -index {0 1} [dict get $points $net]]] {
        lappend lines "    [join [lmap point $row { format {["M8", %.3f, %.3f]} {*}$point }] {, }]"
    }
    puts $channel "sources.$net = \["
    puts $channel "[join $lines ,\n]\n\]"
}
close $channel
set count [lmap net {VDD VSS} { tcl::mathop::+ {*}[lmap row [dict get $points $net] { llength $row }] }]
puts "top_pdn: [lindex $count 0] VDD and [lindex $count 1] VSS feed points"

flow_save
