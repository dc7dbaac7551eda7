..
   ----------------------------------------------------------------------------
   004_tile_layout.rst  Tile taken from placement to GDS and views
   ----------------------------------------------------------------------------

==========================================
Run 004: tile layout, repair to GDS
==========================================

1 What was run
==============

The full-size tile (``TEMPLATES`` 11) was taken through repair, clock tree, global
route, detailed route, ECO, final database, GDS and the three timing views with the
make targets and six threads (``make TOOL_THREADS=6 hmt_tile-gds hmt_tile-views``).
The first pass (004a) started from the committed placement and flow scripts. Each
later pass put in the fixes that the reports of the one before called for, as
listed in section 3. Passes 004d to 004h were built from synthesis on, out of a
clean export of the committed tree, since the working copy held RTL that was not
yet committed; 004d to 004f each followed a merger commit of run 002.

Slack is in ps, setup at SS and hold the worst of SS and FF, both corners loaded in
one session, as the stage reports give it (``STAGE.slack.txt``). Sign-off figures
come from ``signoff run signoff/hmt_tile.toml --only
slack,electrical,clocks,sdc,constrained,exceptions`` on the final DEF, one session
a mode and corner on extracted parasitics, and the drop from ``--only grid,ir``.

2 Final layout
==============

The final pass, 004h, was built from commit e44b15d. Its figures by stage are
listed below. Overflow counts tracks over the real capacity after the last round;
at each global route a few gcell edges (8 in the last) stayed over the adjusted
capacity, with free tracks on each.

.. list-table::
   :header-rows: 1
   :widths: 16 11 9 11 11 10 8 11 13

   * - Stage
     - Setup
     - TNS
     - Hold
     - Util.
     - Overflow
     - DRC
     - Cells
     - Time (s)
   * - synthesis
     -
     -
     -
     -
     -
     -
     - 33,977
     - 10
   * - placement
     - -14.4
     - -117.5
     - -10.9
     - 62%
     -
     -
     - 36,619
     - 16
   * - repair
     - +43.7
     - 0
     - +0.1
     - 62%
     -
     -
     - 36,541
     - 5
   * - clock tree
     - +21.7
     - 0
     - +7.1
     - 64%
     -
     -
     - 37,467
     - 10
   * - global route
     - +18.6
     - 0
     - +7.9
     - 65%
     - 0
     -
     - 38,054
     - 9
   * - detailed route
     - +20.9
     - 0
     - +6.7
     - 65%
     -
     - 0
     - 38,054
     - 15
   * - ECO
     - +20.9
     - 0
     - +10.9
     - 65%
     - 0
     - 0
     - 38,484
     - 9
   * - final, GDS, views
     - +20.9
     - 0
     - +10.9
     - 65%
     -
     - 0
     - 38,484
     - 38

Hold before the tree is read with ideal clocks. Cells exclude taps and fillers, and
1.1% of them are SLVT, against the limit of 32%. Detailed routing took 11 s of wall
time. The clock tree has 484 buffers. At SS its mean insertion is 194.8 ps after
routing, with registers from 185.2 to 204.3 ps, and 15.4 ps of spread at FF. The
partial sign-off passed all six checks it ran, as did grid and ir.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sign-off figure
     - 004h
   * - Worst setup slack, func SS
     - +29.3 ps
   * - Worst hold slack, func and shift FF
     - +10.7 ps
   * - Clock latency, skew, port skew
     - 193.7 ps, 18.3 ps, 7.9 ps
   * - Clock slew at the registers (TT)
     - 31.0 ps
   * - Static drop, VDD and VSS
     - 0.34%, 0.26% (limit 0.6%)

3 Causes and fixes
==================

**Scan links and hold buffers.** In 004a the tree stage added 4,594 hold buffers
and global route 690 more, which took the routed tile to 67% of the core. Of the
5,326 hold buffers, 4,954 sat on the shift path from one flop's QN to the next
one's SI. The chains had been stitched by place before the tree, so that
neighbours in a chain hung on different leaves, with up to 20 ps between their
clocks and little common path to credit::

   102.2  clock network delay (propagated)        launch
   122.2  clock network delay (propagated)        capture
    -7.3  clock reconvergence pessimism
     5.9  slack (MET)                             after a BUFx2

``flow/scan_reorder.tcl`` now reorders each chain after the tree, so that the
flops of one leaf follow each other, the leaves in the order of the placement
stitch. The hold margin was set to the 6 ps that flat timing loses. Hold buffers
at the tree stage fell from 3,660 to 373 at the same margin. Hold repair before the
tree, under ideal clocks, was dropped.

**Scan inputs.** Sign-off of 004a failed hold in shift mode at every corner, from
each ``scan_in`` port to the first flop of its chain::

   fail hold/shift/SS: -0.044601 ns (at least 0), scan_in[1] to
        u_class_fifo.g_entry[15].data[22]$_DFF_P_/SI; 4 of 22207 endpoints miss

The flow read the functional SDC, which held ``scan_in`` at 0, so these paths were
never timed. The SDC now leaves ``scan_in`` free where the flow reads it, with the
port budgets of the other inputs, and hold repair covers them.

**Port buffers.** Sign-off found 11 ports without a buffer at the pin
(``cfg_valid``, ``in_valid``, ``rec_ready``, the scan inputs and others). Repair now
runs ``buffer_ports -inputs`` and puts a buffer behind each scan output gate, which
``buffer_ports`` passes by because the outputs are constant in the flow's mode.

**Hold after routing.** On the first merger commit (004d) the routed tile failed
hold by 1.2 ps at 8 ends, where routing had made one gated branch of the template
array 40 ps late. On the next netlist (004e) routing left 2.9 ps, under the
margin. The ECO stage (``flow/eco.tcl``) repairs on the extracted wires with
every unchanged cell locked and routes again only the nets whose pins changed or
moved. It now runs in every build of the tile, since the hold left by routing
ranged from -1.2 to +7.3 ps over the passes. In 004h routing alone left +6.7 ps,
just over the margin, and the ECO still padded the ends near it: 430 hold
buffers, 921 nets routed again, no router violation, hold +10.9 ps.

**Clock insertion.** On the last merger commit (004f) the tree grew to seven
levels, with fanouts of three and four near the root, and its mean insertion at
SS reached 208.1 ps after routing, over the tile's 200 ps. Leaf clusters of 32
registers in place of 24 took the tree to 464 buffers and five or six levels, and
the mean to 180.4 ps (004g). With the denser grid of 004h the placement moved and
the mean came out at 194.8 ps.

**Supply drop.** A partial run (``--only grid,ir``) on the final DEF of 004c or
004d, made for the project's own drop check, read 0.84% on VDD and 1.03% on VSS,
against the tile's share of 0.6%::

   fail drop/VDD: 0.83841 % (at most 0.6), 5.28 mV at clkbuf_leaf_4_clk (19.44, 25.65)
   fail drop/VSS: 1.0327 % (at most 0.6), 6.51 mV at clkbuf_leaf_3_clk (18.36, 25.92)

The mean drop was about 0.3 mV, so the loss was local, on the M1 rails beside the
leaf buffers of the clock tree. In the flow's own drop analysis
(``analyze_power_grid``) of 004g with a uniform activity, M2 rails alone cut the
worst drop by 48%, M5 straps every 2.7 um in place of 5.4 um by 55%, and both by
75%. Both went into 004h, which read 0.34% on VDD and 0.26% on VSS. The M2
rails take 17% of the M2 tracks, and routing stayed clean.

**Other settings.** The tree is built with the clock routing layers set, because
its trunks are priced by them, and the trunks route on M5 and M6. Repair's own
buffering against crosstalk is turned off. Antennas are repaired after global
routing and checked after detailed routing; the kit's LEF has no antenna rules, so
both found nothing. Each stage report now counts cells by flavor.

The figures before and after these fixes are compared below. The netlists differ
(004a is the merger as first committed, 004h after run 002), so setup is not
comparable between them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 004a
     - 004h
   * - Hold buffers, all stages
     - 5,326
     - 1,461
   * - Cells at the end
     - 42,292
     - 38,484
   * - Utilization at the end
     - 67%
     - 65%
   * - Hold slack at the end (ps)
     - +4.2
     - +10.9
   * - Mean insertion at SS (ps)
     - 180.4
     - 194.8
   * - Sign-off, worst setup and hold (ps)
     - +39.0, -44.6
     - +29.3, +10.7
   * - Sign-off checks failed
     - slack, electrical
     - none
   * - Static drop, VDD and VSS
     - not run
     - 0.34%, 0.26%

4 Passes
========

The passes and what each changed are listed below, with setup and hold in ps
after detailed routing and, where it ran, hold after the ECO.

.. list-table::
   :header-rows: 1
   :widths: 8 14 48 30

   * - Pass
     - Netlist
     - Change
     - Result after routing
   * - 004a
     - 9ee08a2
     - committed scripts
     - +31.4 / +4.2, 67%, sign-off failed
   * - 004b
     - 9ee08a2
     - chains by leaf, 6 ps hold margin, clock layers, no hold before the tree
     - +20.6 / +7.3, 65%
   * - 004c
     - 9ee08a2
     - ``scan_in`` timed, input buffers
     - +19.8 / +7.6, 65%, 4 scan outputs unbuffered
   * - 004d
     - 731d4c7
     - scan output buffers, ECO stage
     - +20.2 / -1.2, ECO +8.3, sign-off partial passed
   * - 004e
     - e616ee9
     - none
     - +21.9 / +2.9, ECO +11.2, sign-off partial passed
   * - 004f
     - ac8df04
     - none
     - +26.7 / +7.3, insertion 208.1 ps
   * - 004g
     - 81d762a
     - leaf clusters of 32
     - +27.9 / +2.4, ECO +11.2, sign-off partial passed
   * - 004h
     - e44b15d
     - M2 rails, M5 straps every 2.7 um
     - +20.9 / +6.7, ECO +10.9, sign-off partial and drop passed

5 Not checked
=============

Only the sign-off checks named in section 1 were run. Placement, routing, antenna,
power, DRC, LVS, equivalence, the bench on the netlists and the other checks of a
whole run were not. The drop of 004h was read on a copy built in a private tree
from the same commit, whose netlist and DEF were byte for byte those of the final
build. Detailed routing was clean by the router's own count. The abstract and the
Liberty views were written, one corner a session, but not read back at the top.
``scripts/check_floorplan.tcl`` follows chains through buffers only, so it cannot
check the chains after repair has put inverter pairs into them; the chains of 004b
were traced through buffers and inverters with a scratch script and held 2,754
flops each. Flat timing of the tile inside the top was not run for this layout,
so the 6 ps hold margin rests on the closing notes.

The layout picture ``doc/images/hmt_tile.png`` is the final DEF of 004h, drawn by
``scripts/layout_image.tcl``.
