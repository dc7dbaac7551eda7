..
   ----------------------------------------------------------------------------
   power_ir.rst  Peak-workload power and static drop of both levels
   ----------------------------------------------------------------------------

=====================================
Calambac-HMT power and IR drop
=====================================

1 Design
========

Calambac-HMT draws all of its current through VDD and VSS bumps over the whole
block, and carries it down through the top's grid to the spine's cells and to the
M6 supply pins of the eight tiles. The requirement is at most 3% static drop on
each rail at 1.25 times the power of the peak workload, shared as 0.6% inside a
tile and 1.8% from the bumps to the tile pins and the spine's cells, which is 2.4%
at the workload's power (design specification, section 8.1). Power and drop are
taken at SS (0.63 V, 100 C), where 1% is 6.3 mV.

Every figure below comes from the layouts of run 009 and its whole sign-off runs
of both levels, or from ``make signoff-power-tiles`` on those runs' netlists,
parasitics and drop files. That target prints the tables of sections 3 and 5 in
this form, so that they can be refreshed from a later run.

2 Workload
==========

2.1 Stimulus
------------

The peak workload is the ``+test=workload`` run of the top-level testbench, which
plays the case ``workload``, which the case generator writes from the reference
model. Its settings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Setting
   * - image
     - three frames of 24 lines, each pixel drawn at random with probability 0.5,
       1,152 beats of 128 pixels
   * - templates
     - template 0 hits on the centre pixel alone, in all four classes; templates 1
       to 10 each match one random 7 x 7 pattern exactly (hit mask random, miss
       mask its complement) in a random set of classes
   * - ``RUN_MIN``
     - 257 in every class, so that every run is dropped and only the 24
       frame-end records leave
   * - configuration
     - 60 APB writes before ``CTRL.ENABLE`` is set
   * - clocks
     - ``clk`` 0.667 ns (1.5 GHz), ``pclk`` 5.0 ns
   * - flow control
     - source valid and sink ready on every cycle; 1,152 beats are accepted in
       1,152 cycles
   * - length
     - 5,407 cycles of ``clk`` in 3,606 ns; the pixel stream runs from 2,277 ns to
       3,045 ns (1,152 cycles)

2.2 Activity at each level
--------------------------

Sign-off measures each level in a run of its own. The tile's run simulates the
top's RTL with all eight tiles as the tile's final netlist and takes the activity
of ``u_tile0`` alone over the whole 3,606 ns. The top's run simulates the top's
final netlist with the tiles as RTL, takes the activity of the top's own cells,
and counts every tile copy with the tile run's figure.

``make signoff-power-tiles`` simulates the final netlists of both levels together
(each cell written out as its Liberty function), in two runs of the same test.
The first counts the transitions and the high time of every net over the whole
run, and the second only over the pixel stream, ending there. Each tile copy's
nets are counted in its own instance (``dut.u_tile0`` to ``dut.u_tile7``) and the
top's in ``dut``. Every pin takes
the activity of its net, and each level's power is computed with its own netlist,
SS parasitics and functional constraints at SS, as sign-off does. The
testbench was that of commit 58f2634, whose workload test plays the same 5,407
cycles as in run 009, with the stream from 2,277 ns to 3,045 ns.

3 Power
=======

3.1 Whole run
-------------

The power of each tile copy and of the top's own logic, averaged over the whole
run as sign-off averages it, is listed below. The clock column is the part of the
total drawn by the clock network (its buffers, clock gates and the flops' clock
pins), and internal, switching and leakage add up to the total. The last three
rows are the figures of run 009's sign-off runs. The other rows are from
``make signoff-power-tiles`` on run 009's netlists and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Instance
     - Clock (mW)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - ``u_tile0``
     - 2.673
     - 4.709
     - 2.576
     - 0.727
     - 8.012
   * - ``u_tile1``
     - 2.673
     - 4.706
     - 2.575
     - 0.726
     - 8.007
   * - ``u_tile2``
     - 2.673
     - 4.718
     - 2.588
     - 0.727
     - 8.033
   * - ``u_tile3``
     - 2.673
     - 4.713
     - 2.585
     - 0.727
     - 8.025
   * - ``u_tile4``
     - 2.673
     - 4.719
     - 2.590
     - 0.727
     - 8.036
   * - ``u_tile5``
     - 2.673
     - 4.701
     - 2.574
     - 0.727
     - 8.002
   * - ``u_tile6``
     - 2.673
     - 4.713
     - 2.585
     - 0.727
     - 8.025
   * - ``u_tile7``
     - 2.673
     - 4.687
     - 2.560
     - 0.728
     - 7.974
   * - top's own logic
     - 4.533
     - 8.033
     - 2.640
     - 1.039
     - 11.712
   * - block
     - 25.919
     - 45.700
     - 23.273
     - 6.855
     - 75.828
   * - ``hmt_tile`` sign-off
     - 2.672
     - 4.667
     - 2.572
     - 0.708
     - 7.947
   * - ``hmt_top`` sign-off, own logic
     - 4.533
     - 8.084
     - 2.636
     - 0.944
     - 11.663
   * - ``hmt_top`` sign-off, block
     -
     -
     -
     -
     - 75.236

u_tile0 draws 8.012 mW against the tile run's 7.947 mW (0.8% more), and the
block 75.83 mW against the top run's 75.24 mW (0.8% more). The clock power agrees
within 2 uW at both levels, and the copies differ from each other by less than
0.8%, since each sees its own stripe of the same random image. The remaining
difference is in leakage and internal power. Flops that are never written during
the workload (13,840 of the top's, mostly record FIFO entries) hold the opposite
power-on value in the two simulations: the script's cell functions start each
flop with QN at 0, sign-off's with Q at 0. Leakage depends on the state held, so
the top's own leakage reads 1.039 mW against 0.944 mW and the tile's 0.727 mW
against 0.708 mW. Activity is also counted differently, as the transitions
between samples taken a quarter period after every edge of ``clk`` against
sign-off's count of settled changes.

3.2 Pixel stream
----------------

The whole run holds 2,277 ns of reset and configuration, in which the tiles'
clock gates are mostly closed and no pixel moves, and 561 ns of drain after the
stream. The power during the pixel stream alone (2,277 ns to 3,045 ns, 1,152
cycles at 128 pixels a cycle) is listed below. This is the peak workload's power
in the sense of the requirement, and the drop of section 5 is taken at it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Instance
     - Clock (mW)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - ``u_tile0``
     - 3.989
     - 12.600
     - 7.445
     - 0.690
     - 20.735
   * - ``u_tile1``
     - 3.989
     - 12.584
     - 7.439
     - 0.689
     - 20.713
   * - ``u_tile2``
     - 3.989
     - 12.643
     - 7.501
     - 0.689
     - 20.833
   * - ``u_tile3``
     - 3.989
     - 12.626
     - 7.491
     - 0.689
     - 20.806
   * - ``u_tile4``
     - 3.989
     - 12.650
     - 7.504
     - 0.690
     - 20.844
   * - ``u_tile5``
     - 3.989
     - 12.578
     - 7.437
     - 0.689
     - 20.705
   * - ``u_tile6``
     - 3.989
     - 12.633
     - 7.494
     - 0.690
     - 20.816
   * - ``u_tile7``
     - 3.989
     - 12.503
     - 7.360
     - 0.689
     - 20.553
   * - top's own logic
     - 4.534
     - 9.196
     - 3.617
     - 1.028
     - 13.841
   * - block
     - 36.449
     - 110.015
     - 63.288
     - 6.544
     - 179.847
   * - ``hmt_tile`` sign-off
     - 2.672
     - 4.667
     - 2.572
     - 0.708
     - 7.947
   * - ``hmt_top`` sign-off, own logic
     - 4.533
     - 8.084
     - 2.636
     - 0.944
     - 11.663
   * - ``hmt_top`` sign-off, block
     -
     -
     -
     -
     - 75.236

Each tile copy draws 20.55 mW to 20.84 mW during the stream, 2.6 times the tile
run's whole-run figure, and the block 179.8 mW against 75.24 mW. The tile's clock
power rises from 2.67 mW to 3.99 mW, since more of its gated clocks run while
pixels arrive, and its switching power from 2.58 mW to 7.45 mW. The top's own
logic rises only from 11.71 mW to 13.84 mW, because its clock power of 4.53 mW is
the same in both windows.

4 Power grid
============

4.1 Tile grid
-------------

The tile's grid is listed below. Its supply pins are its M6 straps, on which the
top's M7 straps land. The tile's sign-off feeds VDD at its 21 M6 pin shapes and
VSS at its 22.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 16 34

   * - Layer
     - Width
     - Spacing
     - Pitch
     - Use
   * - M1
     - 0.018 um
     - rails
     - row
     - cell rails
   * - M2
     - 0.018 um
     - rails
     - row
     - over the M1 rails
   * - M5
     - 0.120 um
     - 0.072 um
     - 2.7 um
     - vertical straps
   * - M6
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - horizontal straps and supply pins

4.2 Top grid
------------

The top's grid is listed below. M5 and M6 are the spine's own straps, and M7 runs
over the whole die, over the tiles too. The vias between M6 and M7 are placed at
a cut pitch of 0.078 um and those between M8 and M9 at 0.114 um.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 16 34

   * - Layer
     - Width
     - Spacing
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - rails
     - row
     - spine cell rails
   * - M5
     - 0.120 um
     - 0.072 um
     - 2.7 um
     - spine straps
   * - M6
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - spine straps
   * - M7
     - 0.544 um
     - 0.256 um
     - 2.7 um
     - to the tiles' M6 pins and the spine, whole die
   * - M8
     - 1.6 um
     - 1.525 um
     - 6.25 um a pair
     - eight interleaved VDD and VSS pairs every 50 um, horizontal
   * - M9
     - 1.6 um
     - 1.0 um
     - 5.2 um a pair
     - five interleaved pairs in each gap between pad columns, vertical,
       and the bump pads

4.3 Bumps
---------

The bumps stand on a 50 um checkerboard centred on the die, with VDD where
i + j is even (design specification, section 8.2). Each lands on a 16 um square
pad on M9 drawn as six strips of 1.6 um at 1 um spacing. Sign-off feeds each
bump at the via arrays between the pad's strips and the M8 straps of its own net
below them: 12 points under each VDD pad, which covers two VDD straps, and 18
under each VSS pad, which covers three, 276 and 396 points in all. The 45 sites
are listed below by row, y first, with the net of each column of x.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 10 10 10 10 10 10

   * - y, x (um)
     - 40.30
     - 90.30
     - 140.30
     - 190.30
     - 240.30
     - 290.30
     - 340.30
     - 390.30
     - 440.30
   * - 241.48
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 191.48
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 141.48
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 91.48
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 41.48
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

5 IR drop
=========

5.1 Method
----------

The drop under each placement is the top's worst drop inside the tile's outline
plus the tile's own worst drop, each scaled to that copy's own power during the
pixel stream (section 3.2), and then to 1.25 times it. Static drop is linear in
current, so the parts are scaled as follows.

- The tile's own drop is run 009's tile sign-off drop (2.114 mV on VDD, 1.653 mV
  on VSS, at 7.947 mW) times the copy's power over 7.947 mW. This takes the
  current inside every copy to be spread as in ``u_tile0`` over the whole run.
- The top's drop at a tile is run 009's top sign-off drop at that tile's node,
  with every tile at 7.947 mW and the spine at 11.66 mW. It is a sum over every
  sink of its current times a transfer resistance, none of them negative, so it
  is bounded by that drop times the largest ratio of any sink's power to the
  power that sign-off gave it. That ratio is 2.623 (``u_tile4``), and the spine's
  is 1.187.

5.2 Results
-----------

The drop under each placement is listed below, at the pixel stream's power and at
1.25 times it, against 3% (18.9 mV at 1.25 times, 2.4% at the power itself). The
top's part is measured against its share of 1.8% and the tile's against 0.6%,
both at the power itself.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 12 12 14 14

   * - Placement
     - Power (mW)
     - Net
     - Top (mV)
     - Tile (mV)
     - Workload (%)
     - 1.25 times (%)
   * - ``u_tile0``
     - 20.735
     - VDD
     - 8.21
     - 5.52
     - 2.18
     - 2.72
   * - ``u_tile0``
     - 20.735
     - VSS
     - 7.56
     - 4.31
     - 1.88
     - 2.36
   * - ``u_tile1``
     - 20.713
     - VDD
     - 8.21
     - 5.51
     - 2.18
     - 2.72
   * - ``u_tile1``
     - 20.713
     - VSS
     - 7.51
     - 4.31
     - 1.88
     - 2.34
   * - ``u_tile2``
     - 20.833
     - VDD
     - 7.62
     - 5.54
     - 2.09
     - 2.61
   * - ``u_tile2``
     - 20.833
     - VSS
     - 6.60
     - 4.33
     - 1.74
     - 2.17
   * - ``u_tile3``
     - 20.806
     - VDD
     - 7.67
     - 5.53
     - 2.10
     - 2.62
   * - ``u_tile3``
     - 20.806
     - VSS
     - 6.62
     - 4.33
     - 1.74
     - 2.17
   * - ``u_tile4``
     - 20.844
     - VDD
     - 5.19
     - 5.55
     - 1.70
     - 2.13
   * - ``u_tile4``
     - 20.844
     - VSS
     - 4.69
     - 4.34
     - 1.43
     - 1.79
   * - ``u_tile5``
     - 20.705
     - VDD
     - 5.19
     - 5.51
     - 1.70
     - 2.12
   * - ``u_tile5``
     - 20.705
     - VSS
     - 4.60
     - 4.31
     - 1.41
     - 1.77
   * - ``u_tile6``
     - 20.816
     - VDD
     - 4.55
     - 5.54
     - 1.60
     - 2.00
   * - ``u_tile6``
     - 20.816
     - VSS
     - 4.54
     - 4.33
     - 1.41
     - 1.76
   * - ``u_tile7``
     - 20.553
     - VDD
     - 4.56
     - 5.47
     - 1.59
     - 1.99
   * - ``u_tile7``
     - 20.553
     - VSS
     - 4.48
     - 4.28
     - 1.39
     - 1.74

Every rail stays within 3% at 1.25 times the stream's power, and the worst is
2.72% under ``u_tile0`` and ``u_tile1`` on VDD, the west column, where the top's
own drop is highest (section 5.3). The top's part is at most 1.30%, within
its 1.8%. The tile's own part is 0.87% to 0.88% on VDD and 0.68% to 0.69% on VSS,
over its share of 0.6% at every copy, because the tile's grid was sized at the
whole run's average power. With sign-off's powers the same sums are 1.04% on
VDD and 0.90% on VSS at 1.25 times.

5.3 Drop map
------------

The picture below is the top's static drop in run 009's top sign-off, VDD above
and VSS below, at sign-off's powers (each tile 7.947 mW, the spine 11.66 mW). It
is drawn by the project's script ``ir_map.py`` from the top's drop files. The
spine's cells are drawn at their supply pins, and each tile, which the top's
analysis takes as one sink, is filled in the colour of its node. The squares are
the bump pads, white where the pad is on the net shown and grey where it is on the
other. The scale runs from 0 to 3.5 mV.

.. image:: images/hmt_top_ir.png
   :width: 600px
   :alt: Static drop of the top on VDD and VSS, highest at the west tiles and the west end of the spine

The drop is highest under the west column of tiles and at the west end of the
spine, where the pixel input and the clock trunk sit between the die's edge and
the first bump column.

6 Left out
==========

The following is not covered by the figures above.

- Glitch power. Activity comes from zero-delay simulations, both sign-off's and
  the script's, so transitions between the settled values of a cycle are not
  counted.
- Other corners. Power and drop are taken at SS only, the corner of the
  requirement. TT and FF, where leakage is higher, were not run.
- Dynamic drop and current density. Only static drop is computed, and the
  current files of sign-off are not judged.
- The top's drop with each copy's own current. The top's grid was not analysed
  again with the stream's powers. Its part is the bound of section 5.1, and the
  drop map shows sign-off's powers.
- The power-on state of flops that the workload never writes, which differs
  between the two simulations (section 3.1). It changes leakage by up to 10% in
  the top's own logic and by 3% in a tile.
