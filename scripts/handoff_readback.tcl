# ----------------------------------------------------------------------------
# handoff_readback.tcl  Hand-off views read back in OpenROAD
# ----------------------------------------------------------------------------
# openroad -exit handoff_readback.tcl, with READBACK_PART (timing, supply or
# abstract), READBACK_RESULT and the variables that the part names below.
# Each part writes its lines to READBACK_RESULT and exits 1 on a FAIL line.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl

package require json

set part   $::env(READBACK_PART)
set result {}

proc say {line} {
    global result
    lappend result $line
    puts $line
}

# Warnings and errors in what a command printed, one line each
proc complaints {text} {
    lsearch -all -inline -regexp [split $text \n] {\[(WARNING|ERROR) }
}

# Run a command and turn each of its warnings into a FAIL line of the label,
# but those of the message ids in expected
proc clean_read {label command {expected {}}} {
    if {[catch {tee -variable text -quiet $command} message]} {
        say "FAIL $label: $message"
        return 0
    }
    set found {}
    foreach line [complaints $text] {
        if {![regexp {\[(?:WARNING|ERROR) (\S+)\]} $line -> id] || $id ni $expected} {
            lappend found $line
        }
    }
    foreach line $found {
        say "FAIL $label: [string trim $line]"
    }
    expr {![llength $found]}
}

# The kit's sequential Liberty puts a when condition on ENA and SE on the
# clock gates' CLK to GCLK arcs, and OpenSTA then passes no clock through a
# gate whose SE is held at 1, as in shift mode. Copies without it, in
# READBACK_GATE_LIBERTY, stand in for the kit's files of the same name.
proc gate_liberty {libs} {
    lmap lib $libs {
        set copy [file join $::env(READBACK_GATE_LIBERTY) [file tail $lib]]
        expr {[file exists $copy] ? $copy : $lib}
    }
}

proc finish {} {
    global result
    set channel [open $::env(READBACK_RESULT) w]
    puts $channel [join $result \n]
    close $channel
    exit [expr {[lsearch -regexp $result {^FAIL}] >= 0}]
}

# ============================================================================
# Timing: netlist, Liberty, SDC and SPEF of one level, mode and corner
# ============================================================================
# READBACK_LEVEL, READBACK_MODE, READBACK_CORNER, READBACK_NETLIST,
# READBACK_SDC, READBACK_SPEF, READBACK_MACRO_LEFS, READBACK_MACRO_LIBS,
# READBACK_GATE_LIBERTY and READBACK_REPORT, the sign-off run's report whose
# slack the session must give again.

if {$part eq "timing"} {
    set level  $::env(READBACK_LEVEL)
    set mode   $::env(READBACK_MODE)
    set corner $::env(READBACK_CORNER)
    set label  "timing $level $mode $corner"

    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $::env(READBACK_MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat [gate_liberty $kit_libs($corner)] $::env(READBACK_MACRO_LIBS)] {
        read_liberty $lib
    }

    # Netlist: every instance must find its Liberty cell
    clean_read "$label netlist" [list read_verilog $::env(READBACK_NETLIST)]
    clean_read "$label netlist" [list link_design $level]
    set cells [get_cells *]
    set unlinked {}
    set blocks 0
    foreach cell $cells {
        set lib_cell [$cell liberty_cell]
        if {$lib_cell eq "NULL"} {
            lappend unlinked [get_full_name $cell]
        } elseif {![string match *_ASAP7_75t_* [get_name $lib_cell]]} {
            incr blocks
        }
    }
    foreach name [lrange $unlinked 0 9] {
        say "FAIL $label netlist: $name has no Liberty cell"
    }
    say [format "%-28s netlist  %d instances, %d of them hardened blocks, %d unlinked, %d ports" \
        $label [llength $cells] $blocks [llength $unlinked] [llength [get_ports *]]]

    # Parasitics: every driven net that has a load must be annotated
    clean_read "$label spef" [list read_spef $::env(READBACK_SPEF)]
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        say "FAIL $label spef: report_parasitic_annotation gave no counts"
        set unannotated 0
        set partial 0
    }
    set dangling {}
    set missing {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        set loads 0
        if {[llength $net]} {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            if {![catch {get_ports -quiet -of_objects $net} ports]} {
                foreach port $ports {
                    incr loads [expr {[get_property $port direction] eq "output"}]
                }
            }
        }
        if {$loads} {
            lappend missing $name
        } else {
            lappend dangling $name
        }
    }
    if {[llength $missing] + [llength $dangling] != $unannotated + $partial} {
        say "FAIL $label spef: [expr {$unannotated + $partial}] drivers counted and [expr {[llength $missing] + [llength $dangling]}] listed"
    }
    foreach name [lrange $missing 0 9] {
        say "FAIL $label spef: the net driven by $name has loads and no parasitics"
    }
    if {$partial} {
        say "FAIL $label spef: $partial drivers only partly annotated"
    }
    set nets [exec grep -c {^\*D_NET} $::env(READBACK_SPEF)]
    say [format "%-28s spef     %d nets, %d drivers unannotated with loads, %d partly, %d without loads%s" \
        $label $nets [llength $missing] $partial [llength $dangling] \
        [expr {[llength $dangling] ? " ([join [lrange $dangling 0 3] {, }][expr {[llength $dangling] > 4 ? ", ..." : ""}])" : ""}]]

    # Constraints: every object must be found, with no warning at all
    set sdc_lines 0
    set channel [open $::env(READBACK_SDC)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*[a-z]} $line]} {
            incr sdc_lines
        }
    }
    close $channel
    set clean [clean_read "$label sdc" [list read_sdc $::env(READBACK_SDC)]]
    say [format "%-28s sdc      %d commands, %d clocks, %s" $label $sdc_lines [llength [all_clocks]] \
        [expr {$clean ? "no warnings" : "warnings above"}]]

    # Worst slack against the sign-off run
    set channel [open $::env(READBACK_REPORT)]
    set figures [dict get [json::json2dict [read $channel]] figures]
    close $channel
    set line [format "%-28s slack   " $label]
    foreach {check side} {setup max hold min} {
        with_output_to_variable text [list report_worst_slack -$side -digits 4]
        if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
            say "FAIL $label slack: no $check slack"
            continue
        }
        set key ${check}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $key]} {
            say "FAIL $label slack: the sign-off report has no $key"
            continue
        }
        set signed [expr {1000.0 * [dict get $figures $key]}]
        append line [format " %s %8.2f ps (sign-off %8.2f)" $check $slack $signed]
        if {$slack < 0} {
            say "FAIL $label slack: $check slack $slack ps is negative"
        }
        if {abs($slack - $signed) > 0.5} {
            say "FAIL $label slack: $check slack $slack ps differs from sign-off's [format %.2f $signed] ps"
        }
    }
    say $line
    finish
}

# ============================================================================
# Supply netlist: every cell, linked against the LEF views
# ============================================================================
# READBACK_LEVEL, READBACK_NETLIST and READBACK_MACRO_LEFS

if {$part eq "supply"} {
    set level $::env(READBACK_LEVEL)
    set label "supply netlist $level"
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $::env(READBACK_MACRO_LEFS)] {
        read_lef $lef
    }
    clean_read $label [list read_verilog $::env(READBACK_NETLIST)]
    # The session holds no Liberty, which link_design notes for every master.
    clean_read $label [list link_design $level] ORD-2011
    set block [ord::get_db_block]
    set instances 0
    set physical 0
    set open 0
    set supplies {}
    foreach inst [$block getInsts] {
        incr instances
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
            incr physical
        }
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$term getNet] eq "NULL"} {
                incr open
            } elseif {[[$term getNet] getName] ni $supplies} {
                lappend supplies [[$term getNet] getName]
            }
        }
    }
    say [format "%-28s %d instances, %d of them taps, fillers and decaps, %d supply pins open, supply nets %s" \
        $label $instances $physical $open [join [lsort $supplies] ", "]]
    if {$open} {
        say "FAIL $label: $open supply pins of cells are not connected"
    }
    if {!$instances} {
        say "FAIL $label: no instances"
    }
    finish
}

# ============================================================================
# Abstracts and timing views of both levels
# ============================================================================
# READBACK_DIR, READBACK_LEVELS. Each LEF is read with the kit's technology
# LEF, each Liberty file on its own library, and their pins must agree.

if {$part eq "abstract"} {
    set dir $::env(READBACK_DIR)
    read_lef $kit_tech_lef
    foreach level $::env(READBACK_LEVELS) {
        clean_read "lef $level" [list read_lef $dir/$level.lef]
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL"} {
            say "FAIL lef $level: no macro $level"
            continue
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set pins {}
        set bare {}
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            lappend pins [$term getName]
            set shapes 0
            foreach mpin [$term getMPins] {
                incr shapes [llength [$mpin getGeometry]]
            }
            if {!$shapes} {
                lappend bare [$term getName]
            }
        }
        set obstructions [llength [$master getObstructions]]
        say [format "%-28s class %s, %.3f x %.3f um, %d signal pins, %d obstructions" "lef $level" \
            [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
            [llength $pins] $obstructions]
        if {[$master getType] ne "BLOCK"} {
            say "FAIL lef $level: class [$master getType], not BLOCK"
        }
        foreach name [lrange $bare 0 9] {
            say "FAIL lef $level: pin $name has no shape"
        }

        foreach corner {SS TT FF} {
            set label "liberty $level $corner"
            clean_read $label [list read_liberty $dir/${level}_$corner.lib]
            set cell [get_lib_cells -quiet ${level}_$corner/$level]
            if {![llength $cell]} {
                say "FAIL $label: no cell $level in library ${level}_$corner"
                continue
            }
            set names [lmap pin [get_lib_pins ${level}_$corner/$level/*] { get_name $pin }]
            set missing {}
            foreach name $pins {
                if {$name ni $names} {
                    lappend missing $name
                }
            }
            set extra {}
            foreach name $names {
                if {$name ni $pins && [lsearch -glob $pins "$name\\\[*"] < 0} {
                    lappend extra $name
                }
            }
            set roles {}
            foreach arcs [$cell timing_arc_sets] {
                dict incr roles [$arcs role]
            }
            set counts {}
            foreach role {setup hold "Reg Clk to Q" combinational} {
                lappend counts [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
            }
            say [format "%-28s %d pins, arcs: %d setup, %d hold, %d clock to output, %d combinational" \
                $label [llength $names] {*}$counts]
            foreach name [lrange $missing 0 9] {
                say "FAIL $label: LEF pin $name is not in the Liberty cell"
            }
            foreach name [lrange $extra 0 9] {
                say "FAIL $label: Liberty pin $name is not in the LEF"
            }
            if {[lindex $counts 0] == 0 || [lindex $counts 2] == 0} {
                say "FAIL $label: no setup or no clock-to-output arcs"
            }
        }
    }
    finish
}

say "FAIL readback: unknown part '$part'"
finish
