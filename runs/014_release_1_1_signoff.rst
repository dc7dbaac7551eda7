..
   ----------------------------------------------------------------------------
   014_release_1_1_signoff.rst  make signoff of release 1.1
   ----------------------------------------------------------------------------

======================================
Run 014: make signoff of release 1.1
======================================

1 Cause
=======

Release 1.1 (the frame-end record's count, and the clock transition limits) is
signed off by ``make signoff``, which now builds release 1.0's databases, runs
the ECO stages under ``build/eco1`` and signs off the configurations
``hmt_tile_eco1`` and ``hmt_top_eco1`` (run 013 records the stages). Neither
configuration had recorded figures, so this run records them
(``SIGNOFF_RECORD=--record``), and ``runs/signoff.csv`` is committed from it.

2 Run
=====

``make signoff`` ran once from a clean clone of commit 0e22b8f with an empty
``build/``:

.. code-block:: sh

   make signoff TOOL_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record

It took 83 minutes (4,981 s). Its summary was:

.. code-block:: text

   PASS  hmt_tile_eco1  SIGNOFF PASS hmt_tile_eco1: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   PASS  hmt_top_eco1  SIGNOFF PASS hmt_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   PASS  signoff-scan-tile  (build/eco1/ownchecks/signoff/signoff-scan-tile.log)
   PASS  signoff-scan-top  (build/eco1/ownchecks/signoff/signoff-scan-top.log)
   PASS  signoff-reset-x  (build/eco1/ownchecks/signoff/signoff-reset-x.log)
   PASS  signoff-flat-timing  (build/eco1/ownchecks/signoff/signoff-flat-timing.log)
   PASS  signoff-clock-tree  (build/eco1/ownchecks/signoff/signoff-clock-tree.log)
   PASS  signoff-vt-share  (build/eco1/ownchecks/signoff/signoff-vt-share.log)
   PASS  signoff-floorplan  (build/eco1/ownchecks/signoff/signoff-floorplan.log)
   PASS  signoff-power  (build/eco1/ownchecks/signoff/signoff-power.log)
   PASS  signoff-tile-ir  (build/eco1/ownchecks/signoff/signoff-tile-ir.log)
   PASS  signoff-clock-slew  (build/eco1/ownchecks/signoff/signoff-clock-slew.log)
   signoff: every level and script passed or had nothing to judge

The clone had no copy of the locked files beside it, so both whole runs found
nothing to compare in the lock check, which says N/A. With that copy put beside
the clone afterwards, ``signoff run ... --only lock`` of both
configurations passed (``pass files: 0 of 26 locked files are missing or
changed``), and so did ``signoff lock``.

Release 1.0's final DEFs of both levels are identical to run 012's, and the
ECO'd DEFs of both levels to those of run 013's working tree, whose whole runs
gave the same figures but for the simulator's time.

A few lines of the whole runs and the own scripts:

.. code-block:: text

   PASS  frozen       7 of 7 items passed (tile)
           note: placement: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 25 changes
   pass cells_moved: 0 (at most 0); pass cells_removed: 1 (at most 1); pass cells_added: 107 (at most 130)
   figures (tile): cells_added=107 cells_removed=1 cells_resized=1 cells_moved=0 nets_rerouted=207
   figures (top):  cells_added=3 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11
   PASS  equiv        5 of 5 items passed (tile, the ECO'd netlist against the resynthesized one)
   PASS  mutants      2 of 2 items passed (tile: all 96.7% and control 100% by the design's own bench)
   PASS clock_slew: func SS clk: worst 63.7 ps at u_tile0/clkbuf_leaf_0_u_class_fifo__03070_/A over 122651 clock pins, limit 65 ps, 0 over
   PASS clock_slew: func SS pclk: worst 59.5 ps at clkbuf_0_pclk/A over 97 clock pins, limit 80 ps, 0 over
   PASS scan_flush: hmt_top, 36 chains of 85 to 6201 flops, 107632 flops, 6457 shift cycles
   PASS clock_tree: func SS clk: 107547 flops, insertion 614.8 ps (most 650), skew 33.8 ps (most 120)
   PASS tile_ir: worst 2.18% at u_tile1 VDD, most 3.0% on each rail

3 Before and after
==================

The figures of release 1.0 are run 012's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (run 012)
     - Release 1.1 (run 014)
   * - tile setup at SS, hold at FF
     - +29.3 ps, +10.7 ps
     - +27.8 ps, +6.1 ps
   * - top setup at SS, hold at FF
     - +13.0 ps, +10.8 ps
     - +12.5 ps, +10.8 ps
   * - flat setup at SS, hold at FF
     - +12.9 ps, +10.7 ps
     - +10.6 ps, +6.0 ps
   * - insertion delay, skew (every flop, SS)
     - 594.2 ps, 28.8 ps
     - 614.8 ps, 33.8 ps
   * - worst clock transition at SS, ``clk`` and ``pclk``
     - 77.6 ps, 89.5 ps (no limit set)
     - 63.7 ps, 59.5 ps (limits 65 and 80 ps)
   * - tile power, block power
     - 20.74 mW, 179.50 mW
     - 20.78 mW, 179.89 mW
   * - worst placement drop at 1.25 times
     - 2.17% VDD, 1.82% VSS
     - 2.18% VDD, 1.82% VSS
   * - SLVT share of the block
     - 1.1%
     - 1.1% (3,896 of 350,736 cells)
   * - tile's routed utilization, by the floorplan script and by sign-off
     - 64.6%, 65.0%
     - 64.7%, 65.1%

The tile's hold slack at FF fell to +6.1 ps, the hold margin that the clock ECO
gave the two scan paths into class FIFO entry 4 behind its new clock buffer
(``eco1_hold_buffer_0`` and ``_1``).

4 Hand-off
==========

``make handoff`` then ran in the same clone (234 s), with the hand-off
collection of commit e403070, which the first attempt needed: the collection
took the tile's frozen start (release 1.0's DEF, which the ECO's run also reads)
for the ECO'd layout and stopped (``build/eco1/hmt_tile/final/hmt_tile.def is not
the build/hmt_tile/final/hmt_tile.def that build/eco1/signoff/hmt_tile signed
off``). Every hand-off view read back, and each of the 12 timing sessions gave
sign-off's worst setup and hold:

.. code-block:: text

   timing hmt_tile func FF      slack    setup   287.81 ps (sign-off   287.81) hold     6.07 ps (sign-off     6.07)
   timing hmt_top func SS       slack    setup    12.51 ps (sign-off    12.51) hold    27.11 ps (sign-off    27.11)
   supply netlist hmt_top       111219 instances, 69195 of them taps, fillers and decaps, 0 supply pins open
   gds hmt_top                  8 placements of hmt_tile, whose cell has 663929 instances and 578694 shapes, the same as hmt_tile.gds
   handoff-case: the read-back fails on the missing port in_vaild, the bump list on a moved bump, and the collection on another layout's sign-off run

5 Not run
=========

The per-copy power of the power and drop report (``make signoff-power-tiles``)
was not run for release 1.1. The top's DRC deck ran on its usual draw of 285 of
1,421 windows, which did not hold the new row beside the ``pclk`` pin; the
router found no violation there. CI on a clean clone of 0e22b8f with an empty
home folder passed in 20 minutes (1,200 s).
