..
   ----------------------------------------------------------------------------
   009_mutant_tests.rst  Better tests for the mutation survivors
   ----------------------------------------------------------------------------

===========================================
Run 009: better tests for the survivors
===========================================

1 Cause
=======

The whole runs of run 007 and run 008 left five mutants alive, two in the tile's
draw and three in the top's. Each was traced to what the bench does not reach.
The table below lists them with the test that now answers each, or the reason that
none can.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Outcome
   * - tile 12 (all)
     - ``in_ready`` of the tile not cleared by its reset
     - The top holds ``pix_ready`` at 0 through a core reset and until
       ``CTRL.ENABLE`` is written, so no input at the top's ports shows it. The
       tile's reset rule is now stated in section 9.1 of the Interface
       specification, and ``tb/hmt_tile_tb.sv``, a bench of the tile alone,
       checks it through 24 resets at random points of the traffic with records
       held up at random. It is listed as ``[[extra_bench]]`` of the tile, which
       sign-off counts for coverage and mutants but not at a release. Sign-off's
       design check refuses a bench that reaches into the tile's instances
       inside the top, so the top's bench cannot carry the check.
   * - tile 94 (control)
     - the clock gate of the tile's ``RUN_MIN[3]`` copy without its reset term
     - Killed by ``test=reset_both``. ``reset_core`` and ``reset_both`` now play
       the ``run_min`` case (``RUN_MIN`` of 3, 5, 8 and 10) and then
       ``run_min_reset``, the same image after a core reset with only the class
       mask written again, checked against the model at ``RUN_MIN`` of 1.
   * - top 27 (all)
     - a lost carry term of the hit sum in tile 2's merger
     - Killed by ``test=shapes``, which now plays ``large_joins``: in every tile
       bars of 4,118, 4,118 and 8,236 hits in slots 0, 3 and 4 join in the last
       row, to a count that saturates at 16,383. The mutant reports 326 hits.
   * - top 25 (all)
     - the clock of one clock gate of tile 6's current-row entry 17 inverted
     - Not killed. A probe of the bench counted writes to the entry in
       ``test=shapes`` and ``test=reset_core``. By reading the RTL, with the
       inverted clock it
       loads on the falling edge of its own update cycle with the same data and
       enable, and in that half cycle the only reader, the compare path, takes
       the held run's comparison for the entry being appended, so no output
       changes in a zero-delay simulation. Static timing covers the gate.
   * - top 101 (control)
     - the line buffer's ``current_last`` loaded on every beat, not only with
       ``in_sol``
     - Not killed. By reading the RTL, no input at the top's ports can show
       it: the top drives
       ``in_eof`` from its line counter on every cycle, and that counter
       changes only when a line's last beat is accepted, so every cycle from a
       line's first beat to its last carries the same ``in_eof``.

2 Runs
======

The bench changes are in commits 645649d (cases and runs of the top's bench) and
58f404b (the tile bench). Partial runs of each level's bench, coverage and
mutants passed first. The whole runs were then repeated with ``--record``, the
top's first, on the same layouts as run 008, and the top's ``levels`` check was
run again once the tile's new report stood (``--only levels``, PASS). The table
below lists the results.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before (runs 007, 008)
     - Run 009
     - Bar
   * - hmt_tile whole run
     - SIGNOFF PASS
     - SIGNOFF PASS, 20 minutes at ``-j 10``
     -
   * - hmt_top whole run
     - SIGNOFF PASS
     - SIGNOFF PASS, 36 minutes at ``-j 10``
     -
   * - tile mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20 (29 of 30 and 20 of 20 by the design's bench alone,
       which binds at a release)
     - 26, 14
   * - top mutants, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 26, 14
   * - tile lines, branches
     - 100%, 100%
     - 100%, 100%
     - 90%
   * - top lines, branches
     - 100%, 99.46%
     - 100%, 99.46%
     - 90%
   * - simulation time of the 12 runs in the top's whole run
     - 22.9 s (run 008)
     - 20.1 s
     - 40 s

The layouts did not change, and the recorded timing, power and drop figures of
both levels equal those of runs 007 and 008. The two branches that the top's bench
misses are the ``test_mode`` arms of ``hmt_reset``, as before.

``make signoff`` on the two whole runs of run 009 passed every own script with the
figures of run 008. The verdict lines of the two whole runs are below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 138 s
   PASS  slack        30 of 30 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 492 s
   PASS  drc          3 of 3 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 773 s
   PASS  power        3 of 3 items passed, 1146 s
   PASS  ir           2 of 2 items passed, 1189 s
   SIGNOFF PASS hmt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 346 s
   PASS  lvs          7 of 7 items passed, 609 s
   PASS  power        4 of 4 items passed, 766 s
   PASS  ir           2 of 2 items passed, 946 s
   PASS  mutants      2 of 2 items passed, 1401 s
   PASS  drc          3 of 3 items passed, 2136 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS hmt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
