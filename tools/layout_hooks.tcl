# ----------------------------------------------------------------------------
# layout_hooks.tcl  Settings that only laypnr knows, read by every stage
# ----------------------------------------------------------------------------

# Normal effort until the first routed run shows where more pays.
set_effort normal
