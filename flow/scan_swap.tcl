# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops swapped for scan flops
# ----------------------------------------------------------------------------
# The kit's scan flops have extra pins, so each flop is rebuilt as a new
# instance of the scan twin under the old name. SE joins scan_en, and SI stays
# open until the chains are stitched after the first placement.

source [file join [file dirname [info script]] common.tcl]

flow_load

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set left    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF\w+)_ASAP7_75t_(L|SL)$} [$master getName] -> plain flavor]} {
        continue
    }
    if {![dict exists $kit_scan_swap $plain]} {
        lappend left [$inst getName]
        continue
    }
    set scan_master [$db findMaster [dict get $kit_scan_swap $plain]_ASAP7_75t_$flavor]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}

puts "scan_swap: $swapped flops swapped"
if {[llength $left]} {
    error "scan_swap: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}

flow_report scan
flow_save
