..
   ----------------------------------------------------------------------------
   022_release_2_2_signoff.rst  Release 2.2 signed off from a clean clone
   ----------------------------------------------------------------------------

============================================
Run 022: release 2.2 from a clean clone
============================================

1 Cause
=======

Release 2.2 is signed off by one ``make signoff`` from a clean clone. Its two
configurations had no recorded figures, so the run records them.

2 Run
=====

One ``make signoff TOOL_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` from
a clean clone of commit 21fea86 with an empty ``build/`` and a copy of the locked
files beside it. It took 125 minutes. Run 023 ran beside it for 28 minutes, and
the last whole runs of run 021 for most of it. The summary was:

.. code-block:: text

   PASS  hmt_tile_lowpower  SIGNOFF PASS hmt_tile_lowpower: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  hmt_top_lowpower  SIGNOFF PASS hmt_top_lowpower: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  signoff-scan-tile ... signoff-spares   (11 own scripts, each PASS)
   signoff: every level and script passed or had nothing to judge

The record check wrote 18 figures of the tile and 19 of the top to
``runs/signoff.csv``, which is committed, and compared nothing. The lock passed
(2 of 2) at both levels. The own scripts' lines:

.. code-block:: text

   PASS scan_flush: hmt_tile, 4 chains of 2783 to 2783 flops, 11132 flops, 3039 shift cycles
   PASS scan_flush: hmt_top, 36 chains of 85 to 6201 flops, 107744 flops, 6457 shift cycles
   PASS flat_timing: func SS: setup 4.6 ps, hold 21.5 ps
   PASS flat_timing: func FF: setup 114.2 ps, hold 8.4 ps
   PASS clock_tree: func SS clk: 107659 flops, insertion 601.9 ps (most 650) ..., skew 49.1 ps (most 120) ...
   PASS clock_slew: func SS clk: worst 61.2 ps at u_tile3/clkbuf_leaf_4_u_class_fifo__03057_/A over 123211 clock pins, limit 62 ps, 0 over
   PASS clock_slew: func SS pclk: worst 56.0 ps at clkbuf_0_clock_pclk_repeater_net/A over 103 clock pins, limit 80 ps, 0 over
   PASS vt_share: hmt_tile, hmt_top and the block with 8 tiles within 32% SLVT
   PASS floorplan: hmt_tile 66.5% utilized; channels 10.01 to 10.06 um (most 12)
   PASS power: block 155.4 mW at the peak workload, tile 17.56 mW, spine 14.86 mW
   PASS tile_ir: worst 1.70% at u_tile0 VDD, most 3.0% on each rail
   PASS spare_check: hmt_tile: 25 clusters, spare area 51.0 um2 = 0.68% of 7551.7 um2; ... farthest 15.3 um
   PASS spare_check: hmt_top: 62 clusters, spare area 126.6 um2 = 1.30% of 9754.3 um2; ... farthest 16.4 um

3 Results
=========

Both levels are signed off at the grade's limits, with the block at 155.37 mW
against the 173.2 mW goal and the tile at 17.564 mW against its 19.8 mW. Sign-off
read setup +34.9 ps and hold +8.4 ps in the tile, +10.8 ps and +9.8 ps at the
top. The mutants check of the top left survivors 25 and 101, those of release
1.0's logic, and none in the new line buffer. The final DEFs of both levels are
equal, byte for byte, to run 021's in the working tree.

Not run here: ``make signoff-power-tiles`` (made on run 021's identical
layouts, power and drop report section 9.3), and the earlier releases'
sign-off targets.
