# ----------------------------------------------------------------------------
# common.tcl  Settings, views and checkpoints shared by every stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set out_dir  $::env(FLOW_OUT)
set corner   [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
file mkdir $out_dir

source $flow_dir/kit.tcl
source $flow_dir/$level.cfg.tcl

set_thread_count $::env(FLOW_THREADS)

# Hooks that only the layout tool understands, kept with the tool's files
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# ============================================================================
# Views and constraints
# ============================================================================

proc flow_read_views {} {
    global kit_tech_lef kit_cell_lefs kit_libs corner
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    foreach lef [split [string trim $::env(FLOW_MACRO_LEFS)]] {
        if {$lef ne ""} {
            read_lef $lef
        }
    }
    foreach lib $kit_libs($corner) {
        read_liberty $lib
    }
    foreach lib [split [string trim $::env(FLOW_MACRO_LIBS)]] {
        if {$lib ne ""} {
            read_liberty $lib
        }
    }
}

# The functional SDC with scan_en left free, so that shift paths are timed too
proc flow_read_constraints {} {
    global kit_rc kit_upper_rc kit_dont_use
    set ::flow_scan_free 1
    read_sdc $::env(FLOW_SDC)
    source $kit_rc
    # The kit's wire values stop at M7, which would leave the power-only
    # layers without resistance.
    foreach {layer resistance} $kit_upper_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_dont_use $kit_dont_use
}

proc flow_load {} {
    flow_read_views
    read_db $::env(FLOW_INPUT)
    flow_read_constraints
}

# ============================================================================
# Checkpoint
# ============================================================================

proc flow_save {} {
    global out_dir level
    write_db  $out_dir/$level.odb
    write_def $out_dir/$level.def
}

proc flow_report {name} {
    global out_dir
    foreach {kind command} {
        area  {report_design_area}
        setup {report_checks -path_delay max -group_path_count 10 -digits 1}
        slack {report_worst_slack -max -digits 1; report_tns -digits 1}
    } {
        with_output_to_variable text $command
        set channel [open $out_dir/$name.$kind.txt w]
        puts -nonewline $channel $text
        close $channel
    }
}
