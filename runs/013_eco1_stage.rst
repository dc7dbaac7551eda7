..
   ----------------------------------------------------------------------------
   013_eco1_stage.rst  The ECO stages of release 1.1
   ----------------------------------------------------------------------------

====================================
Run 013: the ECO stages of release 1.1
====================================

1 Cause
=======

Release 1.1 fills bits 31:16 of the frame-end record with the frame's count of
component records, as an ECO on release 1.0's routed tile (Design
specification, section 11), and is signed off with clock transition limits that
release 1.0 did not set (section 6.3). This record covers the development of the
two ECO stages on release 1.0's databases, rebuilt by make in the working tree
and identical to those of run 012.

2 The patch
===========

The patched tile RTL synthesized to 33,861 cells, against 33,977 for release 1.0.
Synthesis maps the whole tile again, so only a few thousand gate names are new,
but the structure of many cones differs: a first comparison of each register's
fan-in cone by structure found 4,814 registers changed, nearly all in logic that
the patch does not touch (the class FIFO's data registers, for example).

The registers are therefore compared by function. Both netlists are simulated
from the same register and port values, which each leaf takes by its name, and a
register whose next-state values differ is changed. With uniform patterns only
the 16 ``record_body[31:16]`` registers and the 16 new ``frame_records`` flops
were found, but a gate was then taken for a net of the layout with the same
values that differed in a rare case: the counter's enable, which is
``|selected_slots`` unless the count is full, matched a net that does not look
at the count, and the equivalence check failed on ``frame_records`` (``points
that differ ... frame_records[0]:data``). The same happened with a wide AND, whose
values are almost always 0. Three changes followed: a net that reads a new
register is always copied; a net of the layout stands in for a copied one only
if both read the same registers and ports, and only if its values are neither
almost all 0 nor almost all 1; and the patterns lean towards 0 and towards 1 in
later rounds, all leaves alike, so that wide gates switch.

The first copy also reused nets of the synthesized netlist of release 1.0 by
their driver's name, one of which computes another function in the layout after
its repair (``u_merger._3500_``). The layout's own netlist is now the reference for
every net that the patch reads. With these changes:

.. code-block:: text

   eco_patch: 16 changed register inputs, 16 new registers, 88 gates to copy
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
   strict, register by register, assuming inputs held at constants: scan_en=0, test_mode=0

3 Timing of the patch
=====================

Synthesis leaves the new counter as a ripple of 13 OR gates, as it left the
counters of release 1.0, which the flow's repair made fast. Placed cell by cell
in the nearest gap, the counter missed setup by 167 ps after routing, since its
cells were spread over up to 19 um. Placing each cell next to the cells it
connects to that are already in place, and swapping the patch's own cells to
SLVT where setup needs it, brought the counter to the tile's worst slack:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Setup at SS
     - Hold at FF
     - Spread from target
   * - cells in the nearest gap
     - -167.4 ps
     - 10.9 ps
     - 6.7 um (19.3 at most)
   * - placed together, SLVT where needed
     - +16.7 ps
     - +10.9 ps
     - 4.4 um (18.7 at most)

The figures are the flow's extraction at the ECO stage. A first repair of setup
before the cells had room found no violation, since the cells stood on top of
one another, and moved 12 cells of release 1.0 through its legalizer, so it was
dropped.

4 Make
======

The level's own make rules build the gate, the views and the GDS of the ECO'd
tile with the ECO's folder as their build folder. A first run of the top's gate
there found no routed top and laid out the patched tile and the top again from
synthesis. With ``-o`` on the sub-make the next change of the ECO stage left the
old GDS and views in place, and sign-off's LVS found 6,831 shapes of the database
missing from the GDS. The rules now build the ECO's databases first and pass
the ECO's stage as the level's routed database, and ``make eco1`` fails if any
layout stage of either level appears under ``build/eco1``.

5 Clock ECO
===========

The clock-slew script with the new limits failed on run 012's layouts at four
nets (section 11.4 of the specification). The clock ECO stage mends them on both
levels; the first version placed each buffer halfway between driver and pin.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Net (pin)
     - Before, flow's extraction
     - After
     - Change
   * - ``clock_trunk_8_net`` (``clock_pair_0/A``, ``clock_pair_1/A``)
     - 73.9, 74.7 ps
     - within 63 ps
     - a BUFx16f halfway along each branch
   * - ``pclk`` (``clkbuf_0_pclk/A``)
     - 88.7 ps
     - 59.3 ps
     - a BUFx12f beside the pin, in a row of its own
   * - tile ``u_class_fifo._03073_``
     - 64.6 ps
     - within 63 ps
     - its clock gate swapped to SLVT
   * - tile ``u_class_fifo._03070_``
     - 65.9 ps
     - 62.8 ps
     - one buffer among its seven leaf buffers

For ``pclk`` three other attempts failed: a non-default rule of double width and
spacing (88.8 ps), spacing rules of three and five times (92.3 and 95.3 ps, the
router then took longer paths), and a buffer where rows exist, which lands in the
spine at the channel's end (86.3 ps at its input). The channel has no rows, so
the stage makes one of 22 sites beside the pin, with rails and via stacks copied
from the grid; check_power_grid and check_placement passed on it, and the router
left no marker.

Two buffers halfway along entry 4's branch left the pins at 64.7 ps, since the
clock gate still drove the long wire to them; one buffer among all seven loads
mends them all. That branch then arrives later, and two scan paths into entry 4
missed hold by 1.8 and 2.1 ps at FF. The hold repair of the layout tool found no
room in rows full of fillers (``RSZ-9913``), so each such end gets a BUFx2 in
front of its pin in the nearest run of fillers: hold +7.2 ps at FF after two
rounds.

6 Results of the stages
=======================

.. code-block:: text

   tile: cells added 107 (88 gates and 16 flops of the patch, 1 clock buffer,
         2 hold buffers), 1 removed (the dead gate), 1 resized (the clock gate),
         none moved; chain 0 of 2,791 flops, chains 1 to 3 unchanged
   gate hmt_tile: 0 router markers, setup +16.7 ps at SS, hold +7.2 ps at FF
   abstract: identical to release 1.0's
   top:  cells added 5 (3 buffers, 2 taps), none moved or removed
   gate hmt_top:  0 router markers, setup +7.4 ps at SS, hold +10.9 ps at FF

Not run in this record: the whole sign-off runs, which are run 014.
