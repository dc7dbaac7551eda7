..
   ----------------------------------------------------------------------------
   010_distribution_names.rst  Distribution register names and the flow's gate
   ----------------------------------------------------------------------------

==========================================================
Run 010: distribution register names and the flow's gate
==========================================================

1 Cause
=======

The top's sign-off configuration listed every register of ``u_distribution``
under ``[[retimed]]``, although nothing in it is retimed. The spine and
latency-match vectors of each column were declared from the column's first
pixel (``logic [PIXELS-1:LOW] spine_data``), and synthesis names the bits of such
a vector by their offset from the lowest index. 18 registers of column 1 therefore
paired with the wrong RTL bits by name, and the entry took the whole
distribution out of the rtl check. This is an RTL change after freeze, made for
that reason alone.

The flow also wrote its setup, hold and router reports without failing on them,
so CI could pass a routed level with a router marker or a negative slack.

2 Fix
=====

The vectors of ``rtl/top/hmt_distribution.sv`` now start at index 0, with bit i
holding pixel ``LOW + i`` and the column's offset in every index expression
(commit 646c6c5), and the ``[[retimed]]`` entry is gone (commit a6abe13). The
function of the block is unchanged: the synthesized top proves equal to the RTL,
and the bench passes.

``flow/gate.tcl`` now checks the final database of each level before its GDS is
written (commit a50a4df): router markers of the last detailed route, open nets,
supply pins off their net and faults in each supply grid, placement faults, and
setup and hold at SS and FF in both modes, each mode in a session of its own with
the flow's extraction and its SDC read as sign-off reads it. A failing item that
``signoff/pending`` names as ``LEVEL.gate.ITEM`` says OPEN. ``make gate-case``
shows it failing on a router report with one marker and on a 500 ps clock.

The top was built again from synthesis with ``make hmt_top-gds`` (3 minutes at
four threads; the same final DEF came out at eight threads), on the tile of run
007, which is unchanged.

3 Result
========

``signoff run signoff/hmt_top.toml -j 4 --only rtl,equiv`` passed without the
entry (6 of 6 items each). The gate passed on both levels:

.. code-block:: text

   PASS gate hmt_top drc: 0 markers in build/hmt_top/eco/eco.drc.rpt
   PASS gate hmt_top routing: 42933 nets routed
   PASS gate hmt_top supply: 0 of 222424 supply pins off their net, 0 faults in the grids of VDD and VSS
   PASS gate hmt_top placement: 0 faults among 111212 instances
   PASS gate hmt_top setup/func: worst 9.3 ps at SS, 151.5 ps at FF
   PASS gate hmt_top hold/func: worst 27.5 ps at SS, 10.9 ps at FF

The top's whole run, ``signoff run signoff/hmt_top.toml -j 4 --record``, took 82
minutes and passed 28 checks. It failed ``levels`` alone, as it must: the tile's
run of run 009 had been made before the change to ``hmt_distribution.sv``, which
the tile's bench also reads, so that run no longer stands for the current RTL.

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail hmt_tile: build/signoff/hmt_tile/report.json says PASS, but changed since: rtl/top/hmt_distribution.sv
   SIGNOFF FAIL hmt_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures of the top in ``runs/signoff.csv`` are this run's. Both
levels are run whole again by ``make signoff`` in run 011. The table below
compares the top's figures with run 009.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Run 009
     - Run 010
     - Limit
   * - setup slack, func SS
     - +15.1 ps
     - +13.0 ps
     - 0
   * - hold slack, FF
     - +9.7 ps
     - +10.8 ps
     - 0
   * - worst setup path
     - ``rec_tready`` to the output skid
     - ``pix_valid`` to ``u_pixel_input.pad_beat[2]``
     -
   * - drop at the workload (worst rail)
     - 0.54%
     - 0.53%
     - 1.8%
   * - power at the workload (SS)
     - 75.24 mW
     - 75.16 mW
     -
   * - cell area, wire length
     - 9,620 um2, 398,869 um
     - 9,585 um2, 398,418 um
     -
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0
   * - lines, branches; mutants, control mutants
     - 100%, 99.46%; 29 of 30, 19 of 20
     - unchanged, same survivors
     - 90%; 26, 14

4 Open
======

The bench was extended during this run (counter saturation in the ``frames`` and
``run_limit`` runs), so its mutants step read a bench that changed while it ran;
run 011 repeats every check on the committed bench. The same two mutants of the
top survive (``all`` 25, ``control`` 101).
