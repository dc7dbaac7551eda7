..
   ----------------------------------------------------------------------------
   015_g1600_layout.rst  First layouts and sign-off of the 1.6 GHz grade
   ----------------------------------------------------------------------------

===============================================================
Run 015: first layouts and sign-off of the 1.6 GHz grade
===============================================================

1 Cause
=======

Release 2.0 lays release 1.1's function out afresh at 625 ps (design
specification, section 12). At that period release 1.1's own layouts miss
setup by about 14 ps in the tile, 30 ps at the top and 31 ps in flat timing,
so the grade is synthesized and laid out again by the flow's stage scripts
under ``build/g1600``, with its own SDCs and settings. This run records the
grade's first layouts in the working tree, what they showed, and the whole
sign-off of the layouts that followed, which ``make signoff`` ran with
``TOOL_THREADS=4``, ``SIGNOFF_JOBS=8`` and ``SIGNOFF_RECORD=--record``.

2 Tile
======

Synthesis at 625 ps took 4.1% SLVT cells where release 1.0's synthesis at
667 ps took 1.1%, for the same cell count (34,025 against 34,020 in the
sign-off count). The placed tile had +54.7 ps of setup on the placement
estimate after repair, and +25.2 ps after global route, with no overflow.

The first floorplan placed the pins by their groups, as release 1.0's does,
and 157 of the 164 signal pins came out up to 10 um from release 1.1's places,
since the pin placer spreads a group by the netlist's connections. The
drop-in check found it:

.. code-block:: text

   FAIL dropin: hmt_tile: 157 pins differ, such as cfg_addr[0]

The grade's floorplans now take every pin from ``flow/g1600/hmt_tile.pins`` and
``hmt_top.pins``, written by ``scripts/def_pins.py`` from release 1.1's final
DEFs of run 014, and place each with ``place_pin`` at its centre. The tile
then routed with 0 markers and the gate passed:

.. code-block:: text

   PASS gate hmt_tile setup/func: worst 38.8 ps at SS, 239.0 ps at FF
   PASS gate hmt_tile hold/func: worst 27.9 ps at SS, 10.3 ps at FF
   PASS dropin: hmt_tile 100.44 x 115.29 um, 164 signal pins in place

The same layouts came out at 4 and at 8 threads, and in a clean clone.

3 Top
=====

The top's first layout met setup at the gate (+16.3 ps at SS, +9.9 ps hold at
FF), but its tree is release 1.0's, and the clock-slew script, run on the
flow's final netlists and extraction with the grade's SDC, found the two nets
that release 1.1's clock ECO had mended:

.. code-block:: text

   FAIL clock_slew: func SS clk: worst 74.2 ps at clock_pair_0/A over 122283 clock pins, limit 62 ps, 2 over
   FAIL clock_slew: func SS pclk: worst 87.6 ps at clkbuf_0_pclk/A over 95 clock pins, limit 80 ps, 1 over

The flow now runs the clock ECO script on a level that names clock transition
limits (``LEVEL_CLOCK_LIMITS``), after its ECO stage and before its final
stage, and the grade's top names its limits file. The stage added a buffer
halfway along each branch of the H-tree's first split and the repeater in a
row of 22 sites beside the ``pclk`` pin, as in release 1.1:

.. code-block:: text

   pclk: clock_eco_channel_repeater added beside the pin of pclk, in a row of its own
   clock_trunk_8_net: clock_eco_clock_buffer_0 added 0.7 um from halfway to 1 pins, such as clock_pair_0
   clock_trunk_8_net: clock_eco_clock_buffer_1 added 1.0 um from halfway to 1 pins, such as clock_pair_1
   PASS clock_slew: func SS clk: worst 57.6 ps at u_tile2/clkbuf_3_1__f_clk/A over 122287 clock pins, limit 62 ps, 0 over
   PASS clock_slew: func SS pclk: worst 57.5 ps at clkbuf_0_pclk/A over 97 clock pins, limit 80 ps, 0 over
   PASS gate hmt_top setup/func: worst 14.6 ps at SS, 123.5 ps at FF
   PASS gate hmt_top hold/func: worst 25.8 ps at SS, 9.0 ps at FF

The top's port paths (the review's G2) kept their margin in the grade's own
layout: the top's worst setup path at the tree stage was ``pix_valid`` to
``u_pixel_input.pad_beat[1]`` at +2.2 ps on the placement estimate, and
sign-off's worst setup of the top is +13.9 ps.

4 Review
========

The review of the grade's plan (design review record, section 5) found five
faults, G1 to G5. G1 is the top's clock transition above. G3, G4 and G5 were
mended before the whole runs: the top's configuration bounds the crossings'
``set_max_delay`` at 0.625 ns, the synthesis of each level depends on the
SDCs that the grade's SDC reads, and the per-copy power script takes the
grade's design file.

5 Sign-off
==========

``make signoff`` then ran in the working tree on these layouts, with the
grade's configurations new, so it recorded their figures
(``SIGNOFF_RECORD=--record``); ``runs/signoff.csv`` was committed from it. Its
summary:

.. code-block:: text

   PASS  hmt_tile_g1600  SIGNOFF PASS hmt_tile_g1600: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   PASS  hmt_top_g1600  SIGNOFF PASS hmt_top_g1600: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  signoff-scan-tile ... PASS  signoff-clock-slew (every own script)
   signoff: every level and script passed or had nothing to judge

The rebuilt final DEFs of releases 1.0 and 1.1 passed the check against run
014's checksums. ``make signoff-power-tiles`` ran afterwards on these two
sign-off runs (71 minutes), once its script took the workload run's other
plusargs; its tables are in the power and drop report, section 7. A clean
clone then repeated the whole sign-off as run 016, with the same final DEFs.
