# ----------------------------------------------------------------------------
# clock_slew.tcl  Slew at every pin of the clock trees of both levels
# ----------------------------------------------------------------------------

set check clock_slew
source [file join [file dirname [info script]] flat_load.tcl]

puts "note: $mode $corner: constraints read: [lmap path $sdc {file tail $path}]"

# ============================================================================
# Limits as read
# ============================================================================

# The clock-path limits are taken back from the timer, which has resolved
# all_clocks, variables and later settings that override earlier ones.
set channel [file tempfile written]
close $channel
write_sdc $written
set channel [open $written]
set written_lines [split [string map {"\\\n" " "} [read $channel]] \n]
close $channel
file delete $written

foreach line $written_lines {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} {
        continue
    }
    if {![regexp {^\s*set_max_transition\s+-clock_path\s+(?:-(rise|fall)\s+)?(\S+)\s+\[get_clocks\s+\{([^\}]+)\}\]\s*$} \
              $line -> edge value name] || ![string is double -strict $value]} {
        flat_fail "$mode $corner: unparsed clock-path transition limit: [string trim $line]"
    }
    foreach edge [expr {$edge eq "" ? {rise fall} : $edge}] {
        set limit($name,$edge) $value
    }
}

# ============================================================================
# Slew at every pin of each clock's nets
# ============================================================================

set pins [get_pins -of_objects [sta::find_all_clk_nets]]
if {![llength $pins]} {
    flat_fail "$mode $corner: no clock net"
}
foreach pin $pins {
    set name [get_full_name $pin]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        flat_fail "$mode $corner: no slew at $name"
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        flat_fail "$mode $corner: no clock arrives at $name on a clock net"
    }
    foreach clock $clocks {
        lappend slews([get_name $clock]) [list $name $rise $fall]
    }
}

# ============================================================================
# Verdict for each clock
# ============================================================================

set failed 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![info exists slews($clock)]} {
        if {[llength [array names limit $clock,*]]} {
            puts "FAIL $check: $mode $corner $clock: a transition limit but no clock pins"
            incr failed
        }
        continue
    }
    set worst -1.0
    set over {}
    foreach entry $slews($clock) {
        lassign $entry name rise fall
        set slew [expr {max($rise, $fall)}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {([info exists limit($clock,rise)] && $rise > $limit($clock,rise))
            || ([info exists limit($clock,fall)] && $fall > $limit($clock,fall))} {
            lappend over [list $name $slew $rise $fall]
        }
    }
    set figure [format "%s %s %s: worst %.1f ps at %s over %d clock pins" \
        $mode $corner $clock $worst $worst_pin [llength $slews($clock)]]

    if {![info exists limit($clock,rise)] && ![info exists limit($clock,fall)]} {
        puts "N/A $check: $figure; the constraints read set no clock-path transition limit on $clock$flat_note"
        if {$no_spef} {
            incr failed
        }
        continue
    }

    set bounds {}
    foreach edge {rise fall} {
        if {[info exists limit($clock,$edge)]} {
            lappend bounds [format "%g ps %s" $limit($clock,$edge) $edge]
        }
    }
    if {[llength $bounds] == 2 && $limit($clock,rise) == $limit($clock,fall)} {
        set bounds [list [format "%g ps" $limit($clock,rise)]]
    }
    set bound [join $bounds ", "]
    set figure "$figure, limit $bound, [llength $over] over$flat_note"
    if {[llength $over] || $no_spef} {
        puts "FAIL $check: $figure"
        incr failed
    } else {
        puts "PASS $check: $figure"
    }

    # The slowest pins over the limit
    set listed 100
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 [expr {$listed - 1}]] {
        lassign $entry name slew rise fall
        puts [format "  over %s %s %.1f ps (rise %.1f, fall %.1f)" $clock $name $slew $rise $fall]
    }
    if {[llength $over] > $listed} {
        puts "  over $clock: [expr {[llength $over] - $listed}] more pins"
    }
}
exit [expr {$failed ? 1 : 0}]
