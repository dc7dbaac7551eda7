..
   ----------------------------------------------------------------------------
   019_eco2_runs_power_tiles.rst  ECO sign-off runs again, each copy's power
   ----------------------------------------------------------------------------

==============================================================
Run 019: the ECO's sign-off runs again, and each copy's power
==============================================================

1 Run
=====

On the layouts in this machine's build folder, made by the flow of the commits
of run 018 (make found every layout current after the work tree was laid out
again; their timestamps were set to one time), with a work tree equal to
commit 824730a in every file that the runs read (that commit's
``signoff/pending`` was in the work tree before the runs started):

- ``make signoff-run SIGNOFF_CONFIG=hmt_tile_eco2 SIGNOFF_JOBS=8`` into
  ``build/eco2/signoff/hmt_tile`` (27 minutes), then ``hmt_top_eco2`` with
  ``-D tile_report`` naming that run's report into ``build/eco2/signoff/hmt_top``
  (about 60 minutes), without ``--record``, so that sign-off's record check
  compared the figures with those recorded in run 018.
- ``signoff run signoff/hmt_top_eco2.toml --only frozen`` into its own folder,
  and once with a scratch copy of the configuration whose ``[frozen] start``
  named the base's final database (``build/spare/hmt_top/final/hmt_top.odb``)
  in place of its DEF; the copy was deleted after the run.
- ``make signoff-power-tiles`` with ``BUILD_DIR=build/eco2``,
  ``SIGNOFF_RUNS=build/eco2/signoff``, ``OWN_DIR=build/eco2/ownchecks``,
  ``POWER_TILES_DESIGN=build/eco2/grade/design.json``, the grade's func SDCs
  and ``TOOL_THREADS=8`` (94 minutes, beside a CI run of 824730a in a clean
  clone with an empty home folder, which passed in 47 minutes).

2 Sign-off runs
===============

The ECO's tile:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 19 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  frozen       11 of 11 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 135 s
   PASS  electrical   13 of 13 items passed, 151 s
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  slack        30 of 30 items passed, 152 s
   PASS  corners      11 of 11 items passed, 152 s
   PASS  crossings    2 of 2 items passed, 309 s
   PASS  exceptions   3 of 3 items passed, 374 s
   PASS  constrained  19 of 19 items passed, 374 s
   PASS  clocks       10 of 10 items passed, 375 s
   PASS  sdc          22 of 22 items passed, 375 s
   PASS  routing      6 of 6 items passed, 653 s
   PASS  equiv        5 of 5 items passed, 660 s
   PASS  coverage     3 of 3 items passed, 1237 s
   PASS  bench        15 of 15 items passed, 1247 s
   PASS  rtl          5 of 5 items passed, 1254 s
   PASS  drc          3 of 3 items passed, 1265 s
   PASS  power        3 of 3 items passed, 1536 s
   PASS  gatesim      24 of 24 items passed, 1554 s
   PASS  ir           2 of 2 items passed, 1582 s
   PASS  mutants      2 of 2 items passed, 1584 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hmt_tile_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The ECO's top:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  frozen       0 of 1 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  parasitics   3 of 3 items passed, 278 s
   PASS  electrical   13 of 13 items passed, 294 s
   PASS  slack        36 of 36 items passed, 298 s
   PASS  corners      11 of 11 items passed, 300 s
   PASS  crossings    9 of 9 items passed, 314 s
   PASS  rtl          6 of 6 items passed, 469 s
   PASS  constrained  19 of 19 items passed, 578 s
   PASS  clocks       16 of 16 items passed, 578 s
   PASS  exceptions   3 of 3 items passed, 578 s
   PASS  sdc          23 of 23 items passed, 578 s
   PASS  macros       7 of 7 items passed, 580 s
   PASS  lvs          7 of 7 items passed, 670 s
   PASS  coverage     3 of 3 items passed, 885 s
   PASS  bench        16 of 16 items passed, 902 s
   PASS  routing      6 of 6 items passed, 1332 s
   PASS  power        4 of 4 items passed, 1551 s
   PASS  gatesim      24 of 24 items passed, 1823 s
   PASS  ir           2 of 2 items passed, 1845 s
   PASS  mutants      2 of 2 items passed, 2690 s
   PASS  drc          3 of 3 items passed, 3478 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        4 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN hmt_top_eco2 (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults

Setup (+35.3 ps tile, +10.2 ps top), hold (+9.6 ps both), power (22.24 mW a
tile, 192.48 mW the block) and cell area came out as in run 018. The mutant
draw of the top left the same two survivors, 25 and 101. The tile's run counts
29 passed checks against run 018's 28: the record check, which run 018's
``--record`` made a recording, now compares and passes.

3 The top's frozen check
========================

With the configuration as committed, frozen stopped again with "frozen.start
is the final layout itself": the top's final DEF is the base's, byte for byte,
by design. With the base's final database as the start, it stopped with
"incompatible database schema revision 0.139 > 0.129": the flow writes a newer
database than the command reads. The row and its four cell-count goals stay in
``signoff/pending`` as 'tool:' rows; ``eco2-top-unchanged`` (a byte comparison
of the two DEFs, with its failing case in CI) stands in.

4 Each copy's power
===================

The workload's pixel stream (720 ns, 1,152 cycles of 625 ps) on the final
netlists of both levels: the copies draw 22.037 to 22.342 mW, the top's own
logic 14.63 mW and the block 192.56 mW, 0.04% over sign-off's 192.48 mW. The
drop under each placement at 1.25 times (the top's share scaled by 1.005):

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

.. code-block:: text

   PASS power_tiles u_tile0 VDD: 2.34% at 1.25 times (8.49 mV at the top, 1.35% of 1.8%; 3.31 mV in the tile, 0.52% of 0.6%)
   PASS power_tiles u_tile0 VSS: 1.99% at 1.25 times (7.78 mV at the top, 1.23% of 1.8%; 2.24 mV in the tile, 0.36% of 0.6%)
   PASS power_tiles u_tile1 VDD: 2.34% at 1.25 times (8.50 mV at the top, 1.35% of 1.8%; 3.30 mV in the tile, 0.52% of 0.6%)
   PASS power_tiles u_tile1 VSS: 1.99% at 1.25 times (7.77 mV at the top, 1.23% of 1.8%; 2.24 mV in the tile, 0.36% of 0.6%)
   PASS power_tiles u_tile2 VDD: 2.23% at 1.25 times (7.92 mV at the top, 1.26% of 1.8%; 3.32 mV in the tile, 0.53% of 0.6%)
   PASS power_tiles u_tile2 VSS: 1.81% at 1.25 times (6.88 mV at the top, 1.09% of 1.8%; 2.25 mV in the tile, 0.36% of 0.6%)
   PASS power_tiles u_tile3 VDD: 2.24% at 1.25 times (7.96 mV at the top, 1.26% of 1.8%; 3.32 mV in the tile, 0.53% of 0.6%)
   PASS power_tiles u_tile3 VSS: 1.81% at 1.25 times (6.89 mV at the top, 1.09% of 1.8%; 2.25 mV in the tile, 0.36% of 0.6%)
   PASS power_tiles u_tile4 VDD: 1.74% at 1.25 times (5.43 mV at the top, 0.86% of 1.8%; 3.32 mV in the tile, 0.53% of 0.6%)
   PASS power_tiles u_tile4 VSS: 1.42% at 1.25 times (4.91 mV at the top, 0.78% of 1.8%; 2.25 mV in the tile, 0.36% of 0.6%)
   PASS power_tiles u_tile5 VDD: 1.73% at 1.25 times (5.44 mV at the top, 0.86% of 1.8%; 3.30 mV in the tile, 0.52% of 0.6%)
   PASS power_tiles u_tile5 VSS: 1.40% at 1.25 times (4.83 mV at the top, 0.77% of 1.8%; 2.24 mV in the tile, 0.35% of 0.6%)
   PASS power_tiles u_tile6 VDD: 1.60% at 1.25 times (4.77 mV at the top, 0.76% of 1.8%; 3.32 mV in the tile, 0.53% of 0.6%)
   PASS power_tiles u_tile6 VSS: 1.39% at 1.25 times (4.78 mV at the top, 0.76% of 1.8%; 2.25 mV in the tile, 0.36% of 0.6%)
   PASS power_tiles u_tile7 VDD: 1.60% at 1.25 times (4.77 mV at the top, 0.76% of 1.8%; 3.28 mV in the tile, 0.52% of 0.6%)
   PASS power_tiles u_tile7 VSS: 1.38% at 1.25 times (4.72 mV at the top, 0.75% of 1.8%; 2.22 mV in the tile, 0.35% of 0.6%)
   PASS power_tiles: worst 2.34% at u_tile1 VDD at 1.25 times the peak power, most 3.0% on each rail
