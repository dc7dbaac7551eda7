..
   ----------------------------------------------------------------------------
   007_signoff.rst  Whole sign-off runs of both levels and RTL freeze
   ----------------------------------------------------------------------------

==============================================
Run 007: whole sign-off of both levels
==============================================

1 What was run
==============

``signoff run signoff/hmt_tile.toml`` and then ``signoff run signoff/hmt_top.toml``
were run whole on the final layouts of the flow (tile of run 004, top rebuilt on
the tile's final views after run 005), each with ``--record``, so that
``runs/signoff.csv`` holds their main figures. The project's own scripts (run 006)
were then run on the two whole runs with ``make signoff``. Each run's failing items
are grouped by class below, with the cause and the fix.

2 Tile
======

The tile took three whole runs. The table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - Run
     - Verdict
     - Failed
     - Fix
   * - 1
     - FAIL
     - function: coverage 87.4% of lines and 75.4% of branches; gatesim, every
       start, on the record FIFO's check ``tile_fields_clear`` at time 0;
       mutants 2 of 30 and 2 of 20. project: record (no ``runs/signoff.csv``)
     - the tile's bench runs all twelve runs of the top's bench, not only the
       workload; each module's checks wait for its first reset edge, and the
       bench takes no transfer before the core reset has reached the ports
       (commit a35abdb); ``--record``
   * - 2
     - FAIL
     - function: mutants 23 of 30 (bar 26), control 19 of 20
     - two case generators reach six of the seven survivors (commit 9dde842)
   * - 3
     - PASS
     - nothing (26 checks passed, 8 not applicable)
     -

Run 3 took 29 minutes at ``-j 6``. Its main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - setup slack, func SS
     - +29.3 ps
     - 0
   * - hold slack, func FF
     - +10.7 ps
     - 0
   * - clock latency, skew, port skew (SS)
     - 193.7 ps, 18.3 ps, 7.9 ps
     - port skew 30 ps
   * - clock slew at the registers (TT)
     - 31.0 ps
     - 60 ps
   * - power at the workload (SS)
     - 7.95 mW (clock 2.67 mW, leakage 0.71 mW)
     -
   * - static drop at the workload
     - 0.34% (2.11 mV)
     - 0.6%
   * - cells: synthesized, placed
     - 33,977 and 38,484 (11,102 registers)
     - 70,000 planned x 1.5
   * - utilization
     - 65.0% of 11,348 um2
     -
   * - lines, branches
     - 100%, 100%
     - 90%
   * - mutants, control mutants
     - 29 of 30, 19 of 20
     - 26, 14

The two survivors left are the tile's ``in_ready`` held by its own reset, which the
top's ports cannot show because ``pix_ready`` also needs ``CTRL.ENABLE``, which
no write can set that soon after a core reset, and one clock-gate enable in the
run scan.

3 Top
=====

The top took three whole runs. The first was stopped during its DRC windows, once
its lvs failure showed that its GDS was wrong. The second was stopped when its
power check counted the tiles at 0 mW: it had started while the tile's third run
was still writing its report.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - Run
     - Verdict
     - Failed
     - Fix
   * - 1
     - stopped
     - decks: lvs, the four mirrored tiles of the south row 115.29 um too low in
       the GDS. logic: rtl, 18 registers of the distribution's column 1 paired
       with the wrong RTL bits
     - the GDS merge reads every LEF by its full path (commit 45058e9); the
       distribution is listed under ``[[retimed]]``, since synthesis names the
       bits of a vector that starts at index 29 by offset, and the equivalence
       proof finds the netlist equal to the RTL (commit 2654667)
   * - 2
     - stopped
     - layout: power took each tile at 0 mW
     - run again once the tile's report stood
   * - 3
     - FAIL
     - decks: drc, two rules that stock blocks do not break. M9.W.5: 20
       markers, one at each sampled 16 um M9 bump pad, against the kit's 2 um
       maximum M9 width. V1.S.3: 510 corner-to-corner V1 spacing markers in
       the spine, periodic with the 2.7 um pitch of its M5 straps
     - both listed in ``signoff/pending`` with their cause: the pads are to be
       drawn as strips of at most 2 um, and the spine is to get M2 rails as the
       tile has, so that the V1s of its via stacks get an M2 end cap

Run 3 took 31 minutes at ``-j 12`` and passed the 28 other checks, ``levels``
among them on the tile's third run. Its main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - setup slack, func SS
     - +60.3 ps
     - 0
   * - hold slack, FF (func and shift)
     - +3.1 ps
     - 0
   * - clock latency, skew, port skew (SS, top's registers)
     - 535.0 ps, 51.0 ps, 8.9 ps
     - port skew 30 ps
   * - clock slew at the registers (TT)
     - 21.8 ps
     - 60 ps
   * - power at the workload (SS), tiles at their own run's power
     - 75.13 mW
     -
   * - static drop at the workload
     - 0.90% (5.69 mV)
     - 1.8%
   * - cells: synthesized, placed (top), logic cells of both levels
     - 33,206, 41,673, 304,959
     - 56,000 planned x 1.5
   * - lines, branches
     - 100%, 99.46%
     - 90%
   * - mutants, control mutants
     - 28 of 30, 19 of 20
     - 26, 14
   * - DRC markers in rules that stock blocks do not break
     - 530 (in 285 of 1,421 windows)
     - 0

3.1 After run 3
---------------

The two rules were fixed in the top's grid (commit 3a03c1d): each 16 um pad is
drawn as six upright 1.6 um M9 strips at the straps' 1 um spacing, fed at the via
arrays between the strips and the M8 straps below (276 VDD and 396 VSS points),
and the spine has M2 rails as the tile has. The top was rebuilt from its
floorplan on the same tile and checked by a partial run
(``--only drc,lvs,grid,power,ir,routing,slack,placement``), whose results are
listed below. No whole run of the rebuilt top has been made yet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run 3
     - Rebuilt top, partial run
   * - drc
     - FAIL: M9.W.5 (20), V1.S.3 (510)
     - PASS
   * - ir (drop at the workload)
     - 0.90%
     - 0.50%
   * - slack
     - PASS: +60.3 ps setup, +3.1 ps hold
     - FAIL: hold in shift mode at SS -0.3 ps, ``scan_in[32]`` to the first flop
       of chain 32
   * - lvs, grid, power, routing, placement
     - PASS
     - PASS

The top now runs the ECO stage on its routed database, as the tile does (commit
41a187c). On the rebuilt top with the ECO, a sign-off slack check
(``--only slack``) passed every item, with setup +37.6 ps and hold +9.8 ps, and a
second (``--only lvs,routing,grid,placement``) passed all four. drc, ir and the
function and logic checks were not run again after the ECO, which rerouted only
the nets it changed, and no whole run of this layout has been made.

4 Own scripts
=============

``make signoff`` on the two whole runs gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Script
     - Figure
     - Verdict
   * - scan shift
     - tile 4 chains, top with the tiles 36 chains of 85 to 6,201 flops, 107,504
       flops, every bit at every output
     - PASS
   * - reset, four-state
     - controls known in all 440 samples after both resets
     - PASS
   * - flat timing
     - func SS setup +25.8 ps, hold +19.4 ps; func FF +160.9, +8.4; shift SS
       +472.5, +18.9; shift FF +569.0, +8.4
     - PASS
   * - clock tree, SS
     - ``clk``: 107,419 flops, insertion 602.7 ps (650), skew 54.5 ps (120);
       ``pclk``: 85 flops, 106.7 ps, 1.1 ps
     - PASS
   * - clock slew
     - no clock-path limit in the SDC; worst 90.3 ps at SS, 66.2 ps at FF
     - N/A
   * - SLVT share
     - tile 1.1%, top 0.9%, block 1.1% of 349,545 cells (32%)
     - PASS
   * - floorplan
     - tile 64.6% of its rows; channels 10.01 to 10.06 um (12 um)
     - PASS
   * - power
     - block 75.13 mW: each tile 7.947 mW, spine 11.56 mW
     - PASS
   * - drop under each tile placement, 1.25 x workload
     - worst 1.02% at ``u_tile0`` VDD (3.03 mV in the top and 2.11 mV in the
       tile), 0.89% at ``u_tile0`` VSS; the east columns 0.66 to 0.80% (3%)
     - PASS

5 RTL freeze
============

RTL freeze is declared at this run. The tile's placed cell area is 7,033 um2 at
62% of a core of 99.36 um by 114.21 um, which is the outline of 100.44 um by
115.29 um that the tile has been built in since run 004. The block's outline is
480.60 um by 282.96 um. The tile's configuration holds its die area as a goal from
here on. After freeze an RTL change needs a reason from a report, a review or a
failing test.

6 Not checked
=============

The drop under each tile placement is the sum of two static analyses with ideal
supplies at the bumps; no dynamic drop was analysed. Glitch power is left out,
since the workload's activity comes from a simulation without cell delays. The
kit has no antenna rules and no LVS deck, so antennas were not checked and LVS
traced the metal to the cells' pins without extracting devices.
