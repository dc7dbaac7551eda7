# ----------------------------------------------------------------------------
# hmt_top.cfg.tcl  Layout settings of the top, by stage
# ----------------------------------------------------------------------------
# Lengths in um. Columns count from the west, rows are north and south of
# the spine.

# ============================================================================
# Floorplan
# ============================================================================

# Tile sites: column and row. Tiles 2c and 2c + 1 share column c, north and
# south, since the distribution and the merge serve them from one spine stage.
# The north row is placed R0 and the south row mirrored about x (MX), so both
# rows face the spine with their pins in the same west-to-east order.
set floorplan(tiles) {
    u_tile0 0 north    u_tile2 1 north    u_tile4 2 north    u_tile6 3 north
    u_tile1 0 south    u_tile3 1 south    u_tile5 2 south    u_tile7 3 south
}
set floorplan(orient)        {north R0 south MX}

set floorplan(channel)       10.0
set floorplan(channel_most)  12.0
set floorplan(west_margin)   12.0
set floorplan(east_least)    6.0
set floorplan(edge_least)    5.4
set floorplan(aspect)        1.7
set floorplan(core_margin)   0.54
set floorplan(tile_halo)     1.08

# Tiles sit on a multiple of the M5 track pitch, so that their M5 pins, on
# tracks in the tile's frame, are on the top's tracks too: off the grid, the
# router found no access point to any of them.
set floorplan(tile_x_grid)   0.048

# The spine's height follows the top's cell area at this utilization, over
# the width between the west margin and the east edge: the netlist's area
# until placed_area holds the cell area of the first placement. The area below
# is that of the placement with the copied core reset and the output slots.
# The spine is filled less than a tile: at 62% the placer pushed FIFO cells
# 60 um up and down the west margin and legalization moved buffers 40 um
# away, and at 55% the record FIFOs' areas still overflowed the horizontal
# layers at global routing, since all of the spine's wiring runs along it.
set floorplan(placed_area)   8784.4
set floorplan(spine_util)    0.50
set floorplan(spine_least)   10.8

# Units held to the west margin beside the spine, within west_reach of its
# edges: the pixel input, whose input paths have 270 ps less than a cycle.
set floorplan(west_units)    {u_pixel_input}
set floorplan(west_reach)    10.0

# Cells held to the east end of the spine beyond the last tile column: the
# record port's slots and the frame-end register behind rec_tready, whose
# input paths have 330 ps less than a cycle.
set floorplan(east_cells)    {u_record_merge.g_column?3?.g_port.* u_record_merge.frame_end_record*}

# Cells held at a share of the spine's length: the core reset synchronizer in
# the middle, since port_reset clears the pixel port in the west and the
# record port in the east one cycle after it.
set floorplan(held_cells)    {u_reset.u_core_sync.* 0.5}
set floorplan(held_size)     {4.0 1.62}

# Pins: edge, then where along it. spine spans the spine's height, corner the
# given stretch from the south-west corner, channel the channel east of the
# given tile column, widened to fit its pins. rst_n enters beside presetn
# below the middle of the spine, where its synchronizer is held: in test mode
# it drives port_reset directly, and from the corner that path reached the
# pixel port at the west end only 157 ps after the cycle.
set floorplan(pin_groups) {
    clock       {clk}                                          bottom corner  {2.0 10.0}
    pixels      {pix_*}                                        left   spine   {}
    records     {rec_*}                                        right  spine   {}
    scan_in     {scan_in[*] scan_en test_mode}                 bottom channel 0
    apb         {apb_* pclk presetn rst_n}                     bottom channel 1
    scan_out    {scan_out[*]}                                  bottom channel 2
}
set floorplan(pin_layers)    {bottom M5 top M5 left M4 right M4}
set floorplan(pin_spacing)   1

set floorplan(tap_distance)  25
set floorplan(signal_layers) M2-M7

# ============================================================================
# Power grid
# ============================================================================

# Spine cells: M1 and M2 rails, M5 and M6 straps. M7 straps join the tiles'
# M6 pins and the spine's grid to M8. M5 and M7 have twice the tile's strap
# density: with 19 mW a tile and 13 mW in the spine at SS, the router's drop
# analysis of the placed top read 3.2% with the tile's 5.4 um pitch, mostly in
# the rails' vias up to M5 and in M7 over the tiles, and 1.1% with 2.7 um.
# The M2 rails give the V1s of the via stacks from the M1 rails an M2 end cap:
# without them the deck found V1 corner spacing faults at every stack.
set pdn(m2_rails)     1
set pdn(spine_straps) {
    M5 0.120 0.072 2.700 0.300
    M6 0.288 0.096 5.400 0.513
}
set pdn(m7)           {0.544 0.256 2.700 1.000}

# Bumps: a 50 um checkerboard centred on the die, VDD where i + j is even,
# each on a 16 um M9 pad. M8 is an interleaved horizontal mesh, so that each
# pad lands only on its own net's straps: strap width and pairs a bump pitch.
# M9 straps run in the gaps between pad columns: width, spacing and pairs a
# gap. Wires over 1 um wide need 1 um between them on M8 and M9.
set pdn(bump_pitch)   50.0
set pdn(pad)          16.0
set pdn(m8)           {1.600 8}
set pdn(m9)           {1.600 1.000 5}
set pdn(source_step)  2.0

# Via cut pitches that the rule deck needs above M6
set pdn(cut_pitch)    {M6 0.078 M8 0.114}

# ============================================================================
# Scan
# ============================================================================

# The top's own chains, with their clocks. The tiles' chains pass through the
# top to their ports and are gated by test_mode there too.
set scan(chains)      {32 clk 33 clk 34 clk 35 pclk}
set scan(passed)      {0 31}
set scan(first_stage) {*.stage1*}
set scan(column)      8.0

# ============================================================================
# Placement
# ============================================================================

# Global placement fills the spine to this density at most. Repair, the
# tree and hold buffers add about a fifth, and at 0.70 the record FIFOs'
# areas reached 85% and overflowed M2 and M4 at global routing.
set place(density)    0.62
set place(max_fanout) 24

# ============================================================================
# Clock tree
# ============================================================================

# The trunk runs from the clock pin north along the west margin to the
# spine's middle line and east to its middle, a buffer every trunk_step. An
# H-tree takes it from there to the four tile columns, whose pin buffers drive
# the north and south tiles' clock pins. Each column's registers and clock
# gates hang on taps of their own with trees built below them, and delay
# buffers ahead of each tap match them to the tiles' registers. The tiles'
# latency is read from their slow view at the slew of the tile pins.
set cts(clock)             clk
set cts(tile_clock)        clk
set cts(other_clocks)      {pclk}
set cts(wire_layer)        M5
set cts(trunk_buffer)      BUFx16f_ASAP7_75t_L
set cts(trunk_step)        50.0
set cts(tree_buffer)       BUFx16f_ASAP7_75t_L
set cts(pin_buffer)        BUFx12f_ASAP7_75t_L
set cts(tap_buffer)        BUFx12f_ASAP7_75t_L
set cts(root_buffer)       BUFx12f_ASAP7_75t_L
set cts(buffers)           {BUFx12f_ASAP7_75t_L}
set cts(max_skew)          30
set cts(cluster_size)      24
set cts(cluster_diameter)  40
set cts(delay_buffer)      BUFx4_ASAP7_75t_L
set cts(delay_step)        26.0
set cts(match_rounds)      4
set cts(tile_pin_slew)     20.0

# ============================================================================
# Repair
# ============================================================================

# Hold is padded past its 8 ps uncertainty because flat timing over both
# levels reads hold inside a block a few ps worse than the block alone.
set repair(setup_margin)  0
set repair(setup_passes)  10000
set repair(hold_margin)   8
set repair(hold_buffers)  20

# rec_tdata leaves the output slots' multiplexer, so the outputs get a
# buffer at the pin like the inputs.
set repair(buffer_outputs) 1

# No buffers against crosstalk, which no limit asks for: at placement they
# put three buffers on nets of a few microns and cost the frame counter
# 130 ps.
set repair(crosstalk_buffers) 0

# ============================================================================
# Routing
# ============================================================================

set route(clock_layers)   M4-M7
set route(adjustments)    {M2 0.50 M3 0.30 M4-M7 0.15}
set route(iterations)     64
