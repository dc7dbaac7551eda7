# ----------------------------------------------------------------------------
# hmt_tile.cfg.tcl  Layout settings of the tile, by stage
# ----------------------------------------------------------------------------
# Lengths in um. The tile is laid out in its own frame, with the spine to the
# south; the top mirrors the south row.

# ============================================================================
# Floorplan
# ============================================================================

# The first estimate stands until placed_area holds the cell area of the first
# placement; the outline then follows from the target utilization with the
# same core aspect ratio. The area below is that of the first placement of the
# RTL at TEMPLATES 11, made in the outline of the TEMPLATES 16 placement. The
# floorplan check holds the utilization to its target from RTL freeze on, and
# reports it before.
set floorplan(outline)       {88.0 101.0}
set floorplan(placed_area)   7042.6
set floorplan(utilization)   0.62
set floorplan(hold_util)     0
set floorplan(core_margin)   0.54

# South-edge pin groups, west to east, as shares of the edge
set floorplan(pin_layer)     M5
set floorplan(pin_groups) {
    scan_west {scan_in[*] scan_en test_mode}  0.00 0.05
    beats     {in_*}                          0.06 0.30
    config    {reset cfg_*}                   0.31 0.69
    records   {rec_*}                         0.70 0.94
    scan_east {scan_out[*]}                   0.95 1.00
}
set floorplan(clock_pin)     clk

# Bands north to south, each held to its units by a placement region. The
# template array band keeps at least this height for the mask nets that cross
# it along x, while the units of the other bands fill theirs to band_most at
# most.
set floorplan(bands) {
    north  {u_line_buffer}
    middle {u_template_array}
    south  {u_class_reducer u_run_scan u_class_fifo u_run_drain u_run_queue u_merger}
}
set floorplan(middle_band)   middle
set floorplan(middle_least)  60.0
set floorplan(band_most)     0.70

set floorplan(tap_distance)  25
set floorplan(signal_layers) M2-M6

# ============================================================================
# Power grid
# ============================================================================

# M1 and M2 rails and M5 and M6 straps, the supply pins on M6. The tile's
# share of the drop is 0.6%, and with M1 rails alone and M5 straps every
# 5.4 um it read 0.84% on VDD and 1.03% on VSS, at the rails beside the
# clock tree's leaf buffers. The M2 rails and M5 straps every 2.7 um each
# halve the resistance from a cell to its via stacks.
set pdn(m2_rails)   1
set pdn(pin_layer)  M6
set pdn(straps) {
    M5 0.120 0.072 2.700 0.300
    M6 0.288 0.096 5.400 0.513
}

# ============================================================================
# Scan
# ============================================================================

# Chain numbers are the bits of scan_in and scan_out, each with its clock.
set scan(chains)      {0 clk 1 clk 2 clk 3 clk}
set scan(first_stage) {*.stage1*}
set scan(column)      8.0

# ============================================================================
# Placement
# ============================================================================

set place(density)    0.70
set place(max_fanout) 24

# ============================================================================
# Clock tree
# ============================================================================

# The tile's tree has 200 ps of the 650 ps insertion budget. Its own skew is
# held well under the 120 ps of both levels, since the top's registers are
# matched to the tiles' mean arrival. Leaf clusters of 32 registers keep the
# tree to five or six levels; at 24 it grew a seventh and passed 200 ps.
set cts(wire_layer)        M5
set cts(root_buffer)       BUFx24_ASAP7_75t_L
set cts(buffers)           {BUFx12f_ASAP7_75t_L}
set cts(max_skew)          40
set cts(cluster_size)      32
set cts(cluster_diameter)  40

# ============================================================================
# Repair
# ============================================================================

# Hold is padded past its 8 ps uncertainty because flat timing over both
# levels reads hold inside a block 4 to 6 ps worse than the block alone.
# Buffers against crosstalk are left out, since no limit asks for them and
# they crowd the rows.
set repair(setup_margin)       0
set repair(setup_passes)       10000
set repair(hold_margin)        6
set repair(hold_buffers)       20
set repair(crosstalk_buffers)  0

# ============================================================================
# Routing
# ============================================================================

# Signals on M2 to M6 over the M1 pins. Clock trunks go on M5 and M6, whose
# resistance the tree was built for. Global route keeps a share of each
# layer's tracks for the detailed router's pin access on M2 and M3.
set route(clock_layers)   M5-M6
set route(adjustments)    {M2 0.50 M3 0.30 M4-M6 0.15}
set route(iterations)     64
