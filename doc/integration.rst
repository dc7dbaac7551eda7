..
   ----------------------------------------------------------------------------
   integration.rst  Notes for integrating the hardened block
   ----------------------------------------------------------------------------

=================================
Calambac-HMT integration notes
=================================

1 Block
=======

Calambac-HMT is delivered as one hardened block, ``hmt_top``, of 480.60 um by
282.96 um in ASAP7. It holds eight copies of the hardened tile ``hmt_tile``, whose
layout is merged into the top's GDS, and the top's own logic in the spine between
the two rows of tiles. The core clock ``clk`` runs at up to 1.5 GHz (667 ps) in
release 1.1 and at up to 1.6 GHz (625 ps) in releases 2.0 to 2.2, and the APB
clock ``pclk`` at up to 200 MHz. Supply enters only through bumps on the block's
M9 pads.

The ports, registers and rules of the block are given in the interface
specification (Calambac-HMT interface), and its structure, floorplan, clocking and
power grid in the design specification (Calambac-HMT design specification). These
notes describe release 1.1: release 1.0's layouts (the tile's built in run 007 and
the top's in run 010) with the ECO of release 1.1, which adds the frame-end
record's count to the tile and mends four clock nets of both levels (design
specification, section 11). Both levels of release 1.1 were signed off in run
014, a ``make signoff`` from a clean clone. ``make integration-figures`` prints
the figures that come from the layouts and the sign-off runs (with
``INTEG_TOP=build/eco1/hmt_top INTEG_TILE=build/eco1/hmt_tile
SIGNOFF_RUNS=build/eco1/signoff``), and those below are from run 014.

Release 2.0, the 1.6 GHz grade, replaces release 1.1 in place: the die, the
bumps, the top's pins and the tile's outline and pins are the same, and every
section below holds for it but for the figures that section 12 gives again.
``make handoff`` writes the grade's views.

2 Hand-off
==========

The views below are written by ``make handoff`` into ``build/handoff``, from the
repository, the installed tools and the sign-off runs of both levels. The
hand-off is collected only if each sign-off run passed and judged the same DEF
and GDS that the hand-off holds.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Content
   * - ``hmt_top.gds``, ``hmt_tile.gds``
     - layouts; the top's GDS holds the tiles and the standard cells
   * - ``hmt_top.lef``, ``hmt_tile.lef``
     - abstracts with pins, obstructions and supply pins
   * - ``hmt_top.v``, ``hmt_tile.v``
     - routed netlists for timing, with scan chains, clock trees and repair
       buffers, without the cells that have no signal pin
   * - ``hmt_top_pg.v``, ``hmt_tile_pg.v``
     - routed netlists with supply connections and every cell, taps, fillers
       and decaps included
   * - ``hmt_top_CORNER.lib``, ``hmt_tile_CORNER.lib``
     - timing views at SS, TT and FF, each written in a session of its own
   * - ``hmt_top_CORNER.spef``, ``hmt_tile_CORNER.spef``
     - parasitics of each level at SS, TT and FF from sign-off's extraction,
       which are the same because the kit has one set of extraction rules
   * - ``LEVEL_MODE_CORNER.sdc``
     - 12 files, one for each level (``hmt_top``, ``hmt_tile``), mode
       (``func``, ``shift``) and corner (``SS``, ``TT``, ``FF``), written from a
       timing session of the final layout, with the port delays as numbers and
       the mean clock arrival at that corner resolved into them, and the
       level's clock transition limits
   * - ``hmt_top_bumps.csv``
     - bump sites of the top: supply net, x and y of the pad centre in um from
       the die origin
   * - ``readback.txt``
     - the hand-off views read back, each in a fresh session of the tool that
       uses it, with the result of each
   * - ``power_ir.txt``
     - power and drop of the own sign-off scripts on the sign-off runs
   * - ``integration.rst``, ``power_ir.rst``
     - these integration notes and the power and drop report
   * - ``MANIFEST.txt``
     - every file of the hand-off with its size and a description
   * - ``work/``
     - logs and results of the read-back sessions

3 Pins
======

Pixels enter on the west edge at the spine and records leave on the east edge at
the spine, so the block is placed with its west edge toward the die-to-database
comparator and its east edge toward the DMA. ``clk`` enters on the south edge
10 um from the south-west corner. The APB, ``pclk`` and both resets enter on the
south edge below the middle of the spine, and the scan ports in the channels to
either side. The north edge has no pin.

The pins of the final layout of run 014, the same as release 1.0's, are listed below by edge, a bus on one
row. Positions are pin centres along the edge, measured from the south-west
corner of the die, with bit 0 first and a pitch of 0.048 um. A pin on the west or
east edge is 0.084 um by 0.024 um on M4, and one on the south edge 0.024 um by
0.084 um on M5.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Position (um)
   * - west
     - M4
     - ``pix_data[127:0]``
     - y 139.93 to 146.03
   * - west
     - M4
     - ``pix_ready``, ``pix_sof``, ``pix_sol``, ``pix_valid``
     - y 146.08 to 146.22
   * - east
     - M4
     - ``rec_tdata[63:0]``
     - y 138.92 to 141.95
   * - east
     - M4
     - ``rec_tready``, ``rec_tvalid``
     - y 142.00 to 142.04
   * - south
     - M5
     - ``clk``
     - x 10.00
   * - south
     - M5
     - ``scan_en``, ``scan_in[35:0]``, ``test_mode``
     - x 121.31 to 123.08
   * - south
     - M5
     - ``apb_paddr[11:0]``, ``apb_penable``
     - x 225.42 to 226.00
   * - south
     - M5
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``
     - x 226.04 to 227.68
   * - south
     - M5
     - ``apb_pwdata[31:0]``, ``apb_pwrite``
     - x 227.72 to 229.26
   * - south
     - M5
     - ``pclk``, ``presetn``, ``rst_n``
     - x 229.31 to 229.40
   * - south
     - M5
     - ``scan_out[35:0]``
     - x 334.04 to 335.72

4 Layers
========

The block routes its signals on M2 to M7 and its supply on M1, M2 and M5 to M9,
with via stacks through M3 and M4, and its abstract obstructs every metal layer
over the whole die. No chip-level wire can therefore cross the block, since the
kit has no routing layer above M9.
The layers are listed below as the final layout of run 014 uses them, with the
routing check of that run's sign-off, which found no signal wire above M7 and no
supply wire above M9.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Layer
     - Use in the block
     - Abstract
   * - M1, M2
     - cell pins and rails, signals on M2
     - obstructed over the whole die
   * - M3, M4
     - signals, pins on the west and east edges on M4
     - obstructed over the whole die
   * - M5, M6
     - signals, supply straps, pins on the south edge on M5
     - obstructed over the whole die
   * - M7
     - signals, supply straps joining the tiles and the spine to M8
     - obstructed over the whole die
   * - M8
     - supply straps only
     - obstructed over the whole die
   * - M9
     - supply straps and the bump pads only
     - obstructed over the whole die

The abstract also covers the die with the threshold-voltage layers (LVTN, LVTP,
SLVTN and SLVTP). Its supply pins ``VDD`` and ``VSS`` carry the shapes of the
whole grid, but the chip connects to them only through the bumps of section 9.

5 Tile
======

Each tile has all of its pins on the edge that faces the spine, which is south in
the tile's own frame, and inside it the units are placed in three bands that the
floorplan holds by placement regions. The figure below is release 1.0's placement,
from which the tile of release 1.1 was built by its ECO, drawn by ``make images`` in the
tile's own frame. Each unit's cells have a colour of their own and the middle band
has a grey ground. The pin groups are named under the south edge as the floorplan
names them, from the scan inputs at the west end through the pixel beats, the
configuration and reset, the clock pin at the centre and the records to the scan
outputs at the east end. The grey cells are the tile's port registers, the
buffers that placement added and the tap cells.

.. image:: images/hmt_tile_units.png
   :width: 600px
   :alt: Placed tile: line buffer in the north band, template array in the middle band, the other units in the south band beside the pins

The bands and their units are listed below, with the cells of each unit in that
placement and y in the tile's own frame.

.. list-table::
   :header-rows: 1
   :widths: 12 20 26 14 28

   * - Band
     - y (um)
     - Unit
     - Cells
     - Colour
   * - north
     - 105.84 to 114.75
     - ``u_line_buffer``
     - 2,377
     - green
   * - middle
     - 52.92 to 105.84
     - ``u_template_array``
     - 9,856
     - yellow
   * - south
     - 0.54 to 52.92
     - ``u_class_reducer``
     - 669
     - cyan
   * - south
     -
     - ``u_run_scan``
     - 1,773
     - magenta
   * - south
     -
     - ``u_class_fifo``
     - 5,168
     - red
   * - south
     -
     - ``u_run_drain``
     - 1,564
     - dark green
   * - south
     -
     - ``u_run_queue``
     - 981
     - purple
   * - south
     -
     - ``u_merger``
     - 11,168
     - blue
   * - all
     -
     - other cells
     - 4,546
     - grey

6 Clocks
========

``clk`` and ``pclk`` are asynchronous to each other. The top's tree runs from the
``clk`` pin up the west margin to the spine and through an H-tree to the eight
tiles, and the top's own registers are matched to the tiles' registers.

The port budgets of section 7 count from the mean clock arrival at the registers,
taken midway between the early and the late arrival. The top's sign-off of run
014 measured it as below over the top's own registers, with the tiles counted by
their timing views. The clock ECO of release 1.1 added a buffer on each branch of
the H-tree's first split and one beside the ``pclk`` pin, which moved these
arrivals.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 554.8
     - 421.2
     - 346.0
   * - ``pclk``
     - 98.0
     - 76.2
     - 63.6

For balancing the block with its neighbours, the arrivals at the registers on the
port paths and at every flop of both levels are listed below. They were measured
by ``make integration-figures`` in flat timing sessions of both levels on the
netlists and extraction of run 014's sign-off runs, in functional mode. A range
is the least and the most late arrival, which carries the 5% derate of the
constraints. The mean is taken midway between early and late, as above.

.. list-table::
   :header-rows: 1
   :widths: 22 9 11 16 10 16 10

   * - Registers
     - Clock
     - Count
     - SS range (ps)
     - SS mean
     - FF range (ps)
     - FF mean
   * - pixel port
     - ``clk``
     - 163
     - 600.0 to 604.1
     - 563.0
     - 375.1 to 378.9
     - 353.0
   * - record port
     - ``clk``
     - 132
     - 583.5 to 586.7
     - 547.2
     - 364.2 to 367.3
     - 342.5
   * - APB port
     - ``pclk``
     - 78
     - 104.5 to 106.6
     - 98.0
     - 67.3 to 69.0
     - 63.6
   * - every flop
     - ``clk``
     - 107,547
     - 581.0 to 614.8
     - 554.7
     - 360.1 to 393.9
     - 351.8
   * - every flop
     - ``pclk``
     - 85
     - 104.5 to 106.6
     - 98.0
     - 67.3 to 69.0
     - 63.6

The specification's limits are 650 ps of insertion delay and 120 ps of skew over
every flop at SS. The range of 581.0 to 614.8 ps meets them, with 33.8 ps of
skew. Release 1.1 also limits the transition at every clock pin to 65 ps on
``clk`` and 80 ps on ``pclk`` (design specification, section 6.3); run 014
measured at most 63.7 ps and 59.5 ps at SS over both levels.

7 Port budgets
==============

The block assumes the budgets below outside its ports. Every input is driven by a
BUFx4_ASAP7_75t_L (LVT), every output drives 10 fF unless named, and every path is
timed with a 5% derate, early and late, on cells and nets, with 20 ps of setup and
8 ps of hold uncertainty. Delays count from the mean clock arrival of section 6.
An input delay is the time from that edge to the data at the pin, and an output
delay the time that the outside needs from the pin to its capturing edge. Every
minimum delay is 0. These are the budgets of the committed constraints,
which the sign-off of run 014 held to the specification's port limits.

The functional mode, with ``clk`` at 667 ps and ``pclk`` at 5 ns, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 10 17 17 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Output load
   * - ``pix_data``, ``pix_valid``, ``pix_sol``, ``pix_sof`` and ``pix_ready``
     - ``clk``
     - 270 ps
     - 270 ps
     - 5 fF
   * - ``rec_tready``, ``rec_tdata`` and ``rec_tvalid``
     - ``clk``
     - 330 ps
     - 330 ps
     - 10 fF
   * - ``apb_*``
     - ``pclk``
     - 2.2 ns
     - 2.2 ns
     - 10 fF
   * - ``rst_n``, ``presetn``
     - none
     - at most 667 ps to the synchronizer, no hold check
     -
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - none
     - held at 0
     -
     -
   * - ``scan_out``
     - none
     -
     - none, the port is 0 while ``test_mode`` is 0
     - 10 fF

The shift mode, with ``scan_en`` and ``test_mode`` held at 1 and both clocks at
10 ns (100 MHz), is listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 14 12 12 12

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Output load
   * - ``rst_n``, pixel and record ports, ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``clk``
     - 3.0 ns
     - 3.0 ns
     - 10 fF
   * - APB ports, ``presetn``, ``scan_in[35]``, ``scan_out[35]``
     - ``pclk``
     - 3.0 ns
     - 3.0 ns
     - 10 fF

8 Resets
========

Both resets are active low and pass through two-stage synchronizers, so their
assertion and release act on clock edges and they can be driven asynchronously.
Both clocks must run while either reset is asserted. Outside the resets either
clock may stop while no APB access is under way. The lengths and effects below
are those of the interface specification (Calambac-HMT interface, sections 6.1, 7
and 8), with the times at the full clock rates.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 12 36

   * - Reset
     - Sampled on
     - Least time low
     - At 1.5 GHz, 200 MHz
     - Resets
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` cycles and 8 ``pclk`` cycles
     - 42.7 ns
     - the core, every tile and the registers, except that the template masks
       keep their contents (the class masks are cleared)
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles and 8 ``clk`` cycles
     - 20 ns
     - the APB side only

At power-on the block is brought up in this order:

1. Start ``clk`` and ``pclk``.
2. Assert ``rst_n`` and ``presetn`` and hold each low for at least its time above.
   ``pix_ready`` and ``rec_tvalid`` are valid from the third ``clk`` edge after
   ``rst_n`` falls, and no transfer completes while the core is in reset.
3. Release both resets.
4. Begin APB accesses no sooner than 4 ``pclk`` cycles after the core leaves
   reset, at the third ``clk`` edge after ``rst_n`` rises. An earlier access completes with ``PSLVERR`` and has no effect.
5. Write ``FRAME_LINES``, ``RUN_MIN`` and the templates while ``CTRL.ENABLE`` is 0
   and ``STATUS.IDLE`` is 1, then set ``CTRL.ENABLE``. ``pix_ready`` stays 0 until
   then.

With ``test_mode`` at 1 the synchronizers are bypassed and both resets act
directly, so that scan controls them.

9 Supply
========

Supply enters only through VDD and VSS bumps on a 50 um checkerboard centred on the
die, 9 columns by 5 rows from the site at x = 40.30 um, y = 41.48 um, with VDD
where the sum of the column and row indices is even. That gives 45 sites, 23 VDD
and 22 VSS. Each bump lands on a 16 um square pad on M9, drawn as six upright
1.6 um strips 1 um apart. The block has no supply pin on its edges, and the chip's
bump array must place a bump of the right net on every site, as listed in
``hmt_top_bumps.csv``.

The power and static drop at the peak workload, while its pixel stream runs, are
listed below at SS (0.63 V, 100 C), with the run that measured each. The
derivation, each tile copy's own power and the map of the drop are given in the
power and drop report (Calambac-HMT power and IR drop, sections 3 and 5).

.. list-table::
   :header-rows: 1
   :widths: 46 26 12 16

   * - Figure
     - Value
     - Limit
     - Run
   * - power of the block at the workload
     - 179.9 mW (286 mA), of which the spine 13.63 mW and each tile 20.78 mW
     -
     - 014
   * - static drop of the top, bumps to the tile pins and the spine's cells
     - VDD 1.26% (7.91 mV), VSS 1.15% (7.25 mV)
     - 1.8%
     - 014
   * - static drop inside a tile, from its M6 pins
     - VDD 0.48% (3.05 mV), VSS 0.31% (1.93 mV)
     - 0.6%
     - 014
   * - worst drop under a tile placement at 1.25 times the workload's power
     - VDD 2.18% (``u_tile1``; ``u_tile0`` 2.17%), VSS 1.82%
     - 3%
     - 014

10 Test
=======

The block has 36 scan chains, four in each tile and four in the top, one of them
on ``pclk``. Bit n of ``scan_in`` and ``scan_out`` is chain n. Shift mode runs both
clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and a load of the
longest chain takes 6,201 shift cycles (62.0 us). ``test_mode`` bypasses the reset
synchronizers so that scan controls the resets, and gates the scan outputs, which
are 0 while it is 0. In functional mode ``scan_en`` and ``test_mode`` are 0 and
``scan_in`` is ignored.

The chains of the layouts of run 014 are listed below, as the clock-tree stage of
each level ordered them and the ECO of release 1.1 changed them: its 16 new flops
are in the tile's chain 0. They hold 107,632 flops in all, and in run 014 the
project's scan check shifted through every chain of the final netlists of both
levels.

.. list-table::
   :header-rows: 1
   :widths: 30 36 12 22

   * - Chains (``scan_in`` and ``scan_out`` bits)
     - Level
     - Clock
     - Flops a chain
   * - 4 s, the chains 0, 4, ... 28
     - tile s, its chain 0
     - ``clk``
     - 2,791
   * - 4 s + 2, the chains 2, 6, ... 30
     - tile s, its chain 2
     - ``clk``
     - 2,775
   * - 4 s + 1 and 4 s + 3, the odd chains 1 to 31
     - tile s, its chains 1 and 3
     - ``clk``
     - 2,776
   * - 32 to 34
     - top
     - ``clk``
     - 6,201
   * - 35
     - top
     - ``pclk``
     - 85

11 Limits of the hand-off
=========================

The kit has no LVS deck and no antenna rules, and none is part of the hand-off.
What sign-off checked in their place, and what it left out, is listed below for
the sign-off runs of run 014. LVS and antenna checks with the process's own rules
are left to the chip's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Check
     - What sign-off checked
     - Not checked
   * - LVS
     - The GDS holds every cell, wire, via and pin of the database, and each
       cell's layout is the library's. The metal and vias were traced to every
       pin, supplies included, with no open and no short on any of the top's
       42,938 nets. Each of the 357 ports has its label and every n-well reaches
       a tap. The tiles were traced to their pins in the top and checked inside
       by the tile's own run.
     - No device was extracted, so no transistor was compared with the
       netlist.
   * - antenna
     - Not applicable, since the kit's LEF has no antenna rules. The layout
       flow's antenna repair and check found nothing for the same reason
       (run 004).
     - Every antenna ratio.
   * - DRC
     - The kit has no sign-off deck, so the KLayout deck of the open flow
       scripts' ASAP7 platform (258 rules) ran on 285 of the top's 1,421
       windows of 10 um and on 36 of the tile's 132, with no marker. The
       top's draw did not hold the new row beside the ``pclk`` pin; the
       router found no violation there.
     - The other windows, and the rules of the deck that stock blocks also
       break, which are not judged (13 rules with 775,728 markers in the top,
       11 with 28,335 in the tile).
   * - power and drop
     - Static drop at the power of the workload's pixel stream, whose activity
       comes from a simulation without cell delays.
     - Dynamic drop, current density and glitch power.

12 Release 2.0
==============

Release 2.0 runs ``clk`` at up to 1.6 GHz (625 ps) with release 1.1's function,
pins, port budgets in picoseconds, bumps and outline (design specification,
section 12). Both levels were laid out afresh and signed off in run 016, a
``make signoff`` from a clean clone, and ``make integration-figures`` gave the
figures below on its layouts and sign-off runs (with ``INTEG_TOP=build/g1600/hmt_top
INTEG_TILE=build/g1600/hmt_tile SIGNOFF_RUNS=build/g1600/signoff
FLAT_MODE_SDC=constraints/hmt_top_g1600_MODE.sdc FLAT_LIMITS=``).

The hand-off's SDCs of the grade are written from ``constraints/*_g1600_*.sdc``
with ``clk`` at 625 ps, the crossings and asynchronous inputs bounded at
625 ps, and the grade's clock transition limits of 62 ps on ``clk`` and 80 ps on
``pclk``. The mean clock arrivals over the top's own registers, from which the
port budgets count, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 556.2
     - 422.7
     - 347.5
   * - ``pclk``
     - 96.4
     - 74.8
     - 62.5

The arrivals at the registers on the port paths and at every flop of both
levels, in flat timing sessions of both levels on the netlists and extraction
of the sign-off runs, are listed below, as in section 6.

.. list-table::
   :header-rows: 1
   :widths: 22 9 11 16 10 16 10

   * - Registers
     - Clock
     - Count
     - SS range (ps)
     - SS mean
     - FF range (ps)
     - FF mean
   * - pixel port
     - ``clk``
     - 163
     - 585.3 to 588.2
     - 547.8
     - 366.5 to 368.8
     - 343.9
   * - record port
     - ``clk``
     - 132
     - 584.0 to 586.2
     - 547.5
     - 364.3 to 367.0
     - 342.7
   * - APB port
     - ``pclk``
     - 78
     - 103.5 to 104.8
     - 96.4
     - 66.2 to 67.9
     - 62.5
   * - every flop
     - ``clk``
     - 107,547
     - 575.9 to 613.7
     - 555.0
     - 356.8 to 394.6
     - 353.6
   * - every flop
     - ``pclk``
     - 85
     - 103.5 to 104.8
     - 96.4
     - 66.2 to 67.9
     - 62.5

The grade's supply figures at the peak workload, at SS, are listed below. The
bumps are release 1.0's 45 sites. Each tile copy's own power and the drop
under it are in the power and drop report (section 7).

.. list-table::
   :header-rows: 1
   :widths: 46 26 12 16

   * - Figure
     - Value
     - Limit
     - Run
   * - power of the block at the workload
     - 192.0 mW (305 mA), of which the spine 14.63 mW and each tile 22.17 mW
     -
     - 016
   * - static drop of the top, bumps to the tile pins and the spine's cells
     - VDD 1.34% (8.43 mV), VSS 1.23% (7.75 mV)
     - 1.8%
     - 016
   * - static drop inside a tile, from its M6 pins
     - VDD 0.50% (3.15 mV), VSS 0.33% (2.11 mV)
     - 0.6%
     - 016
   * - worst drop under a tile placement at 1.25 times the workload's power
     - VDD 2.30% (``u_tile0`` and ``u_tile1``), VSS 1.95%
     - 3%
     - 016

The grade's chains are listed below, as its clock-tree stages ordered them.
They hold 107,632 flops, and the longest chain, and so a scan load, is 6,201
shift cycles as before.

.. list-table::
   :header-rows: 1
   :widths: 30 36 12 22

   * - Chains (``scan_in`` and ``scan_out`` bits)
     - Level
     - Clock
     - Flops a chain
   * - 4 s and 4 s + 2, the even chains 0 to 30
     - tile s, its chains 0 and 2
     - ``clk``
     - 2,779
   * - 4 s + 1 and 4 s + 3, the odd chains 1 to 31
     - tile s, its chains 1 and 3
     - ``clk``
     - 2,780
   * - 32 to 34
     - top
     - ``clk``
     - 6,201
   * - 35
     - top
     - ``pclk``
     - 85


13 Release 2.1
==============

Release 2.1 sets bit 58 of the frame-end record, ``full`` (interface
specification, section 5.2), and keeps release 2.0's period, pins, port budgets
in picoseconds, bumps and outline. Its layouts are release 2.0 laid out again with
spare cells (the base, design specification, section 13.2) and the change made on
the base's tile by metal only (section 13.4). The tile's abstract and the top's
are release 2.0's in outline and pins, and equal to the base's.

13.1 Spare clusters
-------------------

Every cluster holds two ``SDFHx1`` flops, two each of ``INVx1``, ``NAND2x1`` and
``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x1``,
``XNOR2x1`` and ``BUFx2``, all LVT, and two ``TIELOx1`` that tie every input low.
Cells are named ``spare_N_KIND_M``; outputs are open and the flops are on no
clock tree and no scan chain. The tile's 25 clusters, numbered from the
south-west corner and centred (in um, in the tile's frame) as below, lie on a
5 by 5 grid.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - y (um)
     - x 9.6
     - x 29.6
     - x 49.7
     - x 69.8
     - x 89.9
   * - 103.8
     - 20
     - 21
     - 22
     - 23
     - 24
   * - 80.8
     - 15
     - 16
     - 17
     - 18
     - 19
   * - 57.9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - 34.7
     - 5
     - 6
     - 7
     - 8
     - 9
   * - 11.8
     - 0
     - 1
     - 2
     - 3
     - 4

The top's 62 clusters lie along the spine (58, from x 10 to 466 um) and in the
west margin beside the pixel input (4); their centres are listed in
``flow/spare/hmt_top.cfg.tcl``, and ``doc/images/hmt_tile_spares.png`` marks the
tile's. Release 2.1's change used five spares of tile cluster 2, next to the
merger and the record emitter, and none at the top:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Spare
     - Kind
     - Holds
   * - ``spare_2_sdfhx1_1``
     - ``SDFHx1``
     - the register ``u_merger.frame_full``, on the clock leaf of its unit
       and on the tile's scan chain 0
   * - ``spare_2_aoi21x1_0``, ``spare_2_nand2x1_0``, ``spare_2_invx1_1``
     - ``AOI21x1``, ``NAND2x1``, ``INVx1``
     - the flag's next state
   * - ``spare_2_oai21x1_0``
     - ``OAI21x1``
     - the new input of the tag register ``record_tag[0]``

Every other spare is left: 24 full clusters and the rest of cluster 2 in the tile
(one flop and seven gates), and all 62 clusters at the top.

13.2 Scan
---------

The used spare flop joins the tile's chain 0, which now holds 2,780 flops; chains
1 to 3 are unchanged. The top's chains through tile chain 0 (chains 4 s of tile
s) therefore hold 2,780 flops each, like the odd chains, and the top's own chains
32 to 35 are unchanged. The flops of every other spare stay off the chains.

13.3 The next metal-only change
-------------------------------

A next change of the tile is made on release 2.1's final tile database in the same
way (design specification, section 13.4):

1. Its RTL, model and bench changes are written as patches applied after
   release 2.1's, and the patched tile is synthesized at 625 ps.
2. The rules of ``eco/eco2_metal.mk`` are copied under a new folder name, with the
   start database, DEF and chain files taken from release 2.1's tile.
3. The binding takes only the spares whose outputs drive no net, so the five
   used ones are passed over; it fails with a plain message if a kind runs out
   within reach (40 um), in which case the change needs new base layers.
4. The metal stage times the bound patch before it touches a wire and stops
   where a path through a used spare misses setup or hold, with the worst path
   beside its log. Such a patch is bound again nearer its logic, or its
   change is reshaped, before any routing.
5. The stage, the final stage, the gate, the equivalence of the final netlist
   with the resynthesized one and the sign-off configurations follow as for
   release 2.1, with [frozen] against release 2.1's final DEFs.

A change of the top's own logic takes the same rules with the top's level, its
final database and its chain files (chains 32 to 35).

14 Release 2.2
==============

Release 2.2, the low-power grade, has release 2.1's function, period, pins,
port budgets, bumps, outline and grid, so that it takes release 2.1's place in
the processor's floorplan and package without a change. The tile's abstract
and the top's keep release 2.1's outlines and signal pins, as the drop-in check
of run 022 shows (164 tile pins, 357 top pins and 45 bumps in place). Only the
tile's line buffer changes inside (design specification, section 14.3).

14.1 Supply
-----------

The processor's supply budget for this block is set by the figures below, from
run 022 at SS over the workload's pixel stream, with every tile copy at the
tile run's power; each copy's own power was not taken for release 2.2 (power
and drop report, section 9.3).

.. list-table::
   :header-rows: 1
   :widths: 46 26 12 16

   * - Figure
     - Value
     - Limit
     - Run
   * - power of the block at the workload
     - 155.4 mW (247 mA), of which the spine 14.86 mW and each tile 17.56 mW
     - 173.2 mW
     - 022
   * - static drop of the top, bumps to the tile pins and the spine's cells
     - VDD 1.07% (6.76 mV), VSS 0.98% (6.20 mV)
     - 1.8%
     - 022
   * - static drop inside a tile, from its M6 pins
     - VDD 0.29% (1.83 mV), VSS 0.32% (2.01 mV)
     - 0.6%
     - 022
   * - worst drop under a tile placement at 1.25 times the workload's power
     - VDD 1.70% (``u_tile0``), VSS 1.63%
     - 3%
     - 022

The grid is release 1.1's at both levels; at release 2.2's power it keeps 1.30
points of margin to the 3% limit under the worst placement, against 0.66 in
release 2.1.

14.2 Scan and spares
--------------------

Each tile's four chains hold 2,783 flops each, 11,132 in all, against 2,779 to
2,780 in release 2.1: 14 flops more, most of them the line buffer's one-hot
column register of 16 flops, which takes the place of the old history's
three-flop tail. The top's chains 4 s to 4 s + 3 through tile s therefore hold
2,783 flops, and its own chains 32 to 35 are unchanged; the longest chain, and so
a scan load, is 6,201 shift cycles as before. A functional reset must follow a
scan test, since shift mode moves every column of the new line buffer.

The spare clusters are those of release 2.1's plan (section 13.1), all free: 25
in the tile on the same 5 by 5 grid and 62 at the top, every logic cell within
16.4 um of a centre. A metal-only change of release 2.2 is made on its final tile
database as section 13.3 describes for release 2.1, with release 2.2's build
folder and sign-off configurations as the start.
