# ----------------------------------------------------------------------------
# tile_pdn.tcl  Power grid of the tile
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

flow_load

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Grid
# ============================================================================

# The straps of the top layer are the tile's supply pins, which the top's M7
# straps land on.
define_pdn_grid -name tile -voltage_domains CORE -pins $pdn(pin_layer)

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
if {$pdn(m2_rails)} {
    add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
}
foreach {layer width spacing pitch offset} $pdn(straps) {
    add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

set layers [lmap {layer width spacing pitch offset} $pdn(straps) { set layer }]
if {$pdn(m2_rails)} {
    add_pdn_connect -grid tile -layers {M1 M2}
    add_pdn_connect -grid tile -layers [list M2 [lindex $layers 0]]
} else {
    add_pdn_connect -grid tile -layers [list M1 [lindex $layers 0]]
}
add_pdn_connect -grid tile -layers $layers

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow_save
