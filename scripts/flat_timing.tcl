# ----------------------------------------------------------------------------
# flat_timing.tcl  Worst setup and hold slack over both levels
# ----------------------------------------------------------------------------

set check flat_timing
source [file join [file dirname [info script]] flat_load.tcl]

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e9 || abs($hold) > 1e9} {
    flat_fail "$mode $corner: no constrained path (setup $setup, hold $hold)"
}

# Worst paths beside the verdict
if {[info exists ::env(FLAT_REPORT)]} {
    set channel [open $::env(FLAT_REPORT) w]
    foreach kind {max min} {
        with_output_to_variable text { report_checks -path_delay $kind -group_path_count 5 -digits 1 }
        puts $channel $text
    }
    close $channel
}

set figure [format "%s %s: setup %.1f ps, hold %.1f ps%s" $mode $corner $setup $hold $flat_note]
if {$setup < 0 || $hold < 0 || $no_spef} {
    flat_fail $figure
}
puts "PASS $check: $figure"
