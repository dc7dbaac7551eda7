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

5 Mutants of the tile
=====================

The mutant check of ``hmt_tile`` draws its own 30 and 20 mutants from the tile's
RTL, and a mutant acts in all eight tiles because they share the module. The
whole sign-off run of the tile (``build/signoff/hmt_tile``) caught 23 of 30
over all modules, below the bar of 26, and 19 of 20 in control logic. The
survivors and the tests added are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 47 45

   * - Number
     - Survivor
     - Test added
   * - 8
     - Bit 5 of slot 8's ``xmax`` inverted in its comparison with slot 10
     - ``crowded``, third frame: a run merges slots 8 and 10 and ends left of
       slot 8's right edge (column 40)
   * - 16
     - Entry 15 owned by slot 1 instead of slot 3
     - ``crowded``, third frame: 16 runs under four components, and a pixel
       under entry 15 alone joins slot 3
   * - 26
     - Class bit 0 of current-row entry 25 stuck at 0
     - ``crowded``, third frame: 28 entries of seven runs in four classes, and
       a run of 4 under entry 25 joins in class 1
   * - 18, 25
     - Bit 18 of template 6 at position 7, and miss bit 48 of template 0 at
       position 8, ignored
     - ``classes``, two more frames: each template's exact window and its
       one-bit changes, at all 16 beat positions. Template 0 misses bit 48
       and template 6 hits bit 18
   * - 29
     - Template 1 at position 15 lost from class 0
     - ``classes``: template 1 also feeds class 0
   * - 12
     - ``in_ready`` not cleared while the tile is in reset
     - none (see below)

Survivor 12 cannot be seen at the ports of ``hmt_top``. The tile's reset ends
three cycles after the top's own, and in those cycles the top's
``tile_ready_q`` follows the tile's ``in_ready``, but ``pix_ready`` also needs
``CTRL.ENABLE``, which no APB write can set that soon after a core reset. Only a
bench of the tile alone could catch it.

The cases were checked against the mutated bench of that sign-off run
(``mutants/bench0``, same RTL and testbench), run from the changed cases. The
``shapes`` run now fails on mutants 8, 16 and 26 and the ``random`` run on 18,
25 and 29, with no mutant both pass, and the 14 mutants that these two runs
caught before still fail. This gives 29 of 30 over all modules for the same
draw. The ``random`` run takes 3.7 s instead of 3.2 s and ``shapes`` 1.1 to
1.6 s as before.

The sign-off run ``signoff run signoff/hmt_tile.toml -j 4 --only
lock,design,bench,mutants`` (``build/verif2/mut-tile``) was started on these
cases and had not finished when this section was written. The mutant bars of
``hmt_top`` and the four-state runs (``make bench-sim``) were not rerun on
the new cases.

