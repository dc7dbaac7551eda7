# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Hand-off SDC and netlists of one level
# ----------------------------------------------------------------------------
# openroad -exit handoff_sdc.tcl, with HANDOFF_LEVEL, HANDOFF_MODE,
# HANDOFF_CORNER, HANDOFF_DEF, HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_LIMITS, HANDOFF_OUT,
# HANDOFF_MACRO_LEFS, HANDOFF_MACRO_LIBS, HANDOFF_GATE_LIBERTY and
# HANDOFF_NETLIST set, the last empty but in the session that also writes the
# netlists.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/kit.tcl

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)

# ============================================================================
# Final layout at one corner
# ============================================================================

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(HANDOFF_MACRO_LEFS)] {
    read_lef $lef
}
# The kit's sequential Liberty puts a when condition on ENA and SE on the
# clock gates' CLK to GCLK arcs, and OpenSTA then passes no clock through a
# gate whose SE is held at 1, as in shift mode. Copies without it, in
# HANDOFF_GATE_LIBERTY, stand in for the kit's files of the same name.
foreach lib $kit_libs($corner) {
    set copy [file join $::env(HANDOFF_GATE_LIBERTY) [file tail $lib]]
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
    if {[string match *_$corner.lib $lib]} {
        read_liberty $lib
    }
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The constraints as sign-off reads them: the tree is built, the mode's case
# analysis holds scan, and the driving cells stay.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Clock transition limits of the release, where it has them
if {[info exists ::env(HANDOFF_LIMITS)] && $::env(HANDOFF_LIMITS) ne ""} {
    read_sdc $::env(HANDOFF_LIMITS)
}

# ============================================================================
# Netlists
# ============================================================================

# The timing netlist leaves out the cells without signal pins (taps, fillers
# and decaps), which have no Liberty view. The netlist with supplies keeps
# every cell, for LVS.
if {$::env(HANDOFF_NETLIST) ne ""} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST).v
    write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)_pg.v
}

# ============================================================================
# Port delays against the clock
# ============================================================================

# Clock arrival at a pin for the rising edge: {early late}
proc clock_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "handoff_sdc: no rising arrival of $clock at $pin"
    }
    list $early $late
}

# A budget against the clock arrival at a reference register becomes a number
# against the clock at the port. OpenSTA takes the reference's late arrival
# for -max and its early one for -min, at inputs added to the budget and at
# outputs taken from it. The arrivals differ by corner, so every corner has
# its own file.
write_sdc -no_timestamp -digits 4 $out.raw
set channel [open $out.raw]
set lines [split [read $channel] \n]
close $channel
file delete $out.raw

set references {}
set resolved {}
set delay_pattern {^(set_(input|output)_delay) (\S+) (.*-clock \[get_clocks \{([^\}]+)\}\].*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
foreach line $lines {
    if {[regexp {^###|^# Created by} $line]} {
        continue
    }
    if {[regexp $delay_pattern $line -> command kind value middle clock pin rest]} {
        if {![dict exists $references $clock,$pin]} {
            dict set references $clock,$pin [clock_arrival $clock $pin]
        }
        lassign [dict get $references $clock,$pin] early late
        set sides {}
        foreach side {min max} {
            if {[regexp -- "-$side\\M" $middle]} {
                lappend sides $side
            }
        }
        if {![llength $sides]} {
            set sides {min max}
        }
        regsub -all {\s-(min|max)\M} $middle "" options
        foreach side $sides {
            set arrival [expr {$side eq "max" ? $late : $early}]
            set number [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
            lappend resolved [format "%s %.4f %s -%s%s" $command $number $options $side $rest]
        }
        continue
    }
    if {[regexp {^set_timing_derate (.*)$} $line -> options] && ![regexp {_delay|-cell_check} $options]} {
        lappend resolved "set_timing_derate -cell_delay $options" "set_timing_derate -net_delay $options"
        continue
    }
    lappend resolved $line
}

# ============================================================================
# Hand-off SDC
# ============================================================================

set channel [open $out w]
puts $channel "# $level, $mode mode at $corner, from the final layout and sign-off's extraction"
puts $channel "# Times in ps, capacitances in fF."
puts $channel "#"
puts $channel "# Port delays are numbers against the clock at its port, resolved at this"
puts $channel "# corner from the budgets of [file tail $::env(HANDOFF_SDC)]. Those count from the clock"
puts $channel "# arrival at the register nearest the mean arrival: its late arrival is added"
puts $channel "# to -max input delays and taken from -max output delays, its early arrival"
puts $channel "# likewise for -min."
if {$mode eq "shift"} {
    puts $channel "#"
    puts $channel "# This mode holds the clock gates' SE at 1. OpenSTA passes the clock through"
    puts $channel "# them only with the kit's sequential Liberty read without the when"
    puts $channel "# condition on ENA and SE of the gates' CLK to GCLK arcs."
}
puts $channel "#"
puts $channel [format "#   %-6s %-60s %9s %9s" clock "reference register pin" early late]
dict for {key arrivals} $references {
    lassign [split $key ,] clock pin
    puts $channel [format "#   %-6s %-60s %9.2f %9.2f" $clock $pin {*}$arrivals]
}
puts $channel [join $resolved \n]
close $channel

puts "handoff_sdc: $out, [dict size $references] reference pins, [llength $lines] lines written by write_sdc"
