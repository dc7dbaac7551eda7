..
   ----------------------------------------------------------------------------
   011_clean_signoff.rst  First make signoff from a clean clone
   ----------------------------------------------------------------------------

================================================
Run 011: first make signoff from a clean clone
================================================

1 Run
=====

``make signoff`` now builds both levels to GDS and views, runs the whole sign-off
of the tile beside the top's layout stages, then the top's with the tile's
report, then every own script on those two runs, and prints one line for each
(commit 2f7a415). It was run once from a clean clone of commit 3525655, with an
empty ``build/``:

.. code-block:: sh

   make signoff TOOL_THREADS=4 SIGNOFF_JOBS=8

It took 75 minutes. The synthesized and final netlists and final DEFs of both
levels were identical to those of run 010's working build, and the gate passed on
both levels. Its summary was:

.. code-block:: text

   PASS  hmt_tile  SIGNOFF PASS hmt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  hmt_top  SIGNOFF PASS hmt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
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

2 Figures
=========

The figures of the two whole runs and of the own scripts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``hmt_tile``
     - ``hmt_top``
   * - setup slack, func SS; hold slack, FF
     - +29.3 ps; +10.7 ps
     - +13.0 ps; +10.8 ps
   * - lines, branches
     - 100%, 100%
     - 100%, 99.46%
   * - mutants, control mutants
     - 30 of 30, 20 of 20 (29 of 30 by the design's bench alone)
     - 29 of 30, 19 of 20
   * - power over the whole workload run; drop, worst rail
     - 7.947 mW; 0.34%
     - 75.16 mW; 0.53%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - flat timing over both levels, func SS setup and FF hold
     - +12.9 ps, +10.7 ps
     -
   * - insertion delay and skew over every ``clk`` flop (SS)
     - 594.2 ps, 28.8 ps
     -
   * - SLVT share: tile, top, block
     - 1.1%, 1.0%, 1.1%
     -
   * - tile utilization; channels
     - 64.6%; 10.01 to 10.06 um
     -
   * - worst drop under a tile placement at 1.25 times
     - 1.04% VDD (``u_tile0``), 0.90% VSS
     -

3 What this run left wrong
==========================

The power of both levels was the average over the whole workload run, 3,606 ns,
of which the first 2,277 ns are reset and configuration with the tiles' clock
gates mostly shut. ``make signoff-power-tiles``, which simulates the final
netlists of both levels with each tile copy's own activity, showed a tile drawing
20.7 mW while the pixel stream runs, 2.6 times the average, so the drop of this
run was taken at well under the peak workload's power. Both configurations now
take power between the bench's first and last accepted beat (commit 02556c3), and
run 012 repeats ``make signoff`` with that window. At that window the tile's own
drop on the unchanged grid read 0.48% against 0.6% (``signoff run
signoff/hmt_tile.toml --only power,ir``).

Two other tile grids were laid out and measured at that window while the choice
was open, each through the whole flow and ``signoff run --only power,ir``. M5 straps
at 1.35 um in place of 2.7 um read 0.31% and routed with no marker, with tile
setup at +23.7 ps on the flow's extraction. M5 straps of 0.216 um in place of
0.12 um read 0.30%. Neither was taken, since the grid of the signed-off tile meets
its share at the stream's power, and either would have meant a new layout and
sign-off of both levels.
