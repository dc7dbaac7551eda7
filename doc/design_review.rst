..
   ----------------------------------------------------------------------------
   design_review.rst  Review findings on the plan and their fixes
   ----------------------------------------------------------------------------

====================
Design review record
====================

1 Scope
=======

The plan was reviewed twice before design work, each time by readers who had only
the requirements and the plan. Every finding below was worked as a concrete case,
and the plan and the specification were changed as the fix column says. The last
column names the bench run or layout run that covers the finding. A bench run is
written as ``test=NAME`` of the top-level testbench.

2 First review
==============

The first review gave ten findings, all of high severity.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two kept runs ending in one beat stall the whole tile, and through
       ``pix_ready`` all eight, for one cycle a line (120.5 pixels a cycle).
     - high
     - A class FIFO between the class reducer and the run coders is the tile's only
       hold point; ``in_ready`` falls only at its high-water mark.
     - ``test=run_limit`` (bunched and spread), 128 pixels a cycle each
   * - R2
     - A separate end-of-row token costs the merger one cycle a row, so eight runs a
       line need 17 cycles.
     - high
     - The merger sees a row change from the row number carried by every run and
       does the close and table exchange in the same cycles as the next run. The
       only token is the frame-end token, one a frame.
     - ``test=run_limit`` (spread: runs ending in beats 0, 2, ..., 14)
   * - R3
     - With isolated hits above the record rate, full record FIFOs make the merger
       drop components while ``pix_ready`` stays high.
     - high
     - A run that needs a new slot waits while a slot holds a closed component not
       yet sent; a run is dropped only when all 16 slots hold open components. The
       record-rate condition is part of the throughput rule (interface 3.4).
     - ``test=stall`` (2,000-cycle ``rec_tready`` stall and the dense-record case,
       no drop, every record checked)
   * - R4
     - Matching a run against the previous row's hull joins a ring and the dot
       inside it.
     - high
     - A 32-entry table of the previous row's runs with their slots, matched run by
       run; absorbed slots are rewritten on a merge; a full table drops and counts
       the run.
     - ``test=shapes`` (ring and dot, inverted U, U with joining arms, full table)
   * - R5
     - A mask written just after ``CTRL.ENABLE`` is cleared lands while the last
       frame still runs.
     - high
     - Configuration writes only while ``ENABLE`` is 0 and ``IDLE`` is 1, otherwise
       ``PSLVERR`` and no effect.
     - ``test=config``
   * - R6
     - Clearing ``ENABLE`` with the next frame offered never starts the flush.
     - high
     - Padding starts when no beat is accepted, whatever is offered; with the
       enable state off no beat is accepted.
     - ``test=disable``
   * - R7
     - A core reset in mid-traffic completes one transfer into logic that is being
       reset.
     - high
     - Superseded by case S2 of the second review: the reset is synchronized, the
       port registers of ``pix_ready`` and ``rec_tvalid`` are cleared one edge before
       the rest of the core.
     - ``test=reset_core``, ``test=reset_both``
   * - R8
     - The spine of 20 um cannot hold the top's cells (104% before buffers).
     - high
     - Spine and die recomputed from the placed area of the top.
     - run 005: spine of 37.8 um at 50% utilization, routed with no violation
   * - R9
     - Nine beats can arrive after a hold, against an 8-beat skid.
     - high
     - The class FIFO's high-water mark covers the ready loop (at most 12 beats from
       the top after ``in_ready`` falls) and the tile's own pipeline.
     - ``test=hold``
   * - R10
     - The template array band runs out of horizontal tracks with positions along
       x.
     - high
     - Array region sized from its cut count as well as its cells, confirmed by a
       trial global route.
     - run 004: the array's band at 31% of its area, global route with no
       overflow, detailed route with no violation

3 Second review
===============

The second review gave five cases. Each was checked against the plan and the
specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A coder that reads one beat a cycle and sends one kept run a cycle loses a
       cycle for every extra run in a beat: eight runs in one beat a line give 23
       cycles a line.
     - high
     - Runs are found ahead of the class FIFO, which stores only beats that end a
       kept run or end a frame. Beats without a kept run end and dropped runs take
       no drain time.
     - ``test=run_limit`` (bunched)
   * - S2
     - Gating ``pix_ready`` and ``rec_tvalid`` asynchronously by the reset can
       change them at any time relative to the neighbours' clock.
     - high
     - Both reset assertion and release are synchronized; the port registers are
       cleared first and the rest of the core one edge later. The minimum reset
       length counts these cycles.
     - ``test=reset_core``
   * - S3
     - With the output blocked, frame-end records of empty frames can be lost, or a
       component of the next frame can overtake a waiting frame-end record.
     - high
     - The merger takes no entry while a frame-end record waits, so nothing of a
       later frame is processed before it leaves.
     - ``test=frames`` (blocked output over empty frames)
   * - S4
     - A pause after the next frame's line 0 inserts a padding line inside that
       frame.
     - high
     - Padding only between a frame's last line and the first accepted beat of the
       next frame.
     - ``test=frames`` (pause after line 0)
   * - S5
     - With every mask position a care bit the peak workload has no hits, so the
       back end of the tile is idle in the power run.
     - medium
     - Template 0 of the workload has a single hit bit and all four classes, so runs
       are found and dropped at full rate.
     - ``test=workload``
