# ----------------------------------------------------------------------------
# gate.tcl  Checks of the final database before the GDS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# GATE_PART is layout, for the router's markers, routing, supply pins and
# placement, or the name of a mode, whose SDC is FLOW_SDC. Each mode needs a
# session of its own, since an SDC with reference pins can't be read twice.
set part    $::env(GATE_PART)
set results $out_dir/$part.txt
file delete $results

# ============================================================================
# Pending rows and results
# ============================================================================

# Rows NAME.gate or NAME.gate.ITEM excuse a failing item; NAME and ITEM may
# hold wildcards. The keys hold no colon, which marks the sign-off command's
# own rows. Without the file nothing is excused.
set pending_file [expr {[info exists ::env(GATE_PENDING)] ? $::env(GATE_PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach row [split [read $channel] \n] {
        if {![regexp {^\s*([^#\s]\S*)\s*(.*)$} $row -> key reason]} {
            continue
        }
        set fields [split $key .]
        if {[llength $fields] ni {2 3} || [lindex $fields 1] ne "gate" || ![string match [lindex $fields 0] $level]} {
            continue
        }
        lappend pending [expr {[llength $fields] == 3 ? [lindex $fields 2] : "*"}] $reason
    }
    close $channel
}

set lines {}

proc gate_result {item passed figure} {
    global level pending lines
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
        foreach {pattern reason} $pending {
            if {[string match $pattern $item]} {
                set verdict OPEN
                append figure " (pending: $reason)"
                break
            }
        }
    }
    set line "$verdict gate $level $item: $figure"
    puts $line
    lappend lines $line
}

# The body returns whether the item passed and its figure. An item whose
# check stops with an error fails.
proc gate_check {item body} {
    if {[catch {uplevel 1 $body} outcome]} {
        gate_result $item 0 "not checked, [lindex [split $outcome \n] 0]"
    } else {
        gate_result $item {*}$outcome
    }
}

# Markers in a report of the router or of the grid check. A line of any
# other form stops the count.
proc report_markers {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set markers 0
    foreach line [split $text \n] {
        if {[string match "violation type: *" $line]} {
            incr markers
        } elseif {$line ne "" && ![regexp {^\s+(srcs: |bbox = )} $line]} {
            error "unread line in $file: $line"
        }
    }
    return $markers
}

proc plural {count noun} {
    expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

# ============================================================================
# Layout
# ============================================================================

if {$part eq "layout"} {
    flow_read_views
    read_db $::env(FLOW_INPUT)
    flow_hook gate
    set block [ord::get_db_block]

    # Router markers of the level's last detailed route
    gate_check drc {
        set report $::env(GATE_DRC)
        set markers [report_markers $report]
        list [expr {$markers == 0}] "[plural $markers marker] in $report"
    }

    # Open nets, listed by design_is_routed
    gate_check routing {
        set nets 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                incr nets
            }
        }
        with_output_to_variable text { set routed [design_is_routed -verbose] }
        set opens [llength [lsearch -all -inline -not [split [string trim $text] \n] ""]]
        set channel [open $out_dir/opens.txt w]
        puts -nonewline $channel $text
        close $channel
        if {$routed} {
            list 1 "$nets nets routed"
        } else {
            list 0 "[plural $opens open] among $nets nets, in $out_dir/opens.txt"
        }
    }

    # Supply pins of cells and blocks, on a supply net of their kind and
    # joined to its grid by metal
    gate_check supply {
        set pins 0
        set loose {}
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type ni {POWER GROUND}} {
                    continue
                }
                incr pins
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne $type} {
                    lappend loose [$iterm getName]
                }
            }
        }
        set grids {}
        set faults 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            set name [$net getName]
            set report $out_dir/grid_$name.rpt
            file delete $report

            # The top's grid is fed at its bumps, which are no terminals.
            set options {}
            if {![llength [$net getBTerms]]} {
                lappend options -dont_require_terminals
            }
            if {[catch {check_power_grid -net $name -error_file $report {*}$options} message]} {
                if {![file exists $report]} {
                    error "check_power_grid -net $name: $message"
                }
                incr faults [expr {max(1, [report_markers $report])}]
            }
            lappend grids $name
        }
        if {![llength $grids]} {
            error "no supply net"
        }
        set figure "[llength $loose] of $pins supply pins off their net"
        if {[llength $loose]} {
            append figure " (such as [lindex $loose 0])"
        }
        append figure ", [plural $faults fault] in the grids of [join $grids { and }]"
        list [expr {![llength $loose] && !$faults}] $figure
    }

    # Unplaced and illegally placed instances
    gate_check placement {
        set report $out_dir/placement.rpt
        file delete $report
        set instances [llength [$block getInsts]]
        if {[catch {check_placement -verbose -report_file_name $report} message]} {
            set category [$block findMarkerCategory DPL]
            if {$category eq "NULL"} {
                error "check_placement: $message"
            }
            list 0 "[plural [$category getMarkerCount] fault] among $instances instances, in $report"
        } else {
            list 1 "0 faults among $instances instances"
        }
    }

# ============================================================================
# Timing of one mode
# ============================================================================

} else {
    flow_read_views
    read_db $::env(FLOW_INPUT)
    flow_hook gate

    # Wire values as the stages set them before extraction
    source $kit_rc
    foreach {layer resistance} $kit_upper_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
    flow_read_extraction gate_$part

    # The mode's SDC is read as sign-off reads it, without the flow's free scan
    # inputs, and after the parasitics, since its port budgets count from the
    # registers' mean arrival.
    set ::clock_tree_built 1
    set sdc_failed [catch {read_sdc $::env(FLOW_SDC)} sdc_message]
    set unit [sta::unit_scale_abbreviation time]s

    foreach {side check} {max setup min hold} {
        gate_check $check/$part {
            if {$sdc_failed} {
                error "read_sdc $::env(FLOW_SDC): $sdc_message"
            }
            set passed 1
            set figures {}
            foreach scene $flow_corners {
                set slack [worst_slack -$side -scene $scene]
                if {abs($slack) > 1e20} {
                    error "no timed path at $scene"
                }
                if {$slack < 0} {
                    set passed 0
                }
                lappend figures [format "%.1f %s at %s" $slack $unit $scene]
            }
            list $passed "worst [join $figures {, }]"
        }
    }
}

# ============================================================================
# Results
# ============================================================================

set channel [open $results w]
puts $channel [join $lines \n]
close $channel
