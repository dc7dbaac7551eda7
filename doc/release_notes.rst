..
   ----------------------------------------------------------------------------
   release_notes.rst  Release notes of Calambac-HMT 1.0
   ----------------------------------------------------------------------------

===============================
Calambac-HMT release notes
===============================

1 Release 1.0
=============

Release 1.0 of Calambac-HMT is the hardened classifier block ``hmt_top`` in ASAP7
at 1.5 GHz, with eight copies of the hardened tile ``hmt_tile``, signed off at
both levels. Every figure of this release comes from run 012, one ``make
signoff`` from a clean clone of commit 5d3b8d4 with ``TOOL_THREADS=4`` and
``SIGNOFF_JOBS=8``, in which both whole sign-off runs ended in SIGNOFF PASS and
every own sign-off script passed. Commit 5d3b8d4 is the last that changes the
design, the flow, the constraints, a bench or a sign-off configuration; the
commits after it add documents, pictures and run records only.

2 Contents
==========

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

3 Runs
======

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

4 Open items
============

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
