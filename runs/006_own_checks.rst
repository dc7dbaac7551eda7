..
   ----------------------------------------------------------------------------
   006_own_checks.rst  First runs of the project's own sign-off scripts
   ----------------------------------------------------------------------------

===========================================
Run 006: own sign-off scripts, first runs
===========================================

1 What was run
==============

``make signoff`` runs the project's own checks, which cover what the sign-off
command does not judge: scan shift through every chain, known outputs of the RTL
top after reset, timing, insertion delay, skew and clock slew flat across both
levels, the SLVT share, the tile's utilization and the channels between tiles, the
power of each level and the drop under each tile placement. ``make signoff-cases``
runs each script on its bad input and requires the failure. The scripts and their
targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Script
     - Target
     - Inputs
   * - ``scan_flush.py``
     - ``signoff-scan-tile``, ``signoff-scan-top``
     - final netlist of each level (until then one written from the placed DEF),
       chain lists of the same stage
   * - ``reset_x_tb.sv``
     - ``signoff-reset-x``
     - RTL of ``design.json``
   * - ``flat_timing.tcl``
     - ``signoff-flat-timing``
     - final netlists and SPEF of both whole sign-off runs, committed SDC
   * - ``clock_tree.tcl``
     - ``signoff-clock-tree``
     - as flat timing, SS only
   * - ``vt_share.py``
     - ``signoff-vt-share``
     - final netlists of the flow
   * - ``floorplan_final.py``
     - ``signoff-floorplan``
     - final DEFs and the tile LEF
   * - ``power_report.py``
     - ``signoff-power``
     - ``report.json`` and ``power/instances.tsv`` of both whole runs
   * - ``tile_ir.py``
     - ``signoff-tile-ir``
     - ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of both whole runs,
       final DEFs, tile LEF
   * - ``clock_slew.tcl``
     - ``signoff-clock-slew``
     - as flat timing

No whole sign-off run of either level existed during this run, so the scripts
that read one were run on the flow's own results: the final databases of the tile
(12:07) and the top (12:13), with the netlists and the extraction
(``final.spef``) that the flow's final stage writes, with one set of rules for
both corners as sign-off uses on ASAP7. The flat scripts take these through
``FLAT_TOP_NETLIST``, ``FLAT_TILE_NETLIST``, ``FLAT_TOP_SPEF`` and
``FLAT_TILE_SPEF``. Power and drop were read from partial sign-off runs in
``build/ownchecks``: the tile's drop from ``--only grid,ir`` on its final DEF of
11:28, the tile's power from ``--only power`` on its final DEF of about 12:00, and
the top's from ``--only grid,power,ir`` on its final DEF of 12:13.

2 Results
=========

The figures of each script are listed below, with what it ran on.

.. list-table::
   :header-rows: 1
   :widths: 18 30 40 12

   * - Script
     - Ran on
     - Figure
     - Verdict
   * - scan, tile
     - final tile
     - 4 chains of 2,775 to 2,776 flops, 11,102 flops, 3,032 shift cycles,
       257 bits compared at each output
     - PASS
   * - scan, top
     - final top and final tile, flat
     - 36 chains of 85 to 6,197 flops, 107,492 flops, 6,453 shift cycles
     - PASS
   * - reset
     - RTL
     - controls known in all 440 samples; ``rec_tdata`` unknown in all of
       them, with ``rec_tvalid`` low
     - PASS
   * - flat timing
     - final top and final tile, flow extraction
     - func SS: setup 14.0 ps, hold 27.5 ps; func FF: 135.5, 8.6; shift SS:
       442.9, -13.6; shift FF: 556.4, 7.8
     - FAIL
   * - clock tree
     - as flat timing, SS
     - ``clk``: 107,407 flops, insertion 587.2 ps, skew 48.2 ps; ``pclk``: 85
       flops, 104.4 ps, 1.3 ps (func and shift alike)
     - PASS
   * - SLVT share
     - final tile, final top
     - tile 2.0% (756 of 38,447), top 0.2% (94 of 40,911), block 1.8%
       (6,142 of 348,487)
     - PASS
   * - floorplan
     - final tile DEF, final top DEF
     - tile 64.5% (7,315 um2 of cells over 11,348 um2 of rows), channels
       10.01 to 10.06 um
     - PASS
   * - power
     - partial runs
     - tile 8.065 mW; top 11.47 mW with each tile copy at 0 mW, since no whole
       tile run stood beside it
     - FAIL
   * - tile drop
     - partial runs
     - tile alone 5.28 mV on VDD and 6.51 mV on VSS; the top's drop inside the
       tiles (at most 0.21 mV) left out the tiles' current
     - FAIL
   * - clock slew
     - as flat timing
     - no limit in ``constraints/*.sdc``; worst 89.2 ps at SS and 62.2 ps at
       FF, both at ``clkbuf_0_pclk/A``
     - N/A

The only hold miss of the flat run is in shift mode, from
``build/ownchecks/flow-final/flat/paths.shift.SS.txt``::

    Startpoint: scan_in[34] (input port clocked by clk)
    Endpoint: u_pixel_input.pixels_q[70]$_DFF_P_
            -13.6   slack (VIOLATED)

An earlier top (its route of 12:02, finished in ``build/ownchecks/dev``) also
missed hold at FF by 0.6 ps from ``u_tile5/rec_data[51]`` into
``u_record_fifo5.write_data_q[51]``, a path across the tile boundary that the
top's own sign-off times only through the tile's view.

3 Bad cases
===========

Each script was run on its bad input with the result below. The flat cases ran
on the inputs of section 2, since no whole sign-off run existed.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Script
     - Bad input
     - Result
   * - scan
     - stuck scan input planted on flop 1000 of tile chain 2 (``SCAN_STUCK=2:1000``)
     - ``FAIL chain 2: 2775 flops, 127 of 258 bits``
   * - reset
     - both resets never asserted (``+skip_reset``)
     - ``FAIL reset_x: 440 of 440 samples with pix_ready, rec_tvalid,
       apb_pready or apb_pslverr unknown``
   * - flat timing
     - ``tests/cases/flat_setup_uncertainty.sdc``
     - ``FAIL flat_timing: func SS: setup -666.0 ps, hold 27.5 ps``
   * - clock tree
     - ``tests/cases/flat_late_clock.sdc``
     - ``FAIL clock_tree: func SS clk: 107407 flops, insertion 1287.2 ps``
   * - SLVT share
     - ``tests/cases/vt_share_tile.v``, ``vt_share_top.v``
     - ``FAIL vt_share hmt_tile: 3 SLVT of 4 cells, 75.0%``
   * - floorplan
     - ``tests/cases/hmt_top_channel_wide.def``
     - ``FAIL floorplan: ... 30.04 um in the row at y 152.55``
   * - power
     - no sign-off runs
     - ``FAIL power: no sign-off report .../hmt_tile/report.json``
   * - tile drop
     - ``tests/cases/tile_ir_*`` (15 mV at the top over ``u_tile5``)
     - ``FAIL tile_ir u_tile5 VDD: 3.97%``
   * - clock slew
     - ``tests/cases/flat_clock_slew_limit.sdc``
     - ``FAIL clock_slew: func SS: worst 89.2 ps ... limit 5 ps, 122152 over``

4 Findings and what is open
===========================

The tile's own drop is 0.84% on VDD and 1.03% on VSS, against its share of 0.6%,
so sign-off's ir check fails at the tile. Before commit 24f40df the merger's
assertion ``leave_after_write`` fired at 334 ps and 1002 ps of a four-state run,
before the tile reset arrived, because its ``disable iff`` read an unknown reset.
The reset bench turns the design's assertions off until the resets have settled,
so it judges the outputs alone.

Power and drop fail on the partial runs as they must. The top's run found no
whole tile run with the tile's GDS, so it counted each copy by its timing view at
0 mW, and its drop under the tiles is that of the spine alone.
Both scripts now refuse such a top run. With the tile counted at its own 8.065 mW
the block would draw about 76 mW; the script's sum over the spine and the eight
copies was exercised only on an edited copy of the partial report. Flat timing,
the clock tree and clock slew did not read sign-off's parasitics, because neither
level had a whole sign-off run. ``constraints/*.sdc`` set no clock-path
transition limit, so clock slew is only reported. The SLVT limit of
32% stands in ``vt_share.py``, since no document gives it yet.
