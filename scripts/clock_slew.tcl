# ----------------------------------------------------------------------------
# clock_slew.tcl  Slew at every pin of the clock trees of both levels
# ----------------------------------------------------------------------------

set check clock_slew
source [file join [file dirname [info script]] flat_load.tcl]

# A clock-path transition limit from the committed constraints or the SDC
# read, in ps
set limit ""
foreach path [lsort -unique [concat [glob -nocomplain $root/constraints/*.sdc] [list [file normalize $sdc]]]] {
    set channel [open $path]
    set text [string map {"\\\n" " "} [read $channel]]
    close $channel
    foreach line [split $text \n] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} {
            continue
        }
        if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> value]} {
            flat_fail "unparsed clock-path transition limit in [file tail $path]: [string trim $line]"
        }
        if {$limit eq "" || $value < $limit} {
            set limit $value
            set limit_file [file tail $path]
        }
    }
}

# Worst slew over rise and fall at each pin of every clock net
set pins [get_pins -of_objects [sta::find_all_clk_nets]]
if {![llength $pins]} {
    flat_fail "$mode $corner: no clock net"
}
set worst 0.0
set over 0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        flat_fail "$mode $corner: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
        incr over
    }
}

set figure [format "%s %s: worst %.1f ps at %s over %d clock pins" $mode $corner $worst $worst_pin [llength $pins]]
if {$limit eq ""} {
    puts "N/A $check: $figure; constraints/*.sdc set no clock-path transition limit$flat_note"
    exit [expr {$no_spef ? 1 : 0}]
}
set figure "$figure, limit $limit ps ($limit_file), $over over$flat_note"
if {$over || $no_spef} {
    flat_fail $figure
}
puts "PASS $check: $figure"
