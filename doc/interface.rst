..
   ----------------------------------------------------------------------------
   interface.rst  Ports, registers, records and rules of Calambac-HMT
   ----------------------------------------------------------------------------

==============================
Calambac-HMT interface
==============================

1 Overview
==========

Calambac-HMT takes a binary difference image of 2,048 pixels a line, 128 pixels a
clock cycle, matches every pixel against programmable 7 x 7 hit-or-miss templates,
groups the hits of each of four defect classes into 8-connected components, and
sends one 64-bit record for each component when it closes. The block is split into
eight tiles (`hmt_tile`), each owning a stripe of 256 columns, and a top
(`hmt_top`) that distributes the pixels, merges the records onto one AXI4-Stream
output and holds an APB register block.

Everything that the block does is seen at the ports of `hmt_top`. Section 9 gives
the interface of `hmt_tile` for its own tests and for integration of the hardened
tile.

The number of templates in each tile is the design parameter ``TEMPLATES``, which
is 11 in this design. All tiles hold the same templates.

2 Ports of hmt_top
==================

The table below lists every port. Inputs are sampled and outputs are launched on
the rising edge of the named clock.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, up to 1.5 GHz (667 ps) in releases 1.0 and 1.1 and up to
       1.6 GHz (625 ps) in releases 2.0 to 2.2
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, sampled on ``clk`` (section 8)
   * - ``pix_data``
     - in
     - 128
     - clk
     - ``pix_data[16 s + i]`` is image column 256 s + 16 k + i in beat k of a line
   * - ``pix_valid``
     - in
     - 1
     - clk
     - beat valid
   * - ``pix_sol``
     - in
     - 1
     - clk
     - line start, set on beat 0 of every line
   * - ``pix_sof``
     - in
     - 1
     - clk
     - frame start, set on beat 0 of line 0
   * - ``pix_ready``
     - out
     - 1
     - clk
     - a beat is accepted on an edge where ``pix_valid`` and ``pix_ready`` are both 1
   * - ``rec_tdata``
     - out
     - 64
     - clk
     - record (section 5)
   * - ``rec_tvalid``
     - out
     - 1
     - clk
     - AXI4-Stream valid
   * - ``rec_tready``
     - in
     - 1
     - clk
     - AXI4-Stream ready
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - APB reset, active low, sampled on ``pclk`` (section 8)
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1 and 0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid in the completing cycle of a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - completion and error
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 36
     - clk, pclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - clk, pclk
     - scan chain outputs, 0 while ``test_mode`` is 0

Scan chains are numbered as follows: chains 4 s to 4 s + 3 belong to tile s, chains
32 to 34 are the top's core-clock chains, and chain 35 is the top's APB-clock chain.
In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is ignored.

The APB interface follows AMBA APB (APB3 with ``PREADY`` and ``PSLVERR``). Every
access takes wait states, because the registers live in the core clock domain.

3 Pixel input
=============

3.1 Beats, lines and frames
---------------------------

A line is 16 beats of 128 pixels. A frame is ``FRAME_LINES`` lines. The top counts
beats, lines and frames itself and does not take them from ``pix_sol`` and
``pix_sof``, except to find the start of the first frame.

After ``CTRL.ENABLE`` is set, every beat that is offered is accepted. Beats are
discarded until one arrives with ``pix_sof`` set. That beat is beat 0 of line 0 of a
frame. From then on every accepted beat advances the count, and after
``FRAME_LINES`` lines the next beat is beat 0 of line 0 of the next frame.
``pix_valid`` may fall at any beat, and the count then waits. A beat that has not
been accepted may be changed or withdrawn.

For each accepted beat that is counted, ``pix_sol`` is expected to be 1 exactly on
beat 0, and ``pix_sof`` exactly on beat 0 of line 0. Each counted beat whose
``pix_sol`` differs adds one to ``LINE_ERRORS`` and sets ``STATUS.LINE_ERR``. Each
counted beat whose ``pix_sof`` differs adds one to ``FRAME_ERRORS`` and sets
``STATUS.FRAME_ERR``. The beat is processed at its counted place all the same.
``LINE_ERRORS``, ``FRAME_ERRORS``, ``STATUS.LINE_ERR``, ``STATUS.FRAME_ERR`` and
``FRAME_COUNT`` take a beat into account within 2 ``clk`` cycles of the edge that
accepts it.

3.2 Enable and disable
----------------------

The top has an enable state, which is on while ``CTRL.ENABLE`` is 1 or a frame is in
progress. A frame is in progress from the edge that accepts its first counted beat
to the edge that accepts its last. While the enable state is off, ``pix_ready`` is
0. The enable state follows a write of ``CTRL.ENABLE`` from the edge at which the
write is carried out (section 6.1), and the rules below apply at that edge.

Clearing ``CTRL.ENABLE`` in the middle of a frame takes effect at the end of that
frame: the rest of the frame is accepted, and ``pix_ready`` then stays 0. Clearing it
while beats are being discarded before a frame start takes effect at once. Setting
it again before the frame ends cancels the clear.

3.3 Trailing lines and padding
------------------------------

The windows of a frame's last three rows, and the one-line delay of the tile, need
the four lines that follow the frame. Rows of another frame and padding lines are
seen as zeros by the windows, so these four lines can be the next frame's first
lines or padding lines.

The top sends a padding line of zeros to the tiles when all of the following hold
in a cycle:

* at least one of the four trailing lines of the last frame is still due;
* no beat of the next frame has been accepted yet;
* no beat is accepted in that cycle.

A padding line is 16 beats, and ``pix_ready`` is 0 while it is under way. Once the
first beat of the next frame is accepted, no padding line is sent until that frame
has ended, whatever gaps the input has. A pause in the input inside a frame, or
inside the first four lines of the next frame, only delays the windows that need
those lines. Padding lines do not change any result, only when the results of a
frame's last rows come out.

3.4 Throughput
--------------

The top accepts one beat (128 pixels) every cycle while all of the following hold:

* ``pix_valid`` is 1, the enable state is on and no padding line is under way;
* in every tile, every line holds at most eight kept runs (section 4.3), summed
  over the four classes;
* in every tile, every line closes at most two components on average over any 16
  consecutive lines, and ``rec_tready`` is 1;
* at a frame end, the components that the frame end closes (at most 16 a tile) can
  be sent at one record a cycle for the block, so a frame end may hold the input
  for up to 136 cycles where many components close at once.

Denser kept runs or records hold ``pix_ready`` low. No beat and no record is lost
through a hold, and none is sent twice.

4 Processing
============

4.1 Windows
-----------

Pixels are indexed by frame row y (0 at the frame's first line) and block column x
(0 to 2,047). For each pixel of each row of a frame the tile that owns column x
forms a 7 x 7 window of the pixels at rows y - 3 to y + 3 and columns x - 3 to
x + 3. Window bit b = 7 dy + dx (dy, dx = 0 to 6) is the pixel at row y - 3 + dy and
column x - 3 + dx. A window pixel outside the frame (above row 0, below row
``FRAME_LINES`` - 1, left of column 0 or right of column 2,047) is 0. A window
reaches across the tile boundary into the neighbouring tile's columns.

4.2 Templates and classes
-------------------------

Template t has a 49-bit hit mask H, a 49-bit miss mask M and a 4-bit class mask C.
It matches at a pixel when every window bit selected by H is 1 and every window bit
selected by M is 0. A bit set in both H and M can never match. A template with C = 0
is disabled and never matches. A template with H = M = 0 and C not 0 matches at
every pixel.

Class c (0 to 3) is hit at a pixel when some template with bit c of C set matches
there. The four classes are processed independently from here on.

4.3 Runs
--------

A run of class c is a maximal horizontal sequence of class-c hits in one row of
one tile's stripe. Runs never cross a tile boundary: a run that reaches column
256 s + 255 ends there, and one that starts at column 256 s starts there. A run of
length L is kept when L is at least ``RUN_MIN[c]`` and discarded otherwise.
``RUN_MIN`` of 0 or 1 keeps every run; 257 or more discards every run. A run
discarded here is not a dropped run: only the drops of section 4.5 are counted.

4.4 Components
--------------

The kept runs of one class in one tile are joined into components: a run joins a
component when it overlaps, in the row above, a run of that component widened by one
column on each side. Components are therefore 8-connected, within one tile and one
class. Components never cross a tile boundary, so a defect that crosses a stripe
edge gives one record from each tile.

A component closes after the first row that has no run of it, or at the end of the
frame. Its record (section 5.1) gives its class, its bounding box in block columns
and frame rows, and its hit count, which is the number of pixels in its kept runs.

4.5 Capacity and order
----------------------

Each tile holds at most 16 components that are open or closed and not yet sent, and
at most 32 kept runs of the current row. Kept runs of a row are taken in order of
their last column, and runs that end in the same column in order of class. A run
is dropped, and counted in the tile's dropped-run count, when:

* 32 runs of its row are already held in that tile (runs dropped before it are
  not held), or
* it joins no component and all 16 component slots hold open components.

A run that meets both conditions counts under the first. The frame-end record
tells the two causes apart (section 5.2).

When a run joins several components they become one, and the slots of the
components it absorbs are free at once for later runs. A component of the previous
row that no run of the current row has joined yet keeps its slot until the current
row ends.

A run that joins no component while some slot holds a closed component whose record
has not yet been sent waits until that record is sent, so a blocked output holds the
input and never causes a drop. A dropped run is removed entirely: it joins nothing
and adds nothing to any component.

5 Records
=========

5.1 Component record
--------------------

The fields of a component record (``rec_tdata[63]`` = 0) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Value
   * - 63
     - type
     - 0
   * - 62:60
     - tile
     - tile index s, 0 to 7
   * - 59:58
     - class
     - class c
   * - 57:47
     - xmin
     - smallest block column of the component
   * - 46:36
     - xmax
     - largest block column
   * - 35:25
     - ymin
     - first frame row
   * - 24:14
     - ymax
     - last frame row
   * - 13:0
     - hits
     - number of hit pixels, saturating at 16,383

5.2 Frame-end record
--------------------

Each tile sends one frame-end record (``rec_tdata[63]`` = 1) for every frame, after
all of its component records of that frame. Its fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Value
   * - 63
     - type
     - 1
   * - 62:60
     - tile
     - tile index s
   * - 59
     - overflow
     - 1 if the tile dropped a run in this frame
   * - 58
     - full
     - 1 if the tile dropped a run in this frame because all 16 component slots
       held open components (section 4.5, second condition)
   * - 57:48
     - reserved
     - 0
   * - 47:32
     - frame
     - the tile's frame number, counted from 0 after reset, modulo 65,536
   * - 31:16
     - records
     - component records the tile sent for this frame, saturating at 65,535
   * - 15:0
     - dropped
     - runs the tile dropped in this frame, saturating at 65,535

The records field lets a receiver check that every component record of a frame
arrived. It counts the component records that left the tile after its previous
frame-end record (or after the core reset), so a frame without components reports
0. A component keeps its slot for at least two rows unless the frame ends, so a
frame of at most 2,048 rows carries at most 16,384 component records a tile, and
the field saturates only for a tile driven with a longer frame on its own pins.
Release 1.0 sends 0 in bits 31:16, as a reserved field.

The overflow and full bits give the cause of a frame's drops. A frame whose only
drops came from the 32-run limit sends overflow 1 and full 0, one with drops of
both causes sends 1 in both, and full is never 1 without overflow. Release 2.0 and
earlier send 0 in bit 58, as a reserved bit.

5.3 Order
---------

The records of one tile leave in this order: the component records of a frame in
any order, then that frame's frame-end record, then the records of the next frame.
Records of different tiles interleave in any order. Every record is sent exactly
once. The output follows AXI4-Stream: once ``rec_tvalid`` is 1 it stays 1, with
``rec_tdata`` unchanged, until ``rec_tready`` is 1, except in a core reset.

The largest frame that the fields allow is 2,048 rows.

6 Registers
===========

6.1 Access rules
----------------

Registers are 32 bits wide and word-aligned. All of them live in the core clock
domain. Each access is carried out at one ``clk`` edge between its setup phase and
its completion, and a read returns the register values of that edge. An access to
an address that the map does not list completes with ``PSLVERR`` and has no
effect. A write to ``FRAME_COUNT``, ``INFO`` or ``DROPPED`` completes normally and
has no effect.

The configuration registers (``FRAME_LINES``, ``RUN_MIN`` and the template
registers) can be written only while ``CTRL.ENABLE`` is 0 and ``STATUS.IDLE`` is 1. A
write at any other time completes with ``PSLVERR`` and changes nothing. A write to
``FRAME_LINES`` whose bits 11:0 lie outside 8 to 2,048 also completes with
``PSLVERR`` and changes nothing.

While the core is in reset, and for at most 4 ``pclk`` cycles after it leaves reset,
at the third ``clk`` edge after ``rst_n`` rises, every access completes with
``PSLVERR`` and has no effect. An access that begins later completes normally.

6.2 Register map
----------------

The registers are listed below by byte address. Fields not listed read 0 and
ignore writes. Reset values hold after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - rw
     - 0
     - [0] ENABLE
   * - 0x004
     - STATUS
     - ro, w1c
     - 0x1
     - [0] IDLE (ro), [1] LINE_ERR (w1c), [2] FRAME_ERR (w1c), [3] OVERFLOW (ro,
       1 while any DROPPED is not 0), [4] ACTIVE (ro, 1
       while a frame is in progress, section 3.2)
   * - 0x008
     - FRAME_LINES
     - rw, config
     - 2,048
     - [11:0] lines a frame, 8 to 2,048
   * - 0x00C
     - LINE_ERRORS
     - ro, wc
     - 0
     - [15:0] count of ``pix_sol`` mismatches, saturating at 65,535; any write clears it
   * - 0x010
     - FRAME_ERRORS
     - ro, wc
     - 0
     - [15:0] count of ``pix_sof`` mismatches, saturating at 65,535; any write clears it
   * - 0x014
     - FRAME_COUNT
     - ro
     - 0
     - [31:0] frames started since reset
   * - 0x018
     - INFO
     - ro
     - 0x080B
     - [7:0] ``TEMPLATES``, [15:8] tiles (8)
   * - 0x020 + 4 s
     - DROPPED[s]
     - ro
     - 0
     - [15:0] runs that tile s has dropped since reset, saturating at 65,535
   * - 0x040 + 4 c
     - RUN_MIN[c]
     - rw, config
     - 1
     - [8:0] least kept run length of class c
   * - 0x100 + 32 t
     - HIT_LO[t]
     - wo, config
     - none
     - [31:0] hit mask bits 31:0 of template t
   * - 0x104 + 32 t
     - HIT_HI[t]
     - wo, config
     - none
     - [16:0] hit mask bits 48:32
   * - 0x108 + 32 t
     - MISS_LO[t]
     - wo, config
     - none
     - [31:0] miss mask bits 31:0
   * - 0x10C + 32 t
     - MISS_HI[t]
     - wo, config
     - none
     - [16:0] miss mask bits 48:32
   * - 0x110 + 32 t
     - CLASS[t]
     - wo, config
     - 0
     - [3:0] class mask; 0 disables the template

Template registers exist for t = 0 to ``TEMPLATES`` - 1. They are write-only and read
as 0, because they are held only in the tiles. Their hit and miss masks have no
reset value, and a template is used only once its class mask has been written.

6.3 IDLE
--------

``STATUS.IDLE`` is 1 when the enable state is off, no padding line is due and every
record of the last frame has left through ``rec_tdata``. It falls as soon as
``CTRL.ENABLE`` is set. After a frame end with ``CTRL.ENABLE`` cleared, the top sends
the four padding lines and ``IDLE`` rises within 64 cycles after the last record
has been accepted by the output.

7 Clocks
========

``clk`` runs at up to 1.5 GHz (667 ps) in releases 1.0 and 1.1 and at up to 1.6 GHz
(625 ps) in releases 2.0 to 2.2, and ``pclk`` at up to 200 MHz, with no relation
between them. Both must run while their resets are asserted. Outside the resets
either clock may stop while no APB access is under way.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` is sampled on ``clk`` through a synchronizer, so both its assertion and
its release act on ``clk`` edges. It must stay low for at least 64 ``clk`` cycles
and at least 8 ``pclk`` cycles. When the synchronized reset asserts, ``pix_ready``
and ``rec_tvalid`` fall at the next edge, and one edge later the rest of the core
logic is reset. A beat or record transferred before ``pix_ready`` or ``rec_tvalid``
fell was accepted by logic that was not yet in reset. No transfer completes while
the logic behind the port is in reset. At power-on the state of the block is
unknown, so ``pix_ready`` and ``rec_tvalid`` are valid only from the third ``clk``
edge after ``rst_n`` falls, when the synchronized reset has cleared them.

A core reset alone clears the frame state, the registers of section 6 to their reset
values, every buffered pixel and record, and every tile. The template masks keep
their contents, but the class masks are cleared, so every template is disabled. An
APB access that was in progress when ``rst_n`` fell completes normally or with
``PSLVERR``. One that completes normally has been carried out. One that completes
with ``PSLVERR`` may or may not have been. An access that begins after ``rst_n``
falls completes with ``PSLVERR`` and has no effect (section 6.1). ``pix_ready``
stays 0 after the reset until ``CTRL.ENABLE`` is set.

8.2 APB reset
-------------

``presetn`` is sampled on ``pclk`` through a synchronizer. It must stay low for at
least 4 ``pclk`` cycles and at least 8 ``clk`` cycles. An APB reset alone resets
only the APB side: the core keeps running with its registers and configuration. An
access in progress when ``presetn`` falls is abandoned. It does not complete, but
it may have been carried out. The first access after the APB reset completes
normally.

8.3 Test mode
-------------

With ``test_mode`` at 1 the synchronizers are bypassed and ``rst_n`` and ``presetn``
act directly, so that scan can control the resets.

9 Tile interface
================

9.1 Ports of hmt_tile
---------------------

Every tile port is registered inside the tile, and the top registers it on its side
too. The ports are listed below, all on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``reset``
     - in
     - 1
     - synchronous reset, active high, at least 8 cycles
   * - ``in_valid``
     - in
     - 1
     - beat valid
   * - ``in_data``
     - in
     - 22
     - [2:0] the three last pixels of the western neighbour's slice, [18:3] the
       tile's 16 pixels, [21:19] the three first pixels of the eastern neighbour's
       slice (0 at the block's edges)
   * - ``in_sol``
     - in
     - 1
     - beat 0 of a line; ``in_sof``, ``in_eof`` and ``in_pad`` are read with it
   * - ``in_sof``
     - in
     - 1
     - the line is row 0 of a frame
   * - ``in_eof``
     - in
     - 1
     - the line is the last row of a frame
   * - ``in_pad``
     - in
     - 1
     - the line is a padding line (all pixels 0, not part of any frame)
   * - ``in_ready``
     - out
     - 1
     - 1 while the tile can take beats (section 9.2)
   * - ``rec_valid``
     - out
     - 1
     - a record is sent in this cycle
   * - ``rec_data``
     - out
     - 64
     - the record, with the tile field and bits 10:8 of the column fields at 0
   * - ``rec_ready``
     - in
     - 1
     - 1 while the top can take records (section 9.2)
   * - ``cfg_valid``
     - in
     - 1
     - configuration write
   * - ``cfg_addr``
     - in
     - 8
     - word address, equal to bits 9:2 of the APB byte address
   * - ``cfg_data``
     - in
     - 32
     - write data
   * - ``cfg_idle``
     - out
     - 1
     - no beat, run or record is held in the tile
   * - ``cfg_dropped``
     - out
     - 16
     - runs dropped since reset, saturating at 65,535
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the tile's four scan chains

A tile's beats arrive in line order, 16 to a line, and a line starts with
``in_sol``. The tile accepts a beat on every edge where ``in_valid`` is 1; there is
no handshake on a beat. ``cfg_valid`` writes only the ``RUN_MIN`` and template
registers (word addresses 0x10 to 0x13 and 0x40 + 8 t + r), and only while the
tile holds nothing.

``reset`` is registered once inside the tile. ``in_ready`` and ``rec_valid`` are 0
after the second edge that samples ``reset`` at 1, and stay 0 until the second edge
that samples it at 0. From that first point on, the tile's copies of ``RUN_MIN`` and
of the class masks hold their reset values (section 8.1).

9.2 Flow control
----------------

``in_ready`` falls when the tile's class FIFO can no longer take the beats already
in its pipeline together with those that the top may still send. The top sends at
most 12 beats to a tile after the edge at which that tile's ``in_ready`` falls, and
sends none while ``in_ready`` stays 0.

``rec_ready`` is 1 while the top's record FIFO for the tile has room for every record
that the tile can still send after seeing it fall. The tile sends at most 4 records
after the edge at which ``rec_ready`` falls at its port, and none while it stays 0.

9.3 Clock gates and synchronizers
---------------------------------

Clock gates stand behind the wrapper ``hmt_clock_gate`` (ports ``clk``, ``enable``,
``test_enable``, ``gated_clk``), with ``test_enable`` on ``scan_en``. Synchronizers
stand behind ``hmt_sync`` (ports ``clk``, ``d``, ``q``, two stages, parameter
``WIDTH``). Only those two wrappers hold kit cells or crossing flops.
