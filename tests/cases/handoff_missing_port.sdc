# ----------------------------------------------------------------------------
# handoff_missing_port.sdc  Input delay on a port the tile lacks
# ----------------------------------------------------------------------------
# Bad case of scripts/handoff_readback.tcl, appended to the tile's hand-off
# SDC: in_vaild is a misspelt in_valid, so the delay matches no object.

set_input_delay 461.4694 -clock [get_clocks {clk}] -max [get_ports {in_vaild}]
