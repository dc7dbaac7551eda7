..
   ----------------------------------------------------------------------------
   specification.rst  Design specification with floorplan and clocking
   ----------------------------------------------------------------------------

===================================
Calambac-HMT design specification
===================================

1 Design
========

Calambac-HMT is the hit-or-miss defect classifier of a reticle inspection
processor. It takes the thresholded difference image of the die-to-database
comparator, 128 binary pixels a cycle at 1.5 GHz, matches programmable 7 x 7
hit-or-miss templates at every pixel, joins the hits of each of four defect
classes into 8-connected components, and sends a 64-bit record for each component
when it closes. The processor carries two of these blocks, one for each imaging
channel.

The block is built in ASAP7 as two hardened levels and has no macros. Eight copies
of ``hmt_tile`` each own a stripe of 256 of the 2,048 columns of a scan line.
``hmt_top`` holds the tiles and the logic of the spine between their two rows:
pixel input and distribution, the record FIFOs and their merge onto a 64-bit
AXI4-Stream output, and an APB register block on its own clock.

What is seen at the ports is specified in the interface specification (Calambac-HMT
interface). This document gives the structure, the sizes and margins and their
derivation, the floorplan, the clocking and the power grid.

2 Data flow
===========

A scan line of 2,048 pixels arrives as 16 beats of 128 pixels. The top registers
each accepted beat at the west edge, counts beats, lines and frames, and passes
the beat along the spine through one register stage for each tile column, so that
every tile receives it in the same cycle. Each tile receives 22 pixels a beat: its
own 16 and the three nearest columns on each side.

Inside a tile the line buffer, the template array and the class reducer advance on
every beat and never hold. The run scan finds the runs of each class and writes
into the class FIFO only the beats in which a kept run ends. The run drain sends
the kept runs one a cycle into the run queue, and the merger joins each run to the
components of the previous row in two cycles and sends a record when a component
closes. The top collects each tile's records in a FIFO of 32 entries beside the
tile and merges the eight FIFOs round-robin, one register stage a tile column
eastward, onto the output at the east edge.

3 Tile
======

3.1 Units
---------

The tile's units are listed below in data-flow order, with their instance names,
which the floorplan scripts use to find them.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Instance
     - Module
     - Function
   * - ``u_line_buffer``
     - ``hmt_line_buffer``
     - stored rows of the stripe and its aprons, line tags, 7 x 22 window register
   * - ``u_template_array``
     - ``hmt_template_array``
     - hit and miss masks, match of every template at 16 positions in two stages
   * - ``u_class_reducer``
     - ``hmt_class_reducer``
     - class masks, OR of the matches into four classes
   * - ``u_run_scan``
     - ``hmt_run_scan``
     - ``RUN_MIN``, runs of each class across beats, kept-run ends, FIFO writes
   * - ``u_class_fifo``
     - ``hmt_class_fifo``
     - the tile's only hold point, ``in_ready``
   * - ``u_run_drain``
     - ``hmt_run_drain``
     - one kept run a cycle, in order of end column and class
   * - ``u_run_queue``
     - ``hmt_run_queue``
     - 16 runs between the drain and the merger
   * - ``u_merger``
     - ``hmt_merger``
     - previous-row and current-row run tables, 16 component slots, emitter

3.2 Line buffer
---------------

A tile's left apron (columns 253 to 255 of the western stripe) arrives in beat 15
of a line, after the windows of beats 0 that need it. The windows of centre row
r - 3 are therefore formed while row r + 1 arrives, so the centre row lags the
input by four lines. The four lines after a frame's last line are the next frame's
first lines or padding lines (interface specification, section 3.3). Each stored
line carries a tag (padding, frame parity, row number, last row), and window rows
whose tag differs from the centre row's frame read as zeros.

3.3 Template array
------------------

A template matches at a position when no window bit mismatches, where a bit
mismatches when it is selected by the hit mask and is 0, or by the miss mask and is
1. Each match is a 49-input AND of these terms, split over two register stages.
Every window bit drives up to 7 T match terms and every mask bit 16, so the array
is placed as one region with the window register along its edge.

3.4 Runs and the class FIFO
---------------------------

The run scan follows each class's open run across the beats of a row and computes,
for every run that ends in a beat, whether it is kept. It writes a FIFO entry only
for a beat in which some kept run ends, and for the last beat of a frame. Beats
without kept run ends, and dropped runs, cost the drain nothing. This is what keeps
full rate at eight kept runs a line, however they fall in the line (second review,
case S1).

3.5 Merger
----------

The merger's loop is two cycles a run: the run is compared with the 32 entries of
the previous row's table in the first, and the matched slots are merged, the
tables rewritten and a slot allocated in the second, because the next run may
extend the component just updated. The bounding-box and hit-count arithmetic of a
merge trails the loop by one stage, and a slot is marked closed for the emitter only
after its arithmetic is written. A row change is taken from the row number carried
by every run, so no row token costs a cycle (review R2).

4 Top
=====

The top's units are listed below in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Instance
     - Function
   * - ``u_pixel_input``
     - skid register at the west edge, beat, line and frame counts, marker checks,
       enable state, padding lines, ``pix_ready``
   * - ``u_distribution``
     - one register stage for each tile column, equal latency to every tile
   * - ``u_record_fifo0`` to ``u_record_fifo7``
     - 32 x 64 record FIFO in flops beside each tile's record pins
   * - ``u_record_merge``
     - round-robin merge, one stage a tile column eastward, output skid
   * - ``u_apb_bridge``
     - APB slave on ``pclk``, four-phase handshake into the core domain
   * - ``u_registers``
     - register map, access rules, ``IDLE``
   * - ``u_config_bus``
     - broadcast of configuration writes to all tiles with equal latency
   * - ``u_reset``
     - reset synchronizers, the port-first reset sequence, tile reset pipeline
   * - ``u_tile0`` to ``u_tile7``
     - the eight tiles, explicit instances

5 Flow control
==============

5.1 Ready loop
--------------

The top sends at most 12 beats to a tile after the edge at which that tile's
``in_ready`` falls, and the tile's class FIFO is sized for that count. The top's
own count is smaller, so the bound holds with three beats to spare.

The count for an east tile is set out below. ``in_ready`` falls at edge E. The top
registers the eight ready bits at its side of the boundary (E + 1), ANDs the four
east tiles' bits in a second stage near them (E + 2), and registers ``pix_ready``
at the west edge (E + 3). A beat accepted at edge A, or a padding beat sent in its
place, passes the input register, four distribution stages and the tile's port
register, so it is on the tile's input from A + 5. The beats accepted from E - 5
to E + 3 are therefore still on their way at E.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - East tiles
     - West tiles
   * - Beats on the way when ``in_ready`` falls (input, distribution, tile port)
     - 5
     - 5
   * - Edges until ``pix_ready`` falls (boundary register, east AND, ``pix_ready``)
     - 3
     - 2
   * - Beat accepted at the edge at which ``pix_ready`` falls
     - 1
     - 1
   * - Total
     - 9
     - 8

The distribution stages are placed one per tile column, so the count does not
depend on the tile's position along the spine.

5.2 Class FIFO
--------------

The class FIFO holds one entry for each beat in which a kept run ends, with the
class bits of the beat and the run ends found by the run scan (116 bits). It is
the only point in the tile at which a beat can wait. ``in_ready`` is judged on the
level after the current edge, and falls once the free entries no longer cover the
beats that can still be written. Those are the beat in the tile's port register,
the four stages of the front end (line buffer window, two template stages, class
reducer), the run scan's register, and the 12 beats that the top may still send.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - Entries
   * - High-water mark: eight one-run entries behind a beat that ends eight runs
     - 8
   * - Entry being drained
     - 1
   * - Tile port register
     - 1
   * - Front end (``FRONT_LATENCY``)
     - 4
   * - Run scan register
     - 1
   * - Beats sent by the top after ``in_ready`` falls (section 5.1)
     - 12
   * - Depth
     - 27

A line whose kept runs all end in one beat costs one entry and as many drain
cycles as it has kept runs, and a beat with no kept run end costs nothing. At the
full-rate limit of one kept run a tile every two cycles (eight a line of 16
cycles), the drain keeps pace however the runs fall in the line, and the
high-water mark absorbs the bunching at a line boundary. This is checked by the
bench's run at the run-rate limit, with both bunched and evenly spaced runs, at
128 pixels a cycle.

5.3 Record FIFOs
----------------

A tile's frame-end burst is at most 16 component records and one frame-end record.
A FIFO of 32 holds it with room for the records in flight, so no tile waits at a
frame end while the output is free, and the output drains all eight FIFOs in
8 x 17 = 136 cycles.

6 Clocks, modes and test
========================

6.1 Clocks and modes
--------------------

The modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Mode
     - ``clk``
     - ``pclk``
     - Case analysis
   * - func
     - 1.5 GHz (667 ps)
     - 200 MHz, asynchronous
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - shift
     - 100 MHz
     - 100 MHz
     - ``scan_en`` = 1, ``test_mode`` = 1

6.2 Clock tree budget
---------------------

Insertion delay is at most 650 ps and skew at most 120 ps over every flop of both
levels at the slow corner. The top's tree is given 400 ps to each tile's clock pin
and the tile's own tree 200 ps, which leaves 50 ps. The top's tree runs from the
clock pin at the south-west corner north along the west margin to the spine, along
the spine to its middle, and from there as a balanced H-tree to the eight tile
clock pins. The top's own registers are clocked from that tree with delay matched
to the tiles' registers.

In the signed-off layout (run 008) the flat insertion delay at SS over every flop
of both levels is at most 613.2 ps, and the skew is 59.5 ps. The tile's own tree
adds 153 to 204 ps of it (run 007). In release 1.1, after its clock ECO (section
11.4), the insertion delay is at most 614.8 ps and the skew 33.8 ps (run 014).

6.3 Clock transition
--------------------

The transition (10% to 90%) at every cell pin of a clock net, from the input of
the root buffer through the tree's buffers and clock gates to the flops, is
limited as listed below, at both levels and in both modes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 54

   * - Clock
     - Limit at SS
     - Shortest period
     - Binding need
   * - ``clk``
     - 65 ps
     - 667 ps
     - a tenth of the period
   * - ``pclk``
     - 80 ps
     - 5.0 ns
     - sign-off's 60 ps at TT, carried to SS

The kit characterizes its flops and clock gates for clock transitions of 5 to
320 ps. At SS their minimum pulse width is at most 91 ps for transitions up to
40 ps and at most 111 ps at 80 ps, far below the 333 ps phase of ``clk``, so
neither bound limits the tree.

Sign-off holds the clock pins of the flops to 60 ps at TT. The rising transition of
the tree's buffers (BUFx12f, BUFx16f and BUFx24) is 1.33 to 1.46 times longer at SS
than at TT over the loads they drive, and their falling transition is shorter, so
at their outputs the 60 ps bar at TT corresponds to 80 to 88 ps at SS, and the
lower figure is taken. That is the limit of ``pclk``, whose period would allow far
more. ``clk`` is held to a tenth of its period, rounded down to 65 ps. A slower
edge spends longer near the switching threshold, where supply noise and coupling
move its arrival most, and static timing models neither. Each further 10 ps of
clock transition also adds about 2 ps to a flop's clock-to-Q at SS.

The limits are stated at SS, where transitions are longest, and the constraints
apply the same figure at every corner. A transition set by a cell falls to about
0.8 times its TT value at FF, but one set by a long wire hardly changes, because
the kit has one set of RC rules for all corners. Sign-off's 60 ps bar at TT covers
the clock pins of the flops, and the limits also cover the clock gates and the
inputs of the tree's buffers. The tree and its transitions are the same in shift
mode, so both modes carry the limits of functional mode. They are set in
``constraints/hmt_tile_clock_limits.sdc`` and
``constraints/hmt_top_clock_limits.sdc``, which sign-off reads after the SDC of
each mode and the layout flow does not read.

6.4 Scan and clock gating
-------------------------

Every functional flop has a synchronous reset or none, so every one maps to a scan
flop. Clock gates stand behind ``hmt_clock_gate`` with the test enable on
``scan_en``. Each tile has four scan chains and the top four, one of them on
``pclk``. No chain mixes clocks or ends on a synchronizer's first stage, and chains
are stitched by placement.

7 Floorplan
===========

7.1 Block
---------

The block is a rectangle of 480.60 um by 282.96 um (1.70:1). The tiles stand in two
rows of four with the spine between the rows, and tiles 2c and 2c + 1 share column
c, the first in the north row, so that one spine stage of the distribution and of
the merge serves both tiles of a column. The north row is placed R0 and the south
row MX, so the tiles' pins face the spine in the same west-to-east order in both
rows. The plain channels between the tiles of a row are 10.0 um wide (at most
12 um is allowed) and carry only wires and repeaters from the south edge to the
spine. Every figure of this section is that of the layout of run 005.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Region
     - Size
     - Contents
   * - west margin
     - 12.0 um wide
     - clock trunk from the south-west pin, pixel input beside its pins
   * - spine
     - 37.8 um high
     - pixel input, distribution, record FIFOs, merge, register block, resets
   * - east end of the spine
     - 35.6 um beyond the last tile column
     - output skid and record pins
   * - tiles
     - 100.44 um by 115.29 um each
     - eight copies of ``hmt_tile``
   * - channels
     - 10.0 um
     - wires and repeaters only

The spine's height follows the top's placed cell area at 50% utilization over the
length between the west margin and the east edge. At 62% the placer packed the
record FIFOs so densely that global routing overflowed along the spine, whose
wiring all runs east to west, and 50% routed. The east end of the spine extends
beyond the last tile column so that the output skid sits at the record pins.

The pins are placed by interface and edge. Pixels enter on the west edge at the
spine and records leave on the east edge at the spine. ``clk`` enters at the
south-west corner. APB, ``pclk``, ``presetn`` and ``rst_n`` enter on the south edge
below the middle of the spine, and scan in the other south channels. ``rst_n``
enters beside ``presetn`` rather than at the corner, because in test mode it
drives the port resets directly, and from the corner that path reached the pixel
port 157 ps late. Its synchronizer is held below the middle of the spine, within
240 um of every port register.

7.2 Tile
--------

A tile's pins are all on the edge that faces the spine (south in its own frame):
scan at both ends, pixel beats at the west end, configuration and reset in the
middle, records at the east end and the clock pin at the centre. Inside, the line
buffer and window register take the north band, the template array the middle
band, and the class reducer, run scan, class FIFO, run drain, run queue and merger
the south band beside the record pins. Each band is held by a placement region
that the floorplan script creates by querying the units' instances. The template
array's band is meant to keep 60 um of height for the mask and window nets that
cross it along x. In this outline it gets 52.9 um, at 31% of its area, because the
merger's band needs the rest at 70%. The tile still routes with no overflow
(run 004), so the narrower band is kept.

The outline was set from the first placed cell area at 62% utilization with the
core's aspect kept, which gives 100.44 um by 115.29 um. After the clock tree,
repair and the ECO the routed tile stands at 65%.

8 Power grid and IR drop
========================

8.1 Budget
----------

The requirement is at most 3% drop on each rail at 1.25 times the power of the peak
workload. Static drop is linear in current, so this is 2.4% at the workload's
power, which sign-off measures. It is shared as 0.6% inside a tile, fed at its M6
pins, and 1.8% from the bumps to the tile pins and the spine's cells. Power and
drop are taken at SS (0.63 V, 100 C), where 1% is 6.3 mV.

The workload's power is taken over its pixel stream, from the first to the last
accepted beat of the bench's ``workload`` run (1,152 cycles). The run before the
stream is reset and configuration, with the tiles' clock gates mostly shut, and an
average over the whole run would give a tile less than half of its peak power.

8.2 Bumps
---------

Supply enters only through VDD and VSS bumps on a 50 um checkerboard over the
whole block, centred on the die: sites at x = x0 + 50 i with
x0 = 25 + (W - 50 floor(W / 50)) / 2, likewise in y, with VDD where i + j is even.
For the die of 480.60 um by 282.96 um this gives x0 = 40.30 um and y0 = 41.48 um,
and 45 bumps (23 VDD, 22 VSS). Each bump lands on a 16 um square pad on M9, drawn
as six upright strips of 1.6 um at 1 um spacing because M9 is at most 2 um wide.
Sign-off feeds each bump at the via arrays between the pad's strips and the M8
straps below them, not at the top straps. The layout flow computes the sites from the die and writes them with
the grid.

8.3 Top grid
------------

The top's grid carries the current from the bumps down to the tiles' M6 pins and
the spine's rails. Its layers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Layer
     - Straps
     - Use
   * - M9
     - 1.6 um, 1 um apart
     - five interleaved pairs in each gap between pad columns, vertical
   * - M8
     - 1.6 um
     - eight interleaved pairs every 50 um, horizontal; each pad reaches only its
       own net's straps
   * - M7
     - 0.544 um pairs at 2.7 um
     - over the whole die, joining M8 to the tiles' M6 pins and the spine
   * - M6, M5
     - 0.288 um at 5.4 um, 0.12 um at 2.7 um
     - the spine's own straps
   * - M1, M2
     - rails
     - the spine's standard-cell rows; the M2 rails give the V1s of the via
       stacks an M2 end cap, which the kit's V1 corner spacing needs

The M5 and M7 pitch of 2.7 um is twice the density that a tile-like grid would
have. It was chosen with the router's drop analysis on the placed top before the
workload's power existed, at an estimate of 19 mW a tile and 13.7 mW in the
spine at SS. That analysis read 3.2% with straps at 5.4 um and 1.1% at 2.7 um.
The vias between M6 and M7 and between M8 and M9 are placed at cut pitches of
0.078 um and 0.114 um, which the kit's spacing rules need.

8.4 Tile grid
-------------

A tile's grid is M1 rails, M2 rails over them, M5 straps of 0.12 um at 2.7 um and
M6 straps of 0.288 um at 5.4 um, and its supply pins are its M6 straps. Without
the M2 rails and with M5 at 5.4 um, the tile's own drop was 0.84% on VDD and 1.03%
on VSS against its 0.6% (run 006), at the M1 rails beside the clock tree's leaf
buffers. The M2 rails take tracks from the template array's match trees, but the
tile still routes with no overflow and no violation (run 004). Those figures were
taken at the power averaged over the whole workload run. Over the pixel stream,
where a tile draws 2.6 times that average, the grid reads 0.48% on VDD and 0.31% on VSS (run 012).
M5 straps at 1.35 um, or 0.216 um wide, would read about 0.31% (run 011).

8.5 Results
-----------

The drop under each tile placement is the top's worst drop inside the tile's
outline plus the tile's own worst drop. The project's script ``tile_ir.py`` adds
them from the whole sign-off runs of both levels and scales the sum to 1.25 times
the workload's power. The figures are given in the README with their run.

9 Timing budgets
================

Every path is timed at SS (0.63 V, 100 C) with 5% on-chip variation, early and
late, on cells and nets, 20 ps setup and 8 ps hold uncertainty, and hold also at
FF. Port budgets count from the mean clock arrival at the port registers, so they
hold with the clock tree built as well as before it. The external budgets of the
top are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 30

   * - Interface
     - Mode
     - Input delay
     - Output delay
     - Driver, load
   * - ``pix_`` (comparator adjacent)
     - func
     - 270 ps
     - 270 ps
     - BUFx4 LVT, 5 fF
   * - ``rec_`` (DMA farther away)
     - func
     - 330 ps
     - 330 ps
     - BUFx4 LVT, 10 fF
   * - ``apb_``
     - func
     - 2.2 ns
     - 2.2 ns
     - BUFx4 LVT, 10 fF
   * - every port
     - shift
     - 3.0 ns
     - 3.0 ns
     - BUFx4 LVT, 10 fF

Every tile port is registered on both sides of the boundary, and the top's
registers for a tile sit in the spine beside that tile's pins, within about 30 um.
A boundary path is therefore a flop, a short wire across the tile's edge and the
flop on the other side. The tile's budgets are 250 ps on its inputs and 200 ps on
its outputs in functional mode, and 3.0 ns in shift mode. An input budget of
250 ps leaves about 360 ps inside the tile for the pin's wire and buffer to its
port register after uncertainty and setup, and an output budget of 200 ps leaves
about 440 ps from the tile's clock edge to the pin. Together they exceed what a
boundary path uses on either side, so flat timing over both levels, which is the
check of the hierarchy, has margin at the boundary.

Crossings between ``clk`` and ``pclk`` pass through two-stage synchronizers and a
four-phase handshake whose data are held stable, and the asynchronous reset
inputs reach only their synchronizers. Each such path is bounded by one core
period (667 ps) with its hold check removed, so that the wire stays short without
a false path.

10 Size
=======

The size parameter is ``TEMPLATES``, the number of templates in each tile. It was
set to 11 from the first full-size synthesis (run 001), which brings the tile
nearest its estimate of 35,000 cells. Each template costs about 980 cells. The
sizes below are the planned sizes after that synthesis. The top came out 14% over
its first estimate of 28,000 cells, mostly in the record FIFOs (16,384 flops) and
the merge, so its planned size is corrected to the synthesized count.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - First estimate
     - Planned size
     - Source
   * - ``hmt_tile``
     - 35,000
     - 35,000
     - run 001: 34,929 cells, 11,016 registers, 6,050 um2
   * - ``hmt_top``
     - 28,000
     - 32,000
     - run 001: 31,838 cells, 18,402 registers, 6,957 um2
   * - block
     - 308,000
     - 312,000
     - eight tiles and the top

11 Release 1.1
==============

11.1 Change
-----------

Release 1.1 fills bits 31:16 of the frame-end record with the number of component
records that the tile sent for the frame (Interface specification, section 5.2).
The record emitter counts each component record in the cycle that selects it,
saturating at 65,535, and clears the count in the cycle that selects the
frame-end record, whose body takes the count on that same edge. A frame-end
record is never selected in the cycle after a component record is selected, since
it waits until no slot is closed, so the two never meet in one update. The top's
record FIFOs already store all 64 bits, so only the tile changes.

Within the settings that the interface allows, the count stays far below its
limit. A component keeps its slot for at least two rows unless the frame end
closes it, so each of the 16 slots sends at most one record every two rows, and a
frame of at most 2,048 rows carries at most 16,384 component records. Only a tile
driven on its own pins with a longer frame reaches the saturation, which the
tile's own bench does with a frame of 8,200 rows.

Release 1.0 is frozen. The RTL change, the reference model and the bench changes
are patches in ``eco/``, which make applies to a copy of the sources under
``build/eco1/src``. The layout change is an ECO on release 1.0's final tile
database, which make rebuilds from the committed scripts.

11.2 ECO stage
--------------

The stage runs in this order on the routed tile of release 1.0:

1. The patched tile RTL is synthesized with the same script and constraints.
2. The registers whose next-state logic changed, and the new registers, are
   found by simulating the resynthesized netlist and the layout's netlist from the
   same register and port values. The patterns are uniform, and then lean to 0 or
   1 so that wide gates switch too. The logic copied for each changed register is
   the resynthesized fan-in cone, down to registers, ports or nets of the layout
   that compute the same function from the same registers. A net that reads a new
   register is always copied.
3. The changed registers take their new inputs, and the gates that no longer
   drive anything are removed. The new flops become scan flops of the same drive,
   as every flop of the layout is.
4. The new flops join clock leaves of the tree whose flops within 20 um of them
   see a clock arrival within 10 ps of the mean over the emitter's flops, each
   flop the nearest such leaf with fewer sinks than the tree's cluster size of 32.
   The new flops are stitched into the chain of the nearest chain flop, ahead of
   it, in a path order.
5. Each new cell takes the nearest run of fillers and decaps that holds it, in
   order of its connections to cells already placed. No cell of release 1.0
   moves. The rest of each gap is filled again.
6. Hold is repaired on the new nets, where the patch's cells stand before they
   find room, and after it the new cells change threshold voltage where setup
   needs it, which keeps their footprints. Cells and nets of release 1.0 keep
   their sizes.
7. The nets whose pins changed lose their wires and are routed again by an
   incremental global route and a detailed route. Extraction, the flow's gate,
   the views and the GDS follow as for any final database.

The abstract of the tile must come out identical to release 1.0's, since the
pins and the outline are frozen. The clock ECO of section 11.4 follows on the
patched tile before its final stage.

11.3 ECO targets
----------------

The ECO's targets are part of its sign-off configuration. No cell of release 1.0
moves, and no cell is removed but the gates that the patch leaves dead, which are
listed by name. The resynthesized cones of the patch hold 88 gates and 16 flops
(104 cells). A quarter more is allowed for timing repair, so at most 130 cells are
added. Fillers and decaps are not counted, as sign-off counts cells.

The top's own ECO (section 11.4) adds at most eight cells, moves none and
removes none. Its ports, pins, outline, logic and the places of its cells are
those of release 1.0.

11.4 Clock ECO
--------------

Release 1.1 is signed off with the clock transition limits of section 6.3, which
release 1.0 did not set. On release 1.0's layouts four clock nets break them at
SS: the first split of the top's H-tree (``clock_trunk_8_net``, 110 um each way
unbuffered, 77.6 ps at ``clock_pair_0/A`` and ``clock_pair_1/A``), the net from the
``pclk`` pin through the channel to the spine (127 um driven by the outside
driver of the SDC, 89.5 ps at ``clkbuf_0_pclk/A``), and in every tile the gated
clocks of class FIFO entries 0 and 4 (65.4 and 67.2 ps at their far leaf
buffers). These are sign-off's extracted figures of run 012.

The clock ECO stage runs on the patched tile and on the top's final database. It
times both corners on the flow's extraction and mends every clock pin over its
limit less a margin of 2 ps, which covers the difference between the flow's
extraction and sign-off's (up to 1.3 ps on these nets). In order of preference:

1. A cell that drives such a net takes its SLVT twin where that alone mends the
   net, which keeps its footprint and place (the clock gate of entry 0).
2. A net whose loads lie within 100 um of one another is a local branch. One
   buffer at the middle of its loads takes them all, so that the branch keeps its
   balance and its driver sees a short wire (entry 4's gated clock).
3. A longer net gets a buffer like its driver halfway to each group of pins over
   the limit (both branches of ``clock_trunk_8_net``, which stay balanced).
4. A port's net gets a buffer beside the pin. The ``pclk`` pin lies in a channel
   without rows, so the stage makes one row of 22 sites there between the tile
   halos, where both of its rails cross a strap of their own net. The row gets M1
   and M2 followpin rails and copies of the grid's via stacks up to the M5 straps,
   and is closed by taps as the tap script does.

A branch that now arrives later may break hold, mostly on the scan paths between
neighbours. Each end that misses the hold margin on the extracted wires gets a
small buffer in front of its pin, in the nearest run of fillers, and the stage
routes again, for at most three rounds. Every new cell finds room in runs of
fillers and decaps, as in section 11.2, and no cell of release 1.0 moves.

12 Release 2.0: the 1.6 GHz grade
=================================

Release 2.0 is a faster speed grade of release 1.1: the same function, laid out
afresh with a core clock of 1.6 GHz (625 ps), in the same outline, with the same
bumps and pins, so that the processor's floorplan and package take it in place of
release 1.1. Every other target of the requirements holds as written.

12.1 Targets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Target
     - Grade
     - Source
   * - ``clk`` period at SS (0.63 V, 100 C), hold also at FF
     - 625 ps
     - the grade's definition; 20 ps setup and 8 ps hold uncertainty and 5%
       early and late derates on cells and nets, as in section 9
   * - ``pix_`` input and output delay
     - 270 ps
     - section 9: the comparator does not get faster, so the budget stays in
       picoseconds and the top keeps 335 ps of the cycle where it had 377 ps
   * - ``rec_`` input and output delay
     - 330 ps
     - section 9: the DMA does not get faster
   * - ``apb_`` input and output delay, ``pclk``
     - 2.2 ns, 200 MHz
     - section 9 and 6.1, unchanged
   * - tile port budgets
     - 250 ps in, 200 ps out
     - section 9: derived in picoseconds from the boundary paths, which do not
       change; the tile keeps 355 ps from an input pin to its register
   * - port registers
     - within sign-off's bound of the mean clock arrival
     - sign-off's clocks check, as before
   * - crossings and asynchronous inputs (``set_max_delay``)
     - 625 ps
     - section 9: one core period
   * - clock transition at SS, both levels and modes
     - ``clk`` 62 ps, ``pclk`` 80 ps
     - section 6.3: a tenth of the period, rounded down; ``pclk`` unchanged
   * - clock insertion and skew over both levels at SS
     - at most 650 ps and 120 ps
     - section 6.2, unchanged
   * - SLVT share of all cells
     - at most 32%
     - the requirements
   * - channels between tiles
     - at most 12 um
     - section 7, unchanged
   * - pixels a cycle at the peak workload and at the run-rate limit
     - 128
     - the requirements; the function is release 1.1's
   * - scan shift
     - 100 MHz
     - section 6.1, unchanged
   * - static drop per rail at 1.25 times the grade's peak-workload power
     - at most 3% in each of the eight tile placements and in the top
     - section 8.1; shares at the workload's power of 0.6% in a tile and 1.8%
       from the bumps, which the locked limits hold
   * - die, bumps, top pins, tile outline
     - 480.60 x 282.96 um, release 1.1's bumps and pins, tile 100.44 x 115.29 um
     - drop-in for release 1.1

The constraints of the grade are ``constraints/hmt_tile_g1600_func.sdc``,
``hmt_tile_g1600_shift.sdc``, ``hmt_top_g1600_func.sdc`` and
``hmt_top_g1600_shift.sdc``. Each sets the core period to 625 ps and reads
release 1.0's SDC of its level and mode, whose clock period and crossing bounds
follow it, and then the grade's clock transition limits
(``constraints/hmt_*_g1600_clock_limits.sdc``). Unlike release 1.1's, the layout
flow of the grade reads the limits too, so that the tree is built to them.

12.2 Build
----------

The grade's function is release 1.1's: its sources are the patched copy under
``build/eco1/src`` (section 11.1), and ``rtl/`` stays release 1.0's. The grade's
design files, written by ``scripts/grade_designs.py`` into ``build/g1600/src``,
are the copy's with ``clk`` at 625 ps and the grade's SDCs.

``flow/g1600.mk`` runs the stage scripts of the flow, unchanged, under
``build/g1600``. The grade's settings are ``flow/g1600/hmt_tile.cfg.tcl`` and
``flow/g1600/hmt_top.cfg.tcl``, which the flow reads after each level's own
settings and which replace what they set. Both levels are synthesized, placed,
clocked, routed and filled, with scan chains and clock gating, the tile's views
at SS, TT and FF feed the top, and the last violations are fixed by the flow's
ECO stage on each routed database. The databases of releases 1.0 and 1.1 are
not touched, and make checks their final DEFs against the checksums of run 014.

The pins of both levels are release 1.1's, taken from its final DEFs into
``flow/g1600/hmt_tile.pins`` and ``hmt_top.pins``, which the floorplans place
exactly. The die, the tile sites and the bumps follow from the same settings as
before. Make compares the grade's abstracts with release 1.1's (outline, every
signal pin's layer and shape) and the top's bump list with release 1.0's, which
release 1.1 keeps, and sign-off holds the pins, their order and the outline of
each level against release 1.1's final DEF.

The top's tree script builds release 1.0's tree, whose first H-tree split and
``pclk`` pin net are over the grade's limits (section 6.3 and 11.4). The grade's
top therefore runs the clock ECO script of release 1.1 on its routed database,
with the grade's limits and the same 2 ps margin, before its final stage. It
adds a buffer halfway along each branch of the first split, and the repeater
row beside the ``pclk`` pin. The tile's tree meets the limit as built.

12.3 Closure
------------

At 625 ps release 1.1's layouts miss setup by about 14 ps in the tile, 30 ps at
the top (``pix_valid`` to ``u_pixel_input.pad_beat``, a port path) and 31 ps in
flat timing. The grade closes by physical means:

- Synthesis at 625 ps, with the kit's SLVT cells beside its LVT cells, so that
  the mapper takes SLVT where slack needs it (4.1% of the tile's cells at
  synthesis, against 1.5% for release 1.1's patched tile at 667 ps), and the
  layout's timing repair sizes and swaps threshold voltage in the same way.
- Timing repair past zero at placement (10 ps at both levels), since routed
  slack read up to 25 ps below the placed estimate in release 1.0.
- The pixel input's registers near the west pins and the record port's slots
  and skid near the east pins, as in release 1.0's floorplan (section 7).
- The same trees and tree budgets (section 6.2), with the clock ECO stage of
  section 12.2 on the top.

The grade closed by these means alone, with no RTL change: in run 016 the
tile meets setup at SS by 44.7 ps, the top by 13.9 ps and flat timing over
both levels by 16.1 ps, with 7.8% of the block's cells SLVT.

12.4 Power and drop
-------------------

The grid is release 1.1's at both levels. Dynamic power grows with the clock,
by 1.067 at the same activity, and SLVT cells leak more at SS, 100 C, so the
grade's workload power and its drop are taken again from its own sign-off runs:
each tile copy's power from its own activity, the block's and the spine's, and
each placement's drop at 1 and 1.25 times, against release 1.1's figures. In
run 016 a tile draws 22.17 mW (20.78 mW in release 1.1) and the block
192.02 mW, and the worst placement drops 2.30% on VDD at 1.25 times
(the power and drop report, section 7).

12.5 Sign-off
-------------

The grade is signed off by ``signoff/hmt_tile_g1600.toml`` and
``hmt_top_g1600.toml``, which include the locked limits of each level and read
the grade's SDCs. A goal bounds the clock period of ``clk`` at 0.625 ns at both
levels and the longest ``set_max_delay`` at 0.625 ns at the top, so that a
slower SDC cannot pass as the grade. The own scripts run on the grade's sign-off
runs and layouts with the grade's SDCs, whose clock transition limits the
clock-slew script judges.

13 Release 2.1
==============

13.1 Change
-----------

Release 2.1 fills bit 58 of the frame-end record with the full flag (Interface
specification, section 5.2), which tells drops for want of a component slot from
drops at the 32-run limit of a row. Only the tile changes. The top's record FIFOs
store bits 59:58 of every record and its merge moves whole records, so bit 58
reaches ``rec_tdata`` as the tile sends it.

The merger decides a drop in the match cycle of a run and applies it in the
update cycle that follows at once (``decide_drop``, then ``drop_now``). The cause
is the row limit where ``table_full`` is set and full slots otherwise. A new
register in ``hmt_merger``, ``frame_full``, is set by a drop in a cycle where
``table_full`` is 0. The update cycle reads ``table_full`` again rather than keep
it from the match cycle in a register. It can be set only for a run of the row
under way, and for such a run neither the held run nor the row table changes
between the two cycles. In ``hmt_record_emitter`` the tag register of a frame-end
record takes ``{|frame_dropped, frame_full}`` in place of ``{|frame_dropped, 0}``.
For a component record the register's bit 0 holds bit 0 of the class, as before,
so the change is one input of its multiplexer.

The flag follows the frame's drop count, ``frame_dropped``, cycle for cycle. Both
are cleared on the edge that ends the cycle in which the emitter selects the
frame-end record (``frame_end_leaving``), and the clear takes precedence over a
drop in that cycle. The record's tag and body are loaded on the same edge. A
frame-end record therefore covers every drop whose update cycle comes before the
cycle that selects it, and a drop in that cycle would count in no frame's record,
only in ``DROPPED``. No drop can fall there. The merger holds ``run_ready`` low
from the match cycle of the frame-end token until the record is selected, so the
frame's last drop comes at least three cycles before the selection and the next
frame's first drop at least three cycles after it. Two assertions in the merger
check, in simulation, that no drop meets the selection and that ``table_full``
is the same in a drop's match and update cycles.

The change adds one register to the tile (11,119 registers after synthesis at
625 ps, against 11,118 in release 2.0), and every register of release 2.0 keeps
its name. The RTL change, the reference model with its cases and the bench
changes are patches in ``eco/``, which make applies to a copy of release 1.1's
patched sources under ``build/eco2/src``; ``rtl/`` and release 1.1's patches stay
as they are. The change is made by metal only on a base that holds spare cells:
release 2.0 laid out again with spare clusters at both levels (section 13.2).
Releases 1.0, 1.1 and 2.0 are unchanged.

13.2 Spare cells
----------------

The base is release 2.0's function, constraints and settings laid out afresh with
spare clusters at both levels, so that a later change of function can be made on
the metal masks alone. Every cluster holds the cells below, all LVT, the design's
own threshold flavor, and all named ``spare_N_KIND_M`` after their cluster N.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - a register, as the layout's own scan flop (only ``QN``, like every flop
       of the layout)
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any function, and the bulk of a small change
   * - ``AOI21x1``, ``OAI21x1``, ``AO22x1``
     - 1 each
     - an enable or a two-way multiplexer in one cell
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a counter bit or a compare
   * - ``BUFx2``
     - 1
     - a repeater, or the only delay cell for a hold path
   * - ``TIELOx1``
     - 2
     - ties every input of the flops and of the gates low

A cluster thus holds twelve gates of nine kinds and two flops, 1.87 um2 with its
ties 1.96 um2. The clusters are placed so that every logic cell of a level lies
within 20 um of a cluster's centre, and the spares make 0.5 to 2% of each level's
standard-cell area, taps, fill and decap not counted.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Level
     - Clusters
     - Placement
   * - tile
     - 25
     - a 5 by 5 grid of 20.1 by 23.1 um over the die, which holds logic from edge
       to edge (template array, line buffer, merger and output side), so that
       every cell lies within 15.3 um of a centre before legalization
   * - top
     - 62
     - the fewest centres, picked greedily by ``scripts/spare_plan.py`` from
       release 2.0's final top at a radius of 16 um: along the spine, at the
       pixel input (west), the record merge and output skid (east) and the APB
       block (south)

The pclk repeater of the top (section 13.3) stands in the channel between two tile
columns, in a row of its own beside the pin, where no cluster can stand; it is the
one cell that the 20 um rule leaves out, by name.

The spares go in by ``flow/spares.tcl``, a step of the placement stage that runs
where the level's settings hold a plan (``spare(kinds)``, ``spare(clusters)``,
``spare(tie)`` in ``flow/spare/*.cfg.tcl``). It runs after global placement and
scan stitching and before the stage's repair and legalization. Each cluster's
flops start on the row below its centre and its gates on the row above, each run
of cells behind a tie cell of its own, so that both tie nets stay under the
fanout limit of 24. Every input is tied low, the clock pins of the flops too, and
every output is left open. The spare cells and their tie nets are dont_touch, so
that repair, the tree, fill and every later stage leave them; the tree stage's
sweep of idle buffers passes dont_touch cells. The spare flops are off the tree,
since their clock pins are tied, and off the scan chains, since they join after
stitching. The scan-flush script lists them by name as outside the chains
(``--spares spare_``) and fails on any other flop that is on no chain.

``scripts/spare_check.py`` judges each level's final DEF: every cluster holds at
least two flops of the layout's flop type and at least ten gates of at least six
kinds, every logic cell lies within 20 um of a cluster's centre (the mean of its
cells), and the spare area lies between 0.5% and 2%. It must fail on the base's
top with its first cluster taken out (``make spares-case``).

13.3 Base
---------

``flow/spare.mk`` runs the flow's stage scripts on both levels under
``build/spare`` with the grade's SDCs and the settings in ``flow/spare``, which read
the grade's settings first. The base's top builds its tree within the grade's
clock transition limits at the tree stage itself, so it takes no clock ECO after
routing: the settings name the limits file (``cts(clock_limits)``) and a margin
for the routed wires (``cts(limit_margin)``, 8 ps), and the tree script then

* gives ``pclk``, whose pin lies in a channel without rows, a repeater beside the
  pin in a row of its own, ahead of its tree,
* after the tree, buffers every pin still over its limit less the margin halfway
  from its driver, a whole level of the H-tree at once so that its branches stay
  alike, with the tree's own buffer, for up to three rounds,
* fails if a pin stays over, if the tiles' clock pins spread more than 2 ps, or if
  a pin is over again after repair.

The base's top also reads its SDC again on the extracted wires in the ECO stage
(``repair(sdc_on_extraction)``), as the gate and sign-off read it: its record
ports' output paths came 9 ps later there than the tree stage's port budgets
said. Releases 1.0, 1.1 and 2.0 set none of these settings and keep their trees.

13.4 Metal-only ECO
-------------------

The change is made on the base's final tile database by ``eco/eco2_metal.mk``, in
this order:

1. The patched tile is synthesized with the grade's constraints.
2. ``scripts/eco_patch.py`` finds the registers whose inputs changed, the new
   registers and the gates of the new netlist between them and the nets that the
   layout already has, as in release 1.1 (section 11.2), and writes those gates as
   one combinational module. Spare cells are no part of the function.
3. Synthesis maps the module onto the spare kinds alone.
4. ``scripts/eco_spares.py`` binds each new register to the nearest free spare
   flop of the mean of the layout's pins that the patch reads, and each gate to
   the nearest free spare of its kind from the mean of its connections, within
   40 um. It fails with a plain message where the patch needs a kind that no
   cluster holds or where no spare of a kind lies within reach
   (``make eco2-spares-case``).
5. ``flow/eco_metal.tcl`` applies the binding. A used spare's pins leave its tie
   net for the patch's nets, and each changed register pin is moved to its new
   net; the gates that drove the old input stay, idle, since no cell may be
   removed. A used spare flop's clock joins the nearest leaf net of the registers
   that share its clock in the resynthesized netlist, among the leaves whose flops
   within 20 um see the unit's mean arrival within 10 ps and that have fewer
   sinks than the tree's cluster size; its scan enable is that leaf flop's. It
   is spliced into the chain by metal between chain flops on its own clock leaf
   where there are such, and the chain lists are written again, so that the
   scan-flush script counts it on its chain.
6. Before any wire changes, the stage times every pin of the used spares at SS
   (setup) and FF (hold), with the start's extraction on the nets that kept
   their pins and placement estimates on the others. Because the binding
   chooses by distance alone, a negative slack stops the stage there with a
   plain message, and the worst path is written beside the log
   (``make eco2-bound-timing-case``, which binds the patch's gates in the far
   corner's cluster). The figures go into the stage's ``patch.txt``.
7. The nets whose pins changed lose their wires and are routed again by an
   incremental global route and a detailed route. The stage fails if a cell
   was added, removed, moved or resized, or a filler added.
8. The level's own final stage, gate, GDS and views follow, and the final netlist
   is proved equal to the resynthesized one, with each used spare flop named as
   the register that it holds.

The top keeps the base's netlist and layout; its GDS is drawn with the changed
tile, and its gate and views read the changed tile's views. The tile's abstract
must equal the base's, and so must the top's.

The next metal-only change of the tile is a new set of patches in ``eco/`` and
the same rules with another build folder. A change of the top needs the same
rules with the top's level and its chain files (chains 32 to 35); the stage
script and the binding take either level.

13.5 Sign-off
-------------

The base is signed off by ``signoff/hmt_tile_spare.toml`` and
``signoff/hmt_top_spare.toml``, with the grade's goals (``period_clk_ns`` at most
0.625 at both levels, ``max_delays_ns`` at most 0.625 at the top) and [frozen]
ports, pins, pin order and outline against release 1.1's final DEFs, as release
2.0 is.

The change is signed off by ``signoff/hmt_tile_eco2.toml`` and
``signoff/hmt_top_eco2.toml``. Both freeze the base's final DEFs: the base layers
(every cell, fill, decap, tap and tie in its place with its master), ports, pins,
pin order and outline, and at the top the netlist and every layer. The goals
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` are at
most 0 at both levels, beside the grade's period goals. The tile's rerouted nets
take its routing layers M1 to M6 and the cuts V1 to V5, so the layers frozen in
the tile are V6 to M9. Routing the patch below M6 was tried: the router then
routed again every net of the tile with wires on M6 (2,980 nets), so the change
takes the tile's M1 to M6 masks and their cuts. The tile's ``files.synth`` is the
resynthesized patched netlist, so that equivalence proves the spares' function.
Every own script runs on both configurations with the grade's limits, and the
spare check on both levels.

14 Release 2.2: the low-power grade
===================================

14.1 Targets
------------

Release 2.2 is release 2.1's function at no more than 173.2 mW of block power at
the peak workload, 10% below release 2.1's 192.48 mW (sign-off's ``power_mw`` of
the top over the workload's pixel stream at SS, 625 ps). Every other target of
release 2.1 holds as written: the 625 ps period with its uncertainty and OCV, the
port budgets, insertion and skew, the clock transition limits, the SLVT share, the
channels, the drop of each rail at 1.25 times the new power in every tile
placement, and the spare plan at both levels. The release is a drop-in
replacement of release 2.1: the same die, bumps, top pins, tile outline, tile
pins and grid.

The top's sign-off counts every tile copy at the tile run's power, so the block's
power is eight tiles and the spine. With the spine at release 2.1's 14.57 mW, a
tile may draw (173.2 - 14.57) / 8 = 19.83 mW, and the tile's configuration holds
it to 19.8 mW.

14.2 Measures
-------------

The measures below come from the breakdown of release 2.1's power in the power
and drop report (section 9.1). The clock network draws 9.93 mW of a tile's
22.24 mW and 10.80 mW of the spine's 14.57 mW; leakage is 3.7% of a tile. The
largest single part is the line buffer's history, 6.31 mW a tile, 50.5 mW of the
block, and it is the one part where the work done is far beyond the work needed:
every beat clocks all 1,792 history flops, and one column of 112 flops a beat
holds all that changes in the new organisation. The measures are listed below in
the order taken, with their estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 24 22 48

   * - Order
     - Measure
     - Estimated saving
     - Cost, and what decides it
   * - 1
     - Line buffer history written one beat column a cycle and read by column
       (section 14.3)
     - 4.4 mW a tile, 35 mW of the block (block about 157 mW)
     - about 1,800 cells of column select (some 250 um2, 3.4% of the tile's cell
       area, utilization from 65.1% to about 68%), nine more clock gates, a
       16-way select before the window register; a miter against release 2.1's
       unit, the locked benches, mutants and coverage
   * - 2
     - Clock gating of the merger's registers by synthesis (inferred gates)
     - up to 1.9 mW a tile, 15 mW of the block
     - taken only if measure 1 falls short: it changes the netlist of every unit
       and the equivalence proof's setting
   * - 3
     - Gating of the top's record FIFO and merge registers, the register block
       and the configuration bus
     - up to 5 mW of the spine
     - taken only if measures 1 and 2 fall short: an RTL change of the top
   * - not taken
     - Vt recovery to LVT or RVT on paths with slack after routing
     - at most 0.24 mW a tile and 0.12 mW of the spine, the whole SLVT leakage
     - the saving is below 1.3% of the block, while each swap costs setup on a
       path with 10 to 35 ps of slack and moves hold and clock transition
   * - not taken
     - Downsizing after routing
     - not estimated beyond the logic column; the template array's logic is its
       matching, whose drive was set by the 625 ps period
     - each resized cell must be re-timed at both corners; no report gives a
       reason for it while measure 1 reaches the target
   * - kept
     - The clock tree's structure, buffering and the synthesis settings
     - none
     - the tree's 3.40 mW a tile follows the flops that it clocks; with measure 1
       the history's leaf buffers below the column gates idle 15 cycles of 16,
       and the tree script and its settings are release 2.1's

The estimate of measure 1 is derived from the history's row of the breakdown. The
flop clock (2.66 mW) and flop data (2.30 mW) fall to a sixteenth, 0.17 and
0.14 mW, since 112 of the 1,792 flops are clocked a beat and about half of those
change. The tree's leaves below the column gates switch in one cycle of 16, about
0.15 mW with the branches above the gates. Sixteen column gates clocked every
cycle take 0.33 mW against the seven line gates' 0.14 mW. The column select
takes about 1.0 mW, the logic power of the window register's fan-out in the
breakdown, since its outputs switch at the rate of the image data. The history
then draws about 1.9 mW against 6.31 mW. The estimate is judged at placement with
the breakdown taken again (``make power-breakdown`` on the grade's runs).

14.3 Line buffer
----------------

The history of release 2.2 holds the same 1,792 pixels as release 2.1's, as
seven lines of 16 beat columns of 16 pixels. At a valid beat of column k, column
k moves one line older: the beat that arrives enters line 1, and line a takes
line a - 1's column k for a = 2 to 7. Each column has its own clock gate, enabled
by the valid beat and a one-hot column register that rotates with the beat
counter, so only one column is clocked a beat. Even lines hold their pixels
inverted, since the kit's flops have only an inverting output, so the shift
between lines needs no inverter. The window is read from the flops before that
edge, by AND-OR over the one-hot register: the row of age a takes column k of
line a (the centre pixels) and the first three pixels of column k + 1 of line a
(the right neighbours, not read at beat 15, which takes the right apron). The
left neighbours at beats 1 to 15 are the last three centre pixels of the same
row in the window register itself, which holds the previous valid beat's row.
That holds because a row's enable changes only at a line's end or at a reset,
and a reset sends the next beat to beat 0, which takes the left apron. The
aprons, the line tags, the row enables and the window register are those of
release 2.1, and so are the unit's ports.

With ``scan_en`` at 0 the outputs are equal on every cycle to release 2.1's for
every input from a reset on. Release 2.1 reads line a's column k as the beat that
arrived 16 a beats ago, which is column k of a lines back in both organisations.
After a reset in the middle of a line the two histories hold different pixels in
the lines that were not written since, but the line tags, reset to padding, mask
those rows until seven new lines have arrived, as in release 2.1. With
``scan_en`` at 1 every column gate opens, so a valid beat in shift mode moves all
columns, where release 2.1 moves its chain by one beat as in function; the
windows then differ until the history is written again. Scan takes both units
out of normal operation, and a functional reset follows a test.

14.4 Checks of the changed unit
-------------------------------

The new line buffer is checked against release 2.1's unit by a miter, which runs
both units in four-state simulation on the same constrained-random streams (valid
gaps, short and long frames, padding lines, resets in the middle of a line) for a
million cycles with each of two seeds and compares every output on every cycle,
in CI (``make lowpower-miter``). It fails on a copy of the new unit that reads the
right neighbours one column off (``make lowpower-miter-case``). A bounded proof
holds the outputs equal for 140 cycles from a reset (more than seven lines of
valid beats) with free pixels, aprons and line flags and no gap or later reset
(``make lowpower-miter-proof``, about three minutes), and fails on the same
mutation. Deeper proofs with gaps or resets left free did not finish in ten
minutes, so those cases rest on the miter.

The locked benches run on the patched RTL and on every final netlist in the
whole sign-off runs, the throughput runs included, and sign-off's mutants and
coverage checks run on the patched RTL. Sign-off's draw of mutants left one in
the new logic alive: the first right-neighbour pixel of one read inverted, which
the benches' images never bring to a record. The release's own case
``window_edges`` (``scripts/gen_lowpower_cases.py``, with expected records from
release 2.1's model) gives every window bit both values under templates that use
all 49 bits, so one wrong window pixel anywhere removes hits. The bench admits no
more runs, so the copy's ``reset_core`` run ends on this case in place of
``shapes``, which the ``shapes`` run plays. ``make lowpower-window-case`` shows it
failing on that mutant.

14.5 Build and sign-off
-----------------------

``eco/lowpower.mk`` applies the patch of the line buffer (``eco/lowpower_rtl.patch``)
to a copy of release 2.1's patched sources under ``build/lowpower/src``, and
``flow/lowpower.mk`` runs the flow's stage scripts on both levels under
``build/lowpower`` with the grade's SDCs and the settings in ``flow/lowpower``,
which read the spare-cell base's first. The spare step and the top's tree within
the clock limits are therefore those of release 2.1's base.

Release 2.2 is signed off by ``signoff/hmt_tile_lowpower.toml`` and
``signoff/hmt_top_lowpower.toml``, with the grade's goals, ``power_mw`` at most
19.8 at the tile and 173.2 at the top, and [frozen] ports, pins, pin order and
outline against release 2.1's final DEFs.
