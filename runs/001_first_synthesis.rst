..
   ----------------------------------------------------------------------------
   001_first_synthesis.rst  First full-size synthesis and the template count
   ----------------------------------------------------------------------------

==========================================
Run 001: first synthesis and TEMPLATES
==========================================

1 What was run
==============

Both levels were synthesized at full size from the first complete RTL, at 667 ps
against the SS Liberty of the LVT and SLVT cells, with registers kept and scan flops
left to the layout flow. The tile was then synthesized again at 12, 11 and 10
templates from copies of the RTL that differ only in ``TEMPLATES``.

2 Results
=========

The cell counts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 30

   * - Level
     - TEMPLATES
     - Cells
     - Registers
     - Area (um2)
   * - ``hmt_tile``
     - 16
     - 39,915
     - 11,766
     - 6,865
   * - ``hmt_tile``
     - 12
     - 35,989
     - 11,166
     - 6,211
   * - ``hmt_tile``
     - 11
     - 34,929
     - 11,016
     - 6,050
   * - ``hmt_tile``
     - 10
     - 34,197
     - 10,866
     - 5,873
   * - ``hmt_top``
     - (tiles as black boxes)
     - 31,838
     - 18,402
     - 6,957

Each template costs about 980 cells, less than the 1,200 of the plan, because the
template array came out smaller than estimated while the class FIFO (27 entries of
116 bits) and the merger came out larger.

3 Decision
==========

``TEMPLATES`` is set to 11, which brings the tile nearest its estimate of 35,000
cells. The top is 14% over its estimate of 28,000 cells, mostly in the record FIFOs
(16,384 flops) and the merge; its planned size stays, and it is well within the
56,000 cells of the limit.
