..
   ----------------------------------------------------------------------------
   008_top_signoff.rst  Clean rebuild and whole sign-off of the top
   ----------------------------------------------------------------------------

================================================
Run 008: clean rebuild and sign-off of the top
================================================

1 Cause
=======

The CI run of commit f442bbe failed after 1,065 s at the top's floorplan, which
could not read ``hmt_tile_FF.lib``. In ``flow/flow.mk`` the top's floorplan
depended on the tile's abstract alone, which the slow view's session writes, so a
clean build reached it before the fast and typical views existed. The same file
named the slow view for the top's synthesis through a wildcard. On a clean build
the top was therefore synthesized without the tile's timing and synthesized again
once the view existed. The top of run 007 had also been synthesized against a copy
of an earlier tile view, so no clean build gave exactly that netlist.

2 Fix
=====

The slow view is a plain prerequisite of the top's synthesis, and all three views
are prerequisites of its floorplan (commit 48ba88b). The top was then built again
from synthesis on the tile of run 007 with ``make hmt_top-gds hmt_top-views`` at
four threads, which took 3.5 minutes.

A clean clone of commit 48ba88b ran ``.ci/run`` with an empty home folder and
passed in 32 minutes. Its synthesized and final netlists and its final DEFs of
both levels are identical to those of the build that was signed off, and so are
the tile's timing views. Only the GDS files differ, by their time stamps.

3 Result
========

``signoff run signoff/hmt_top.toml -j 10 --record`` ended in SIGNOFF PASS after
42 minutes (29 checks passed, 5 not applicable), with the tile's whole run of run
007 as its ``levels`` input. ``make signoff`` then passed every own script on the
two whole runs. The table below compares the figures with those of run 007.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 007
     - Run 008
     - Limit
   * - verdict of the whole run
     - FAIL (drc)
     - PASS
     -
   * - setup slack, func SS (``rec_tready`` to the output skid)
     - +60.3 ps
     - +15.1 ps
     - 0
   * - hold slack, FF (func and shift)
     - +3.1 ps
     - +9.7 ps
     - 0
   * - port skew at SS (clk), clock slew at the registers (TT)
     - 8.9 ps, 21.8 ps
     - 10.0 ps, 22.5 ps
     - 33.4 ps, 60 ps
   * - static drop at the workload, VDD and VSS
     - 0.90%
     - 0.50%, 0.54%
     - 1.8%
   * - power at the workload (SS)
     - 75.13 mW
     - 75.24 mW (spine 11.66 mW)
     -
   * - DRC markers
     - 530
     - 0
     - 0
   * - cells: synthesized, placed top, whole block
     - 33,206, 41,673, 349,545
     - 33,068, 41,751, 349,623
     - 84,000 synthesized
   * - lines, branches; mutants, control mutants
     - 100%, 99.46%; 28 of 30, 19 of 20
     - unchanged
     - 90%; 26, 14
   * - flat timing over both levels: func SS setup, FF hold
     - +25.8 ps, +8.4 ps
     - +18.0 ps, +9.7 ps
     - 0
   * - insertion delay and skew over every flop of both levels (SS)
     - 602.7 ps, 54.5 ps
     - 613.2 ps, 59.5 ps
     - 650 ps, 120 ps
   * - worst drop under a tile placement at 1.25 times the workload
     - 1.02%
     - 1.04% (``u_tile0``/``u_tile1``, VDD)
     - 3%

The setup slack of the top fell from +60.3 to +15.1 ps because the new synthesis
saw the final tile's view. Its worst path is now the input ``rec_tready`` into the
record output's skid register, whose budget the SDC derives from the mean clock
arrival. Flat timing over both levels has the same worst setup path, at +18.0 ps,
with five hold buffers on it that the input's minimum delay of 0 asks for.

4 Open
======

The mutation survivors are those of run 007 (``all`` 25 and 27, ``control`` 101 at
the top, ``all`` 12 and ``control`` 94 at the tile). The top's grid picture,
``doc/images/hmt_top_grid.png``, was drawn from this run's final DEF with
``IMAGE_GRID=1``.
