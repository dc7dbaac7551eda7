..
   ----------------------------------------------------------------------------
   002_merger_timing.rst  Merger setup paths of the placed tile
   ----------------------------------------------------------------------------

=====================================
Run 002: merger timing at placement
=====================================

1 What was run
==============

The full-size tile (``TEMPLATES`` 11) was taken through synthesis, floorplan,
power grid, scan swap and placement in its own build tree with three threads
(``make BUILD_DIR=build/merger TOOL_THREADS=3 hmt_tile-place``), once for each RTL
step in section 3. Slack is the placed setup slack at SS with scan flops, clock
gates, derates and uncertainty in, before repair. The starting point was the
placement of the tile as first committed (``build/hmt_tile/place``), with a worst
slack of -67.3 ps and every failing end in the merger.

2 Cause
=======

Three loops of the merger missed the clock. In the match cycle the held run and the
table select (``held_next_row``) fanned out to all 32 entries of both tables, and
their buffers took 150 to 230 ps before the comparisons started. The hits then went
through the slot decode and a 32-entry OR for each slot before the wait decision
reached ``run_ready``, ``state`` and ``decide_drop`` (-53.4 ps).

In the update cycle ``joined_slots`` drove about 110 loads, every masked field of
the boxes and the slot lookup of every table entry, and reached the masks after 150
to 210 ps of buffers. Behind it stood the four-operand hit adder of each group
(``merge_group_hits``, -67.3 ps) and the first-slot carry chain into the slot
numbers of the tables (``previous_slot``, -25.2 ps). The second stage of the boxes
met by 12 ps with three levels of compare and select and a five-operand sum, and
failed by 29.5 ps once the first step had changed the synthesis around it.

3 Fixes
=======

The steps below were each placed, passed the testbench and were committed.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Change
   * - 1
     - The tables compare the incoming run with their entries on the edge that
       takes it, against the entries as the match cycle will see them (with the
       append of the update cycle), and hold one hit bit for each entry. The wait
       decision takes any hit from a plain OR, since every entry names a slot. The
       joined set is registered in four copies (control, box fields, hit counts,
       table entries), and the target slot is chosen in the match or wait cycle.
   * - 2
     - Each minimum and maximum of the boxes is found one comparator deep: every
       pair of values is compared at once and the joined set only selects, so the
       slot values are compared from their registers. The hit counts and the run
       length are reduced to a sum and a carry vector in the update cycle, and the
       second stage adds only the two. The entry being appended takes one shared
       comparison with the held run.
   * - 3
     - The run length is registered when the run is taken. The count saturates
       when the low 14 bits of the two vectors carry out or either vector has a
       bit above them, which holds because the vectors never drop a carry, so
       only 14 bits need a carry chain.

The match cycle now relies on no run being taken in a match or wait cycle, which
the assertion ``take_outside_match`` in ``hmt_merger`` checks. It was seen to fail
on a copy of the merger with ``run_ready`` held high and to hold on the committed
RTL, in a small harness outside the repository. The rewritten boxes were compared
with the previous ones over 200,000 random cycles, with counts that saturate, in
another such harness, and mutants of the run length and of each saturation term
were caught there.

4 Results
=========

The failing ends by unit are listed below, before the first step and after the
third (``build/merger/hmt_tile/place``, placed again from the committed RTL with
the same result).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Ends before
     - Worst before (ps)
     - Total before (ps)
     - Ends after
     - Worst after (ps)
     - Total after (ps)
   * - ``u_merger.u_boxes``
     - 50
     - -67.3
     - -990.4
     - 2
     - -1.8
     - -3.3
   * - ``u_merger``
     - 12
     - -53.4
     - -299.9
     - 8
     - -16.5
     - -52.0
   * - ``u_merger.u_tables``
     - 88
     - -25.2
     - -850.1
     - 0
     - +18.6
     - 0
   * - ``u_run_queue``
     - 0
     - met
     - 0
     - 2
     - -2.6
     - -4.4
   * - Tile
     - 150
     - -67.3
     - -2140.1
     - 12
     - -16.5
     - -59.7

The steps are compared below. Cells are the synthesis count, against 35,142 at the
start with 11,016 registers; the last step has 11,102 registers and a placed
design area of 7,033 um2 against 7,071 um2.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 14 40

   * - Step
     - Commit
     - Worst (ps)
     - TNS (ps)
     - Cells
     - Worst end
   * - start
     - ``5da9d76``
     - -67.3
     - -2140.1
     - 35,142
     - ``u_boxes.merge_group_hits[30]``
   * - 1
     - ``731d4c7``
     - -44.7
     - -5045.3
     - 34,534
     - ``u_tables.current_hit[30]``
   * - 2
     - ``60aab79``
     - -32.8
     - -267.1
     - 33,750
     - ``u_boxes.merge_sum[8]``
   * - 3
     - ``ac8df04``
     - -16.5
     - -59.7
     - 33,977
     - ``target_slots[10]``

The worst path after step 3 runs in the match cycle from ``held_next_row``
through two buffers (150 ps), the table selects, the slot decode and the OR of the
matched slots, to the first-slot choice of ``target_slots``. The path lines below
are from ``place.units.txt``.

.. code-block:: text

     63.2   63.2 v u_merger.held_next_row$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
     60.3  141.0 ^ load_slew10101/Y (BUFx3_ASAP7_75t_L)
     73.1  214.0 ^ load_slew10102/Y (BUFx3_ASAP7_75t_L)
      0.0  628.2 ^ u_merger.target_slots[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    -35.3  611.7   library setup time
           -16.5   slack (VIOLATED)

5 Not kept
==========

Two further steps were placed and not committed. The first chose the kept slot in
the update cycle again, from the control copy of the joined set, and selected the
hits of one table when the run is taken, which removed the match-cycle path above
(``previous_slot`` met by 35.0 ps). The tile reached -29.8 ps, at
``merge_sum`` behind a copy of the joined set whose flop took 150 ps to drive its
masks, and at ``entry_hit`` through the widening of the held run. The second
also widened the run when it is taken and split the mask copy by count bits. The
merger reached -19.1 ps (``merge_sum``), but the tile reached -33.8 ps in
``u_run_queue``, whose head register was placed 16 um from the logic that feeds
it, on the side of the merger comparisons that load its outputs. In these runs a change
moved paths it did not touch by 20 to 30 ps, so neither step was taken over step 3.

6 Not checked
=============

* The stages after placement were not run, so repair, the clock tree and routing
  have not seen these paths. Hold was not looked at beyond its worst end, which is
  -10.0 ps from ``scan_in[0]`` to the first flop of a chain, from the scan input
  budget that the constraints gained during these runs.
* The FF corner was not read for setup.
* Equivalence was not checked. Function was checked by the bench script (12 tests,
  each BENCH PASS) and by ``signoff run signoff/hmt_top.toml -j 3 --only
  lock,design,bench --out build/merger/fn`` (lock, design and bench PASS, 16 of 16
  bench items). The model tests (16) pass and read no RTL.
* ``u_run_queue`` fails by 2.6 ps into its head register. The comparisons made when
  a run is taken load ``run_start``, ``run_end`` and ``run_class`` with 64 entry
  comparisons, which the queue did not drive before.
