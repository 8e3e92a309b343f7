Canopus-FLX specification
=========================

Canopus-FLX estimates photon flux for a stacked 64x64 SPAD imager and sits in
the imager's logic tier. Each of the four 32x32 quadrants of the sensor feeds
one quadrant partition, which keeps a running state for each of its 1024
pixels and turns it into a 16-bit flux at the end of every frame. The top
level gathers the four result links into a ping-pong frame buffer, streams
finished frames out over AXI4-Stream and is programmed over AXI4-Lite. The
design is written in SystemVerilog and implemented in the ASAP7 kit with the
project's own Yosys and OpenROAD flow. The ports, registers, stream order,
reset behaviour and every rule that the testbench checks are given in the
Canopus-FLX interface document (doc/interface.rst), and this document refers
to it rather than repeat them.

Function
--------

Event path
~~~~~~~~~~

An event carries a 10-bit pixel address, a 16-bit timestamp and a valid, on
the event clock of its bond row, with no backpressure. It enters the
partition's asynchronous FIFO of 16 entries (Gray pointers, two-stage
synchronizers). The read side keeps the oldest event in a head register, so
the FIFO holds 17 events and the issue stage starts from flops. A full FIFO
drops the event and counts the drop in the event domain. The quadrant enable
acts at the FIFO's write side through a synchronizer, so a disabled quadrant
discards its events there, uncounted, and nothing is left waiting behind a
closed clock gate.

The read side issues one event per core cycle into a read-modify-write
pipeline over four 256x64 banks. Pixel p lives in bank ``p[1:0]`` at word
``p[9:2]``, and a 1024-bit flop array marks the words written in the current
frame.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - issue
     - Pop the head event, choose its bank and present the read. Register
       the 32-bit row of the valid array that holds the pixel, and compare
       the pixel with the one in accumulate. Stall one cycle if the write
       stage writes the same bank in this cycle.
   * - read
     - Bank mux of the SRAM output, valid bit from the registered row, the
       write-stage word on a hit found at issue, register. Compare the pixel
       with the one in accumulate and take the interval between the two
       event times.
   * - accumulate
     - The write-stage word on a hit found at read, wrapped interval, 30-bit
       add, count saturation, register.
   * - write
     - Write the word and set the valid bit.

An older event on the same pixel is one stage ahead (forwarded into
accumulate), two stages ahead (forwarded into read) or three stages ahead, in
which case it is writing the same bank in the issue cycle and the issue
stalls. No other hazard exists. Both forward hits are found a stage before
they are used, so the select is driven from a flop. On a hit at distance one
the interval is the difference of the two event times, taken in the read
stage. This is exact because a forwarded word holds the older event's time,
unless the word is frozen, in which case the interval is not used. The
add-and-forward loop therefore holds only the select, the 30-bit add and the
saturation. A valid bit set in the issue cycle is missed by the registered
row, but it belongs to the event in the write stage, which shares the bank
and so stalls the issue.

An event goes from issue to write-back in 4 core cycles, within the 5 that
the architecture allows. Each write-back can block at most one issue cycle,
so the issue rate is at least one event per 2 core cycles, 531 M events/s at
1062.5 MHz, against at most 400 M events/s from the sensor.

The partition registers ``ctl_flush``, ``ctl_convert``, ``ctl_clear`` and
``ctl_dead_time`` at its ports, so each acts one cycle after it arrives.
``ctl_enable`` goes straight into the event-side synchronizer. The event,
stall and drop counters count from registered flags, one cycle after the
issue or stall and two cycles after a drop count reaches the core side.

Conversion
~~~~~~~~~~

At frame end the sensor sends nothing until the next frame strobe. Once the
FIFOs have drained, every enabled partition converts its state. It reads
``LANES`` consecutive pixels a cycle, each from its own bank, so a frame
takes ``1024/LANES`` cycles of reads, 1024 at one lane. The row of the valid
array is read with each bank read, and a word whose bit is clear gives a
count and sum of 0. Conversion never stalls, so the enabled partitions deliver
their results in lockstep. The valid array is cleared at the edge that ends
the cycle of the last result.

A divider lane is a pipeline of 10 stages that takes one pixel per cycle. It
forms ``D = sum - count * dead_time`` with a carry-save tree and shifts D left
until its leading one is at bit 29, shifting the count with it. The eight bits
below the leading one index a table of 256 reciprocals with 10 fraction bits.
One Newton-Raphson step is applied to the scaled product of the count and
that seed, which gives an estimate q that is never above the quotient and at
most one below it. A last stage raises q by one when
``(q + 1) * D <= count * 2^16``, so the result is exact for every input. A
count of 0 gives 0, and a D no greater than the count, which covers D <= 0
and every quotient above 65535, gives 65535. Both cases are detected in the
first stages and select the output in the last. The
table is written by ``tools/gen_reciprocal_table.py``, which stops with an
error unless the estimate's shortfall stays below one (0.895 for the present
table). Only the lane's valid pipeline has a reset. Its data registers have
none, since their contents are used only under the valid pipeline.

From the ``ctl_convert`` pulse to the first ``res_valid`` takes 15 core
cycles: the port register, the start of the reads, the bank read, the lane's
input register, the 10 lane stages and the result register. The conversion
time, counted in core cycles from the ``ctl_convert`` pulse to the write of
the last frame-buffer word, both included, is ``1024/LANES + 16``, which is
1040 at one lane. It is held to ``1024/LANES + 48`` (1072 at one lane).

Frame buffer and readout
~~~~~~~~~~~~~~~~~~~~~~~~

The frame writer packs the lockstep links into 128-bit words of eight fluxes,
pixels ``2w`` and ``2w+1`` of the four quadrants, with zeros for a disabled
quadrant. Each of the two buffers is a pair of 256x128 macros, one for even
and one for odd words, so that four lanes can write both macros of a buffer
in one cycle. At one lane the writer holds the fluxes of the even pixel in a
register and writes a word on every odd result, to the even and odd macro in
turn. The reader issues one word every 3 core cycles into a stream FIFO of
four 128-bit words, whose ``out_clk`` side sends each word as two 64-bit
beats. A buffer is free again once its last word is in the stream FIFO. The
frame sequencer, the register file and the counters complete the top level.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 16 16 20

   * - Level
     - Module
     - Instances
     - Cells (plan)
     - Macros
     - Signal layers
   * - partition
     - ``flx_quadrant``
     - ``u_quadrant0`` to ``u_quadrant3``
     - 22,000 each
     - 4 x ``fakeram_256x64``
     - M1 to M6
   * - top
     - ``flx_top``
     - 1
     - 12,000 own
     - 4 x ``fakeram_256x128``
     - M1 to M7

The plan puts the design at 12,000 + 4 x 22,000 = 100,000 placed cells and
4 x 4 + 4 = 20 macros, and the figures from synthesis are given under Size.
M8 and M9 carry power only. The partition is hardened once and
placed four times: quadrant 0 at the north-west corner in R0, quadrant 1
north-east in MY, quadrant 2 south-west in MX and quadrant 3 south-east in
R180. Every SRAM, clock gate and synchronizer stands behind a wrapper module.
The sizing parameter is ``LANES`` in ``flx_pkg``, 1 in this design, and the
top never overrides a parameter of the partition.

Size
----

Cell counts are ASAP7 cells from the flow's synthesis script, by unit before flattening; the
flattened netlist differs by a few hundred buffers. The first synthesis of the partition used two
divider lanes, the second one lane (run q4 at commit c528aa4 for the one-lane and top columns).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Partition unit
     - ``LANES`` = 2
     - ``LANES`` = 1
   * - converter with its divider lanes
     - 19,990
     - 10,294
   * - of which each divider lane
     - about 9,600
     - 9,588
   * - valid array
     - 6,274
     - 6,274
   * - event FIFO
     - 2,912
     - 2,912
   * - read-modify-write pipeline
     - 2,073
     - 2,073
   * - counters
     - 801
     - 801
   * - remaining partition logic
     - 136
     - 136
   * - partition
     - 32,186
     - 22,490

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Top unit
     - Cells
   * - stream FIFO
     - 3,765
   * - register file
     - 1,524
   * - sequencer
     - 1,383
   * - frame writer
     - 857
   * - frame reader
     - 840
   * - reset control
     - 113
   * - remaining top logic
     - 117
   * - top, partitions not included
     - 8,599

The divider lanes set the partition's size. One lane brings the partition to 22,490 cells
(22,843 placed with scan and repair), the nearest of the accepted lane counts to the planned
22,000, so ``LANES`` is 1 and every figure that depends on it is given here at one lane. The top's
own logic is about 8,600 cells before flattening (7,534 flat, 11,920 placed with its buffers),
under the plan's 12,000, because the plan's estimate was high. No logic is added to reach a size,
so the block holds about 4 x 22,800 + 11,900 = 103,100 placed cells and 20 macros before the
clock tree and hold repair.

RTL freeze
----------

The RTL is frozen at commit c528aa4, the last commit that changed ``rtl/``. The first full
layout of both levels called for no RTL change: the one partition input that failed at placement
(``core_rst_n``, -15.1 ps) closed with the clock tree's repair, and every other fault that the
first sign-off runs found lay in the flow and the constraints. From freeze on, an RTL change needs
a reason from a report, a review or a failing test, and the bench reaches 100% of lines and
branches at both levels.

The outlines at freeze follow from run q4 (commit c528aa4), which measured the partition's cell
area at placement, taps included: 2,788 um2, which at 56% needs 4,979 um2 of placement area, and
with the four banks (2,809 um2) a core of 7,788 um2. The outline in use is within 0.5% of that.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Size (um)
     - Area (um2)
   * - partition core
     - 88.34 x 88.56
     - 7,823.7
   * - partition (die)
     - 90.50 x 90.72
     - 8,210.5
   * - top (die), at freeze
     - 245.01 x 197.44
     - 48,374.8
   * - top (die), with the bands of rows for the port buffers
     - 245.01 x 199.92
     - 48,982.4, against the goal of 49,000

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 14 14 36

   * - Clock
     - Edge
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``core_clk``
     - west
     - 941 ps
     - 28.23 ps
     - 8 ps
     - partitions, sequencer, frame buffer, stream FIFO write side
   * - ``cfg_clk``
     - west
     - 1882 ps
     - 56.46 ps
     - 8 ps
     - AXI4-Lite register file
   * - ``evt_clk_n``
     - west
     - 2500 ps
     - 75 ps
     - 8 ps
     - event FIFO write side, quadrants 0 and 1
   * - ``evt_clk_s``
     - west
     - 2500 ps
     - 75 ps
     - 8 ps
     - event FIFO write side, quadrants 2 and 3
   * - ``out_clk``
     - west
     - 2500 ps
     - 75 ps
     - 8 ps
     - stream FIFO read side and stream ports

Setup uncertainty is 3% of each period. ``cfg_clk`` is edge-aligned with
``core_clk`` at half its rate, and paths between the two are timed as
ordinary synchronous paths with no exception. The counter clear is the only
pulse between the two. It lasts one ``cfg_clk`` cycle, so the core side sees
it for two cycles and takes its rising edge. ``evt_clk_n``, ``evt_clk_s`` and
``out_clk`` are asynchronous to each other and to the other clocks, and every
crossing with them goes through a two-stage ``flx_sync`` or ``flx_reset_sync``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Crossing
     - Signals
   * - ``evt_clk`` to ``core_clk``
     - Event FIFO write pointer (Gray) and the 4-bit Gray drop count. The
       raw event reset is synchronized into ``core_clk`` twice, by the
       partition for its FIFO read side and by the top for the gate hold.
   * - ``core_clk`` to ``evt_clk``
     - Event FIFO read pointer (Gray), ``ctl_enable`` and the reset level of
       the FIFO read side, which holds the write side in reset.
   * - ``core_clk`` to ``out_clk``
     - Stream FIFO write pointer (Gray), the core side's reset request and
       its acknowledgement of a request from the ``out_clk`` side.
   * - ``out_clk`` to ``core_clk``
     - Stream FIFO read pointer (Gray), the ``out_clk`` side's reset request
       and its acknowledgement of a request from the core side.

The modes are ``func`` and ``shift``. In ``shift`` every clock pin runs at
10 ns (setup uncertainty 300 ps, hold 8 ps), ``scan_en`` is 1 and every
regional clock gate is held open through its test enable. Each clock domain
has chains of its own, so no chain needs a lockup latch. The design has full
scan, and every reset acts synchronously. Every flop has a reset except the
reset synchronizers, the top's reset register and the data registers of the
divider lanes.

Resets
------

Each clock domain has its own active-low reset port, synchronized inside its
domain by ``flx_reset_sync``. The top synchronizes ``core_rst_n`` once and
drives every core reset, the partitions' and its own, from one register, so
that all core logic leaves reset in the same cycle. Each partition
synchronizes its own ``evt_rst_n`` for its write side and again for its read
side. A reset of either side of an event FIFO resets both sides. The read
side enters and leaves a core reset one cycle after the rest of the core
logic, and the write side stays in reset until the read side has left it.

A synchronous reset needs clock edges, and a partition behind a closed gate
has none. The top therefore also synchronizes both event resets into
``core_clk``, and holds a partition's gate open while any reset that reaches
it is asserted and for 32 core cycles after. The gate-enable flops reset to
open, and the frame-buffer gate is held open during a core reset in the same
way. The partition's read side leaves an event reset within 5 core cycles of
the port's rise, well inside the 32 cycles.

The stream FIFO's ``out_clk`` side and the stream ports are reset by
``out_rst_n`` alone, so that a reset of another domain never drops
``axis_tvalid`` without a handshake. Either reset empties the stream FIFO by
a four-phase handshake, one for a core request with an ``out_clk``
acknowledgement and one for an ``out_clk`` request with a core
acknowledgement. Each request is held until it is acknowledged, and the write
side stays in reset until the acknowledgement has been withdrawn, so the
handshake needs no minimum reset length. The frame-buffer gate stays open
while the write side is held. After a core reset the partitions flush every
event until the first ``frame_start`` that the sequencer takes, which is
one after the 32-cycle gate hold, since the event sides of the FIFOs leave
reset and enable later than the core. What each reset alone does at the
ports, and each reset's minimum length with its derivation, are given in the
interface document.

The bench asserts each reset at its minimum length at every cycle offset of
a transfer between clocks (``+test=reset_sweep``), ``core_rst_n`` for 15
cycles, the minimum at the bench's 941 ps: a core or event reset across
an event's crossing of the event FIFO, an out or core reset across the first
words of a frame in the stream FIFO and across the return of its read pointer,
and each reset inside the other's four-phase handshake. Where the timing leaves
the outcome open, both forms are accepted and nothing else. A second run
(``+test=reset_start``) starts from random register contents, applies all five
resets once at their minimum lengths in random order and overlap, checks every
register at its reset value, then applies each reset alone at a random point
and offers a read on the first edge after a core reset.

Frame sequencing
----------------

The sequencer runs WAIT, RUN, DRAIN and CONVERT, and enters WAIT after reset.
``frame_start`` starts a frame. ``frame_end`` samples the dead time for the
conversion that follows and the enables for the next frame, and moves to
DRAIN, where the sequencer waits 16 cycles for events still crossing a FIFO
and then for every enabled partition to be idle. It then takes a free buffer,
pulses ``ctl_convert`` to the enabled partitions and, when the frame writer
has written the last word, hands the buffer to the reader. With no free
buffer the results are discarded, the state is still cleared and an overrun
is counted. With no quadrant enabled the sequencer steps the frame writer
itself and writes a frame of zeros. Strobes out of turn are held or counted
as the interface document states, together with the minimum gap of
``1024/LANES + 90`` core cycles (1114 at one lane) from ``frame_end`` to
``frame_start``.

The sequencer also keeps the frame counters of the register map. FRAMES or
OVERRUNS counts each conversion as it ends, STROBE_ERRORS holds the early and
late strobe counts, and FRAMES_READ counts each buffer that the reader frees,
whether its last word has entered the stream FIFO or a stream reset has
dropped its frame. FRAMES_READ counts at the edge at which the buffer's full
flag clears and FRAMES at the edge at which it is set, so FRAMES - FRAMES_READ
is the number of full buffers, 0 to 2, from every core reset and every clear
that leaves both buffers free. All of these counters are ``core_clk`` flops in
``flx_sequencer``, reset by the core reset and cleared by bit 4 of CLEAR, and
a clear wins over a count in the same cycle. The register file reads them on
``cfg_clk`` straight from those flops. Every ``cfg_clk`` edge is also a
``core_clk`` edge, so these are ordinary timed paths with no synchronizer, and
all 32 bits of a counter are sampled at one edge.

FRAMES_READ and the ID value 0x464C5802 form register map 1.1, the only
functional change of release 1.1. That release is the layout
``flx_top_eco1``, made by an engineering change on the released ``flx_top``
database with the RTL patch ``eco/flx_top_eco1.rtl.patch``. ``rtl/`` keeps
the 1.0 RTL, and its layout ``flx_top`` keeps register map 1.0, in which ID
reads 0x464C5801 and offset 0x028 answers with SLVERR. The interface document
gives both maps.

Floorplan
---------

The die holds the four partitions at its corners and a spine between them,
with a margin of 2 um to the west and east die edges and a band of 3.24 um
along the north and south edges. Between the core's edge and the partitions'
1 um halo the band holds four rows in the south and three in the north, where
the core's edge snaps to the row grid, for the buffers of the event ports,
each straight above or below the partition pin that it drives. A partition
edge has 27 of them, 0.27 um wide under pins about 0.6 um apart, so one row
of the band holds them. Every size below is
an estimate until the first synthesis and placement runs. The partition
outline is then set again from the synthesized cell area.

Utilization is the standard-cell area (taps included, fill and decap left
out) over the core area less the macros. The partition outline follows from
the cell count at 56%:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 22,000 cells at about 0.11 um2
     - 2,420 um2
   * - growth from scan, clock tree and repair, about 10%
     - 2,660 um2
   * - placement area at 56% (2,660 / 0.56)
     - 4,750 um2
   * - four ``fakeram_256x64`` banks (4 x 16.72 x 42 um)
     - 2,809 um2
   * - partition core area
     - about 7,560 um2, for example 87 x 87 um

The banks stand in two facing columns on the outer side of the partition,
each two banks high (2 x 42 = 84 um of the 87 um height), with the
read-modify-write pipeline between their pins, the event FIFO at the event
pins and the divider lanes toward the link pins. Each SRAM input needs room
for about five hold buffers. The outline may grow taller if the bank columns
need it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Region
     - Size
     - Derivation
   * - partition
     - 87 x 87 um
     - above
   * - channel between the two partitions of a column
     - 12 um, at mid-height
     - the limit for a plain channel
   * - spine
     - about 60 um wide, full die height
     - two macro columns of 16.72 um, a 20 um logic strip and halos
   * - die width
     - about 241 um
     - 2 + 87 + about 63 + 87 + 2, with the spine and its gaps
   * - die height
     - 190 um, 199.92 um as built
     - 2 + 87 + 12 + 87 + 2, and 3.24 + 90.72 + 12 + 90.72 + 3.24 with the
       frozen outline and the bands

Each spine column holds two ``fakeram_256x128`` (16.72 x 84 um), each
centred beside its partition, so that the gap of 18.7 um between them lines up
with the channel. The left column is placed in MY and the right in R0, so that
every macro's pins face the logic strip. The macros block M1 to M4 only, so
the partitions' inner-edge pins reach the strip over the macro columns on M6.
Signals from the west edge reach the spine through the west channel, and the
stream leaves through the east channel. Each partition carries its event pins
on its outer edge toward the bond row, and on its inner edge ``core_clk`` at
mid-height, ``evt_clk`` and ``evt_rst_n`` at the outer end, and the link,
control, status and scan pins.

Clock trunk
-----------

``core_clk`` enters at the west channel and runs as a buffered trunk of placed
cells to the die centre. There it
splits as an H, about 50 um north and south in the logic strip, then west and
east over the macro columns to the four partition pins. A regional gate
(``flx_clock_gate``) stands at each partition tap (``u_gate_q0`` to
``u_gate_q3``) and at the centre tap of the frame-buffer region
(``u_gate_fb``). Each enable comes from one flop of the sequencer, placed
beside its gate, with no logic after it. The top's own logic hangs on an
ungated branch at the centre.
The trunk's nets carry a rule of double width and spacing on M6 and M7. The
router has no layer range of its own for a net, and it takes the trunk on M4
and M5 at their default width. Doubled there as well, the wires broke the
rectangle-only rule of M4 and M5 at their jogs, so those layers keep the
default.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Latency at SS
     - Plan
     - Limit
   * - ``core_clk`` port to each partition pin
     - about 200 ps, four pins within 20 ps
     - pins within 20 ps
   * - partition pin to its flops
     - 130 to 160 ps
     - 300 ps, skew 80 ps
   * - ``core_clk`` port to any flop
     - about 300 to 380 ps, one window of at most 80 ps
     - 595 ps, skew 100 ps
   * - ``cfg_clk`` port to its flops
     - 300 to 335 ps
     - 350 ps, skew 80 ps
   * - ``evt_clk_n``, ``evt_clk_s``, ``out_clk``
     - 330 ps at most, skew 60 ps
     - 350 ps, skew 80 ps

The first plan put the partition pins at 150 ps and the partition's own tree
at 170 to 230 ps. As built, the trunk of BUFx12f stages from the west pin, the
H and the ICGx5 gates reach the pins at about 200 ps, and the partition's
tree, built on LVT buffers with each bank on a buffer of its own, takes 130 to
155 ps. The partition flops then land at 330 to 355 ps, inside the planned
block window, so the plan follows the built trunk rather than a faster one.
The top's free and gated core flops and its cfg flops hang on roots of their
own behind delay chains, which are sized at the clock tree on the placement
estimate and sized again on the routed and extracted arrivals, so that their
mean arrival meets the partition flops' mean (the pin arrival plus the
partition's insertion from its pin). Every core flop of both levels then lies
in one window of at most 80 ps, 20 ps inside the skew limit. The cfg flops meet
the same mean but no later than 335 ps, which keeps 15 ps below their port
limit, so they may lead the core flops by up to about 35 ps.

Timing budgets
--------------

Every budget below is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV. The
SRAM views are typical only, so sign-off derates them by 10%, and every figure
that rests on them is an estimate.

.. list-table:: SRAM read path (issue to read register)
   :header-rows: 1
   :widths: 70 30

   * - Part
     - ps
   * - ``fakeram_256x64`` clock to output, 218 ps plus 10%
     - 240
   * - four-way bank mux
     - 45
   * - valid bit and forward mux
     - 45
   * - wire between the facing bank columns
     - 80
   * - read register setup and setup uncertainty
     - 60
   * - total
     - 470 of 941

.. list-table:: Add-and-forward loop (write-stage register back to itself)
   :header-rows: 1
   :widths: 70 30

   * - Part
     - ps
   * - write-stage register clock to output
     - 50
   * - forward select, driven from a registered hit
     - 65
   * - 30-bit add
     - 130
   * - count saturation and freeze mux
     - 35
   * - register setup and wire
     - 50
   * - total, closing in one cycle
     - 330 of 913 (941 less 28 uncertainty)

The pixel compare and the 16-bit interval of a forwarded word lie a stage
earlier, outside the loop. The interval of a word read from a bank comes from
the accumulate-stage register and meets the loop only at the adder input.

**Frame strobes.** The input delay of 470 ps leaves 941 - 470 = 471 ps. Less
the setup uncertainty (28 ps), the setup of the scan flop that takes the
strobe (24 to 37 ps at SS, 37 taken) and the 5% early derate on its capture
clock (about 18 ps of 350 ps), about 390 ps remain from the port to the first
flop's D input.

**Gate enables.** Each enable flop sits on the ungated branch, with a clock
arrival of up to 400 ps, while its gate at the partition tap gets the clock
at about 150 ps. The 250 ps offset grows to about 270 ps with the 5% derate
on the two branches after the common trunk. The gate must see its enable
before its own clock edge of the next cycle, so the enable path has
941 - 270 - 28 = 643 ps, less the gate's setup, for the flop's clock to output
and the short wire to the gate. No timing exception is allowed on this path.

**Partition port budgets.** The partition is timed on its own with port
delays counted, like the top's, from the mean clock arrival at its port
registers. They follow from the top's budgets:

.. list-table::
   :header-rows: 1
   :widths: 18 14 38 30

   * - Partition ports
     - Clock
     - Derivation
     - Partition budget
   * - ``evt_*``
     - ``evt_clk``
     - top input delay 1100 ps plus 150 ps for the top's input buffer and
       the route from the edge to the partition's outer edge
     - input 1250 ps, leaving 2500 - 75 - 1250 = 1175 ps inside
   * - ``ctl_*``
     - ``core_clk``
     - 941 - 28 = 913 ps for a path between a top flop and a partition flop,
       less 80 ps of skew between the two flop windows, split 400 ps for the
       top (flop, strip and the M6 route over the macro column) and 433 ps
       for the partition
     - input 480 ps (400 + 80), leaving 433 ps inside
   * - ``sts_*``, ``res_*``
     - ``core_clk``
     - the same split, the partition launching
     - output 480 ps, leaving 433 ps inside
   * - ``scan_*``
     - every clock in ``shift``
     - 10 ns less 300 ps, split evenly
     - input and output 4.85 ns

Power
-----

Each partition has M1 and M2 rails and M5 and M6 straps, with the M6 straps
as its power pins. The top adds M7, M8 and M9 straps over the whole die,
joined to the partitions where its M7 straps cross their M6 pins. Supply bumps
on M9 at a 40 um pitch for each rail, VDD and VSS staggered by half a pitch in
both directions, are the only sources given to sign-off. A bump's pad is 16 um
wide and joins every M9 strap of its rail that it covers.

The static drop is at most 3% per rail, taken at the supply of the corner at
which the workload's power is computed (TT, 0.7 V), so 21 mV. The drops of the
two levels add along the path from bump to rail, so the limit is split between
them. A partition gets 1% (7 mV), from its M6 pins to its rails, and the top
2% (14 mV), from the bumps to the partition pins and to the spine's own rails.
The top gets the larger share because its grid carries the current of all four
partitions and the spine, while a partition's grid carries only its own over
short distances. The top's grid is sized to about 1.7% and both levels together
to about 2.6% on each rail, so that later repairs stay within the limits. SRAM
power is taken as 3 mW for each 256x64 (12 mW a partition) and 5 mW for each
256x128 (20 mW for the spine). The logic's power comes from the activity of
the workload run.

.. list-table:: Current per rail, from the sign-off power of both levels
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power
     - Current
     - Density
   * - one partition (8,210 um2)
     - 27.4 mW
     - 39.1 mA
     - 4.8 uA/um2
   * - one frame-buffer column (two ``fakeram_256x128``)
     - 14.3 mW
     - 20.4 mA
     - over 2 x 16.7 x 84 um
   * - the top's own cells
     - about 3 mW
     - about 4 mA
     - spread over the spine
   * - whole die (48,982 um2)
     - 141 mW
     - 201 mA
     - 30 bumps a rail, 6.7 mA a bump on average, 7.6 mA over a partition

The grid follows the path of that current from the bumps down:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Layer
     - Straps
     - Reason
   * - M9
     - three straps of 2 um at a 6 um pitch under each bump column, one
       column a rail every 40 um
     - the layer's widest legal strap is 2 um (0.2 ohm/um); a pad joins all
       three over 12 um of their length, so a bump feeds 0.067 ohm/um of
       strap instead of one thin strap at one point
   * - M8
     - 2 um wide, 1 um apart, each rail every 6 um, over the whole die
     - M8 carries the current across from the bump columns, up to 20 um, and
       26 um at the east edge, which lies 35 um beyond the last VDD column;
       at this pitch its sheet is 1.2 ohm/sq for each rail (5 ohm/sq with
       the first grid's 1.6 um straps every 20 um). M8 carries no signals.
   * - M7
     - 0.544 um, each rail every 10.8 um
     - every M6 crossing lies within 3 um of an M8 strap of its rail, so M7
       carries current only over that distance; M7 stays free for the top's
       signals
   * - V6 at a partition's M6 pin
     - 28 cuts at each M7 crossing (0.544 x 0.288 um), about 134 crossings a
       rail for each partition
     - 0.29 ohm a crossing at 0.29 mA, so under 0.1 mV
   * - partition M6 pins
     - unchanged, 0.288 um each rail every 5.4 um
     - the first grid's drop lay in M8 and M9, not at the pins

In the top's sign-off run (run t9, 140.8 mW of workload power) this grid
drops 0.87% on VDD and 1.00% on VSS, and both levels together 1.29% and 1.30%,
against 2.60% and 2.62% at the top for the first grid (M7 every 10.8 um, M8 of 1.6 um every 20
um, M9 of 1.6 um every 20 um fed at three points a bump). Of that first
grid's 18.2 mV on VDD, about 10.4 mV lay in M8 and its vias, 3.5 mV in M7,
2.8 mV in M9 and its vias and 0.3 mV at the M6-M7 vias, found by taking each
layer's resistance out of the analysis in turn.

Threshold voltage mix
---------------------

RVT is the base flavour, with LVT and SLVT where timing needs them. SLVT must
stay at or below 28% of cells, and the plan leaves SLVT to repair, so that
only the paths that need it get it.

Speed grade 1.2 GHz
-------------------

Release 1.2 adds a speed grade of the 1.1 block with ``core_clk`` at 833 ps
(1.2 GHz) and ``cfg_clk`` at 1666 ps, still edge-aligned 2:1. Its function is
release 1.1's (register map 1.1, ID ``0x464C5802``). The event and stream
clocks stay at 2.5 ns, the port budgets keep their values in ns (the frame
strobes 470 ps of the 833 ps period), and every limit of this specification
holds with the grade's periods. Setup uncertainty stays at 28.23 ps and
56.46 ps, more than 3% of the new periods.

The grade is a drop-in part. The partition keeps its outline of 90.504 x
90.720 um and its pins, so the top keeps its outline of 245.008 x 199.920 um,
its pins, its power pins and this floorplan. Both levels are implemented from
RTL by the released flow in their own build folders
(``build/flx_quadrant_1200`` and ``build/flx_top_1200``), with the grade's
constraints (``constraints/*_1200.*.sdc``) and one settings file a level
(``flow/settings_*_1200.tcl``), read after the level's own. Releases 1.0 and
1.1 build as before.

Timing study
~~~~~~~~~~~~

Run s1 took the 1.1 RTL through synthesis and placement at 833 ps with the
released flow, the top on views of the placed partition. Synthesis gives the
same partition netlist as at 941 ps (22,141 cells), so the grade's logic is
release 1.1's. With ideal clocks only the partition's reset fails at global
placement. Run q13's figures at global route, which include the clock tree and
the routing estimate, show what the tree costs. They are taken from the
941 ps run and moved by the 108 ps shorter period.

.. list-table:: Path classes at 833 ps (SS)
   :header-rows: 1
   :widths: 24 13 13 10 16 24

   * - Class
     - s1, global placement
     - s1, after placement repair
     - Stages
     - q13 at global route, less 108 ps
     - Plan
   * - partition reset fan-out (``core_rst_n`` to about 2,700 flops)
     - 1,260 failing, -90.8 ps
     - 3 failing, -3.1 ps
     - 6
     - -75 ps
     - budget derived again (420 ps), repair
   * - divider lane normalization (stage 3)
     - +4.6 ps, 204 within 100 ps
     - +7.4 ps
     - 18
     - -64 ps
     - repair with SLVT after the tree
   * - add-and-forward loop into the bank write data
     - more than 100 ps
     - more than 100 ps
     - 21
     - -54 ps
     - repair with SLVT, no RTL change
   * - converter sequencing (``start`` to ``row_bits``)
     - more than 100 ps
     - +79.9 ps
     - 11 to 16
     - -57 ps
     - repair
   * - SRAM read into the bank and forward muxes
     - more than 100 ps
     - more than 100 ps
     -
     - budget 470 of 805 ps
     - none
   * - event inputs to the event FIFO
     - ``evt_clk`` unchanged
     -
     - 11
     - unchanged
     - none
   * - top, result link into the frame writer
     - +63.7 ps (ideal)
     - +63.7 ps
     - 9
     - +127 ps (t9)
     - none
   * - top, gate enables
     -
     -
     - 1
     - +375 ps (t9 clock report)
     - flops locked beside their gates
   * - top, ``cfg_clk`` crossings
     - more than 150 ps
     - more than 150 ps
     -
     - +144 ps (t9)
     - none

The table is written by ``tools/timing_classes.tcl`` on the grade's databases
(``reports/*_classes.rpt``). No class calls for an RTL change. The add-and-
forward loop must close in one core cycle, so it cannot be retimed. The lane
could take one more stage by splitting its normalization, but
CONVERT_CYCLES would then read 1041 where the interface gives 1040, so the
lane keeps its ten stages and the grade closes it in the layout.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

**Frame strobes.** 833 - 470 = 363 ps remain. Less the setup uncertainty
(28 ps), the first flop's setup (37 ps), the early derate on its capture
clock (about 18 ps) and the capture flop's clock arriving 51 ps before the
mean, with no pessimism removal on a port path, about 247 ps remain from the
port to its D input. Run t9's path needs about 150 ps of it.

**Gate enables.** The enable path has 833 - 270 - 28 = 535 ps, less the
gate's setup, for the flop's clock to output and its wire to the gate. The
offset of 270 ps is the downstream latency of a partition as in 1.0. Release
1.0's clock report gives at least 483.3 ps of slack at 941 ps (the gate of
quadrant 3), so the grade keeps about 375 ps. The offset is 199 ps at SS and
113 ps at FF as built, inside the 270 ps planned, and hold at a gate keeps
about 158 ps at FF.

**Partition control and reset inputs.** A path from a top flop to a partition
flop has 833 - 28 = 805 ps, less 80 ps of skew between the two flop windows,
so 725 ps. In run t9 the top's side of the reset, from its register's clock
pin to the partition pins, takes 325 to 329 ps at SS, and its control outputs
less. The top gets 340 ps, 11 ps above that figure, and the partition 385 ps,
so ``core_rst_n`` and ``ctl_*`` take an input delay of 420 ps (340 ps plus
the 80 ps of skew). At 941 ps the split was 400 and 433 ps. In run q13 the
reset's worst path inside the partition takes 394 ps in sign-off's timing
(21 ps of the port's modelled driver, 315 ps to the D input, 36 ps of setup
and 22.5 ps of early capture clock), with SLVT already in three of its six
stages. The grade's repair must therefore build a buffer tree at least 9 ps
faster than q13's, which stopped once it met 941 ps. Flat timing across both
levels judges the sum.

**Partition status and result outputs.** The output delay stays 480 ps, so
the partition keeps 833 - 28 - 480 = 325 ps from its clock pin's flop to the
pin. Run q13's worst such path takes about 205 ps from its flop's clock pin
to the pin.

**Crossings between core_clk and cfg_clk.** The clocks are edge-aligned 2:1,
so a path in either direction gets one core period, 833 ps, less the capture
clock's uncertainty, and a hold check uses the shared edge, whatever the
period. Release 1.0's layout timed at the grade's periods gives +307 ps from
``cfg_clk`` to ``core_clk`` and +145 ps the other way at SS. The cfg flops
reach their clock up to about 60 ps before the core flops at both corners
(35 ps is the lead of the means at SS), so the shortest paths between the
two clocks hold the least margin at FF. The asynchronous bounds of 700 ps
(one core period less the skew limit and setup uncertainty, 705 ps), 2300 ps
and 4700 ps keep their reasons at 833 ps. The event FIFO's words get 1500 ps
in place of 1600 ps, since two core periods less the skew limit and setup
uncertainty are now 1538 ps. Their paths take about 410 ps.

**Static drop.** The SRAMs scale with the clock to 3.39 mW for each 256x64
and 5.65 mW for each 256x128, 1.13 times the locked figures, which sign-off
keeps. Drop is linear in the load currents, and only the SRAMs' currents grow,
so at every node the drop at the scaled power is at most 1.13 times the drop
at sign-off's power. The project's combined-drop check multiplies both levels'
sign-off drops by 1.13 for the grade.

**Hold.** At FF the partition keeps at least 10 ps and the top 5 ps. The
partition keeps release 1.0's repair margins (10 ps), which gave 10.7 ps at
sign-off. Release 1.0's top ended at 2.3 ps with margins of 5 and 3 ps, and at
the grade's periods six of its endpoints, most between ``cfg_clk`` and
``core_clk``, lie under 5 ps at FF, so the grade's top repairs hold to 12 ps
after the tree and to 10 ps on the routed database.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps the grade to RVT with LVT, as in 1.0, and the clock tree keeps
its LVT and RVT buffers. SLVT comes only from the threshold-voltage swap of
timing repair, at placement and after, so only cells on failing setup paths
take it. That includes a hold buffer that a later setup repair resizes, as
two of release 1.0's partition hold buffers were. The released partition at
833 ps has 265 failing endpoints whose worst paths hold 987 cells, 4.5% of
the partition, so the grade plans for less than 10% SLVT at each level. The
share is reported at every stage (``reports/*_vt_mix.rpt``), and in the
grade's builds a stage whose share without the tap cells passes 20% stops
with an error, so that its paths are read again before the flow goes on. The
final layout of each level is judged by ``make layout-targets`` against 28%
of cells. An SLVT cell leaks about 100 times as much as its RVT twin at TT
(NAND2x1: 45.6, 426 and 4,270 pW in RVT, LVT and SLVT), so a partition's
cells leak about 16 uW at 10% SLVT and at most 54 uW at 28%, against 8.7 uW
in release 1.0's sign-off run, whose four SRAM views add 516 uW, and 27.4 mW
of workload power. ``tools/power_summary.py`` reports the leakage of each
sign-off run by flavour beside 1.1's.

Gate-enable flops
~~~~~~~~~~~~~~~~~

In releases 1.0 and 1.1 the enable flops stand 10 to 39 um from their gates
(those of ``u_gate_q1`` and ``u_gate_q3`` the farthest), since the tree
builder moved ``u_gate_fb`` by 18 um and legalization and placement
improvement moved the partition gates by 7 to 18 um after the trunk was
built. In the grade's top, once the tree is built and legalized, each enable
flop and its inverter are put in their gate's row beside it, legalized again
and locked with the gate, and the clock-structure picture shows them there.

Clock trunk
~~~~~~~~~~~

The top's trunk nets carry a non-default rule on M6 and M7. In release 1.0's
top the router keeps the trunk on M4 and M5 at their default width, so the
rule's double width never reaches the layout. In the grade's run gt2 the
router took short pieces of the trunk near the H's centre and along its bar
onto M6 and M7, drawn at twice the minimum width, and the kit's deck forbids
a width there at an even multiple of the minimum (M6.W.3 and M7.W.3):
sign-off's ``drc`` gave 18 markers. The grade's rule keeps the double spacing
on M6 and M7 at the default width (``trunk_ndr_width`` in
``flow/settings_flx_top_1200.tcl``), so every piece of the trunk is drawn at
its layer's default width, as release 1.0's trunk is in fact routed, and its
neighbours keep twice the spacing on M6 and M7. Releases 1.0 and 1.1 keep
their rule.

Low-power build
---------------

Release 1.3 adds a low-power build of the 1.1 block. Its function is release
1.1's (register map 1.1, ID ``0x464C5802``), ``core_clk`` stays at 941 ps and
``cfg_clk`` at 1882 ps, and every limit of this specification holds. It is a
drop-in part with the released outlines, pins, pin order and power pins. Both
levels are implemented from RTL in their own build folders
(``build/flx_quadrant_lp`` and ``build/flx_top_lp``), with their own
constraints (``constraints/*_lp.*.sdc``) and settings
(``flow/settings_*_lp.tcl``, read after the level's own). The RTL is release
1.1's with the patches in ``lowpower/``, applied to a copy. Releases 1.0, 1.1
and 1.2 build as before.

The power at the workload, as sign-off computes it, must be at most 24.3 mW
for a partition and 128.0 mW for the block, against 27.37 mW and 140.87 mW in
release 1.1.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run p1 read the sign-off power of release 1.1's layouts by unit and register
group (``tools/power_units.py``). Sign-off adds the specification's SRAM
figure (3 mW for each 256x64, 5 mW for each 256x128) to the power that the
macros' Liberty views give, so that of a partition's 27.37 mW, 12.0 mW are the
specification's figure, 10.33 mW are the banks' own Liberty power and 5.04 mW
are the cells. Of the banks' Liberty power, 9.76 mW is internal power on the
clock pin: the view charges 1.345 pJ on each clock edge, whatever the chip
enable. The partition's clock runs in 85% of the workload's core cycles, a
bank's chip enable is high in 16% to 18% of them, and its clock pin toggles
on every one. The top's four frame-buffer macros are alike: 7.98 mW of
internal power, their clock running in 70% of the cycles and their enables
high in 4.5%.

.. list-table:: Partition, release 1.1 (run q13's sign-off, power in mW)
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Unit or group
     - Flops
     - Power
     - Cycles with a change, mean
     - Busiest bit
   * - banks, Liberty power (clock pin 9.76)
     - 4 macros
     - 10.33
     - enable 0.16 to 0.18
     -
   * - valid array bits
     - 1,024
     - 1.03
     - 0.0003
     - 0.0004
   * - divider lanes
     - 796
     - 0.91
     - 0.021
     - 0.087
   * - read-modify-write stages
     - 205
     - 0.26
     - 0.06 to 0.10
     - 0.47
   * - event FIFO storage (``evt_clk``)
     - 416
     - 0.19
     - 0.006
     - 0.012
   * - clock tree
     -
     - 1.54
     -
     -
   * - other cells
     -
     - 1.10
     -
     -

A flop's clock pin costs about 1 uW at the workload whether or not its value
changes, so a group that changes in a few percent of the cycles spends nearly
all its power on the clock. The cells' leakage is 10 uW, so swapping cells for
leakage saves nothing that counts.

Gated groups
~~~~~~~~~~~~

Every new gate is the project's clock-gate wrapper ``flx_clock_gate``, with
``test_enable`` on ``scan_en``, so that in scan shift every gate passes the
clock and every flop shifts at 100 MHz. Each gated group with a synchronous
reset or clear has that reset or clear in its enable, so the reset or clear
reaches the flops. The reset term is ``gate_reset``, a free flop of the
partition that is set while ``core_rst_n`` is low, since the port arrives
480 ps into the cycle and an enable must settle earlier than a flop's input.
A gated group therefore misses the first edge of a core reset and takes one
open edge after the release, at which it loads what a free flop loads, so
after a reset of two cycles or more its state is release 1.1's. Gated flops
keep the reset values and widths of release 1.1. The valid bits are held a
row at a time (``u_valid_array.g_row[r].bits``).

.. list-table::
   :header-rows: 1
   :widths: 18 12 34 36

   * - Group
     - Gates
     - Enable
     - Expected saving at the workload
   * - each bank's clock
     - 4 (``u_bank_gate0`` to ``3``)
     - the bank's chip enable, ``pipe_read | pipe_write | convert_read``,
       the term that drives ``ce_in``
     - 7.8 mW: the clock pin toggles in 17% of the cycles in place of 85%
   * - valid array, one gate a row of 32 bits
     - 32 (``g_row[r].u_gate``)
     - the row's set decode (``set & set_pixel[9:5] == r``), ``clear`` or
       ``gate_reset``
     - 1.0 mW in the flops and about 0.5 mW of leaf buffers
   * - the divider lane with its input registers
     - 1 a lane (``g_lane[i].u_gate``), one in this release
     - the converter's ``start | active`` or ``gate_reset``
     - 0.72 mW in the flops and about 0.3 mW of leaf buffers: the lane
       clocks in 18% of the cycles
   * - read-modify-write accumulate stage, data and flags (not
       ``accumulate_valid``)
     - 1 (``u_accumulate_gate``)
     - ``read_valid`` or ``gate_reset``
     - 0.1 mW
   * - read-modify-write write stage data (not ``write_valid``)
     - 1 (``u_write_gate``)
     - ``accumulate_valid`` or ``gate_reset``
     - 0.05 mW
   * - each frame-buffer macro's clock at the top, below ``u_gate_fb``
     - 4 (``u_fb0_even_gate`` and the rest)
     - the macro's enable, ``word_write | word_read``
     - 7.5 mW: the clock pin toggles in 4.5% of the cycles in place of 70%

The 38 gates' own clock pins take about 0.05 to 0.1 mW. The partition is
then expected at about 16.9 mW and the block at about 4 x 16.9 + 23.9 =
91.5 mW. Without the bank gates the logic alone would save about 2.7 mW,
which leaves the partition at about 24.7 mW, over its target, so the bank
gates are what the target rests on. The bank and frame-buffer
savings rest on the macros' Liberty views, which charge the clock pin on
every edge, and are estimates. A compiled memory that gates its clock on its
own enable would spend less than its view says in release 1.1 already.

A gated stage holds its data when nothing enters it. Its contents are then
older than release 1.1's, which copies the stage ahead in every cycle, but a
stage's data is read only under its valid bit, which stays on the free clock:
an accumulate word is used only with ``accumulate_valid``, a write word only
with ``write_valid`` (the bank write, the valid-array set and both forwards),
and a lane's data only under its valid pipeline. At the ports nothing changes. After each
conversion the lane freezes holding stages of zero count, so ``res_flux`` is
0 while ``res_valid`` is low, as in release 1.1. The plan's review traced the
result link and the stream ports of both releases over the four-state run
and found them equal in every cycle.

Sign-off's ``equiv`` proves each level's netlists equal to the low-power RTL,
not that RTL equal to release 1.1's. Release 1.1's function is shown instead
by the locked bench and the partition's own bench on the low-power RTL and
on its synthesized and final netlists (sign-off ``bench`` and ``gatesim``),
the four-state check and the golden frames. The row gates need no more than
that, since a row's flops hold in every cycle that its gate is closed in
release 1.1 too, but for the first edge of a core reset. The stage and lane
gates rest on the reading rule above, which no proof of the project covers.

Not gated
~~~~~~~~~

The read stage (29 flops, 0.04 mW) and ``head_*`` would need the issue term,
which sits on the bank enables and the forward compares, as their enable.
The event FIFO's storage (416 flops on ``evt_clk``, 0.19 mW) and the top's
stream FIFO storage (512 flops, 0.46 mW) hold by their write-enable muxes and
would save at most their own power, which neither level needs for its target.
The free flops keep the tree that the release built.

Enable timing
~~~~~~~~~~~~~

The gate (``ICGx2_ASAP7_75t_R`` in the wrapper) latches its enable while its
clock is low, so the enable must meet setup at the gate's own clock pin,
which needs 47 to 68 ps at SS. Every enable starts at flops of the same
clock, through at most a decode, an AND and an OR. A gate's clock pin is
reached earlier than the flops behind it by the gate and the tree below it,
a stage being 36 to 40 ps at SS. A bank gate drives its macro's clock pin
alone and sits in place of release 1.1's macro clock buffer. The other gates
stand where leaf buffers would, each copy driving at most 20 flops, so a
gate's clock pin is reached one stage before its flops. A gate of the
wrapper's size driving a whole row of 32 flops would give an 82 ps clock
slew at TT, over the 60 ps limit. With
28 ps of setup uncertainty and 5% OCV on both the early clock and the late
enable, the plan's estimate gave the bank enable (about 150 ps of logic
after the flop at SS, the longest of them) about 580 ps, counting the
launching flop at the gate's own clock arrival. On the routed partition of
run lq4 the launching flops are clocked later than the gates (``set_valid``
at 205 ps against 133 ps at a row gate's clock pin), the enables fan out to
166 gates, and the worst enables keep 154.1 ps at SS (a row gate's copy,
from ``set_valid`` through the row decode), the bank enables 222.6 ps, the
lane's 350.2 ps and the stages' 470.3 ps.
Hold at a gate is met with the launching flop's later arrival on top of the
clock-to-output time. Hold behind a gate is met between the gated flops and
the free ones by the tree's balance and the flow's hold repair, as
elsewhere.

Gates in the tree
~~~~~~~~~~~~~~~~~

The row, lane and stage gates are the leaves of the partition's tree. Before
the tree is built, each is given a leaf buffer's drive
(``ICGx4_ASAP7_75t_L``) and copied by position until each copy drives at
most 20 flops within 40 um, the tree builder's own cluster limits. In run
lq4 the lane's gate became 67 copies, the accumulate and write stage gates 12
and 9, and each row gate 2 to 5, 166 gates with the banks'. Copies at the
edge of a group can drive as few as one flop. The copies share their gate's
enable. The tree builder then builds
the trees of ``core_clk`` and ``evt_clk`` only (``-clk_nets``), with the
gates as sinks and no tree below them. A gated flop is thus reached through
the gate where a free flop is reached through a leaf buffer. With one gate a
group and a tree built below each gate, the builder balanced every branch to
the lane's subtree of three stages and padded the rest with delay buffers, so
the flops lay 207 to 274 ps from the pin at the clock tree stage, against
140 to 185 ps with the gates as leaves (run record
``runs/lowpower_clock_tree.rst``).

Bank gates and frame-buffer gates are hung on the built tree as the macro
clock buffers of release 1.1 are, beside their macro's clock pin, and each
gets the drive of the buffer that it replaces (``ICGx5_ASAP7_75t_L``; in run
lq4 ``u_bank_gate1`` takes 52.6 ps from its clock pin to its output at SS and
the wire 12.4 ps more to the macro's 25 fF pin). A gate into a macro pin is
slower than a buffer stage, so its clock pin goes on whichever of the twelve
nearest nets of its tree brings the macro's clock closest to the mean
arrival at the flops of its clock, each tried in turn with the placement's
wire estimate. The trial looks at the macro's arrival alone, so in run lq4
it put two bank gates on one branch net, whose leaf buffers then saw up to
67.5 ps of slew at TT (the flops' clock pins 37.9 ps), and this stays open
(row 41 of the design review). One macro gate to a net, with a 50 ps slew
bound at SS, keeps every clock input below the root buffer under 48 ps at TT
in development run lq5c, which the release build does not take. A gate of
the wrapper's size would make the macro's clock 52 ps later at SS and 18 ps
at FF, which breaks hold at the macro inputs.

The specification's tree limits hold with the gates in the tree: at most
300 ps and 80 ps of skew from a partition pin, 595 ps and 100 ps over both
levels, and the partition pins within 20 ps, each kept with about 15 ps. The
clock report gives the enable slack of every new gate beside the regional
gates'.

Repair fanout
~~~~~~~~~~~~~

The partition's repair had no fanout limit, since neither the kit's Liberty
nor the SDC sets one, and release 1.2 left a 108-load net at 380 ps after
routing for a split step to mend. The low-power build gives the repair a
fanout limit derived from the slew limit (``repair_max_fanout`` in
``flow/settings_flx_quadrant_lp.tcl``), so that such nets are buffered at
placement, and the split step stays as a fallback.

The limit is set by the slew at a net's farthest load, which the repair after
global routing keeps 10% under the Liberty limit of 320 ps at SS, so at
288 ps. The driver's output transition and the wire's degradation add in
quadrature. A load costs its pin and its share of the wire. The pins at SS
are 0.51 fF (SDFHx1 ``D``), 0.54 fF (``SI``), 0.51 to 0.54 fF (AO21 and OA21
inputs) and 0.92 fF (NAND2x1), taken as 0.7 fF. Release 1.2's 107 loads had
21.2 fF of wire, about 1.1 um of M3 a load (0.17 fF and 40 ohm at the
platform's 0.154 fF/um and 36.3 ohm/um), so a load costs 0.87 fF. Strung
along N x 1.1 um of wire, a net's far end sees an Elmore delay of RC/2 and
a slew degradation of 2.2 times that, which grows as the square of N: 437 ps
at 107 loads, against the 380 to 391 ps that release 1.2 read on its routed
net. The kit's SS tables give the repair's buffers 1.97 ps/fF (BUFx6f, LVT),
1.24 ps/fF (BUFx10) and 0.67 ps/fF (BUFx24) at an input slew of 80 ps.

.. list-table:: Slew at the farthest load at SS, 0.87 fF a load
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Loads
     - Wire
     - BUFx6f
     - BUFx10
     - BUFx24
   * - 64
     - 156 ps
     - 194 ps
     - 174 ps
     - 163 ps
   * - 80
     - 244 ps
     - 283 ps
     - 261 ps
     - 251 ps
   * - 107
     - 437 ps
     - 476 ps
     - 454 ps
     - 443 ps

The wire, not the driver, sets the limit, since even a BUFx24 reaches
288 ps at about 85 loads. ``repair_max_fanout`` is 64, which holds 237 ps
behind a BUFx6f with 25% more wire a load than the estimate.
