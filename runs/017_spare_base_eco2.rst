..
   ----------------------------------------------------------------------------
   017_spare_base_eco2.rst  First spare-cell base and metal-only ECO
   ----------------------------------------------------------------------------

====================================================================
Run 017: first spare-cell base and metal-only ECO of release 2.1
====================================================================

1 Cause
=======

Release 2.1 lays release 2.0 out again with spare clusters at both levels (the
base) and makes a change of function, bit 58 of the frame-end record, on the
base's tile by metal only (design specification, section 13). This run records
the first layouts of the base and the ECO in the working tree, built with
``TOOL_THREADS=4`` (the layouts came out the same at 4, 6 and 8 threads), what
they showed, and the whole sign-off runs of the configurations that followed,
each with ``--record``.

2 Base
======

The spare step put 25 clusters (400 cells) in the tile and, with the first plan,
64 in the top. Two faults of the flow showed at once. The tree stage's sweep of
idle buffers tried to remove the spare inverters, which are dont_touch, and the
stage stopped on ``spare_0_invx1_0``; and sign-off's netlist reader refused the tie net that had its tie cell's name
(``spare_0_tie_flops``). The sweep now passes dont_touch cells and the tie nets
are named ``spare_N_tie_KIND_low``. The base tile then passed its gate with setup
+28.6 ps at SS and hold +9.8 ps at FF, against +24.4 ps and +7.1 ps for release
2.0's tile at the same stage. The first top plan had been made on the grade's
placed top, which lacks the port buffers that repair adds at the east edge, and
the spare check failed:

.. code-block:: text

   FAIL spare_check: hmt_top: 69 cells lie farther than 20 um from every cluster's centre, such as hold15353

The plan was made again from the grade's final top (62 clusters), leaving out
the ``pclk`` repeater, which stands in a channel without rows. The review of the
plan (design review, section 6) then changed the tree script's limit loop, and the
rebuilt top failed its gate by 2.7 ps of setup on the record ports' outputs and
0.7 ps of hold at FF. Its ECO stage had timed the port budgets from the tree
stage's clock arrivals, 9 ps earlier than the routed ones that the gate reads;
with the SDC read again on the extracted wires (``repair(sdc_on_extraction)``):

.. code-block:: text

   top_cts: 3 buffers for the clock limits, 0 nets still over them
   top_cts: tile clock pins within 0.5 ps of one another
   PASS gate hmt_top setup/func: worst 6.3 ps at SS, 121.9 ps at FF
   PASS gate hmt_top hold/func: worst 25.8 ps at SS, 9.9 ps at FF
   PASS spare_check: hmt_top: 62 clusters, spare area 126.6 um2 = 1.30% of 9723.3 um2; 41732 logic cells, farthest 16.6 um from a centre

3 Metal-only ECO
================

The first form of the RTL change kept the drop's cause in a new register beside
``decide_drop``. Its cone reached back over the match logic, and the patch took
23 gates of the resynthesized netlist, 33 spare gates once mapped onto the spare
kinds, 15 of them NOR2; bound within 40 um, it routed at -221.9 ps. The change
was written again to read ``table_full`` in the update cycle, which two
assertions check, and the patch became 3 gates and one register:

.. code-block:: text

   eco_patch: 1 changed register inputs, 1 new registers, 3 gates to copy
   eco_spares: 4 spare gates and 1 spare flops bound
   chain 0: spare_2_sdfhx1_1 ahead of u_merger.joined_hit_slots[6]$_DFFE_PP_, both neighbours on its clock leaf
   nets rerouted: 16
   PASS gate hmt_tile setup/func: worst 28.6 ps at SS, 241.7 ps at FF
   PASS gate hmt_tile hold/func: worst 26.9 ps at SS, 8.7 ps at FF

The final netlist proved equal to the resynthesized tile, register by register.

The layout's equivalence job first ended INCONCLUSIVE on unmatched registers,
since the used spare flop keeps its spare name; it passes with the stage's map
of spare names to registers. Limiting the ECO's routing to M2 to M5, to keep M6
unchanged, made the router route again all 2,980 nets that had wires on M6, so the change takes the tile's M1 to M6 and V1 to V5, and the
tile's configuration freezes V6 to M9. A first ``make eco2`` also laid the tile
and top out afresh under ``build/eco2``, since the top's gate named the copied
top as its input (review finding S1); the gate now reads the base's own database.

4 Sign-off
==========

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Configuration
     - Verdict
     - Note
   * - ``hmt_tile_spare``
     - SIGNOFF PASS
     - 28 passed; setup +35.3 ps, hold +9.6 ps, power 22.24 mW
   * - ``hmt_top_spare``
     - SIGNOFF FAIL
     - 29 passed, levels failed: "no run of its own has judged this GDS". The
       base tile had been rebuilt after its run, which wrote a new GDS of the
       same layout (the DEF is byte-identical), so the top's power, which adds
       the tiles' from their run, was recorded at 14.57 mW, the spine alone
   * - ``hmt_tile_eco2``
     - SIGNOFF PASS
     - 28 passed; frozen 11 of 11 (base layers 0 changes, V6 to M9 0 changes),
       cells added, removed, moved and resized 0, equivalence with the
       resynthesized tile, mutants 30 of 30
   * - ``hmt_top_eco2``
     - not judged
     - a rebuild of the copied sources in the working tree during the run
       removed a file that its gate-level simulation read, so the run is not
       counted; frozen stops with "frozen.start is the final layout itself", since the
       top is the base's layout unchanged; the item and the cell-count goals
       are pending with 'tool:' reasons and ``eco2-top-unchanged`` compares the
       DEFs in their place

Since the top's recorded power of this run is wrong, run 018 records the figures
of release 2.1 afresh (``SIGNOFF_RECORD=--record``). The own scripts passed on the
base where they do not read the top's power: flat timing (setup +10.0 ps, hold
+9.6 ps), clock tree (insertion 622.3 ps, skew 60.6 ps), clock slew, SLVT share,
floorplan, spare check, scan flush of both levels (50 spare flops of the tile
and 124 of the top listed outside the chains) and the reset check; the power and
drop scripts failed on the top's power as above.
