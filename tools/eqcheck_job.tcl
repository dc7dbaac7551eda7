# ----------------------------------------------------------------------------
# eqcheck_job.tcl  Job files of eqcheck for both netlists of a level
# ----------------------------------------------------------------------------
# tclsh tools/eqcheck_job.tcl LEVEL "CLOCKS" FOLDER ["MACRO_LIBS"] [synth|final]
#
# synth: the synthesized netlist against the RTL's reference, registers free.
# final: the layout's netlist against the synthesized one, register by register,
# with scan held off. Its inputs are in/synth.v and in/final.v.

lassign $argv level clocks folder macro_libs kind
if {$kind eq ""} {
    set kind synth
}
source [file join [file dirname [info script]] .. flow kit.tcl]

proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set libraries [quoted [concat $kit_libs(SS) [lmap lib $macro_libs { file normalize $lib }]]]
set channel [open $folder/job.yaml w]
if {$kind eq "synth"} {
    puts $channel "input_paths:"
    puts $channel "  - [quoted {in/reference.v in/reference.v.boxes}]"
    puts $channel "  - [quoted [list in/$level.v in/reference.v.boxes]]"
    puts $channel "verilog_design1_top: '$level'"
    puts $channel "verilog_design2_top: '$level'"
    puts $channel "liberty_files: $libraries"
    puts $channel "mode: replace"
    puts $channel "golden_x: free"
    puts $channel "coarse_cells: true"
    puts $channel "clock: [quoted $clocks]"
    puts $channel "hints: [quoted in/stages]"
    # With several clocks the pulse guard is off, so glitches and crossings are
    # left to the crossing checks of sign-off.
    if {[llength $clocks] > 1} {
        puts $channel "control_rule: off"
    }
} elseif {$kind eq "final"} {
    # The layout's scan flops hold the complement of the synthesized ones, and
    # its buffers and hold cells add readers of registers that the pulse guard
    # would refuse. Glitches are left to the timing sign-off.
    puts $channel "input_paths:"
    puts $channel "  - [quoted in/synth.v]"
    puts $channel "  - [quoted in/final.v]"
    puts $channel "verilog_design1_top: '$level'"
    puts $channel "verilog_design2_top: '$level'"
    puts $channel "liberty_files: $libraries"
    puts $channel "registers: paired"
    puts $channel "polarity: either"
    puts $channel "controls: plain"
    puts $channel "control_rule: off"
    puts $channel "constants: {scan_en: 0, test_mode: 0}"
    puts $channel "clock: [quoted $clocks]"
} else {
    error "eqcheck_job.tcl: unknown kind $kind"
}
puts $channel "threads: 4"
puts $channel "budget_wall_s: 3600"
close $channel
