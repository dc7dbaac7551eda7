..
   ----------------------------------------------------------------------------
   021_release_2_2_first_layouts.rst  Release 2.2's first layouts and runs
   ----------------------------------------------------------------------------

===========================================================
Run 021: the low-power grade's first layouts and whole runs
===========================================================

1 Cause
=======

Release 2.2 must draw at most 173.2 mW at the workload, 10% below release 2.1.
The breakdown of release 2.1's power (power and drop report, section 9.1) put
6.31 mW of a tile's 22.24 mW in the line buffer's history, a shift chain that
clocks all 1,792 flops on every valid beat. The plan (design specification,
section 14.2) takes one measure first: a history written one beat column a beat,
each column behind its own clock gate, and read by column. It was estimated to
save 4.4 mW a tile, about 35 mW of the block.

2 Run
=====

Both levels were laid out in the working tree's build folder with
``make lowpower lowpower-dropin TOOL_THREADS=4``, and each went through a whole
sign-off run (``signoff-run``, ``SIGNOFF_JOBS=4``). Both runs were made without
``--record``, since the configurations had no recorded figures. The tile's
bench and mutants ran on the copy's design files before the window case was
added (run 022 has it).

.. code-block:: text

   PASS gate hmt_tile setup/func: worst 28.3 ps at SS, 243.8 ps at FF
   PASS gate hmt_tile hold/func: worst 21.8 ps at SS, 8.5 ps at FF
   PASS gate hmt_top setup/func: worst 10.3 ps at SS, 121.2 ps at FF
   PASS gate hmt_top hold/func: worst 25.6 ps at SS, 9.8 ps at FF
   PASS dropin: hmt_tile 100.44 x 115.29 um, 164 signal pins in place
   PASS dropin: hmt_top 480.6 x 282.96 um, 357 signal pins in place, 45 bumps in place
   SIGNOFF FAIL hmt_tile_lowpower (not signed off): 28 passed; failed: record
   SIGNOFF FAIL hmt_top_lowpower (not signed off): 29 passed; failed: levels, record

The record check failed at both levels with "runs/signoff.csv has no row for
hmt_tile_lowpower: run once with --record", and the top's levels check with the
tile report's FAIL that follows from it. Every other check passed, the
``power_mw`` goals among them.

3 Results
=========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (run 019)
     - Release 2.2 (run 021)
   * - tile power
     - 22.240 mW
     - 17.564 mW
   * - line buffer, of it the history
     - 8.219, 6.313 mW
     - 3.177, 0.721 mW
   * - block power
     - 192.48 mW
     - 155.37 mW
   * - tile setup, hold (sign-off)
     - +35.3, +9.6 ps
     - +34.9, +8.4 ps
   * - top setup, hold (sign-off)
     - +10.2, +9.6 ps
     - +10.8, +9.8 ps
   * - tile cell area, utilization (floorplan script)
     - 7,383.9 um2, 65.1%
     - 7,551.7 um2, 66.5%

The measure was judged on the first routed tile and its whole run rather than
at placement, since the flow takes the tile from synthesis to its final database
in a few minutes and sign-off's own power needs the routed parasitics. The line
buffer saves 5.04 mW a tile against the 4.4 mW estimated, so the block lands at
155.37 mW and no further measure was taken. The parts of the estimate
against these figures are in the design review (section 7, L3) and the power and
drop report (section 9.2). The first sign-off mutants run of the top left one
mutant of the new logic alive (survivor 9, a right-neighbour pixel of one read
inverted); the window case that kills it came after this run.

A ``make lowpower-equiv`` in the same build folder while the top's run was going
laid the tile out again, since the copy's design file had changed with the
window case. The final DEFs of both levels came out equal, byte for byte, to
those of run 022's clean clone.
