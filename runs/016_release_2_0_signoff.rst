..
   ----------------------------------------------------------------------------
   016_release_2_0_signoff.rst  make signoff of release 2.0
   ----------------------------------------------------------------------------

======================================
Run 016: make signoff of release 2.0
======================================

1 Cause
=======

Release 2.0, the 1.6 GHz grade (design specification, section 12), is signed
off by ``make signoff``, which now builds releases 1.0 and 1.1 and checks their
final DEFs against run 014's, lays the grade out under ``build/g1600`` and signs
off the configurations ``hmt_tile_g1600`` and ``hmt_top_g1600``. Run 015
recorded their figures, so this run compares with them.

2 Run
=====

``make signoff`` ran once from a clean clone of commit 422fca7 with an empty
``build/`` and a copy of the locked files beside the clone:

.. code-block:: sh

   make signoff TOOL_THREADS=4 SIGNOFF_JOBS=8

It took 83 minutes (4,967 s). Its summary was:

.. code-block:: text

   PASS  hmt_tile_g1600  SIGNOFF PASS hmt_tile_g1600: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  hmt_top_g1600  SIGNOFF PASS hmt_top_g1600: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  signoff-scan-tile  (build/g1600/ownchecks/signoff/signoff-scan-tile.log)
   PASS  signoff-scan-top  (build/g1600/ownchecks/signoff/signoff-scan-top.log)
   PASS  signoff-reset-x  (build/g1600/ownchecks/signoff/signoff-reset-x.log)
   PASS  signoff-flat-timing  (build/g1600/ownchecks/signoff/signoff-flat-timing.log)
   PASS  signoff-clock-tree  (build/g1600/ownchecks/signoff/signoff-clock-tree.log)
   PASS  signoff-vt-share  (build/g1600/ownchecks/signoff/signoff-vt-share.log)
   PASS  signoff-floorplan  (build/g1600/ownchecks/signoff/signoff-floorplan.log)
   PASS  signoff-power  (build/g1600/ownchecks/signoff/signoff-power.log)
   PASS  signoff-tile-ir  (build/g1600/ownchecks/signoff/signoff-tile-ir.log)
   PASS  signoff-clock-slew  (build/g1600/ownchecks/signoff/signoff-clock-slew.log)
   signoff: every level and script passed or had nothing to judge

Both whole runs judged the lock (``PASS lock 2 of 2``) and compared their
figures with run 015's (``PASS record 20 of 20`` and ``21 of 21``). The grade's
final DEFs are identical to run 015's, and every figure of both sign-off runs is
the same but for the simulator's time. Releases 1.0 and 1.1 were rebuilt in the
same run beside the grade's tile:

.. code-block:: text

   build/hmt_tile/final/hmt_tile.def: OK
   build/hmt_top/final/hmt_top.def: OK
   build/eco1/hmt_tile/final/hmt_tile.def: OK
   build/eco1/hmt_top/final/hmt_top.def: OK
   PASS dropin: hmt_tile 100.44 x 115.29 um, 164 signal pins in place
   PASS dropin: hmt_top 480.6 x 282.96 um, 357 signal pins in place, 45 bumps in place

A few lines of the whole runs and the own scripts:

.. code-block:: text

   PASS  frozen       4 of 4 items passed (tile and top: ports, pins, pin order and outline of release 1.1)
   PASS  goals        4 of 4 items passed (top: period_clk_ns 0.625, max_delays_ns 0.625)
   figures (tile): setup_slack_ns=0.044682 hold_slack_ns=0.010011 power_mw=22.174 period_ns=0.625
   figures (top):  setup_slack_ns=0.013923 hold_slack_ns=0.009767 power_mw=192.02 max_delays_ns=0.625
   PASS flat_timing: func SS: setup 16.1 ps, hold 25.6 ps
   PASS flat_timing: func FF: setup 116.3 ps, hold 9.8 ps
   PASS clock_tree: func SS clk: 107547 flops, insertion 613.7 ps (most 650), skew 37.8 ps (most 120)
   PASS clock_slew: func SS clk: worst 57.7 ps at u_tile2/clkbuf_3_1__f_clk/A over 122287 clock pins, limit 62 ps, 0 over
   PASS clock_slew: func SS pclk: worst 58.1 ps at clkbuf_0_pclk/A over 97 clock pins, limit 80 ps, 0 over
   PASS vt_share block: 27193 SLVT of 349576 cells, 7.8% (most 32%)
   PASS floorplan: hmt_tile 64.7% utilized; channels 10.01 to 10.06 um (most 12)
   PASS scan_flush: hmt_top, 36 chains of 85 to 6201 flops, 107632 flops, 6457 shift cycles
   PASS tile_ir u_tile0 VDD: 2.30% (8.42 mV at the top + 3.15 mV in the tile, times 1.25, of 0.63 V)

3 Before and after
==================

The figures of release 1.1 are run 014's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 014)
     - Release 2.0 (run 016)
   * - period of ``clk``
     - 667 ps
     - 625 ps
   * - tile setup at SS, hold at FF
     - +27.8 ps, +6.1 ps
     - +44.7 ps, +10.0 ps
   * - top setup at SS, hold at FF
     - +12.5 ps, +10.8 ps
     - +13.9 ps, +9.8 ps
   * - flat setup at SS, hold at FF
     - +10.6 ps, +6.0 ps
     - +16.1 ps, +9.8 ps
   * - insertion delay, skew (every flop, SS)
     - 614.8 ps, 33.8 ps
     - 613.7 ps, 37.8 ps
   * - worst clock transition at SS, ``clk`` and ``pclk``
     - 63.7 ps, 59.5 ps (limits 65, 80 ps)
     - 57.7 ps, 58.1 ps (limits 62, 80 ps)
   * - SLVT share of the block
     - 1.1% (3,896 of 350,736 cells)
     - 7.8% (27,193 of 349,576 cells)
   * - tile power, block power
     - 20.78 mW, 179.89 mW
     - 22.17 mW, 192.02 mW
   * - worst placement drop at 1.25 times
     - 2.18% VDD, 1.82% VSS
     - 2.30% VDD, 1.95% VSS

4 Hand-off
==========

``make handoff`` then ran in the same clone (329 s) and wrote the grade's
views, with SDCs at 625 ps that carry the grade's clock transition limits.
Every view read back, and each of the 12 timing sessions (two levels, two
modes, three corners) gave sign-off's worst setup and hold:

.. code-block:: text

   timing hmt_tile func FF      slack    setup   239.30 ps (sign-off   239.30) hold    10.01 ps (sign-off    10.01)
   timing hmt_top func SS       slack    setup    13.92 ps (sign-off    13.92) hold    25.65 ps (sign-off    25.65)
   supply netlist hmt_top       110081 instances, 68857 of them taps, fillers and decaps, 0 supply pins open, supply nets VDD, VSS
   gds hmt_top                  8 placements of hmt_tile, whose cell has 658548 instances and 572916 shapes, the same as hmt_tile.gds
   handoff-case: the read-back fails on the missing port in_vaild, the bump list on a moved bump, and the collection on another layout's sign-off run

5 Not run
=========

The per-copy power script (``make signoff-power-tiles``) is not part of
``make signoff``; it ran on run 015's sign-off runs, whose layouts are this
run's (power and drop report, section 7). Commits after 422fca7 add documents,
run records and pictures, and mend the per-copy power script and the picture
target, neither of which ``make signoff`` runs.
