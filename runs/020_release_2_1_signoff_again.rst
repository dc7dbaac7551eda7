..
   ----------------------------------------------------------------------------
   020_release_2_1_signoff_again.rst  Release 2.1 signed off again, bound timing
   ----------------------------------------------------------------------------

====================================================================
Run 020: release 2.1 from a clean clone, with the bound-patch timing
====================================================================

1 Cause
=======

The binding of spares chose by distance alone, and nothing timed the bound
patch before routing (design review, S7). Commit 436bfe9 makes the metal stage
time every pin of the used spares once the patch is bound and before any wire
changes: the start's extraction on nets whose pins are unchanged, estimates on
the others, setup at SS and hold at FF. A negative slack stops the stage with a
plain message, and the worst path is written beside the log. The stage's
``patch.txt`` carries both figures. Since the flow changed, release 2.1 was
signed off again from a clean clone of that commit.

2 Run
=====

One ``make signoff TOOL_THREADS=4 SIGNOFF_JOBS=8`` from a clean clone of commit
436bfe9 with an empty ``build/`` and a copy of the locked files beside it,
alone on the machine, without ``--record``, so that sign-off's record check
compared every configuration's figures with those recorded in run 018. It took
175 minutes. ``make handoff HANDOFF_BUILD=`` in the same clone then took 8
minutes and passed. The summary was:

.. code-block:: text

   PASS  hmt_tile_spare  SIGNOFF PASS hmt_tile_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  hmt_top_spare  SIGNOFF PASS hmt_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  signoff-scan-tile ... signoff-spares   (11 own scripts on the base, each PASS)
   signoff: every level and script passed or had nothing to judge
   PASS  hmt_tile_eco2  SIGNOFF PASS hmt_tile_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   OPEN  hmt_top_eco2  SIGNOFF OPEN hmt_top_eco2 (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults
   PASS  signoff-scan-tile ... signoff-spares   (11 own scripts on the ECO, each PASS)
   signoff: FAILED

``make signoff`` ends in "signoff: FAILED" because the ECO's top is OPEN: its
frozen check stops with "frozen.start is the final layout itself" and the four
cell-count goals that it measures stay pending, as in run 018. Every other
check of the four whole runs passed, the lock (2 of 2) and the record check
(20 of 20 at the tiles, 21 of 21 at the tops) among them. The final DEFs of
releases 1.0, 1.1 and 2.0 were rebuilt and checked against their checksums:

.. code-block:: text

   build/hmt_tile/final/hmt_tile.def: OK
   build/hmt_top/final/hmt_top.def: OK
   build/eco1/hmt_tile/final/hmt_tile.def: OK
   build/eco1/hmt_top/final/hmt_top.def: OK
   build/g1600/hmt_tile/final/hmt_tile.def: OK
   build/g1600/hmt_top/final/hmt_top.def: OK

3 Results
=========

The metal stage's report of the clone reads:

.. code-block:: text

   spare gates used: 4
   spare flops used: 1
   registers rewired: 1
   cells added, removed, moved or resized: 0
   nets rerouted: 16
   setup before routing: +77.2 ps at spare_2_oai21x1_0/B
   hold before routing: +18.8 ps at spare_2_sdfhx1_1/SI

The stage's DEF and the tile's final DEF are byte for byte those of this machine's
build folder, whose layouts run 019 signed off, so the check changed nothing in
the layout.
Every figure equals run 018's, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 018
     - Run 020
   * - worst setup at SS: tile, top, flat
     - +35.3, +10.2, +10.3 ps
     - +35.3, +10.2, +10.3 ps
   * - worst hold at FF: tile, top, flat
     - +9.6, +9.6, +9.6 ps
     - +9.6, +9.6, +9.6 ps
   * - insertion, skew; clock transition ``clk``, ``pclk``
     - 622.3, 60.6 ps; 58.6, 56.8 ps
     - 622.3, 60.6 ps; 58.6, 56.8 ps
   * - SLVT share: tile, top, block
     - 6.6%, 2.9%, 6.2%
     - 6.6%, 2.9%, 6.2%
   * - tile power, block power (ECO)
     - 22.24 mW, 192.48 mW
     - 22.24 mW, 192.48 mW
   * - drop: tile's own VDD, top's VDD, worst placement at 1.25 times
     - 0.53%, 1.34%, 2.34% (``u_tile1``)
     - 0.53%, 1.34%, 2.34% (``u_tile1``)
   * - spares: tile, top
     - 0.69%, 15.3 um; 1.30%, 16.6 um
     - 0.69%, 15.3 um; 1.30%, 16.6 um

The mutant draws of the ECO's top left the same two survivors, 25 and 101.

4 Failing case
==============

``make eco2-bound-timing-case`` binds every gate of the patch in cluster 24, at
the die's far corner, 130 um from the merger's logic, and runs the metal stage
on it. The stage stopped before routing:

.. code-block:: text

   eco_metal: setup before routing: -125.7 ps at spare_24_oai21x1_0/B
   Error: eco_metal.tcl, 315 eco_metal: the bound patch misses setup before routing by 125.7 ps at spare_24_oai21x1_0/B

The case is part of CI.

5 Not run
=========

The per-copy power (``make signoff-power-tiles``) was not run again: the
layouts and the activity are those of run 019. The commits after 436bfe9 change
documents and run records only.
