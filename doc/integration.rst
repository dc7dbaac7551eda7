..
   ----------------------------------------------------------------------------
   integration.rst  Notes for integrating the hardened block
   ----------------------------------------------------------------------------

=================================
Calambac-HMT integration notes
=================================

1 Hand-off
==========

Calambac-HMT is delivered as a hardened block, ``hmt_top``, with the eight copies
of the hardened tile ``hmt_tile`` merged into its GDS. The views below are built
by ``make handoff`` from the repository and the installed tools, and land in
``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Content
   * - ``hmt_top.gds``, ``hmt_tile.gds``
     - layouts; the top's GDS holds the tiles and the standard cells
   * - ``hmt_top.lef``, ``hmt_tile.lef``
     - abstracts with pins, obstructions and supply pins
   * - ``hmt_top.v``, ``hmt_tile.v``
     - routed netlists, with scan chains, clock trees and repair buffers
   * - ``hmt_top_CORNER.lib``, ``hmt_tile_CORNER.lib``
     - timing views at SS, TT and FF, each written in a session of its own
   * - ``hmt_top_CORNER.spef``, ``hmt_tile_CORNER.spef``
     - extracted parasitics at each corner
   * - ``hmt_top_func.sdc``, ``hmt_top_shift.sdc``
     - the constraints of the two modes

The ports, registers and rules of the block are given in the interface
specification (Calambac-HMT interface). The structure, floorplan, clocking and
power grid are given in the design specification.

2 Placement in the chip
=======================

Pixels enter on the west edge and records leave on the east edge, so the block is
placed with its west edge toward the die-to-database comparator and its east edge
toward the DMA. ``clk`` and ``rst_n`` are at the south-west corner, beside the
clock generator. APB and scan pins are on the south edge. The block uses M1 to M7
for signals and M8 and M9 for its supply only, so chip-level signal routing can
cross the block on layers above M9 only.

3 Supply
========

The block has no supply pins on its edges. Supply enters through VDD and VSS bumps
on a 50 um checkerboard centred on the block, each landing on a 16 um square pad on
M9, with VDD where the sum of the column and row indices is even. The bump
coordinates are written by the layout flow to ``build/hmt_top/pdn/bumps.txt``. The
chip's bump array must place a bump of the same net on every site.

4 Clocks and resets
===================

``clk`` enters at the south-west corner. The insertion delay from the clock pin
to every flop of both levels is at most 650 ps at SS, and the skew at most 120 ps,
so that the block can be balanced with its neighbours. ``pclk`` is asynchronous to
``clk``. Both resets are asserted and released through synchronizers, and their
minimum lengths are given in the interface specification.

5 Test
======

The block has 36 scan chains: four in each tile and four in the top, one of them on
``pclk``. Shift mode runs both clocks at 100 MHz with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` bypasses the reset synchronizers so that scan
controls the resets, and gates the scan outputs, which are 0 in functional mode.
