..
   ----------------------------------------------------------------------------
   003_bench_coverage_mutants.rst  Bench, coverage and mutants of the top
   ----------------------------------------------------------------------------

==========================================
Run 003: bench, coverage and mutants
==========================================

1 What was run
==============

The sign-off checks ``lock``, ``design`` and ``bench`` were run at both levels,
then ``coverage`` and ``mutants`` of ``hmt_top``, each with ``-j 4``. The RTL was
edited by other work while this run went on, so each figure below names the state
it was taken from. Coverage and mutants were last run on RTL commit 81d762a with
the bench of commit 2bf35d5, and the bench at both levels and its four-state runs
in the simulator (``make bench-sim``, all 12 runs) on commit a244d43.

2 Results
=========

The figures before and after the bench changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - First (RTL 9ee08a2 and edits)
     - Final (RTL 81d762a, a244d43)
   * - Bench runs passed, top and tile
     - 12 of 12, 1 of 1
     - 12 of 12, 1 of 1
   * - Time of the 12 runs, one after another
     - 25 s
     - 24 s
   * - Lines covered
     - 100 % (939 of 939)
     - 100 % (984 of 984)
   * - Branches covered
     - 99.47 % (377 of 379)
     - 99.45 % (359 of 361)
   * - Mutants caught, all modules (bar 26 of 30)
     - 23 of 30
     - 27 of 30
   * - Mutants caught, control logic (bar 14 of 20)
     - 11 of 20
     - 19 of 20
   * - Four-state runs passed
     - 0 of 12 (16 assertion failures each)
     - 12 of 12

The branches not covered are the ``test_mode`` arms of ``port_reset`` and
``apb_reset`` in ``hmt_reset``. No run sets ``test_mode``, and no exclusion was
added.

3 Survivors and the tests added
===============================

The first mutant run left 7 survivors over all modules and 9 in control logic.
Most needed a row of many runs in a tile other than the one where ``shapes``
puts it, or a template that some case observes. Three additions answer them, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivors of the first run
     - Test added
   * - ``table_full`` without ``held_new_row``; ``previous_valid[27]`` stuck at
       1; the slot update of a current-row entry stuck at 0 and at 1; entry 11
       written at every update
     - Case ``crowded`` in the ``shapes`` run: in every tile 16 bars split
       into 32 runs for one row, a full row followed by an empty one and a run
       under entry 27, and wide runs of every class ending on beat edges
   * - ``head_carried[3]`` lost in the drain; two nodes of the drain's
       end-count tree stuck at 0
     - Cases ``crowded`` and ``classes``
   * - A template mask word of templates 3 and 6 never written
     - Case ``classes`` in the ``random`` run: one pixel of every mask word of
       all 11 templates, dense images, ``RUN_MIN`` of 1 in every class
   * - Bit 7 of ``FRAME_ERRORS + 1`` stuck at 0
     - ``config`` run: 2 frames of marker noise, 480 wrong ``pix_sol`` and
       510 wrong ``pix_sof``, both counters checked

``decide_join`` stuck at 1 survived the first draw and was caught by the
unchanged ``disable`` run once the merger had changed (731d4c7). The last run
reports the lines below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 692 s
   all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The four-state runs first failed on the merger's assertion ``leave_after_write``
at the first two ``clk`` edges after power-on, in all 8 tiles, because
``disable iff (reset)`` does not hold off an unknown reset. The item stood in
``tb/pending`` until the assertions were made to wait for a known reset
(24f40df).

4 Open items
============

* Four survivors remain. Bit 29 of one of the 26 class FIFO entries (class 1,
  position 13, tile 5) needs that hit to pass through that entry: a third dense
  frame in ``classes`` caught it but doubled the ``random`` run. The inverted
  clock of one current-row entry gate captures the same data half a cycle early,
  which a zero-delay simulation cannot tell apart. A carry-save bit of the hit
  sum needs joined components of more than 8,192 hits in slots of two groups.
  The ``current_last`` update on every beat but the first differs only if
  ``in_eof`` changes inside a line, which the top never does, so only a bench of
  the tile alone could show it.
* No run reaches the saturation of ``LINE_ERRORS``, ``FRAME_ERRORS`` or
  ``DROPPED`` (65,535), nor ``FRAME_COUNT`` above 255, since each needs tens of
  thousands of cycles.
* The tile's own bench is the top's ``workload`` run, in which ``RUN_MIN`` drops
  every run, so the tile's merger and record path are checked only by the top's
  other runs.
* No run sets ``test_mode`` or ``scan_en``.
