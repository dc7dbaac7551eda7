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

4 Release 1.1 review
====================

The RTL patch of release 1.1 (the ``records`` field of the frame-end record) and
its ECO plan were checked against the interface specification, the patched copy
in ``build/eco1/src`` and the outputs of ``make eco1``. A fault is listed only with
a failing case. The simulations named here were run outside the repository with
a copy of the top-level testbench that also compares each frame-end record's
``records`` field with the component records of its tile taken since that tile's
previous frame-end record. None of them is a project test yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``eco1-top-gate`` calls ``hmt_top-gate`` under ``build/eco1``. Without
       ``hmt_top_ROUTED`` make finds no routed top there, so it synthesizes the
       patched tile again, lays it out from floorplan to final and then rebuilds
       the top. A dry run with only the copied top and the tile's views in the
       build folder lists every one of these stages. In one ``make eco1`` run the
       tile's final database, chain lists and views were replaced in this way,
       and the chains of the new final netlist
       shifted 2,779, 2,780, 2,779 and 2,780 flops instead of the ECO's 2,791,
       2,776, 2,775 and 2,776. The rule that passes ``hmt_top_ROUTED`` as release
       1.0's routed top stops the rebuild only while the copied top is newer than
       ``flow/finish.tcl``, ``flow/common.tcl``, ``flow/kit.tcl``,
       ``flow/hmt_top.cfg.tcl`` and the top's SDC. With an older copy the dry run
       runs the final stage again on release 1.0's routed top into the ECO's
       folder, after the top's GDS was drawn from the copy.
     - high
     - The ECO's rules build its own databases first and pass its last stage to
       the level's rules as the routed database, so that these find everything
       up to date; ``-o`` was tried and left an older GDS and views in place
       after the ECO stage changed (run 013). ``make eco1`` fails if any folder
       of an ordinary layout stage of either level appears under ``build/eco1``.
     - ``make eco1`` from an empty ``build/eco1`` (run 013, and run 014 from a
       clean clone), followed by the frozen check of both ECO configurations
   * - E2
     - The reference model and the testbench were not patched. Section 11.1 says
       their changes are patches in ``eco/``, but only ``eco1_rtl.patch`` is
       there, so ``frame_end_record`` in ``model/hmt_model.py`` and in
       ``tb/hmt_tb.sv`` still give 0 in bits 31:16. The tile's sign-off design
       runs this bench. ``test=frames`` (seed 1) on the patched copy fails at cycle
       1,928, where tile 7 sends ``f0000000000a0000`` for frame 0 (10 records)
       and ``f000000000000000`` is expected. The same test passes on release 1.0.
     - high
     - ``eco/eco1_model.patch`` and ``eco/eco1_bench.patch`` join the RTL patch.
       The model puts the count of component records of the tile and frame,
       saturated at 65,535, in bits 31:16, and the cases' ``expected.hex`` are
       written again in the copy by the patched generator. Both benches compare
       every frame-end record in full, so the field is checked everywhere.
     - every run of both benches on the patched copy, in the bench check of both
       ECO configurations (run 014); the directed parts fail once with
       ``+records_fewer`` (run 013)
   * - E3
     - The 16 new flops all go into chain 0 of the tile, ahead of
       ``u_merger.u_boxes.gen_slot[4].xmax[3]``. A zero-delay shift simulation of
       the ECO stage's database gives 2,791 flops in chain 0 and 2,776, 2,775 and
       2,776 in chains 1 to 3, with the polarity of release 1.0. Chains 0, 4, ...,
       28 of the block therefore hold 2,791 flops, while section 10 of the
       integration notes gives 2,775, which a test program built from the notes
       would shift.
     - medium
     - The integration notes of release 1.1 give the tile's chain 0 as 2,791
       flops, and scan patterns are made from the ECO'd netlists. The longest
       chain stays the top's 6,201 flops.
     - the scan check on the final netlists of release 1.1, against the lengths in
       ``build/eco1/hmt_tile/cts/chains.txt``
   * - E4
     - All 16 new flops join the leaf ``clknet_leaf_79_clk``, which grows from 27 to
       43 sinks. The tree clusters at most 32 sinks (``cts(cluster_size)``), and
       none of its other 447 leaves holds more. The 27 flops of release 1.0 on
       that leaf are clocked later, and the tile's latest arrival at SS rises from
       204.3 ps to 207.9 ps (spread 19.0 ps to 22.6 ps, ``final.clock.txt`` of
       release 1.0 against ``eco1.clock.txt``). Section 6.2 gives the tile's own
       tree 200 ps. The gate still passes (setup 20.9 ps at SS, hold 10.7 ps at
       FF).
     - low
     - Step 4 of section 11.2 spreads the new flops over the leaves within 20 um
       and 10 ps of the unit's mean arrival, below 32 sinks each (9, 4 and 3 new
       flops on three leaves). The clock ECO of section 11.4 then puts a buffer
       on entry 4's gated clock, and the tile's latest arrival at SS is 208.9 ps
       on the flow's extraction (release 1.0: 204.3 ps, already above the
       200 ps share). The budget that binds is the insertion delay over both
       levels, 650 ps.
     - the sign-off's clock and electrical items on the ECO'd tile, and
       ``signoff-clock-tree`` over both levels (run 014)
   * - E5
     - Saturation at 65,535 cannot be reached through the ports. A component that
       sends a record holds its slot for at least two rows, unless the frame end
       closes it, so a slot sends at most 1,024 records in a frame of 2,048 rows
       and a tile at most 16,384. A tile bench saturation frame therefore cannot
       be written, and a mutant that drops the guard ``frame_records != '1``
       survives every bench run through the ports. In an emitter-level
       simulation with the count forced to 65,533 and six records, the field is
       65,535 and the next frame counts from 0. With the guard removed the same
       case gives 3.
     - low
     - None in the RTL, which follows the interface. Section 11.1 and the
       interface specification state that a frame of at most 2,048 rows keeps the
       count at or below 16,384. The tile's own bench drives the tile alone with a
       frame of 8,200 rows, past the register's range, which the tile's pins allow.
     - the tile bench's saturation part: 65,600 component records give 65,535,
       and the next frame of 12 records gives 12
   * - E6
     - The ECO's cell budget is stated three ways. Section 11.3 gives 88 gates and
       16 flops (104 cells) and a quarter more, "so at most 128", but a quarter
       more than 104 is 130. The comment in ``signoff/hmt_tile_eco1.toml`` gives
       cones of 102 cells for the same 128. The patch summary of the ECO stage
       has 88 gates and 16 flops, and 106 cells added after repair.
     - low
     - Both files give 104 cells and at most 130 added.
     - the ``cells_added`` goal of ``signoff/hmt_tile_eco1.toml``

The RTL patch holds in the other limit cases that were worked through it: a
component record and the frame-end record cannot be selected in adjacent cycles,
and the count that the frame end takes already includes the last component,
``rec_ready`` at 0 selects and counts nothing while a frame-end or component
record waits, a frame with no component record gives 0, a core reset clears the
count with the rest of the emitter and a disable acts only at a frame end, the
frame-end token closes every open slot on the edge that raises
``frame_end_pending``, and the merger takes no run while a frame-end record waits,
so no record of the next frame can be counted into it and none of this frame into
the next (all 12 bench tests with the check above, and an emitter-level run of
2,884 frame ends with random closes, stalls and resets in mid-frame). The ECO
stage's own database holds as well. Simulated at gate level in place of every
tile, it passes ``test=frames``, ``stall``, ``reset_core``, ``disable``, ``hold``,
``random``, ``shapes`` and ``run_limit`` with the same check, and its four chains
shift with the lengths given in E3. The ``make eco1`` run found its abstract equal
to release 1.0's.

5 Release 2.0 review
====================

The plan of the 1.6 GHz grade (design specification, section 12) was read with
its make file, settings, SDCs and sign-off configurations, against a clean build
of releases 1.0 and 1.1 and the grade's first tile layout under ``build/g1600``.
The timing figures come from the flat timing and clock-slew scripts and from
timing sessions of one level, all run outside the repository on that build's
release 1.1 sign-off runs and release 1.0 final top, read with the grade's SDCs.
The power and drop figures are release 1.1's sign-off figures scaled by the kit's
Liberty leakage at SS, 100 C, and are estimates. A fault is listed only with a
failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade's top is built by the flow's stages alone, and the clock ECO of
       section 11.4 is not one of them. The top's tree script places its buffers
       by distance and reads no limit, so it builds release 1.0's tree again. On
       release 1.0's final top at SS, with the flow's extraction and
       ``hmt_top_g1600_func.sdc``, ``clock_pair_0/A`` and ``clock_pair_1/A`` read
       73.8 and 74.6 ps against 62 ps, ``clkbuf_0_pclk/A`` 88.6 ps against 80 ps,
       and the gated clocks of ``u_record_fifo2`` entries 20 and 30 read 62.0 to
       62.5 ps. Run 013 found that a buffer where rows exist leaves ``pclk`` at
       86.3 ps. Release 1.1's own layouts also fail the clock-slew script with
       the grade's SDCs, with 63.7 ps at ``clkbuf_leaf_0_u_class_fifo__03070_/A``
       in all eight tiles. The grade's tile, whose tree is built to the limit,
       reads at most 57.5 ps after routing (``clkbuf_3_1__f_clk/A``, tile alone).
     - high
     - The grade's top runs the clock ECO stage with the grade's limits file on
       its routed database before the final stage. Otherwise the tree script
       must put a buffer halfway along each first branch of the H-tree and the
       floorplan must make the row beside the ``pclk`` pin. Either way the record
       FIFOs' gated clocks are held 2 ps below the limit, as in the clock ECO.
     - ``signoff-clock-slew`` with the grade's SDCs on the grade's sign-off runs,
       both modes, SS and FF. Mended as the first fix says: the flow runs the
       clock ECO script on a level that names clock limits, and run 016 reads
       57.7 ps on ``clk`` and 58.1 ps on ``pclk``.
   * - G2
     - Flat timing of release 1.1 with the grade's SDCs misses setup at SS at
       five top port ends: ``rec_tready`` to
       ``u_record_merge.g_column[3].g_port.two_full`` by 31.4 ps, ``pix_valid`` to
       ``u_pixel_input.pad_beat[2]`` by 28.9 ps, ``pix_sof`` to
       ``trailing_due[2]`` by 28.0 ps, ``pix_data[7]`` to ``pixels_q[7]`` by
       19.7 ps and ``rec_tready`` to ``read_slot`` by 18.8 ps. Section 12.3 names
       only the pixel end. The capture clocks arrive at 510.0 and 523.6 ps
       (early, derated) against 595.6 ps at the reference pin (late, derated), so
       the derates on the top's tree of about 555 ps cost every top port about
       56 ps at any period. Eight of the ten cells of the pixel path are SLVT
       already. The two LVT cells left (OR2x2 29.3 ps, AO32x1 39.9 ps) would
       gain about 14 ps as SLVT, taking the 21% that SLVT saves on an SDFHx1's
       clock-to-output at SS (60.2 against 47.3 ps). Hold buffers add 44.9 ps to
       the pixel path and 63.3 ps to the record path at SS, and 19.6 and 28.0 ps
       at FF, where these ends hold by 47.7 and 26.8 ps.
     - high
     - Section 12.3 names both ends and closes each by its own numbers. At
       ``pad_beat[2]`` the two hold buffers are removed, which leaves 28.1 ps of
       hold at FF and about 16 ps of setup at SS. At ``two_full`` one of the two
       hold buffers is removed (about 12.8 ps of hold left at FF), and the
       AO32x1, the AND2x2 and the input BUFx2 (118 ps at SS) take SLVT. Hold at
       the top's port ends is repaired against the extracted FF figure, so that
       no buffer is kept that setup at SS cannot afford.
     - sign-off setup slack at SS of the grade's top, and
       ``signoff-flat-timing`` with the grade's SDCs. The grade's own top, laid
       out afresh at 625 ps, met setup without these edits: +13.9 ps at the top
       and +16.1 ps flat in run 016, so none of them was made.
   * - G3
     - The locked limits bound ``set_max_delay`` at 0.667 ns (``max_delay_ns``),
       and the grade's configurations bound only ``period_clk_ns``. A grade SDC
       whose crossings and asynchronous inputs kept 667 ps would pass sign-off.
       Release 1.1's top reports ``max_delays_ns`` 0.667.
     - medium
     - ``signoff/hmt_top_g1600.toml`` gets a goal of ``max_delays_ns`` at most
       0.625.
     - the goals check of the grade's top; the goal is set, and run 016's top
       reports ``max_delays_ns`` 0.625
   * - G4
     - The grade's netlist of each level depends only on
       ``constraints/LEVEL_g1600_func.sdc``, which takes the clock, port
       budgets, derates and uncertainty from ``constraints/LEVEL_func.sdc`` and
       the limit from the grade's limits file. With the grade's variables,
       ``make -n -W constraints/hmt_tile_func.sdc`` redoes the tile's repair
       stage but not its synthesis, and so does a newer
       ``hmt_tile_g1600_clock_limits.sdc``. A changed budget would reach the
       layout on a netlist mapped for the old one.
     - medium
     - The synthesis rule of the flow also depends on a list of SDCs that a
       level's own SDC reads, which the grade sets to the SDCs of its common
       files.
     - ``make -n -W constraints/hmt_tile_func.sdc`` with the grade's variables
       lists the tile's synthesis; mended by ``LEVEL_SDC_READS`` in the flow's
       synthesis rule, which the grade sets
   * - G5
     - ``make signoff-power-tiles`` passes no design file, so the per-copy power
       script simulates ``design.json``, with release 1.0's bench and ``clk`` at
       0.667 ns. The grade's own-script variables set only its SDCs for it. On
       the grade's netlists the workload would run at 1/1.067 of the grade's
       rate, and so would the dynamic power, and release 1.0's bench expects
       frame-end records without the ``records`` field that the grade's tile
       fills. Section 12.4 takes each copy's power from this target. This is
       found by reading, and the target was not run.
     - medium
     - The target takes the design file from a variable, set to
       ``build/g1600/src/design.json`` with the grade's other variables.
     - ``make signoff-power-tiles`` on the grade, whose pixel stream must span
       720 ns (1,152 cycles of 0.625 ns, as the grade's bench printed); mended
       by ``POWER_TILES_DESIGN``, and the script then also takes the workload
       run's other plusargs (the patched copy's cases folder). On the grade's
       runs of run 015 the stream spanned 720 ns and the copies drew 21.976 to
       22.280 mW.

The limits below were worked through as well, and none gave a failing case. The
grade's tile figures are those of its ECO stage on the flow's extraction, tile
alone.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Limit
     - Case worked
     - Covered by
   * - SLVT leakage, power and drop
     - At SS, 100 C the kit's SLVT cells leak 6.35 to 6.43 times their LVT
       twins (INVx1 4.83 and 30.70 nW, SDFHx1 25.34 and 161.62 nW, BUFx12f 77.35
       and 492.58 nW). The grade's tile has 3,297 SLVT cells of 38,545 (8.6%),
       146 of them among its 183 clock gates. Scaled from release 1.1's 20.78 mW
       (0.69 mW leakage), the tile draws about 22.3 mW with the dynamic part
       times 1.067 and 0.87 mW leakage. Its own drop on VDD is then about 0.52%
       (share 0.6%), and the worst placement (``u_tile1``) about 2.34% at 1.25
       times (limit 3%). At the 32% cap the figures are 1.67 mW, 23.1 mW, 0.54%
       and 2.42%. The tile's share is reached at about 25.7 mW.
     - the power and drop of the grade's sign-off runs, ``signoff-tile-ir``, and
       ``make signoff-power-tiles`` after G5
   * - Hold at FF with SLVT
     - An SLVT SDFHx1 launches 4.4 ps earlier at FF (clock-to-output 26.2
       against 30.6 ps at 1.5 fF and 20 ps clock slew). Release 1.1's flat hold
       at FF is 6.0 ps, on a class FIFO scan path with an LVT launch. The
       grade's tile has 255 SLVT flops and holds by 10.3 ps at FF, with 1,537
       hold buffers against release 1.1's 1,461.
     - sign-off hold at FF of both levels, and ``signoff-flat-timing`` at FF
   * - The merger's two cycles
     - Neither level's SDC has a multicycle path or a false path within
       ``clk``. The only exceptions are the bounded crossings and asynchronous
       inputs. Each of the merger's two cycles is a register stage timed in one
       period (run 002), so nothing rests on 2 x 667 ps and nothing changes at
       1,250 ps. The grade's tile meets setup by 38.8 ps at SS.
     - sign-off's exceptions check and setup at SS of the grade's tile
   * - Scan shift and the mode change
     - Shift stays at 100 MHz, and only its crossing bound moves to 625 ps. The
       worst shift path of release 1.1 is such a crossing (APB write data), with
       490.8 ps of slack at 667 ps. ``scan_en`` and ``test_mode`` are constants
       of each mode, so the change of mode is timed in neither, as in release
       1.1.
     - sign-off slack in shift mode of the grade's top, and
       ``signoff-scan-tile`` and ``signoff-scan-top``
   * - Tile utilization
     - The grade's tile holds 7,386 um2 of cells (65%) against release 1.1's
       7,344 um2. The template array's band is filled to 37.9% against 37.7%,
       and the south band to 87.1% against 87.6%.
     - ``signoff-floorplan`` on the grade's final tile
   * - SDC reading
     - Sign-off's early run on the grade's tile after the clock tree passed its
       sdc, constrained and exceptions checks, and synthesis read ``clk`` at
       625 ps.
     - the grade's early sign-off runs of both levels

The top's own power was not scaled, since the grade's top is not yet built, and
a workload hotter than the requirement's in the west tiles was not simulated.

6 Release 2.1 review
====================

The plan of release 2.1 (design specification, sections 13.2 to 13.5) was read
with the spare step, the base's settings and make file, the tree script's limit
loop, the ECO stage, the binding script and the sign-off configurations, against
the first layouts of the base under ``build/spare`` and the first metal-only run
under ``build/eco2``. The figures come from timing sessions of one level,
sign-off runs limited to single groups (``--only``) and DEF comparisons, all
outside the repository, with 4 threads at most. A fault is listed only with a
failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The top's gate of the change ran the level's rules under ``build/eco2``
       with the copied top as input. Make found the copy to be a target of those
       rules and laid the tile and the top out afresh there: the tile's final
       DEF held 71,187 components against the metal result's 71,975, and the
       chain lists were overwritten, so the scan flush failed on
       ``u_merger.frame_full``.
     - high
     - The top's gate reads the base's own final database, which no rule under
       ``build/eco2`` makes, and the tile's sub-make always names the metal
       stage as the routed database.
     - ``make eco2`` in run 017: the tile's final DEF holds the base's cells and
       the frozen check counts 0 cells added
   * - S2
     - The first configuration froze M6 in the tile, but the rerouted nets take
       every signal layer: the frozen check failed with 5 changes on M6 (new
       VIA56 and M6 wires).
     - medium
     - Routing the patch below M6 was tried and made the router route 2,980 nets
       with M6 wires again. The change therefore takes the tile's M1
       to M6 and V1 to V5, and the configuration freezes V6 to M9, which hold
       no signal wire in the tile. Open: the frozen layers guard little in the
       tile, whose wires all lie on M1 to M6.
     - frozen check of ``hmt_tile_eco2`` in run 017: V6 to M9 with 0 changes
   * - S3
     - The scan splice took the nearest chain flop whatever its clock leaf. Its
       neighbours sat on a gated leaf at 103.7 ps at FF and the spare on a leaf
       at 125.0 ps, and the new shift link had 8.7 ps of hold slack with no
       buffer possible. A spare on a leaf 9 ps later would fail.
     - medium
     - The splice goes between chain flops on the spare's own clock leaf where
       there are such, and the stage's patch report says where it went.
     - ``patch.txt`` of run 017: both neighbours on the spare's leaf
   * - S4
     - The limit loop buffered only the branch that missed. With the margin at
       -6.1 ps only ``clock_pair_0`` took a buffer, the tiles' clock pins spread
       17.7 ps against 0.5 ps, and the stage passed. Nothing rechecked the limits
       after repair.
     - high
     - A miss below a pair or column buffer of the H-tree is mended below all of
       that level's buffers, the stage fails if the tiles' clock pins spread more
       than 2 ps, and the limits are checked again after repair.
     - the base top's tree stage in run 017: tile pins within 0.5 ps
   * - S5
     - The limit buffer copied its driver's master. Where the driver is a clock
       gate, the stage would stop on a missing pin A; an inverter would invert
       its group's clock.
     - medium
     - Every limit buffer is the tree's buffer (``BUFx12f``).
     - reading of the loop; no such miss in the base
   * - S6
     - The tile's grid ignores where the logic is. One cluster serves no logic
       cell and five serve 0.9 to 1.6% each, while only clusters 1 and 2 lie
       within 20 um of the merger's patch. A first form of the change needed 33
       spare gates, 15 of them NOR2, and bound them over 40 um.
     - low
     - Not changed: the 20 um rule and the area share are met, and the change as
       made binds within cluster 2. The RTL change was shaped to read the drop's
       cause again in the update cycle, which made the patch four gates and one
       flop. Open for a next base: clusters weighted by logic density.
     - ``make signoff-spares`` on the base
   * - S7
     - The binding picks spares by distance alone and times nothing before
       routing. The 33-gate form of the patch left about 250 ps for some six x1
       stages on ``decide_drop``'s path; it routed at -221.9 ps.
     - medium
     - The metal stage times the used spares' pins once the patch is bound,
       before any wire changes, and stops on negative setup or hold with the
       worst path written beside its log. The change as made reads +77.2 ps
       setup and +18.8 ps hold there, and its routed layout is unchanged.
     - ``make eco2-bound-timing-case``: the patch's gates bound in the far
       corner's cluster stop the stage at -125.7 ps; ``patch.txt`` of run 020
   * - S8
     - Every level's placement depended on ``flow/spares.tcl``, so an edit of it
       reran releases 1.0 to 2.0 from placement, and ``eco_common.tcl``, which
       the base's tree script reads, was in no dependency list.
     - low
     - Both are dependencies of the base's stages only.
     - ``make -n`` on release 1.0's placement after an edit of spares.tcl
   * - S9
     - The first top plan was made on the grade's placed top, which lacks the
       output buffers that repair puts at the east edge: 69 cells lay up to
       41.6 um from a cluster, and the pclk repeater 128 um.
     - high
     - The plan comes from the grade's final top and leaves the repeater out,
       which the check leaves out by name.
     - ``make signoff-spares`` on the base: farthest cell 16.6 um

The review found sound: releases 1.0, 1.1 and 2.0 unchanged by the new scripts
(their final DEFs rebuilt equal); floating spare outputs and tied inputs pass
sign-off's structure and electrical checks, and the spare flops' tied clock pins
count as no unclocked register; the layout's equivalence job passes on the base,
with the spare flops dropped as unobservable; the scan flush passes on chains of
even and odd length; cluster cells end within 4.3 um of their planned centre; the
leaf that the used spare flop joined moved its sinks by 0.2 to 1.0 ps at FF; the
spares leak 4.6 uW of the tile's 909 uW at SS and never switch; the base top's
routed clock pins read 53.9 ps (``clk``) and 57.4 ps (``pclk``) against 62 and 80.

7 Release 2.2 review
====================

The plan of the low-power grade (design specification, section 14) was read with
release 2.1's line buffer, clock gate wrapper and package, the tile input section
of the interface specification, the breakdown of release 2.1's power (power and
drop report, section 9.1), the patch of the new line buffer, the grade's settings
and make file, the spare plans and both sign-off configurations. The new unit was
compared with release 2.1's outside the repository in three ways. Both RTL units
ran side by side on the same random streams for seven runs of a million cycles
(full rate, valid gaps of 20% and 70%, resets of 8 to 27 cycles in the middle of
lines and frames with beats offered during the reset, and free line flags). Each
unit was synthesized alone with the flow's synthesis script at 625 ps and run at
gate level for 2,000 cycles at full rate, and that run's activity gave each
cell's power at SS on pin loads alone. The layout figures come from the grade's
first tile and top under ``build/lowpower``, through timing sessions of one level
on the flow's extraction, the scan flush, the spare check, DEF reads and the
power breakdown script on the inputs of the tile's whole sign-off run, read while
that run was still in progress. Sign-off's own figures of that run were not read,
and the drop was not computed. A fault is listed only with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Section 14.3 takes the left neighbours of beats 1 to 15 from a register of
       the previous valid beat's last three centre pixels. The patch has no such
       register. It reads bits 16 to 18 of each window row, which hold those
       pixels only because a row enable changes at a line end or a reset and
       never between beats 1 and 15. The equality of the two units rests on that
       condition, which the section does not state.
     - low
     - Section 14.3 names the window register as the source of the left
       neighbours and states the condition.
     - the miter (``make lowpower-miter``) and the bounded proof
       (``make lowpower-miter-proof``)
   * - L2
     - Section 14.3 states equal outputs for every input from a reset on. With
       ``scan_en`` at 1 for the one cycle of the valid beat 11 of a line, release
       2.1's RTL shifts as it would without it, while every column of the new
       unit is clocked and takes that beat. The window of beat 12 is the first
       output that differs, and the windows differ for the next seven lines (112
       valid beats). In the netlist the scan flops leave functional operation in
       both units.
     - low
     - Section 14.3 states the equality with ``scan_en`` at 0, the constant of
       the equivalence proofs, and what shift mode does to the history.
     - the miter, which holds ``scan_en`` at 0, and the scan flush for the shift
   * - L3
     - Three parts of the estimate of measure 1 (section 14.2) are off on the
       first layout (table below). The column gates draw 0.068 mW, not 0.33 mW,
       because 14.2 uW of a line gate's 20.6 uW is the switching of its gated
       output, which a column gate drives in one cycle of 16. The history flops'
       data power is 0.264 mW, not 0.14 mW, because the first age of all 16
       columns takes ``in_pixels``. At gate level its D pin switches
       7.68e8 times a second against 4.56e7 at the fourth age. The column select
       draws about 0.32 mW of logic, not 1.0 mW. Left out are the column register
       (0.022 mW of flop clock and 0.038 mW of tree) and 0.51 mW more in the
       window register and the template array.
     - low
     - Section 14.2 keeps the plan's estimate, and the power and drop report
       (section 9.2) holds the first layout's breakdown against it. The tile
       reads 17.56 mW against the estimated 17.84 mW and the goal of 19.8 mW, so
       no measure changes.
     - ``make power-breakdown`` on the grade's whole sign-off runs, and the
       ``power_mw`` goals of both configurations
   * - L4
     - The breakdown puts the select's cells (``u_line_buffer._3447_`` and the
       like) and the column register in the row "line buffer: reads, aprons,
       tags", not in the history's. The history row of the first layout reads
       0.721 mW, which cannot be held against the 1.9 mW of section 14.2, since
       that figure holds the select.
     - low
     - The power and drop report (section 9.2) judges the line buffer as a
       whole against the estimate: 3.18 mW against 8.22 mW, a saving of
       5.04 mW against the 4.4 mW estimated.
     - ``make power-breakdown`` on the grade's whole sign-off runs

The parts of the estimate are compared below with release 2.1's breakdown and
with the grade's first layout, in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Release 2.1
     - Estimate
     - First layout
   * - history tree
     - 1.111
     - 0.15
     - 0.153
   * - history gates
     - 0.144
     - 0.33
     - 0.068
   * - history flop clock
     - 2.662
     - 0.17
     - 0.166
   * - history flop data
     - 2.295
     - 0.14
     - 0.264
   * - column select and column register
     - none
     - 1.0
     - 0.393
   * - window register
     - 1.637
     - 1.637
     - 1.794
   * - template array
     - 8.242
     - 8.242
     - 8.590
   * - tile
     - 22.240
     - 17.84
     - 17.564

The review found the following sound.

* Every output of the two RTL units was equal on every compared cycle: 7.0
  million cycles, 1.85 million windows with all seven rows in use, 10,342 resets,
  and about 100,000 gaps each after beat 15 and after beat 0. A copy that read
  the left neighbours one bit lower differed at the first window that takes
  them, beat 1 of the fifth line after the reset.
* The two synthesized units gave equal outputs on all 2,000 gate-level cycles.
* Every new flop is a rising-edge flop on ``clk`` or on a column gate, whose test
  enable is ``scan_en``. The scan flush passes on the first tile with 11,132
  flops on four chains.
* The first tile's select costs 1,032 cells and 150.2 um2 at the floorplan (770.7
  against 620.5 um2 in the north band), against about 1,800 cells and 250 um2
  planned, and the tile is 67% utilized.
* The enable of a column gate meets setup by 143.4 ps at SS, against 204.5 ps for
  release 2.1's line gates. Repair puts two buffers and an inverter before its
  AND gate, because each column bit drives over a hundred loads.
* The worst path into the window register, from ``column[13]`` through three
  buffers and five gates, meets setup by 79.0 ps at SS.
* The vertical shift holds by 12.0 ps at FF, worst from age 3 to age 4 of
  column 4 on two leaves of the same gate.
* The tile and the top keep release 2.1's die, pins and pin order (166 and 357
  pins, equal to those of the frozen starts' DEFs).
* The spare check passes on the first tile (farthest cell 15.3 um) and on the
  first top (16.4 um, against 16.6 um in the base).
* The arithmetic of sections 14.1 and 14.2 is right.

No measure recovers cells, since measures 2 and 3 are not taken, so hold, clock
transition and drop after recovery have nothing to judge.

Three questions stay open. The top's spare clusters were planned for release
2.0's final top at 16 um, and the first top of the grade keeps 3.6 um of the
20 um reach. The base's cells lie a median 40 um from release 2.0's, so the reach
follows the area that the spine's logic covers, and repair buffers in a place
that no release had used (as in S9) could pass 20 um. The template array's band
is 50.8 um high against its least height of 60 um and release 2.1's 52.6 um,
because the north band grew to 11.1 um. The first tile routed with no violation.
The 0.35 mW more in the template array and 0.16 mW more in the window register
have no cause found yet. The longer window nets from the taller north band are
one candidate.
