# ----------------------------------------------------------------------------
# layout_hooks.tcl  Settings that only laypnr knows, read by every stage
# ----------------------------------------------------------------------------

# Normal effort until the first routed run shows where more pays.
set_effort normal

# ============================================================================
# Crosstalk buffers
# ============================================================================

# laypnr's repairs buffer resets and other nets against crosstalk on their
# own, which no limit asks for. A level turns that off with
# repair(crosstalk_buffers) 0; the setting is kept in the database.
proc hook_crosstalk {} {
    if {[info exists ::repair(crosstalk_buffers)] && !$::repair(crosstalk_buffers)} {
        set_signoff_parts -noise_cures 0
    }
}
foreach point {repair cts groute route eco finish} {
    proc hook_$point {} { hook_crosstalk }
}
