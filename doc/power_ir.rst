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
at the workload's power (design specification, section 8.1). The peak workload's
power is the power drawn while the workload's pixel stream runs. Power and drop
are taken at SS (0.63 V, 100 C), where 1% is 6.3 mV.

The figures of release 1.1, whose ECO adds the frame-end record's count to the
tile and mends four clock nets (design specification, section 11), are given in
section 6 from run 014, its ``make signoff`` from a clean clone. The ECO moves the
tile's power by 0.2% and no drop by more than 0.02 mV, so sections 2 to 5 keep
the figures of release 1.0, which derive them. Sign-off's figures there are
those of run 012, the final sign-off of release 1.0,
made by ``make signoff`` from a clean clone. The power of each tile copy was
computed by ``make signoff-power-tiles`` from the final netlists and parasitics of
run 011, in a run that also printed the table of section 3.2 against run 011's
sign-off runs.
Run 012's netlists and parasitics are identical to run 011's, so that power table
stands for run 012. Given it in place of the simulation, the same target printed
the tables of sections 3.1 and 5.3 from run 012's sign-off runs.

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
     - 257 in every class, so that every run is discarded and only the 24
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

Sign-off takes power, and the drop that follows from it, over the pixel stream
alone, from the first to the last accepted beat, which the testbench prints as
``workload_start_ns`` and ``workload_end_ns``. In run 012 that window ran from
2,277 ns to 3,045 ns (768 ns) at both levels. Each level is measured in a run of
its own. The tile's run simulates the top's RTL with all eight tiles as the tile's
final netlist and takes the activity of ``u_tile0`` alone. The top's run simulates
the top's final netlist with the tiles as RTL, takes the activity of the top's own
cells, and counts every tile copy with the tile run's figure.

``make signoff-power-tiles`` simulates the final netlists of both levels together
(each cell written out as its Liberty function), so that every tile copy is
counted with its own activity. Each copy's nets are counted in its own instance
(``dut.u_tile0`` to ``dut.u_tile7``) and the top's in ``dut``. Every pin takes the
activity of its net, and each level's power is computed with its own netlist, SS
parasitics and functional constraints at SS, as sign-off does. The test is run
twice, once counting the pixel stream only and ending with it, and once counting
the whole run of 3,606 ns. The whole run was the window of sign-off's power up to
run 011, and serves here only to check the method against sign-off's figures of
that window (section 3.2).

3 Power
=======

3.1 Pixel stream
----------------

The power of each tile copy and of the top's own logic during the pixel stream
(1,152 cycles at 128 pixels a cycle) is listed below. The clock column is the part
of the total drawn by the clock network (its buffers, clock gates and the flops'
clock pins), and internal, switching and leakage add up to the total. The last
three rows are the figures of run 012's sign-off runs. The other rows are from
``make signoff-power-tiles`` (section 1).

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
     - 4.510
     - 9.073
     - 3.611
     - 1.009
     - 13.692
   * - block
     - 36.426
     - 109.891
     - 63.283
     - 6.525
     - 179.698
   * - ``hmt_tile`` sign-off
     - 3.990
     - 12.610
     - 7.441
     - 0.685
     - 20.737
   * - ``hmt_top`` sign-off, own logic
     - 4.510
     - 9.089
     - 3.604
     - 0.915
     - 13.608
   * - ``hmt_top`` sign-off, block
     -
     -
     -
     -
     - 179.501

Sign-off gives the block 179.50 mW in run 012, each tile 20.737 mW and the top's
own logic 13.61 mW. ``u_tile0`` draws 20.735 mW in the script, within 0.01% of the
tile run, and the block 179.70 mW, 0.1% more than the top run. The copies draw
20.553 mW to 20.844 mW and differ from each other by at most 1.4%, since each sees
its own stripe of the same random image. The clock power agrees within 1 uW at
both levels. The top's own logic reads 0.6% more in the script, mostly in leakage
(1.009 mW against 0.915 mW, section 3.2).

3.2 Check against the whole run
-------------------------------

The sign-off runs up to run 011 took power over the whole run of 3,606 ns, which
holds 2,277 ns of reset and configuration, with the tiles' clock gates mostly
closed, and 561 ns of drain after the stream. The script's figures over that same
window are listed below, and the last three rows are those of run 011's sign-off
runs, made on the same netlists and parasitics.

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
     - 4.509
     - 7.982
     - 2.637
     - 1.016
     - 11.635
   * - block
     - 25.895
     - 45.649
     - 23.270
     - 6.832
     - 75.751
   * - ``hmt_tile`` sign-off
     - 2.672
     - 4.667
     - 2.572
     - 0.708
     - 7.947
   * - ``hmt_top`` sign-off, own logic
     - 4.509
     - 8.032
     - 2.633
     - 0.918
     - 11.583
   * - ``hmt_top`` sign-off, block
     -
     -
     -
     -
     - 75.156

``u_tile0`` draws 8.012 mW against the tile run's 7.947 mW (0.8% more), and the
block 75.75 mW against the top run's 75.16 mW (0.8% more). The clock power agrees
within 2 uW at both levels. The remaining difference is in leakage and internal
power. Flops that the workload never writes, mostly record FIFO entries, hold the
opposite power-on value in the two simulations: the script's cell functions start
each flop with QN at 0, sign-off's with Q at 0. Leakage depends on the state held,
so the top's own leakage reads 1.016 mW against 0.918 mW and the tile's 0.727 mW
against 0.708 mW. Activity is also counted differently, as the transitions
between samples taken a quarter period after every edge of ``clk`` against
sign-off's count of settled changes.

In sign-off a tile draws 7.95 mW over the whole run (run 011) and 20.74 mW over
the stream (run 012), 2.6 times as much. Its clock power rises from 2.67 mW to
3.99 mW, since more of its gated clocks run while pixels arrive, and its
switching power from 2.57 mW to 7.44 mW.
The top's own logic rises only from 11.58 mW to 13.61 mW, because its clock power
of 4.51 mW is the same in both windows.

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

5.1 Sign-off
------------

Each level's sign-off computes the static drop at its power of section 3.1. The
tile's run feeds each rail at the tile's M6 pin shapes (section 4.1), and the
top's at the bumps (section 4.3), with every tile as one sink of the tile run's
power. The worst drop of run 012 on each rail is listed below against each
level's share.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 14 12 38

   * - Level
     - Net
     - Drop (mV)
     - Drop (%)
     - Share (%)
     - Worst node
   * - ``hmt_tile``
     - VDD
     - 3.05
     - 0.48
     - 0.6
     - a clock buffer of the line buffer, north band
   * - ``hmt_tile``
     - VSS
     - 1.93
     - 0.31
     - 0.6
     - a clock buffer of the line buffer, north band
   * - ``hmt_top``
     - VDD
     - 7.89
     - 1.25
     - 1.8
     - the node of ``u_tile1``
   * - ``hmt_top``
     - VSS
     - 7.24
     - 1.15
     - 1.8
     - the node of ``u_tile0``

5.2 Drop under each placement
-----------------------------

The drop under a placement is the top's worst drop inside the tile's outline plus
the tile's own worst drop, and the requirement takes it at 1.25 times the
workload's power. The project's sign-off script ``tile_ir.py`` sums the two from
run 012's drop files at sign-off's powers, 3.05 mV on VDD and 1.93 mV on VSS
inside every tile. Its results are listed below against 3%.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Placement
     - VDD top (mV)
     - VDD 1.25 times (%)
     - VSS top (mV)
     - VSS 1.25 times (%)
   * - ``u_tile0``
     - 7.89
     - 2.17
     - 7.24
     - 1.82
   * - ``u_tile1``
     - 7.89
     - 2.17
     - 7.22
     - 1.82
   * - ``u_tile2``
     - 7.34
     - 2.06
     - 6.39
     - 1.65
   * - ``u_tile3``
     - 7.36
     - 2.07
     - 6.39
     - 1.65
   * - ``u_tile4``
     - 5.03
     - 1.60
     - 4.56
     - 1.29
   * - ``u_tile5``
     - 5.04
     - 1.61
     - 4.49
     - 1.27
   * - ``u_tile6``
     - 4.42
     - 1.48
     - 4.44
     - 1.26
   * - ``u_tile7``
     - 4.43
     - 1.48
     - 4.38
     - 1.25

The worst is 2.17% under ``u_tile0`` and ``u_tile1`` on VDD, the west column,
where the top's drop is highest (section 5.4), and VSS reaches 1.82% there.

5.3 Each copy's own power
-------------------------

The copies draw slightly different powers (section 3.1), so the sum is also taken
with each copy's own power. Static drop is linear in current, so the parts are
scaled as follows.

- The tile's own drop is run 012's tile sign-off drop (3.053 mV on VDD, 1.931 mV
  on VSS, at 20.737 mW) times the copy's power over 20.737 mW. This takes the
  current inside every copy to be spread as in ``u_tile0``.
- The top's drop at a tile is run 012's top sign-off drop at that tile's node,
  with every tile at 20.737 mW and the spine at 13.61 mW. It is a sum over every
  sink of its current times a transfer resistance, none of them negative, so it
  is bounded by that drop times the largest ratio of any sink's power to the
  power that sign-off gave it. That ratio is 1.006, the spine's (13.69 mW
  against 13.61 mW), and the largest of a tile is 1.005 (``u_tile4``).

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
     - 7.94
     - 3.05
     - 1.74
     - 2.18
   * - ``u_tile0``
     - 20.735
     - VSS
     - 7.28
     - 1.93
     - 1.46
     - 1.83
   * - ``u_tile1``
     - 20.713
     - VDD
     - 7.94
     - 3.05
     - 1.74
     - 2.18
   * - ``u_tile1``
     - 20.713
     - VSS
     - 7.26
     - 1.93
     - 1.46
     - 1.82
   * - ``u_tile2``
     - 20.833
     - VDD
     - 7.38
     - 3.07
     - 1.66
     - 2.07
   * - ``u_tile2``
     - 20.833
     - VSS
     - 6.43
     - 1.94
     - 1.33
     - 1.66
   * - ``u_tile3``
     - 20.806
     - VDD
     - 7.41
     - 3.06
     - 1.66
     - 2.08
   * - ``u_tile3``
     - 20.806
     - VSS
     - 6.43
     - 1.94
     - 1.33
     - 1.66
   * - ``u_tile4``
     - 20.844
     - VDD
     - 5.06
     - 3.07
     - 1.29
     - 1.61
   * - ``u_tile4``
     - 20.844
     - VSS
     - 4.59
     - 1.94
     - 1.04
     - 1.30
   * - ``u_tile5``
     - 20.705
     - VDD
     - 5.07
     - 3.05
     - 1.29
     - 1.61
   * - ``u_tile5``
     - 20.705
     - VSS
     - 4.52
     - 1.93
     - 1.02
     - 1.28
   * - ``u_tile6``
     - 20.816
     - VDD
     - 4.45
     - 3.06
     - 1.19
     - 1.49
   * - ``u_tile6``
     - 20.816
     - VSS
     - 4.47
     - 1.94
     - 1.02
     - 1.27
   * - ``u_tile7``
     - 20.553
     - VDD
     - 4.46
     - 3.03
     - 1.19
     - 1.48
   * - ``u_tile7``
     - 20.553
     - VSS
     - 4.41
     - 1.91
     - 1.00
     - 1.25

Every rail stays within 3% at 1.25 times the stream's power, and the worst is
2.18% under ``u_tile0`` and ``u_tile1`` on VDD. The top's part is at most 1.26%,
within its 1.8%, and the tile's own part is 0.48% to 0.49% on VDD and 0.30% to
0.31% on VSS, within its 0.6% at every copy.

5.4 Drop map
------------

The picture below is the top's static drop in run 012's top sign-off, VDD above
and VSS below, at that run's powers (each tile 20.737 mW, the spine 13.61 mW). It
is drawn by the project's script ``ir_map.py`` from the top's drop files. The
spine's cells are drawn at their supply pins, and each tile, which the top's
analysis takes as one sink, is filled in the colour of its node. The squares are
the bump pads, white where the pad is on the net shown and grey where it is on the
other. The scale runs from 0 to 8 mV.

.. image:: images/hmt_top_ir.png
   :width: 600px
   :alt: Static drop of the top on VDD and VSS, highest at the west column of tiles and falling to the east

The drop is highest under the west column of tiles, 7.89 mV on VDD and 7.24 mV on
VSS, and falls to about 4.4 mV under the east column. The spine's cells stay below
the tiles beside them. Their drop is highest at the west end of the spine (5.9 mV
on VDD, 6.1 mV on VSS), where the pixel input and the clock trunk sit between the
die's edge and the first bump column.

6 Release 1.1
=============

The power and drop of release 1.1 are listed below against those of release 1.0,
at the workload's pixel stream, from the whole sign-off runs and
``signoff-power`` and ``signoff-tile-ir`` of run 014 and run 012.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.0 (run 012)
     - Release 1.1 (run 014)
     - Limit
   * - tile power
     - 20.737 mW
     - 20.782 mW
     -
   * - block power
     - 179.50 mW
     - 179.89 mW
     -
   * - the top's own logic (spine)
     - 13.61 mW
     - 13.63 mW
     -
   * - tile's own drop, VDD and VSS
     - 3.05 mV, 1.93 mV (0.48%, 0.31%)
     - 3.05 mV, 1.93 mV (0.48%, 0.31%)
     - 0.6%
   * - top's drop, VDD and VSS
     - 7.89 mV, 7.24 mV (1.25%, 1.15%)
     - 7.91 mV, 7.25 mV (1.26%, 1.15%)
     - 1.8%
   * - worst placement at 1.25 times, VDD
     - 2.17% (``u_tile0``, ``u_tile1``)
     - 2.18% (``u_tile1``)
     - 3%
   * - worst placement at 1.25 times, VSS
     - 1.82% (``u_tile0``, ``u_tile1``)
     - 1.82% (``u_tile0``, ``u_tile1``)
     - 3%

The tile draws 0.045 mW more with the record counter's 16 flops on the
free-running clock, its gates and the clock ECO's three buffers added.
The drop under each placement at 1.25 times the workload's power, as
``signoff-tile-ir`` gives it in run 014, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Placement
     - VDD
     - VSS
     - Limit
   * - ``u_tile0``
     - 2.17%
     - 1.82%
     - 3%
   * - ``u_tile1``
     - 2.18%
     - 1.82%
     - 3%
   * - ``u_tile2``
     - 2.07%
     - 1.65%
     - 3%
   * - ``u_tile3``
     - 2.07%
     - 1.65%
     - 3%
   * - ``u_tile4``
     - 1.61%
     - 1.29%
     - 3%
   * - ``u_tile5``
     - 1.61%
     - 1.28%
     - 3%
   * - ``u_tile6``
     - 1.49%
     - 1.27%
     - 3%
   * - ``u_tile7``
     - 1.49%
     - 1.25%
     - 3%

The power of each copy from its own activity (``make signoff-power-tiles``,
section 3.1 and 5.3) was not run again for release 1.1; its tables are release
1.0's.

7 Release 2.0
=============

Release 2.0, the 1.6 GHz grade, keeps release 1.1's grid at both levels and its
bumps. Its power and drop at the workload's pixel stream are listed below
against release 1.1's, from the whole sign-off runs and ``signoff-power`` and
``signoff-tile-ir`` of run 016 and run 014.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.1 (run 014)
     - Release 2.0 (run 016)
     - Limit
   * - tile power
     - 20.782 mW
     - 22.174 mW
     -
   * - tile leakage
     - 0.688 mW
     - 0.865 mW
     -
   * - block power
     - 179.89 mW
     - 192.02 mW
     -
   * - the top's own logic (spine)
     - 13.63 mW
     - 14.63 mW
     -
   * - tile's own drop, VDD and VSS
     - 3.05 mV, 1.93 mV (0.48%, 0.31%)
     - 3.15 mV, 2.11 mV (0.50%, 0.33%)
     - 0.6%
   * - top's drop, VDD and VSS
     - 7.91 mV, 7.25 mV (1.26%, 1.15%)
     - 8.43 mV, 7.75 mV (1.34%, 1.23%)
     - 1.8%
   * - worst placement at 1.25 times, VDD
     - 2.18% (``u_tile1``)
     - 2.30% (``u_tile0``, ``u_tile1``)
     - 3%
   * - worst placement at 1.25 times, VSS
     - 1.82% (``u_tile0``, ``u_tile1``)
     - 1.95% (``u_tile0``, ``u_tile1``)
     - 3%

The tile draws 6.7% more, as the clock's ratio of 1.067 gives for the dynamic
part at the same activity per cycle, and its leakage rises by 0.18 mW with
3,297 SLVT cells (8.6%) against 435. The worst placement keeps 0.70 points of
margin to the 3% limit at 1.25 times, against 0.82 points in release 1.1, and
the top's and the tile's shares keep 0.46 and 0.10 points.

The power of each tile copy from its own activity was taken again on the
grade's sign-off runs of run 015 (``make signoff-power-tiles`` with the grade's
variables, 71 minutes), whose layouts and sign-off figures are run 016's. The
pixel stream spans 720 ns, 1,152 cycles of 625 ps. The copies draw 21.976 to
22.280 mW, and the block 192.13 mW, 0.1% over sign-off's figure, which counts
every copy at the tile run's 22.174 mW. The drop under each placement, scaled
as in section 5.3, is listed below.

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
     - 22.164
     - VDD
     - 8.46
     - 3.15
     - 1.84
     - 2.30
   * - ``u_tile0``
     - 22.164
     - VSS
     - 7.78
     - 2.11
     - 1.57
     - 1.96
   * - ``u_tile1``
     - 22.141
     - VDD
     - 8.47
     - 3.14
     - 1.84
     - 2.30
   * - ``u_tile1``
     - 22.141
     - VSS
     - 7.76
     - 2.10
     - 1.57
     - 1.96
   * - ``u_tile2``
     - 22.264
     - VDD
     - 7.88
     - 3.16
     - 1.75
     - 2.19
   * - ``u_tile2``
     - 22.264
     - VSS
     - 6.86
     - 2.12
     - 1.42
     - 1.78
   * - ``u_tile3``
     - 22.233
     - VDD
     - 7.91
     - 3.16
     - 1.76
     - 2.19
   * - ``u_tile3``
     - 22.233
     - VSS
     - 6.86
     - 2.11
     - 1.42
     - 1.78
   * - ``u_tile4``
     - 22.280
     - VDD
     - 5.41
     - 3.16
     - 1.36
     - 1.70
   * - ``u_tile4``
     - 22.280
     - VSS
     - 4.90
     - 2.12
     - 1.11
     - 1.39
   * - ``u_tile5``
     - 22.131
     - VDD
     - 5.41
     - 3.14
     - 1.36
     - 1.70
   * - ``u_tile5``
     - 22.131
     - VSS
     - 4.82
     - 2.10
     - 1.10
     - 1.37
   * - ``u_tile6``
     - 22.243
     - VDD
     - 4.75
     - 3.16
     - 1.25
     - 1.57
   * - ``u_tile6``
     - 22.243
     - VSS
     - 4.77
     - 2.11
     - 1.09
     - 1.37
   * - ``u_tile7``
     - 21.976
     - VDD
     - 4.75
     - 3.12
     - 1.25
     - 1.56
   * - ``u_tile7``
     - 21.976
     - VSS
     - 4.71
     - 2.09
     - 1.08
     - 1.35

The worst placements are the west column, ``u_tile0`` and ``u_tile1``, at 2.30%
on VDD and 1.96% on VSS at 1.25 times, as in release 1.1. A hotter workload
confined to the west tiles was not simulated.

8 Release 2.1
=============

Release 2.1 keeps release 1.1's grid at both levels and its bumps. Its layouts
hold 4,192 spare cells (400 in each tile, 992 at the top), whose inputs are tied
low and which never switch, and its change adds one register and four gates on
spares to the tile. Its power and drop at the workload's pixel stream are listed
below against release 2.0's, from the whole sign-off runs and ``signoff-power``
and ``signoff-tile-ir`` of run 018 and run 016.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 2.0 (run 016)
     - Release 2.1 (run 018)
     - Limit
   * - tile power
     - 22.174 mW
     - 22.240 mW
     -
   * - tile leakage
     - 0.865 mW
     - 0.817 mW
     -
   * - block power
     - 192.02 mW
     - 192.48 mW
     -
   * - the top's own logic (spine)
     - 14.63 mW
     - 14.57 mW
     -
   * - tile's own drop, VDD and VSS
     - 3.15 mV, 2.11 mV (0.50%, 0.33%)
     - 3.31 mV, 2.24 mV (0.53%, 0.36%)
     - 0.6%
   * - top's drop, VDD and VSS
     - 8.43 mV, 7.75 mV (1.34%, 1.23%)
     - 8.46 mV, 7.74 mV (1.34%, 1.23%)
     - 1.8%
   * - worst placement at 1.25 times, VDD
     - 2.30% (``u_tile0``, ``u_tile1``)
     - 2.34% (``u_tile1``)
     - 3%
   * - worst placement at 1.25 times, VSS
     - 1.95% (``u_tile0``, ``u_tile1``)
     - 1.98% (``u_tile0``, ``u_tile1``)
     - 3%

The spares leak about 4.6 uW of a tile's leakage (the kit's Liberty at SS), and the tile leaks less than
release 2.0's, since its layout's repair took fewer SLVT cells (2,574 against
3,297). The tile's own drop rises by 0.16 mV on VDD with its new placement. The
worst placement
keeps 0.66 points of margin to the 3% limit at 1.25 times. The change moves the
tile's power by 2.9 uW (0.01%) against the base's.

The power of each tile copy from its own activity was taken again on release
2.1's layouts in run 019: ``make signoff-power-tiles`` with the ECO's build
folder, sign-off runs and design files (``BUILD_DIR=build/eco2``,
``SIGNOFF_RUNS=build/eco2/signoff`` and the grade's SDCs, as
``ECO2_OWN_VARIABLES`` give them), on the whole sign-off runs of
``hmt_tile_eco2`` and ``hmt_top_eco2`` of run 019, whose setup, hold, power
and cell area equal run 018's to the printed digits (sign-off's record check
passed on both). It took 94 minutes with
``TOOL_THREADS=8``. The pixel stream spans 720 ns, 1,152 cycles of 625 ps. The
copies draw 22.037 to 22.342 mW, and the block 192.56 mW, 0.04% over sign-off's
figure, which counts every copy at the tile run's 22.240 mW; the top's own logic
draws 14.63 mW against sign-off's 14.57 mW. The drop under each placement,
scaled as in section 5.3 (the top's share by 1.005), is listed below.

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
     - 22.225
     - VDD
     - 8.49
     - 3.31
     - 1.87
     - 2.34
   * - ``u_tile0``
     - 22.225
     - VSS
     - 7.78
     - 2.24
     - 1.59
     - 1.99
   * - ``u_tile1``
     - 22.205
     - VDD
     - 8.50
     - 3.30
     - 1.87
     - 2.34
   * - ``u_tile1``
     - 22.205
     - VSS
     - 7.77
     - 2.24
     - 1.59
     - 1.99
   * - ``u_tile2``
     - 22.327
     - VDD
     - 7.92
     - 3.32
     - 1.78
     - 2.23
   * - ``u_tile2``
     - 22.327
     - VSS
     - 6.88
     - 2.25
     - 1.45
     - 1.81
   * - ``u_tile3``
     - 22.297
     - VDD
     - 7.96
     - 3.32
     - 1.79
     - 2.24
   * - ``u_tile3``
     - 22.297
     - VSS
     - 6.89
     - 2.25
     - 1.45
     - 1.81
   * - ``u_tile4``
     - 22.342
     - VDD
     - 5.43
     - 3.32
     - 1.39
     - 1.74
   * - ``u_tile4``
     - 22.342
     - VSS
     - 4.91
     - 2.25
     - 1.14
     - 1.42
   * - ``u_tile5``
     - 22.193
     - VDD
     - 5.44
     - 3.30
     - 1.39
     - 1.73
   * - ``u_tile5``
     - 22.193
     - VSS
     - 4.83
     - 2.24
     - 1.12
     - 1.40
   * - ``u_tile6``
     - 22.304
     - VDD
     - 4.77
     - 3.32
     - 1.28
     - 1.60
   * - ``u_tile6``
     - 22.304
     - VSS
     - 4.78
     - 2.25
     - 1.12
     - 1.39
   * - ``u_tile7``
     - 22.037
     - VDD
     - 4.77
     - 3.28
     - 1.28
     - 1.60
   * - ``u_tile7``
     - 22.037
     - VSS
     - 4.72
     - 2.22
     - 1.10
     - 1.38

The worst placements are again the west column, ``u_tile0`` and ``u_tile1``, at
2.34% on VDD and 1.99% on VSS at 1.25 times, 0.04 points above release 2.0's
per-copy figures (2.30% and 1.96%), with 0.66 points of margin to the 3%
limit. Each copy's own drop stays within its 0.6% (at most 0.53%) and the top's
share within its 1.8% (at most 1.35%).

9 Release 2.2
=============

9.1 Where release 2.1's power goes
----------------------------------

Release 2.2 must draw at most 173.2 mW at the workload, 10% below release 2.1's
192.48 mW. The tables below split release 2.1's power by unit, from the whole
sign-off runs of release 2.1 in run 019 (``build/eco2/signoff``), whose figures
equal run 018's: 22.240 mW a tile and 14.567 mW of the top's own cells.
``make power-breakdown BREAKDOWN_RUNS=build/eco2/signoff`` reads each run's
netlist, SS parasitics, port loads and pin activity over the pixel stream, the
inputs of sign-off's own power, and takes each cell's power as sign-off does.
The rows add up to sign-off's figure of each level.

The columns split each unit's power as follows. The tree is every buffer and
inverter on the way from a clock pin of a flop, clock gate or tile up to the
clock port, and a tree cell that feeds several units is shared among them by
the count of clock pins below it. The gates column is the integrated clock
gates. The flop clock column is the flops' internal power with every pin but
``CLK`` held still, which is the power drawn by clocking a flop that keeps its
value, and the flop data column is the rest of the flops' dynamic power. Logic
is every other cell, a repair or hold buffer counted in the unit of the cell
that drives it. Leakage is given by threshold voltage. The tile has no RVT cell.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 8 8 8 8 8 9

   * - Tile unit (mW)
     - Tree
     - Gates
     - Flop clock
     - Flop data
     - Logic
     - Leak LVT
     - Leak SLVT
     - Total
   * - line buffer: history (1,792 flops, 7 gates)
     - 1.111
     - 0.144
     - 2.662
     - 2.295
     - 0.051
     - 0.048
     - 0.003
     - 6.313
   * - line buffer: window register (156 flops)
     - 0.096
     - 0.000
     - 0.243
     - 0.263
     - 1.023
     - 0.006
     - 0.007
     - 1.637
   * - line buffer: reads, aprons and line tags
     - 0.061
     - 0.021
     - 0.052
     - 0.013
     - 0.116
     - 0.005
     - 0.001
     - 0.269
   * - template array
     - 0.347
     - 0.419
     - 0.821
     - 0.067
     - 6.414
     - 0.129
     - 0.046
     - 8.242
   * - class reducer
     - 0.151
     - 0.010
     - 0.194
     - 0.110
     - 0.149
     - 0.010
     - 0.001
     - 0.623
   * - run coders (scan, queue, drain)
     - 0.316
     - 0.073
     - 0.437
     - 0.218
     - 0.231
     - 0.061
     - 0.027
     - 1.362
   * - merger
     - 0.923
     - 0.119
     - 0.965
     - 0.000
     - 0.001
     - 0.170
     - 0.128
     - 2.306
   * - record emitter, class FIFOs
     - 0.189
     - 0.059
     - 0.064
     - 0.326
     - 0.112
     - 0.122
     - 0.022
     - 0.895
   * - tile ports, spares
     - 0.201
     - 0.000
     - 0.253
     - 0.024
     - 0.082
     - 0.027
     - 0.007
     - 0.592
   * - tile
     - 3.395
     - 0.845
     - 5.690
     - 3.315
     - 8.178
     - 0.576
     - 0.241
     - 22.240

The clock network (tree, gates and flop clocks) draws 9.93 mW of the tile's
22.24 mW. The line buffer's history alone draws 6.31 mW, 28% of the tile. Its
seven lines are a shift chain that every valid beat moves by one place, so at
the workload all 1,792 history flops are clocked on every cycle (1.49 uW each)
and about half of them change state, although each beat is needed in one column
position of each line only. The template array's 6.41 mW of logic is its
matching, 11 templates of 49 pixels at each of 16 pixels a cycle, which the
workload's random image keeps switching. The merger holds no component at the
workload, whose runs are all shorter than ``RUN_MIN``, so its flops keep their
values, but 2,933 of them are clocked on every cycle behind gates that stay open
(1.89 mW of tree and flop clocks). Leakage is 0.82 mW, 3.7% of the tile.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 8 8 8 8 8 9

   * - Top unit (mW)
     - Tree
     - Gates
     - Flop clock
     - Flop data
     - Logic
     - Leak LVT
     - Leak SLVT
     - Total
   * - pixel input, distribution (983 flops)
     - 0.926
     - 0.000
     - 1.491
     - 1.252
     - 0.940
     - 0.032
     - 0.010
     - 4.652
   * - record FIFOs, merge (16,882 flops, 256 gates)
     - 2.778
     - 0.153
     - 3.348
     - 0.004
     - 0.009
     - 0.744
     - 0.033
     - 7.068
   * - register block, APB bridge, configuration bus (823 flops)
     - 0.731
     - 0.000
     - 1.284
     - 0.000
     - 0.000
     - 0.040
     - 0.023
     - 2.079
   * - clock tree to the tiles
     - 0.087
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.015
     - 0.001
     - 0.103
   * - ports, hold buffers, spares
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.577
     - 0.038
     - 0.050
     - 0.665
   * - top's own cells
     - 4.522
     - 0.153
     - 6.123
     - 1.257
     - 1.526
     - 0.870
     - 0.117
     - 14.567

The top's clock network draws 10.80 mW of its 14.57 mW. Its tree (4.52 mW),
which sign-off's clock group counts as about 4.5 mW, is the same over the whole
run as over the pixel stream (section 3.2), because the flops that it clocks are
not gated: the top's flops in the record FIFOs and merge that sit outside their
entries' gates, the 823 flops of the register block and configuration bus,
which run on ``clk``, and the pixel registers of the input and distribution,
which take every beat. The branches to the eight tiles' clock pins are a small
part of it (0.10 mW), since each tile pin is one load. The top's record FIFOs
and merge hold no record for most of the stream, yet draw 7.07 mW, almost all
of it clock.

9.2 Release 2.2's tile
----------------------

The tile of release 2.2 draws 17.564 mW at the workload in its first whole
sign-off run (run 021), against 22.240 mW, 21.0% less. The table below lists
each unit before and after, from ``make power-breakdown`` on the two tile runs.
The history's row holds its flops and column gates and the buffers that they
drive; the column select, the one-hot column register and every other gate of
the unit are in the row of reads, aprons and tags.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tile unit (mW)
     - Release 2.1 (run 019)
     - Release 2.2 (run 021)
     - Change
   * - line buffer: history
     - 6.313
     - 0.721
     - -5.592
   * - line buffer: window register
     - 1.637
     - 1.794
     - +0.157
   * - line buffer: reads, aprons and line tags
     - 0.269
     - 0.662
     - +0.393
   * - line buffer
     - 8.219
     - 3.177
     - -5.042
   * - template array
     - 8.242
     - 8.590
     - +0.348
   * - class reducer
     - 0.623
     - 0.646
     - +0.023
   * - run coders
     - 1.362
     - 1.319
     - -0.043
   * - merger
     - 2.306
     - 2.294
     - -0.012
   * - record emitter, class FIFOs
     - 0.895
     - 0.887
     - -0.008
   * - tile ports, spares
     - 0.592
     - 0.650
     - +0.058
   * - tile
     - 22.240
     - 17.564
     - -4.676

The history draws 0.72 mW: its flop clocks fall from 2.66 to 0.17 mW, its tree
from 1.11 to 0.15 mW and its gates from 0.14 to 0.07 mW, since a column gate
switches its output one cycle in 16. Its flop data falls from 2.30 to 0.26 mW,
more than the sixteenth of the estimate, since the first line of every column
takes the arriving pixels at its D pins on every beat. The column select and the
column register add 0.39 mW of logic, against the 1.0 mW estimated. The line
buffer as a whole saves 5.04 mW, against 4.4 mW estimated (design specification,
section 14.2). The template array and the window register's fan-out draw
0.35 mW and 0.16 mW more in the new layout, whose template band is 50.8 um high
against 52.8 um; the cause was not traced further. Over the level the clock
network falls from 9.93 to 6.42 mW and leakage rises from 0.82 to 0.88 mW with
the line buffer's 1,026 more cells.

9.3 Release 2.2's block and drop
--------------------------------

The block of release 2.2 draws 155.37 mW in run 022, 19.3% below release 2.1's
192.48 mW and 17.83 mW within the 173.2 mW asked. Its power and drop are listed
below against release 2.1's, from the whole sign-off runs and ``signoff-power``
and ``signoff-tile-ir`` of run 022 and run 018. The layouts of run 022 equal run
021's, on whose runs the breakdown was taken.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 2.1 (run 018)
     - Release 2.2 (run 022)
     - Limit
   * - tile power
     - 22.240 mW
     - 17.564 mW
     - 19.8 mW
   * - tile leakage
     - 0.817 mW
     - 0.878 mW
     -
   * - block power
     - 192.48 mW
     - 155.37 mW
     - 173.2 mW
   * - the top's own logic (spine)
     - 14.57 mW
     - 14.86 mW
     -
   * - tile's own drop, VDD and VSS
     - 3.31 mV, 2.24 mV (0.53%, 0.36%)
     - 1.83 mV, 2.01 mV (0.29%, 0.32%)
     - 0.6%
   * - top's drop, VDD and VSS
     - 8.46 mV, 7.74 mV (1.34%, 1.23%)
     - 6.76 mV, 6.20 mV (1.07%, 0.98%)
     - 1.8%
   * - worst placement at 1.25 times, VDD
     - 2.34% (``u_tile1``)
     - 1.70% (``u_tile0``)
     - 3%
   * - worst placement at 1.25 times, VSS
     - 1.98% (``u_tile0``, ``u_tile1``)
     - 1.63% (``u_tile0``)
     - 3%

The spine draws 0.30 mW more than release 2.1's: its record FIFOs and merge
0.17 mW, most of it flop clocks and SLVT leakage, in a layout with 1,508 SLVT
cells against 1,255. Its clock network draws 10.96 mW (4.55 mW of tree, 0.15 mW
of gates, 6.26 mW of flop clocks). The grid is release 2.1's at both levels, so
the drop falls with the power: the worst placement keeps 1.30 points of margin
to the 3% limit at 1.25 times, against 0.66 in release 2.1, and 1.25 times the
new power is the drop's basis that the requirement asks for.

Each copy's own power from its own activity (``make signoff-power-tiles`` with
release 2.2's variables, on run 021's runs, whose layouts are run 022's) was
started but had not finished when these figures were written: the simulator's
build of both levels' flat netlists alone took more than an hour beside CI. Each
placement's drop is judged by ``signoff-tile-ir`` at sign-off's tile power, with
1.30 points of margin at 1.25 times; in release 2.1 the copies' own power
differed from the tile run's by at most 0.9% (run 019, section 8).

10 Left out
===========

The following is not covered by the figures above.

- Glitch power. Activity comes from zero-delay simulations, both sign-off's and
  the script's, so transitions between the settled values of a cycle are not
  counted.
- Other corners. Power and drop are taken at SS only, the corner of the
  requirement. TT and FF, where leakage is higher, were not run.
- Dynamic drop and current density. Only static drop is computed, and the
  current files of sign-off are not judged.
- The top's drop with each copy's own current. The top's grid was analysed with
  every tile at the tile run's power, which differs from a copy's own by at most
  0.9% (``u_tile7``). The top's part in section 5.3 is a bound.
- The power-on state of flops that the workload never writes, which differs
  between the two simulations (section 3.2). It changes leakage by up to 11% in
  the top's own logic and by 3% in a tile.
