# ----------------------------------------------------------------------------
# clock_tree.tcl  Insertion delay and skew over the flops of both levels
# ----------------------------------------------------------------------------

set check clock_tree
source [file join [file dirname [info script]] flat_load.tcl]

# Design specification, section 6.2, at the slow corner
set most_latency 650.0
set most_skew    120.0

# Late rising arrival at every register clock pin, by clock
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
        continue
    }
    set latest  -1e9
    set earliest 1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            flat_fail "$mode $corner: no arrival of $name at [get_full_name $pin]"
        }
        if {$arrival > $latest} {
            set latest $arrival
            set late_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set early_pin [get_full_name $pin]
        }
    }
    set skew [expr {$latest - $earliest}]
    set figure [format "%s %s %s: %d flops, insertion %.1f ps (most %.0f) at %s, skew %.1f ps (most %.0f) from %s%s" \
        $mode $corner $name [llength $pins] $latest $most_latency $late_pin $skew $most_skew $early_pin $flat_note]
    if {$latest > $most_latency || $skew > $most_skew || $no_spef} {
        puts "FAIL $check: $figure"
        incr failed
    } else {
        puts "PASS $check: $figure"
    }
}
if {![llength [all_registers -clock_pins]]} {
    flat_fail "$mode $corner: no register clock pins"
}
exit [expr {$failed ? 1 : 0}]
