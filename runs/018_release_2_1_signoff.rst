..
   ----------------------------------------------------------------------------
   018_release_2_1_signoff.rst  Sign-off of release 2.1 from a clean clone
   ----------------------------------------------------------------------------

=======================================================
Run 018: sign-off of release 2.1 from a clean clone
=======================================================

1 Run
=====

One ``make signoff TOOL_THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` from
a clean clone of commit 5919e7d with an empty ``build/`` and a copy of the
locked files beside it. The figures of release 2.1's configurations were
recorded rather than compared, since run 017 recorded the base top's power
wrong (section 4 of run 017). It took 122 minutes. CI ran on the same machine
for part of that time, and the kernel's out-of-memory killer ended the whole
run of the base's top (``hmt_top_spare``) in its equivalence group; that run
was started again in the same clone on the same layouts, with
``make signoff-run SIGNOFF_CONFIG=hmt_top_spare`` and the variables that
``make signoff`` gives it, which took 53 minutes and ended in SIGNOFF PASS, and the own scripts of the base were run
again after it with ``make signoff-own`` and ``SPARE_OWN_VARIABLES``.

Releases 1.0, 1.1 and 2.0 were built beside the base's tile, and their final
DEFs checked:

.. code-block:: text

   build/hmt_tile/final/hmt_tile.def: OK
   build/hmt_top/final/hmt_top.def: OK
   build/eco1/hmt_tile/final/hmt_tile.def: OK
   build/eco1/hmt_top/final/hmt_top.def: OK
   build/g1600/hmt_tile/final/hmt_tile.def: OK
   build/g1600/hmt_top/final/hmt_top.def: OK

2 Results
=========

``make signoff`` itself ended with "signoff: FAILED": the base top's run had
been ended by the killer, and the power and drop scripts, which read that run,
failed on it. The summaries below were printed by ``make signoff-summary`` in
the clone after the base top's second run and the base's own scripts. The ECO's
summary fails because the top's run says OPEN.

.. code-block:: text

   PASS  hmt_tile_spare  SIGNOFF PASS hmt_tile_spare: 28 passed; not applicable: macros, antenna, rebuilt, levels
   PASS  hmt_top_spare  SIGNOFF PASS hmt_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  signoff-scan-tile  (build/spare/ownchecks/signoff/signoff-scan-tile.log)
   PASS  signoff-scan-top  (build/spare/ownchecks/signoff/signoff-scan-top.log)
   PASS  signoff-reset-x  (build/spare/ownchecks/signoff/signoff-reset-x.log)
   PASS  signoff-flat-timing  (build/spare/ownchecks/signoff/signoff-flat-timing.log)
   PASS  signoff-clock-tree  (build/spare/ownchecks/signoff/signoff-clock-tree.log)
   PASS  signoff-vt-share  (build/spare/ownchecks/signoff/signoff-vt-share.log)
   PASS  signoff-floorplan  (build/spare/ownchecks/signoff/signoff-floorplan.log)
   PASS  signoff-power  (build/spare/ownchecks/signoff/signoff-power.log)
   PASS  signoff-tile-ir  (build/spare/ownchecks/signoff/signoff-tile-ir.log)
   PASS  signoff-clock-slew  (build/spare/ownchecks/signoff/signoff-clock-slew.log)
   PASS  signoff-spares  (build/spare/ownchecks/signoff/signoff-spares.log)
   signoff: every level and script passed or had nothing to judge
   PASS  hmt_tile_eco2  SIGNOFF PASS hmt_tile_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, 
   OPEN  hmt_top_eco2  SIGNOFF OPEN hmt_top_eco2 (not signed off): 28 passed; open: frozen, goals; not applicable
   PASS  signoff-scan-tile  (build/eco2/ownchecks/signoff/signoff-scan-tile.log)
   PASS  signoff-scan-top  (build/eco2/ownchecks/signoff/signoff-scan-top.log)
   PASS  signoff-reset-x  (build/eco2/ownchecks/signoff/signoff-reset-x.log)
   PASS  signoff-flat-timing  (build/eco2/ownchecks/signoff/signoff-flat-timing.log)
   PASS  signoff-clock-tree  (build/eco2/ownchecks/signoff/signoff-clock-tree.log)
   PASS  signoff-vt-share  (build/eco2/ownchecks/signoff/signoff-vt-share.log)
   PASS  signoff-floorplan  (build/eco2/ownchecks/signoff/signoff-floorplan.log)
   PASS  signoff-power  (build/eco2/ownchecks/signoff/signoff-power.log)
   PASS  signoff-tile-ir  (build/eco2/ownchecks/signoff/signoff-tile-ir.log)
   PASS  signoff-clock-slew  (build/eco2/ownchecks/signoff/signoff-clock-slew.log)
   PASS  signoff-spares  (build/eco2/ownchecks/signoff/signoff-spares.log)
   signoff: FAILED

The metal-only ECO of the tile bound four spare gates and one spare flop of
cluster 2 and routed 16 nets again; sign-off's frozen check found the base
layers, ports, pins, pin order, outline and the layers V6 to M9 unchanged, and
no cell added, removed, moved or resized. The top's frozen check stopped with
"frozen.start is the final layout itself" and stands, with its cell-count
goals, in ``signoff/pending``; ``eco2-top-unchanged`` found the top's DEF equal
to the base's. The mutant draws of the top's run left the same two survivors
as releases 1.0 to 2.0 (25 and 101).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Release 2.1
   * - worst setup at SS: tile, top, flat
     - +35.3, +10.2, +10.0 ps
     - +35.3, +10.2, +10.3 ps
   * - worst hold at FF: tile, top, flat
     - +9.6, +9.6, +9.6 ps
     - +9.6, +9.6, +9.6 ps
   * - insertion, skew; clock transition ``clk``, ``pclk``
     - 622.3, 60.6 ps; 58.6, 56.8 ps
     - 622.3, 60.6 ps; 58.6, 56.8 ps
   * - tile power, block power
     - 22.24 mW, 192.46 mW
     - 22.24 mW, 192.48 mW
   * - worst placement drop at 1.25 times, VDD and VSS
     - 2.34%, 1.98%
     - 2.34%, 1.98%

3 Hand-off
==========

``make handoff HANDOFF_BUILD=`` in the same clone (6 minutes) wrote and read
back release 2.1's views from the ECO's layouts and sign-off runs, with the
collection script of commit e7d4b75, which takes an OPEN run whose open items
are all 'tool:' rows and names them. Every view read back, and all 12 timing
sessions equalled sign-off.

4 Not run
=========

The per-copy power of the tiles (``make signoff-power-tiles``) was not run for
release 2.1. The commits after 5919e7d change documents and run records, the
generated text of ``tests/cases/README.rst`` (which the case generator's check
needs), the hand-off's collection as in section 3, and the spare binding's
count of used spares, which binds the same spares on the base (its Tcl binding
compared byte-identical); ``make signoff`` runs none of them but the binding,
whose result is unchanged.
