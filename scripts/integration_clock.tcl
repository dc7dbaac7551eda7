# ----------------------------------------------------------------------------
# integration_clock.tcl  Clock arrival at the port registers and every flop
# ----------------------------------------------------------------------------

set check integration_clock
source [file join [file dirname [info script]] flat_load.tcl]

# Port groups by clock: name, inputs, outputs
set groups {
    clk  pixel  {pix_data[*] pix_valid pix_sol pix_sof} {pix_ready}
    clk  record {rec_tready}                            {rec_tdata[*] rec_tvalid}
    pclk apb    {apb_*}                                 {apb_prdata[*] apb_pready apb_pslverr}
}

# Clock pin of every register, by instance
set clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}

proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        flat_fail "$::mode $::corner: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Least, mean and most late arrival, and the mean midway between early and
# late, which the port budgets count from
proc summary {pins} {
    set late  [lmap pin $pins { arrival $pin max }]
    set early [lmap pin $pins { arrival $pin min }]
    set count [llength $pins]
    format "%d registers, late least %.1f mean %.1f most %.1f ps, mean midway %.1f ps" $count \
        [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / $count}] [tcl::mathfunc::max {*}$late] \
        [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / 2 / $count}]
}

proc path_registers {side ports} {
    set found {}
    if {![llength $ports]} {
        return $found
    }
    # An output's paths are enumerated for every register that starts one,
    # an input's only to each end.
    set each [expr {$side eq "from" ? 1 : 10000}]
    set paths [find_timing_paths -$side $ports -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count $each -unique_paths_to_endpoint]
    foreach path $paths {
        set pin [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
        set cells [get_cells -quiet -of_objects $pin]
        if {[llength $cells]} {
            set name [get_full_name $cells]
            if {[dict exists $::clock_pin $name]} {
                dict set found $name [dict get $::clock_pin $name]
            }
        }
    }
    return $found
}

# ============================================================================
# Port registers
# ============================================================================

foreach {clock group inputs outputs} $groups {
    set registers [dict merge [path_registers from [get_ports $inputs]] [path_registers to [get_ports $outputs]]]
    if {![dict size $registers]} {
        flat_fail "$mode $corner: no registers on the $group ports"
    }
    puts "figure $mode $corner $clock $group: [summary [dict values $registers]]"
}

# ============================================================================
# Every flop of both levels
# ============================================================================

foreach clock {clk pclk} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    if {![llength $pins]} {
        flat_fail "$mode $corner: no registers on $clock"
    }
    puts "figure $mode $corner $clock every: [summary $pins]"
}
