# ----------------------------------------------------------------------------
# top_cts.tcl  Clock trunk, H-tree and register taps of the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

flow_load
flow_hook cts

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc box_centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer at x, y (um) driven by a net; returns its output net.
proc clock_buffer {name master x y input} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# ============================================================================
# Tiles, spine and root
# ============================================================================

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles $inst
    }
}

# The tiles' clock pins lie on the spine's edges, one north and one south pin
# in each tile column.
set spine_y0 1e9
set spine_y1 -1e9
set columns [dict create]
foreach tile $tiles {
    lassign [box_centre [[$tile findITerm $cts(tile_clock)] getBBox]] x y
    set box [$tile getBBox]
    if {[um [$box yMax]] <= $y + 0.5} {
        set spine_y0 [expr {min($spine_y0, $y)}]
    } else {
        set spine_y1 [expr {max($spine_y1, $y)}]
    }
    dict lappend columns [format %.3f $x] $tile
}
set spine_mid [expr {($spine_y0 + $spine_y1) / 2}]
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 4} {
    error "top_cts: [llength $column_x] tile columns, four expected"
}

set clock_port [$block findBTerm $cts(clock)]
set root_net   [$clock_port getNet]
lassign [box_centre [$clock_port getBBox]] root_x root_y
set core     [$block getCoreArea]
set trunk_x  [expr {[um [$core xMin]] + $floorplan(west_margin) / 2}]
set middle_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]

# ============================================================================
# Sinks
# ============================================================================

# Every sink leaves the root net. Tile pins go to the H-tree, registers and
# clock gates to the tap of their column.
proc nearest_column {x} {
    global column_x
    set best 0
    for {set column 1} {$column < 4} {incr column} {
        if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
            set best $column
        }
    }
    return $best
}

array set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_centre [$inst getBBox]] x y
    set column [nearest_column $x]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
    lappend sinks($kind,$column) $iterm
}

# ============================================================================
# Trunk
# ============================================================================

# North along the west margin to the spine's middle line, then east along it
# to the middle between the second and third tile columns, a buffer at each
# step and one at the end, which is the root of the H-tree.
set path [list $root_x $root_y $trunk_x $root_y $trunk_x $spine_mid $middle_x $spine_mid]
set legs {}
for {set index 0} {$index + 3 < [llength $path]} {incr index 2} {
    lassign [lrange $path $index [expr {$index + 3}]] x0 y0 x1 y1
    lappend legs [list $x0 $y0 $x1 $y1 [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}
set total [tcl::mathop::+ {*}[lmap leg $legs { lindex $leg 4 }]]
set steps [expr {max(1, int(ceil($total / $cts(trunk_step))))}]
set step  [expr {$total / $steps}]

set net $root_net
for {set index 1} {$index <= $steps} {incr index} {
    set along [expr {$index * $step}]
    foreach leg $legs {
        lassign $leg x0 y0 x1 y1 span
        if {$along <= $span + 1e-6} {
            set share [expr {$span > 0 ? $along / $span : 0}]
            set x [expr {$x0 + ($x1 - $x0) * $share}]
            set y [expr {$y0 + ($y1 - $y0) * $share}]
            break
        }
        set along [expr {$along - $span}]
    }
    set net [clock_buffer clock_trunk_$index $cts(trunk_buffer) $x $y $net]
}
puts [format "top_cts: trunk of %.1f um in %d steps of %.1f um" $total $steps $step]

# ============================================================================
# H-tree
# ============================================================================

# Middle to the two column pairs, each pair to its two columns, and each
# column to its north and south tile pins. Every branch of a level has the
# same buffer and length.
set pin_nets {}
foreach pair {0 1} {
    set pair_x [expr {([lindex $column_x [expr {2 * $pair}]] + [lindex $column_x [expr {2 * $pair + 1}]]) / 2}]
    set pair_net [clock_buffer clock_pair_$pair $cts(tree_buffer) $pair_x $spine_mid $net]
    foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set x [lindex $column_x $column]
        set column_net($column) [clock_buffer clock_column_$column $cts(tree_buffer) $x $spine_mid $pair_net]
        set pin_net [clock_buffer clock_tiles_$column $cts(pin_buffer) $x $spine_mid $column_net($column)]
        foreach tile [dict get $columns [format %.3f $x]] {
            [$tile findITerm $cts(tile_clock)] connect $pin_net
        }
        lappend pin_nets $pin_net
    }
}

# ============================================================================
# Register taps
# ============================================================================

# Each column's registers and clock gates hang on taps of their own, so that
# a delay can be put ahead of each to meet the tiles' registers. Groups are
# kept by instance name as the timer gives it, without the database's escapes.
proc plain_name {name} {
    string map {\\ {}} $name
}

set tap_nets {}
set gated_nets {}
set group_of [dict create]
for {set column 0} {$column < 4} {incr column} {
    set x [lindex $column_x $column]
    foreach kind {registers gates} {
        if {![info exists sinks($kind,$column)]} {
            continue
        }
        set tap [clock_buffer clock_tap_${kind}_$column $cts(tap_buffer) $x $spine_mid $column_net($column)]
        dict set tap_of $kind,$column [$tap getName]
        lappend tap_nets [$tap getName]
        foreach iterm $sinks($kind,$column) {
            $iterm connect $tap
            set inst [$iterm getInst]
            if {$kind eq "registers"} {
                dict set group_of [plain_name [$inst getName]] $kind,$column
                continue
            }
            set gated [[$inst findITerm GCLK] getNet]
            lappend gated_nets [$gated getName]
            foreach load [$gated getITerms] {
                if {![$load isOutputSignal]} {
                    dict set group_of [plain_name [[$load getInst] getName]] $kind,$column
                }
            }
        }
    }
}

# ============================================================================
# Clock transition limits
# ============================================================================

# Where the settings name the clock limits, the tree is built to meet them
# less a margin for the routed wires. A port's wire is the SDC driver's, so
# a clock whose port lies in a channel without rows, as pclk's does, gets a
# repeater beside the pin in a row of its own.
set limits [dict create]
if {[info exists cts(clock_limits)]} {
    source $flow_dir/eco_common.tcl
    source $flow_dir/eco_channel.tcl
    set channel [open $cts(clock_limits)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_max_transition\s+(\S+)\s+-clock_path\s+\[get_clocks\s+(\S+)\]\s*$} $line -> value clock]} {
            dict set limits $clock $value
        } elseif {[regexp {^\s*set_max_transition} $line]} {
            error "top_cts: unread limit: $line"
        }
    }
    close $channel
    if {![dict size $limits]} {
        error "top_cts: no clock transition limit in $cts(clock_limits)"
    }
    foreach port $cts(other_clocks) {
        set buffer [channel_repeater $port [lindex $cts(buffers) end] clock_${port}_]
        puts "top_cts: [$buffer getName] beside the pin of $port"
    }
}

# Other clocks (pclk) get a tree of their own from their port, or from the
# repeater beside it.
set other_nets {}
foreach port $cts(other_clocks) {
    set other [[$block findBTerm $port] getNet]
    if {[dict size $limits]} {
        set other [[[$block findInst clock_${port}_repeater] findITerm Y] getNet]
    }
    lappend other_nets [$other getName]
    foreach iterm [$other getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend other_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
}

detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ============================================================================
# Trees below the taps
# ============================================================================

# The trees are priced by the layers that they will be routed on, and leaf
# nets as M5 rather than by the kit's average clock wire.
set_routing_layers -signal $floorplan(signal_layers) -clock $route(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets $other_nets] \
    -root_buf $cts(root_buffer) -buf_list $cts(buffers) -max_skew $cts(max_skew) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter)

source $flow_dir/scan_reorder.tcl

set ::clock_tree_built 1
flow_read_constraints
set_wire_rc -clock -layer $cts(wire_layer)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Pins still over their limit less the margin take a buffer halfway from
# their driver, one for each group of loads within 15 um, until none is over
# or three rounds are spent. A branch of the H-tree is mended with its
# mirror, so that the tiles' pins stay balanced. The buffers are of the
# tree's kind, never a copy of a clock gate or an inverter.
proc limit_misses {} {
    global limits cts
    set misses [dict create]
    foreach pin [get_pins -of_objects [sta::find_all_clk_nets]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {[dict exists $limits $name] && $slew > [dict get $limits $name] - $cts(limit_margin)} {
                dict lappend misses [sta::sta_to_db_net [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
            }
        }
    }
    return $misses
}

# The H-tree's nets whose loads are its own buffers: a miss on one of its
# loads is mended on every load of the net, which are mirrors.
proc tree_level {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match clock_* [[$iterm getInst] getName]]} {
            return 0
        }
    }
    return 1
}

set repeaters 0
set limit_buffer [lindex $cts(buffers) end]
for {set round 1} {[dict size $limits] && $round <= 3} {incr round} {
    set misses [limit_misses]
    if {![dict size $misses]} {
        break
    }
    # A miss below a pair or column buffer of the H-tree is mended below all
    # of that level's buffers.
    dict for {net iterms} $misses {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^clock_(pair|column)_\d+$} [[$iterm getInst] getName] -> kind]} {
                foreach inst [$block getInsts] {
                    if {[regexp "^clock_${kind}_\\d+\$" [$inst getName]]} {
                        set mirror [[$inst findITerm Y] getNet]
                        if {![dict exists $misses $mirror]} {
                            dict set misses $mirror {}
                        }
                    }
                }
            }
        }
    }
    dict for {net iterms} $misses {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "top_cts: [$net getName] is over its clock's limit and has no cell driving it"
        }
        if {[tree_level $net]} {
            set iterms [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        }
        lassign [box_centre [$driver getBBox]] driver_x driver_y
        set groups {}
        foreach iterm [lsort -unique $iterms] {
            lassign [box_centre [[$iterm getInst] getBBox]] x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index 0] first fx fy
                if {abs($fx - $x) + abs($fy - $y) <= 15} {
                    lset groups $index [concat [lindex $groups $index] [list [list $iterm $x $y]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list [list $iterm $x $y]]
            }
        }
        foreach group $groups {
            set xs [lmap load $group { lindex $load 1 }]
            set ys [lmap load $group { lindex $load 2 }]
            set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $driver_x) / 2}]
            set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $driver_y) / 2}]
            set output [clock_buffer clock_limit_$repeaters $limit_buffer $x $y $net]
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $output
            }
            puts [format "top_cts: round %d, clock_limit_%d halfway from %s to %d pins of %s" $round $repeaters \
                [$driver getName] [llength $group] [$net getName]]
            incr repeaters
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match clock_limit_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
    estimate_parasitics -placement
}
if {[dict size $limits]} {
    set misses [limit_misses]
    puts "top_cts: $repeaters buffers for the clock limits, [dict size $misses] nets still over them"
    if {[dict size $misses]} {
        error "top_cts: clock pins over their limit less $cts(limit_margin) ps on [join [lmap net [dict keys $misses] { $net getName }] {, }]"
    }
}

# ============================================================================
# Delay matched to the tiles' registers
# ============================================================================

# A tile's registers see the clock at its pin plus the tile's own latency,
# midway between the least and most clock tree path of its slow view. Each
# tap gets buffers ahead of its tree until its registers' mean arrival meets
# the mean of the tiles' registers.
proc view_latency {file pin slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set at [string first "pin(\"$pin\")" $text]
    if {$at < 0} {
        error "top_cts: no pin $pin in $file"
    }
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set found [string first "timing_type : $kind" $text $at]
        if {$found < 0 || ![regexp -start $found {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "top_cts: no $kind at pin $pin in $file"
        }
        set values [split $values ,]
        set time [lindex $values end]
        if {$template ne "scalar"} {
            set head [string first "lu_table_template($template)" $text]
            regexp -start $head {index_1\("([^"]+)"\)} $text -> index
            set index [split $index ,]
            for {set point 1} {$point < [llength $index]} {incr point} {
                if {$slew <= [lindex $index $point]} {
                    lassign [lrange $index [expr {$point - 1}] $point] x0 x1
                    lassign [lrange $values [expr {$point - 1}] $point] y0 y1
                    set time [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                    break
                }
            }
        }
        lappend times $time
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

set slow_view [lsearch -inline [split [string trim $::env(FLOW_MACRO_LIBS)]] *_SS.lib]
set tile_latency [view_latency $slow_view $cts(tile_clock) $cts(tile_pin_slew)]

proc tile_pin_arrival {} {
    global tiles cts
    set times {}
    foreach tile $tiles {
        lappend times [flow_pin_arrival [get_pins [$tile getName]/$cts(tile_clock)] $cts(clock) SS]
    }
    return $times
}

proc group_means {} {
    global group_of cts
    set sums [dict create]
    dict for {inst time} [flow_register_latency $cts(clock) SS] {
        if {[dict exists $group_of $inst]} {
            set group [dict get $group_of $inst]
            dict incr counts $group
            dict set sums $group [expr {[dict exists $sums $group] ? [dict get $sums $group] + $time : $time}]
        }
    }
    dict map {group sum} $sums { expr {$sum / [dict get $counts $group]} }
}

set report [open $out_dir/cts_match.txt w]
for {set round 1} {$round <= $cts(match_rounds)} {incr round} {
    set pins   [tile_pin_arrival]
    set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $tile_latency}]
    set means  [group_means]
    puts $report [format "round %d: tile pins %.1f to %.1f ps, tile latency %.1f ps, target %.1f ps" $round \
        [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $tile_latency $target]
    set added 0
    dict for {group mean} $means {
        set count [expr {int(round(($target - $mean) / $cts(delay_step)))}]
        puts $report [format "  %-12s mean %6.1f ps, %+6.1f ps from target, %d buffers added" $group $mean \
            [expr {$mean - $target}] [expr {max($count, 0)}]]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $cts(delay_buffer) -net [dict get $tap_of $group] \
                -buffer_name clock_delay_[string map {, _} $group] -net_name clock_delay_[string map {, _} $group]
            incr added
        }
    }
    if {!$added} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
close $report

# The tiles' clock pins stay balanced, whatever the limits added.
if {[dict size $limits]} {
    set pins [tile_pin_arrival]
    set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
    puts [format "top_cts: tile clock pins within %.1f ps of one another" $spread]
    if {$spread > $cts(pin_spread)} {
        error [format "top_cts: the tile clock pins spread %.1f ps, over %.1f ps" $spread $cts(pin_spread)]
    }
}

# ============================================================================
# Repair
# ============================================================================

flow_report_clock cts_tree

repair_design
repair_timing -setup -setup_margin $repair(setup_margin) -max_passes $repair(setup_passes)
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffers)

detailed_placement
check_placement -verbose

estimate_parasitics -placement
if {[dict size $limits]} {
    set misses [limit_misses]
    if {[dict size $misses]} {
        error "top_cts: after repair, clock pins over their limit less $cts(limit_margin) ps on\
            [join [lmap net [dict keys $misses] { $net getName }] {, }]"
    }
}
flow_report cts
flow_report_clock cts

flow_save
