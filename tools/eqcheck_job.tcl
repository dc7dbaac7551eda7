# ----------------------------------------------------------------------------
# eqcheck_job.tcl  Job file of eqcheck for a synthesized level
# ----------------------------------------------------------------------------
# tclsh tools/eqcheck_job.tcl LEVEL "CLOCKS" FOLDER ["MACRO_LIBS"]

lassign $argv level clocks folder macro_libs
source [file join [file dirname [info script]] .. flow kit.tcl]

proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - [quoted {in/reference.v in/reference.v.boxes}]"
puts $channel "  - [quoted [list in/$level.v in/reference.v.boxes]]"
puts $channel "verilog_design1_top: '$level'"
puts $channel "verilog_design2_top: '$level'"
puts $channel "liberty_files: [quoted [concat $kit_libs(SS) [lmap lib $macro_libs { file normalize $lib }]]]"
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
puts $channel "threads: 4"
puts $channel "budget_wall_s: 3600"
close $channel
