..
   ----------------------------------------------------------------------------
   005_top_layout.rst  Top taken from synthesis to GDS with its power grid
   ----------------------------------------------------------------------------

==========================================
Run 005: top layout, synthesis to GDS
==========================================

1 What was run
==============

The top was synthesized and laid out with the make targets and four threads
(``make TOOL_THREADS=4 hmt_top-gds``): floorplan, power grid, scan, placement,
repair, clock tree, global and detailed route, final database and the GDS with the
tile merged. The tile was taken as a copy of the views and GDS that its flow
published at 12:07 from its routed tile (run 004g), kept apart so that the tile's
later runs could not change it during a build. The first passes used the views of
the placed tile, whose clock had no tree, so their clock latency of up to 1.75 ns
made the top's clock matching and hold repair meaningless; those passes count only
for placement.

Slack is in ps, setup at SS and hold the worst of SS and FF, both corners loaded in
one session, as the stage reports give it (``STAGE.slack.txt``). Placement slack is
taken with ideal clocks and before hold repair. Sign-off figures come from
``signoff run signoff/hmt_top.toml --only slack,electrical,clocks,grid,ir`` on the
final DEF, with ``-D tile_views`` and ``-D tile_gds`` naming the copy of the tile.

2 Final layout
==============

The final pass was built at 13:32 from the files that commit 515c418 holds; the
functional SDC's reset change and the sign-off configuration were committed after
the build. Its figures by stage are listed below.
Utilization is the top's cell area over the spine between the west margin and the
east edge (17,671 um2). Overflow counts gcell edges over the adjusted capacity
after the last round; none was short of real tracks.

.. list-table::
   :header-rows: 1
   :widths: 16 11 9 11 11 10 8 11

   * - Stage
     - Setup
     - TNS
     - Hold
     - Util.
     - Overflow
     - DRC
     - Cells
   * - synthesis
     -
     -
     -
     -
     -
     -
     - 33,206
   * - placement
     - +2.5
     - 0
     - -9.6
     - 50%
     -
     -
     - 36,053
   * - repair
     - +76.8
     - 0
     - +0.4
     - 50%
     -
     -
     - 36,459
   * - clock tree
     - +5.7
     - 0
     - +8.0
     - 54%
     -
     -
     - 40,346
   * - global route
     - +16.9
     - 0
     - +10.1
     - 55%
     - 81
     -
     - 41,305
   * - detailed route
     - +21.9
     - 0
     - +7.8
     - 55%
     -
     - 0
     - 41,305

The die is 480.60 x 282.96 um (1.70:1) with a spine of 37.80 um, channels of
10.04 to 10.08 um and an east margin of 35.6 um. SLVT cells are 0.7% of the final
top. Sign-off's partial run on this layout is given in section 6.

3 Causes and fixes
==================

The first placement of the committed RTL and floorplan missed by 54.6 ps, and each
fix below was found in the paths, the congestion report or the layout picture of
the pass before it. Placement slack is listed below as each pass reached it; the
passes up to the fourth used the placed tile's views.

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - Pass
     - Change
     - Placed WNS
     - Placed TNS
   * - a
     - committed RTL and floorplan, placed tile's views
     - -54.6
     - -1,364
   * - b
     - tiles 2c and 2c + 1 in column c, as the distribution and merge assume
     - -157.3
     - -6,603
   * - c
     - core reset copied by unit group; record port as two slots in a ring;
       frame-end sums selected late; FRAMES counted by bytes; pixel input held
       in the west margin; spine at 55%
     - -16.2
     - -115
   * - d
     - views of the routed tile; no crosstalk buffers; reset synchronizer held
       mid-spine
     - -29.0
     - -183
   * - e
     - read pointer kept twice; spine at 50%, density 0.62; grid at 2.7 um;
       tiles on the M5 track grid; record port beyond the last tile column
     - -24.5 to -61.2
     - -96 to -256
   * - f
     - scan inputs timed and outputs buffered; frame ends counted apart
     - -40.1 to -157.4
     - -208 to -1,501
   * - g
     - ``rst_n`` beside ``presetn`` below the middle of the spine
     - -3.2
     - -3
   * - h
     - hold of the reset inputs repaired in the flow as shift mode times it
     - +2.5
     - 0

Passes e and f are given as ranges over their runs, which differed only in the
tile's views and small settings but moved placement by up to 100 ps.

Pass b exposed the reset: one ``core_reset_q`` drove chains of 22-load buffers
300 um along the spine (-157 ps at ``u_record_fifo6.read_select``). Fourteen copies,
one for each unit group, ended those paths. ``rec_tready`` had driven the 64 data
enables of the output register; the two output slots leave it only the read
pointer, the valid and the full flag. Pass c left the pixel input's control 190 um
from its pins, pulled there by the register block, so it is held in the west margin
beside them. The router's repairs against crosstalk put three buffers on nets of a few
microns (130 ps on the frame counter), and no limit asks for them.

From pass e on, with the views of the routed tile, placement also varied between
runs by up to 100 ps on a few long control nets. The worst was the test-mode path
from ``rst_n`` into ``port_reset``, which the functional mode bounds at 667 ps
because case analysis cannot cut a complex gate: from the south-west corner it
reached the pixel port 157 ps late. With ``rst_n`` beside its synchronizer below
the middle of the spine, both ends are within 240 um of it.

Global routing overflowed 676 edges at a spine of 55% and density 0.70, all on the
horizontal layers in the record FIFOs' areas, and 148 at density 0.60; the final
spine of 50% and density 0.62 left 81, none short of real tracks. The first
detailed route found no access point on any tile pin, because the tiles were off
the M5 track grid, and then 90 spacing faults between the M9 straps, which stood
0.8 um apart where 1 um is needed. The clock stage failed on a parser of the tile
view, matched no gated register because of escaped names, and after that needed
8,111 hold buffers (stopped at the limit) until the scan chains were reordered by
clock leaf; it now adds about 2,860. Sign-off's partial runs then found 75 ports
without a buffer (62 of ``rec_tdata``, 13 scan inputs) and shift-mode hold at
``scan_in[34]`` (-21 ps) and at ``rst_n`` (-6 ps), all fixed by letting the flow
time the scan and reset inputs as shift mode does and buffer the outputs.

4 Clock tree
============

The trunk runs 367 um from the south-west pin up the west margin and along the
spine, and the H-tree reaches the eight tile clock pins at 365.6 to 366.4 ps at SS.
The tile's view gives 152.7 to 189.8 ps from its pin to its registers, so the top's
registers were matched to 532.2 ps. The stage reports give these arrivals at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Registers
     - Least (ps)
     - Most (ps)
     - Spread (ps)
   * - top, ``clk``
     - 502.9
     - 556.7
     - 53.7
   * - tiles, from their views
     - 518.3
     - 556.2
     - 37.9
   * - both levels
     - 502.9
     - 556.7
     - 53.8

Insertion is at most 557 ps against 650, and skew over both levels 54 ps against
120. The plan's 400 ps to the tile pins and 200 ps inside the tile both hold. These
figures join the view's table to the top's tree; flat timing over both levels was
not run here.

5 Power grid
============

The bumps follow the plan's rule for the final die: 45 sites at 50 um from x0 =
40.30 um, y0 = 41.48 um, 23 VDD and 22 VSS, each on a 16 um M9 pad. M8 carries
eight interleaved pairs of 1.6 um straps for each 50 um, M9 five pairs of 1.6 um
straps 1 um apart in each gap between pad columns, and M7 0.544 um pairs at 2.7 um
over the whole die, which land on the tiles' M6 pins. The spine has M1 rails and
M5 (0.12 um at 2.7 um) and M6 (0.288 um at 5.4 um) straps. Sign-off is fed at 368
VDD and 528 VSS points, the via sites under the pads every 2 um.

The grid was sized with the router's drop analysis on the placed top, at 19 mW a
tile (the tile's placed netlist with its inputs switching at half the cycles,
routed, at SS) and the spine's 13.7 mW, before the workload's power existed. With
the tile's strap pitch of 5.4 um on M5 and M7 it read 3.2%; M2 rails alone 2.2%;
2.7 um on both 1.1%. Sign-off's figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Analysis, final layout of 13:32 unless named
     - Tiles
     - VDD
     - VSS
   * - router's drop analysis, layout of 12:14
     - 19 mW each
     - 1.14%
     - 1.17%
   * - sign-off ``ir``
     - 0 mW each
     - 0.57% (3.57 mV)
     - 0.64% (4.05 mV)
   * - sign-off ``ir``, a copy of the configuration with
       ``macro_mw.hmt_tile = 8.065``
     - 8.065 mW each
     - 0.68% (4.29 mV)
     - 0.71% (4.48 mV)

Sign-off counts each tile at its own run's power, and no whole run of the tile
stood yet, so its ``ir`` check took the tiles at 0 mW. The copy gave them the
8.065 mW that the tile's partial run measured (run 006). Its drop at the eight
tiles' supply nodes was 0.28 to 0.49% on VDD and 0.27 to 0.45% on VSS, the two west
columns the worst. With the tile's own drop of run 004h (0.34% VDD, 0.26% VSS),
which the tile reached after the copy was taken, the worst tile placement reads
0.83% and 0.71% at the workload, 1.04% and 0.89% at 1.25 times, against 3%. With
the 0.84% and 1.03% that run 006 read on an earlier tile, it reads 1.66% and 1.85%
at 1.25 times. These sums were made by hand from the reports; no project script
checked them.

6 Sign-off
==========

The partial sign-off of the final layout (``--only slack,electrical,clocks,grid,ir``)
passed every item. Its figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Items
     - Figures
   * - slack
     - 36 of 36
     - setup +15.5 ps (func, SS), hold +7.7 ps (func and shift, FF); shift
       setup +467.5 ps (SS)
   * - clocks
     - 16 of 16
     - top registers' latency 526 ps, skew 54 ps, port registers within
       18.7 ps of the mean, clock slew 22.3 ps
   * - electrical
     - 13 of 13
     - every port buffered
   * - grid
     - 7 of 7
     - both nets in one piece, fed at the bump sites
   * - ir
     - 2 of 2
     - 0.64% with the tiles at 0 mW

``signoff run signoff/hmt_top.toml --only lock,design,bench`` passed on the RTL
of commit 87f6a3a (14 design items, 16 bench runs, 128 pixels a cycle). A second
partial run on the same layout passed placement, size, macros, routing, sdc,
constrained and exceptions (antenna is not applicable to the kit), and failed
structure on three unread APB inputs and crossings on nine unlisted crossings. With
those listed in the configuration (commit dd3f37a), a third run passed both.

7 Open and unchecked
====================

The top was built on a copy of the tile's views and GDS of 12:07. The tile has
since moved on (run 004h adds M2 rails), so the top must be built again from
synthesis on the views that the tile finally publishes, and from the floorplan if
the outline changes from 100.44 x 115.29 um. The sign-off configuration names the
tile's own folders; the runs here named the copy with ``-D``.

Not run: the whole sign-off and the checks left out of the partial runs (drc,
lvs, power, gatesim, equiv, rtl, corners, parasitics, levels, coverage, mutants,
rebuilt, goals, faults and record), and flat timing over both levels.
Sign-off's ``ir`` counts the tiles at 0 mW until the tile has a whole passing run,
and its figure then needs reading again.

``rst_n`` now enters below the middle of the spine, beside ``presetn``, where the
plan placed it beside ``clk`` at the south-west corner; the floorplan section of the
specification should say so. Placement slack moved by up to 100 ps between runs
that differed only in views or small settings, so +2.5 ps is one draw. Global
routing ends with 81 gcell edges over the adjusted capacity, none short of real
tracks, and detailed routing is clean.

The grid was sized before the workload's power existed, at 19 mW a tile where the
tile's sign-off measured 8.065 mW, so it carries more than twice the current its
budget needs. The placed tile's views have a clock without a tree (up to 1.75 ns
of latency) and cannot serve the top's clock stage; only views of a tile with its
tree can.
