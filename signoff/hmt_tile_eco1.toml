# ----------------------------------------------------------------------------
# hmt_tile_eco1.toml  Sign-off of the tile after the frame-end count ECO
# ----------------------------------------------------------------------------

include = ["signoff/hmt_tile.limits.toml", "signoff/hmt_tile.common.toml"]
design  = "build/eco1/src/designs/hmt_tile.json"

# The patched copy of the sources and the ECO'd layout, as eco/eco1.mk
# builds them from release 1.0's final database
[files]
synth = "build/eco1/hmt_tile/synth/hmt_tile.v"
def   = "build/eco1/hmt_tile/final/hmt_tile.def"
gds   = "build/eco1/hmt_tile/final/hmt_tile.gds"

# Release 1.1 limits the transition of every clock pin (Design specification,
# section 6.3); the layout flow of release 1.0 read no such limit.
[[mode]]
name = "func"
sdc  = ["constraints/hmt_tile_func.sdc", "constraints/hmt_tile_clock_limits.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hmt_tile_shift.sdc", "constraints/hmt_tile_clock_limits.sdc"]

[[extra_bench]]
top      = "hmt_tile_tb"
files    = ["build/eco1/src/tb/hmt_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# ============================================================================
# ECO against release 1.0
# ============================================================================

# Release 1.0's final layout is the start. The patch adds the frame's record
# counter and the gates before it, in gaps freed by taking out fillers and
# decaps, and removes the one gate that it leaves dead. The counter's flops
# join clock leaves of the tree. The clock ECO (Design specification,
# section 11.4) swaps the clock gate of class FIFO entry 0 to SLVT and puts
# a buffer between the clock gate of entry 4 and its seven leaf buffers.
[frozen]
start  = "build/hmt_tile/final/hmt_tile.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_merger.u_emitter._0757_",
    "u_merger.u_emitter.frame_records[0]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[1]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[2]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[3]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[4]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[5]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[6]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[7]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[8]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[9]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[10]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[11]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[12]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[13]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[14]$_SDFFE_PP0P_",
    "u_merger.u_emitter.frame_records[15]$_SDFFE_PP0P_",
    "u_class_fifo.g_entry[0].u_clock_gate.u_icg",
    "eco1_clock_buffer_0",
    "clkbuf_leaf_0_u_class_fifo__03070_",
    "clkbuf_leaf_1_u_class_fifo__03070_",
    "clkbuf_leaf_2_u_class_fifo__03070_",
    "clkbuf_leaf_3_u_class_fifo__03070_",
    "clkbuf_leaf_4_u_class_fifo__03070_",
    "clkbuf_leaf_5_u_class_fifo__03070_",
    "clkbuf_leaf_6_u_class_fifo__03070_",
]
reason = "u_merger.u_emitter._0757_ is the gate that the patch leaves dead; the frame_records flops are the counter's new flops on the clock tree; the clock gate of entry 0, eco1_clock_buffer_0 and the leaf buffers behind it are the clock ECO's"

# The ECO's own targets: no cell of release 1.0 moves, none is removed but
# the one listed, and the cells added stay within the patch's synthesized
# cones of 104 cells and a quarter more for timing repair (Design
# specification, section 11.3).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_added"
max = 130
