..
   ----------------------------------------------------------------------------
   release_notes.rst  Release notes of Calambac-HMT
   ----------------------------------------------------------------------------

===============================
Calambac-HMT release notes
===============================

1 Release 2.2
=============

Release 2.2 of Calambac-HMT is the low-power grade: release 2.1's function and
targets at 155.37 mW of block power at the peak workload, 19.3% below release
2.1's 192.48 mW, against the 173.2 mW asked. It is a drop-in replacement of
release 2.1, with the same die, bumps, top pins, tile outline, tile pins and
grid. Every figure of this release comes from run 022, one ``make signoff`` from
a clean clone of commit 21fea86 with ``TOOL_THREADS=4``, ``SIGNOFF_JOBS=8`` and
``SIGNOFF_RECORD=--record``.

1.1 Change
----------

The tile's line buffer writes one beat column of its history a beat, behind a
clock gate of its own, and reads the window by column, in place of a shift chain
that clocked all 1,792 history flops on every beat (design specification,
section 14.3). Its outputs are release 2.1's on every cycle with ``scan_en`` at
0. The line buffer draws 3.18 mW against 8.22 mW, and the tile 17.56 mW against
22.24 mW. Both levels were laid out afresh with release 2.1's spare plan and
settings. Release 2.2 against release 2.1 is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (run 018)
     - Release 2.2 (run 022)
   * - block power, tile power, spine
     - 192.48, 22.24, 14.57 mW
     - 155.37, 17.56, 14.86 mW
   * - worst setup at SS: tile, top, flat
     - +35.3, +10.2, +10.3 ps
     - +34.9, +10.8, +4.6 ps
   * - worst hold at FF: tile, top, flat
     - +9.6, +9.6, +9.6 ps
     - +8.4, +9.8, +8.4 ps
   * - SLVT share of the block
     - 6.2%
     - 7.6% (tile 8.1%, top 3.5%)
   * - placed cells of the block, spares among them
     - 352,749, 4,192
     - 360,497, 4,192
   * - insertion delay, skew (every flop, SS)
     - 622.3 ps, 60.6 ps
     - 601.9 ps, 49.1 ps
   * - worst clock transition at SS, ``clk`` and ``pclk``
     - 58.6 ps, 56.8 ps
     - 61.2 ps, 56.0 ps
   * - worst placement drop at 1.25 times, VDD and VSS
     - 2.34%, 1.98%
     - 1.70%, 1.63%

Each tile's scan chains hold 2,783 flops, and a functional reset must follow a
scan test (integration notes, section 14.2). ``make signoff-2.1``, ``make
signoff-2.0``, ``make signoff-1.1`` and ``make signoff-1.0`` repeat the sign-off of
the earlier releases, and ``make releases-unchanged`` checks their final DEFs
against their checksums.

1.2 Runs
--------

The runs of this release are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Result
   * - 021
     - the first layouts of release 2.2 in the working tree and their whole
       sign-off runs: the tile at 17.564 mW, the block at 155.37 mW, every check
       passing but the record check, which had no figures yet
   * - 022
     - ``make signoff`` of release 2.2 from a clean clone: SIGNOFF PASS at both
       levels, every own script passing, the layouts equal to run 021's byte
       for byte
   * - 023
     - ``make releases-unchanged`` from a clean clone: the final DEFs of releases
       1.0 to 2.1 equal to their checksums

1.3 Open items
--------------

The items below are open in release 2.2.

* The clock transition of ``clk`` reads 61.2 ps against its limit of 62 ps.
* The flat setup slack is +4.6 ps.
* The bounded proof of the line buffer covers streams without gaps or later
  resets, which rest on the miter's random streams.
* Each tile copy's own power from its own activity was not taken; each
  placement's drop is judged at the tile run's power.
* CI took 39 minutes on a shared machine, against the 30 it aims at.
* Release 2.1's open items (section 2.3) stay.

2 Release 2.1
=============

Release 2.1 of Calambac-HMT tells a frame's dropped runs by cause: bit 58 of
the frame-end record, reserved before, is ``full``, 1 if the tile dropped a run
in the frame because all 16 component slots held open components. The layouts
hold spare cells at both levels, so that this change and the next can be made
on the metal masks alone, and this change was made so. Every target of release
2.0 holds: 625 ps, drop-in for release 1.1, and the drop limits. Every figure of
this release comes from run 018, one ``make signoff`` from a clean clone of
commit 5919e7d with ``TOOL_THREADS=4``, ``SIGNOFF_JOBS=8`` and
``SIGNOFF_RECORD=--record``. Run 020, one ``make signoff`` from a clean clone of
commit 436bfe9, which makes the metal stage time the bound patch before
routing, repeated them: its record check found every figure within its bounds
of run 018's.

2.1 Change
----------

The base is release 2.0 laid out again with 25 spare clusters in the tile and
62 at the top, each of two scan flops and twelve LVT gates of nine kinds, inputs
tied low and outputs open; every logic cell lies within 20 um of a cluster's
centre, and the spares take 0.69% of the tile's and 1.30% of the top's
standard-cell area. The base's top builds its tree within the clock transition
limits itself. The change was made on the base's final tile by metal only: four
spare gates and one spare flop of cluster 2 hold the new logic, the flop joins
its unit's clock leaf and the tile's scan chain 0, and 16 nets were routed
again; no cell was added, removed, moved or resized. The top keeps the base's
layout. The change takes the tile's M1 to M6 and V1 to V5 masks; the base layers
and V6 to M9 are unchanged. Release 2.1 against release 2.0 is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (run 016)
     - Release 2.1 (run 018)
   * - worst setup at SS: tile, top, flat
     - +44.7, +13.9, +16.1 ps
     - +35.3, +10.2, +10.3 ps
   * - worst hold at FF: tile, top, flat
     - +10.0, +9.8, +9.8 ps
     - +9.6, +9.6, +9.6 ps
   * - SLVT share of the block
     - 7.8%
     - 6.2% (tile 6.6%, top 2.9%)
   * - placed cells of the block, spares among them
     - 349,576
     - 352,749, 4,192
   * - insertion delay, skew (every flop, SS)
     - 613.7 ps, 37.8 ps
     - 622.3 ps, 60.6 ps
   * - worst clock transition at SS, ``clk`` and ``pclk``
     - 57.7 ps, 58.1 ps
     - 58.6 ps, 56.8 ps
   * - tile power, block power
     - 22.17 mW, 192.02 mW
     - 22.24 mW, 192.48 mW
   * - worst placement drop at 1.25 times, VDD and VSS
     - 2.30%, 1.95%
     - 2.34%, 1.98%

The base's top reads ``pclk`` through a repeater beside its pin, which adds
about 26 ps to the mean ``pclk`` arrival from which the APB port budgets count
(design review, section 6).
``make signoff-2.0``, ``make signoff-1.1`` and ``make signoff-1.0`` repeat the
sign-off of the earlier releases, and ``make signoff`` checks their final DEFs
against their checksums.

2.2 Runs
--------

The runs of this release are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Result
   * - 017
     - the first base and metal-only ECO in the working tree, and whole
       sign-off runs of both tile configurations (SIGNOFF PASS)
   * - 018
     - ``make signoff`` of release 2.1 from a clean clone: SIGNOFF PASS at both levels of the base and at the ECO's tile, SIGNOFF OPEN at the ECO's top (its frozen check, pending as a limit of the sign-off command), every own script passing on both configurations, releases 1.0, 1.1 and 2.0 unchanged; the base top's run, ended by the out-of-memory killer, was run again in the same clone
   * - 019
     - whole sign-off runs of the ECO's tile and top on the layouts of this
       machine's build folder, made by the flow of run 018's commit (SIGNOFF
       PASS and OPEN, the same figures, the record check passing), the top's frozen check tried again, and the power of each tile
       copy from its own activity: 22.037 to 22.342 mW, worst placement 2.34%
       on VDD and 1.99% on VSS at 1.25 times (power and drop report, section 8)
   * - 020
     - ``make signoff`` of release 2.1 from a clean clone of 436bfe9, after the
       metal stage began timing the bound patch before routing (+77.2 ps of
       setup, +18.8 ps of hold): the same verdicts and figures as run 018, the
       record check passing in all four runs, the layouts unchanged byte for
       byte, and ``make handoff`` passing

2.3 Open items
--------------

The items below are open in release 2.1.

* The top's frozen check cannot run on the unchanged top ("frozen.start is the
  final layout itself"). It and the cell-count goals that it measures are
  pending with 'tool:' reasons, and a byte comparison of the top's DEF with the
  base's stands in, so the top's run is SIGNOFF OPEN. Run 019 tried it again
  with the same stop; with the base's final database as the start instead, the
  check stops on that database's newer schema.
* The tile's frozen layers, V6 to M9, hold no signal wire in the tile, since the
  patch's nets take every routing layer.
* The binding of spares chooses by distance alone. Since run 020 the metal
  stage stops before routing on a bound patch that misses timing, but it does
  not bind again by itself. The tile's clusters sit on a grid rather than by
  logic density.
* Release 2.0's open items (section 3.3) stay, but for the top's clock ECO
  stage, which the base does not need.

3 Release 2.0
=============

Release 2.0 of Calambac-HMT is a speed grade of release 1.1: the same function,
laid out afresh with the core clock ``clk`` at 1.6 GHz (625 ps), in the same
outline, with the same bumps and pins, so that it takes release 1.1's place in
the processor's floorplan and package. Every other target is unchanged, port
budgets included in picoseconds. Every figure of this release comes from run
016, one ``make signoff`` from a clean clone of commit 422fca7 with
``TOOL_THREADS=4`` and ``SIGNOFF_JOBS=8``, in which both whole sign-off runs of
the grade ended in SIGNOFF PASS, every own sign-off script passed at the
grade's limits, and the rebuilt databases of releases 1.0 and 1.1 came out
identical to run 014's.

3.1 Change
----------

Both levels were synthesized at 625 ps from release 1.1's patched sources and
laid out by the flow's stage scripts with the grade's SDCs and settings (design
specification, section 12). The pins are release 1.1's, placed exactly, and the
grade's top runs release 1.1's clock ECO script as a stage to hold its clock
transitions to the grade's limits of 62 ps on ``clk`` and 80 ps on ``pclk``. The
grid is unchanged. The grade against release 1.1 is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 014)
     - Release 2.0 (run 016)
   * - period of ``clk``
     - 667 ps
     - 625 ps
   * - worst setup at SS: tile, top, flat
     - +27.8, +12.5, +10.6 ps
     - +44.7, +13.9, +16.1 ps
   * - worst hold at FF: tile, top, flat
     - +6.1, +10.8, +6.0 ps
     - +10.0, +9.8, +9.8 ps
   * - SLVT share of the block
     - 1.1%
     - 7.8% (tile 8.6%, top 2.0%)
   * - insertion delay, skew (every flop, SS)
     - 614.8 ps, 33.8 ps
     - 613.7 ps, 37.8 ps
   * - worst clock transition at SS, ``clk`` and ``pclk``
     - 63.7 ps, 59.5 ps
     - 57.7 ps, 58.1 ps
   * - tile power, block power
     - 20.78 mW, 179.89 mW
     - 22.17 mW, 192.02 mW
   * - worst placement drop at 1.25 times, VDD and VSS
     - 2.18%, 1.82%
     - 2.30%, 1.95%

The hand-off (``make handoff``) now writes the grade's views, with SDCs at
625 ps. ``make signoff-1.1`` and ``make signoff-1.0`` repeat the sign-off of the
earlier releases.

3.2 Runs
--------

The runs of this release are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Result
   * - 015
     - the grade's first layouts in the working tree: release 1.1's pins taken
       exactly, the clock ECO stage on the top, and a whole sign-off that
       recorded the grade's figures
   * - 016
     - ``make signoff`` of release 2.0 from a clean clone: SIGNOFF PASS at both
       levels of the grade, every own script passing, releases 1.0 and 1.1
       unchanged

3.3 Open items
--------------

The items below are open in release 2.0. None of them is a failing check.

* The grade's top needs the clock ECO stage after routing, since its tree
  script does not read the clock transition limits.
* Sign-off's electrical check does not apply the SDC's clock-path transition
  limits; the project's clock-slew script judges them.
* The open items of release 1.1 (section 4.3) stay open, with the same two
  surviving mutants.

4 Release 1.1
=============

Release 1.1 of Calambac-HMT is release 1.0 with one change of function: bits
31:16 of each tile's frame-end record, reserved and 0 in release 1.0, carry
``records``, the number of component records that the tile sent for that frame,
saturating at 65,535 (interface specification, section 5.2). A receiver can
then check that every record of a frame arrived. No port, register, other field,
order rule or target changes. Every figure of this release comes from run 014,
one ``make signoff`` from a clean clone of commit 0e22b8f with ``TOOL_THREADS=4``
and ``SIGNOFF_JOBS=8``, in which both whole sign-off runs ended in SIGNOFF PASS
and every own sign-off script passed, the clock-slew script judging the limits.
Commit 0e22b8f is the last that changes the design, the flow, the constraints, a
bench or a sign-off configuration; the commits after it add documents and run
records, and mend the hand-off's collection script.

4.1 Change
----------

The change is an ECO on release 1.0's routed tile. Release 1.0's RTL, bench and
model stay as they are; the RTL, model and bench changes are patches in ``eco/``
that make applies to a copy, and the ECO stage copies the changed logic of the
resynthesized tile into release 1.0's final tile database (design
specification, section 11). The release is also signed off with clock
transition limits of 65 ps on ``clk`` and 80 ps on ``pclk`` (section 6.3), which
four clock nets of release 1.0 broke; a clock ECO mends them at both levels
(section 11.4). The layouts changed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Against release 1.0
     - Tile
     - Top
   * - cells added
     - 107 (88 gates and 16 flops of the patch, 1 clock buffer, 2 hold buffers)
     - 3 clock buffers, and 2 taps in a new row beside the ``pclk`` pin
   * - cells removed, resized, moved
     - 1, 1, 0
     - 0, 0, 0
   * - nets rerouted
     - 207
     - 11
   * - worst setup at SS
     - +29.3 ps to +27.8 ps
     - +13.0 ps to +12.5 ps (flat +12.9 ps to +10.6 ps)
   * - worst hold at FF
     - +10.7 ps to +6.1 ps
     - +10.8 ps to +10.8 ps (flat +10.7 ps to +6.0 ps)
   * - scan chains
     - chain 0 of 2,791 flops, 16 more
     - unchanged
   * - abstract
     - identical
     - the top's views written again against the tile's

The hand-off (``make handoff``) now writes release 1.1's views: the tile's from
the ECO'd database and the top's GDS with the ECO'd tile merged. The sign-off
of release 1.0 is repeated by ``make signoff-1.0``.

4.2 Runs
--------

The runs of this release are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Result
   * - 013
     - the ECO stages on release 1.0's databases: the patch proved equal to the
       resynthesized netlist, no cell of release 1.0 moved, the clock nets
       within their limits
   * - 014
     - ``make signoff`` of release 1.1 from a clean clone: SIGNOFF PASS at both
       levels and every own script passing, the clock-slew script judging the
       limits

4.3 Open items
--------------

The items below are open in release 1.1. None of them is a failing check.

* The count saturates only past 16,384 component records a frame, which no
  frame of at most 2,048 rows carries, so only the tile's own bench reaches it,
  with a longer frame on the tile's pins.
* Sign-off's electrical check does not apply the SDC's clock-path transition
  limits; the project's clock-slew script judges them.
* The per-copy power tables of the power and drop report are release 1.0's.
* The open items of release 1.0 (section 5.3) stay open, with the same two
  surviving mutants.

5 Release 1.0
=============

Release 1.0 of Calambac-HMT is the hardened classifier block ``hmt_top`` in ASAP7
at 1.5 GHz, with eight copies of the hardened tile ``hmt_tile``, signed off at
both levels. Every figure of this release comes from run 012, one ``make
signoff`` from a clean clone of commit 5d3b8d4 with ``TOOL_THREADS=4`` and
``SIGNOFF_JOBS=8``, in which both whole sign-off runs ended in SIGNOFF PASS and
every own sign-off script passed. Commit 5d3b8d4 is the last that changes the
design, the flow, the constraints, a bench or a sign-off configuration; the
commits after it add documents, pictures and run records only.

5.1 Contents
------------

The release contains the items listed below. ``make`` builds every result from
the repository and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Content
   * - RTL
     - the tile and the top in SystemVerilog, one module a file, with the clock
       gate and synchronizer wrappers
   * - Testbench
     - the self-checking top-level bench with its reference model and twelve
       runs, among them the peak workload, the run-rate limit, resets in
       mid-traffic and the counters past their limits; a bench of the tile
       alone for its reset rule
   * - Constraints
     - SDC of each level in the functional and scan-shift modes
   * - Flow
     - synthesis, scan, floorplan, power grid, placement, repair, clock tree,
       routing, ECO and final stages of both levels, with a gate on each final
       database
   * - Sign-off
     - the configurations of both levels with the specification's locked limits,
       and the own scripts for what the sign-off command does not judge
   * - Hand-off
     - ``make handoff``: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF at
       each corner, SDC by mode and corner, and the bump sites, each read back
       once, with the integration notes and the power and drop report
   * - Documents
     - the design specification, the interface specification, the review
       record, the integration notes, the peak-workload power and IR drop report
       and these notes

5.2 Runs
--------

The runs that signed off this release, and those whose results it carries, are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Result
   * - 004
     - the tile's placement at RTL freeze, 62% utilization
   * - 010
     - the top rebuilt with the distribution's registers named by index; the
       gate on both final databases
   * - 011
     - the first ``make signoff`` from a clean clone, all passing, with power
       averaged over the whole workload run
   * - 012
     - ``make signoff`` from a clean clone with power over the workload's pixel
       stream: SIGNOFF PASS at both levels and every own script passing

5.3 Open items
--------------

The items below are open in release 1.0. None of them is a failing check, and
each is given with its figure and reason in the README.

* Two mutants of the top's draw survive (29 of 30 and 19 of 20 caught, against
  26 and 14); no zero-delay test at the top's ports can show them.
* Branch coverage of the top is 99.46%, since the functional bench does not
  reach the ``test_mode`` arms of the reset bypasses.
* The tile's routed utilization is 65% against 62% at placement.
* The template array's band is 52.9 um high against 60 um planned, and routes
  clean.
* The kit has no antenna rules and no LVS deck.
* Glitch power is not counted, and power is taken at SS only.
* CI takes about 31 minutes against the 30 that it aims at.
