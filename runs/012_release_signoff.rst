..
   ----------------------------------------------------------------------------
   012_release_signoff.rst  make signoff of release 1.0
   ----------------------------------------------------------------------------

=====================================
Run 012: make signoff of release 1.0
=====================================

1 Cause
=======

Run 011 took the workload's power as the average over the whole bench run, of
which 2,277 ns of 3,606 ns are reset and configuration with the tiles' clock
gates mostly shut. Both sign-off configurations now take power, and the drop that
follows from it, between the bench's first and last accepted beat
(``workload_start_ns`` and ``workload_end_ns``, 1,152 cycles of the pixel stream;
commit 02556c3). That moves the recorded power of both levels, so this run
records its figures (``SIGNOFF_RECORD=--record``, commit 5d3b8d4), and
``runs/signoff.csv`` is committed from it.

2 Run
=====

``make signoff`` ran once from a clean clone of commit 5d3b8d4 with an empty
``build/``:

.. code-block:: sh

   make signoff TOOL_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record

It took 71 minutes. The final DEFs of both levels are identical to those of
runs 010 and 011. Its summary was:

.. code-block:: text

   PASS  hmt_tile  SIGNOFF PASS hmt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  hmt_top  SIGNOFF PASS hmt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  signoff-scan-tile  (build/ownchecks/signoff/signoff-scan-tile.log)
   PASS  signoff-scan-top  (build/ownchecks/signoff/signoff-scan-top.log)
   PASS  signoff-reset-x  (build/ownchecks/signoff/signoff-reset-x.log)
   PASS  signoff-flat-timing  (build/ownchecks/signoff/signoff-flat-timing.log)
   PASS  signoff-clock-tree  (build/ownchecks/signoff/signoff-clock-tree.log)
   PASS  signoff-vt-share  (build/ownchecks/signoff/signoff-vt-share.log)
   PASS  signoff-floorplan  (build/ownchecks/signoff/signoff-floorplan.log)
   PASS  signoff-power  (build/ownchecks/signoff/signoff-power.log)
   PASS  signoff-tile-ir  (build/ownchecks/signoff/signoff-tile-ir.log)
   PASS  signoff-clock-slew  (build/ownchecks/signoff/signoff-clock-slew.log)
   signoff: every level and script passed

A few lines of the whole runs:

.. code-block:: text

   PASS  power        3 of 3 items passed, 1082 s
           note: activity is counted from 2277 to 3045 ns of the run's 3606.23
   PASS  ir           2 of 2 items passed, 1147 s
           note: static, with ideal supplies: VDD over its 21 pin shapes on M6; VSS over its 22 pin shapes on M6
   SIGNOFF PASS hmt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  power        4 of 4 items passed, 888 s
           note: each hmt_tile counts with the 20.74 mW of its own run
   PASS  ir           2 of 2 items passed, 1101 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS hmt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in both runs only because they wrote the figures.

3 Figures
=========

The figures of this run are listed below against run 011, which differs only in
the power window.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Run 011
     - Run 012
     - Limit
   * - tile power; its own drop, VDD and VSS
     - 7.947 mW; 0.34%, 0.26%
     - 20.74 mW; 0.48%, 0.31%
     - 0.6%
   * - block power, of it the top's own cells
     - 75.16 mW, 11.58 mW
     - 179.50 mW, 13.61 mW
     -
   * - top's drop, VDD and VSS
     - 0.53%, 0.53%
     - 1.25%, 1.15%
     - 1.8%
   * - worst drop under a tile placement at 1.25 times
     - 1.04% VDD, 0.90% VSS
     - 2.17% VDD (``u_tile0``/``u_tile1``), 1.82% VSS
     - 3%
   * - setup slack, func SS: tile, top, flat
     - +29.3, +13.0, +12.9 ps
     - unchanged
     - 0
   * - hold slack, FF: tile, top, flat
     - +10.7, +10.8, +10.7 ps
     - unchanged
     - 0
   * - insertion delay and skew over every ``clk`` flop (SS)
     - 594.2 ps, 28.8 ps
     - unchanged
     - 650 ps, 120 ps
   * - mutants, tile and top
     - 30 of 30 and 20 of 20; 29 of 30 and 19 of 20
     - unchanged
     - 26, 14

The drop under a placement uses sign-off's power of the tile run, which is
``u_tile0``'s. ``make signoff-power-tiles`` gives each copy its own activity: the
eight copies draw 20.55 mW to 20.84 mW over the stream, within 0.9% of sign-off's
``u_tile0`` (power and drop report, section 3).

4 Hand-off
==========

``make handoff`` was run on this run's layouts and whole runs (5 minutes, four
sessions at a time). Every view was read back: each of the 12 timing sessions
(two levels, two modes, three corners) reproduced sign-off's worst setup and hold
slack with no unlinked cell, no SDC warning and no loaded net without
parasitics, and the read-back's failing case failed as it must. A few of its
lines follow.

.. code-block:: text

   timing hmt_top func SS       netlist  42021 instances, 8 of them hardened blocks, 0 unlinked, 357 ports
   timing hmt_top func SS       spef     42882 nets, 0 drivers unannotated with loads, 0 partly, 51 without loads (apb_paddr[0], apb_paddr[1], apb_penable, u_tile0/rec_data[55], ...)
   timing hmt_top func SS       sdc      972 commands, 2 clocks, no warnings
   timing hmt_top func SS       slack    setup    13.00 ps (sign-off    13.00) hold    27.11 ps (sign-off    27.11)
   timing hmt_top shift FF      slack    setup   561.45 ps (sign-off   561.46) hold    10.81 ps (sign-off    10.81)
   timing hmt_tile func FF      slack    setup   289.29 ps (sign-off   289.29) hold    10.73 ps (sign-off    10.73)
   supply netlist hmt_tile      71734 instances, 33250 of them taps, fillers and decaps, 0 supply pins open, supply nets VDD, VSS
   supply netlist hmt_top       111212 instances, 69191 of them taps, fillers and decaps, 0 supply pins open, supply nets VDD, VSS
   lef hmt_tile                 class BLOCK, 100.440 x 115.290 um, 164 signal pins, 10 obstructions
   lef hmt_top                  class BLOCK, 480.600 x 282.960 um, 357 signal pins, 13 obstructions
   gds hmt_top                  top cell hmt_top, 186 cells, 752086 instances in it, 480.600 x 282.960 um, 0 empty cells
   gds hmt_top                  8 placements of hmt_tile, whose cell has 661241 instances and 575628 shapes, the same as hmt_tile.gds
   handoff-case: the read-back fails on the missing port in_vaild, the bump list on a moved bump, and the collection on another layout's sign-off run

5 Not checked
=============

Power and drop are taken at SS only, without glitch power. The per-copy power
script is not part of ``make signoff`` (about an hour); it ran on run 011's
netlists and parasitics, which are identical to this run's.
