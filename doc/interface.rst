Canopus-FLX interface
=====================

Canopus-FLX takes photon events from the four 32x32 quadrants of the sensor
tier, keeps a running state for each of the 4096 pixels and turns it into a
16-bit flux for every pixel at the end of each frame. Finished frames leave on
a 64-bit AXI4-Stream port. Settings, status and counters are reached over
AXI4-Lite. This document gives what is seen at the ports of the top level
(``flx_top``) and of the quadrant partition (``flx_quadrant``), and it is the
reference from which the testbench is written. ``LANES`` is the number of
divider lanes per quadrant, a constant of ``flx_pkg`` that is 1 in this
design (1, 2 and 4 are accepted). Every figure that depends on it is given
as a formula and at one lane.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 941 ps
     - Partitions, sequencer, frame buffer, stream FIFO write side.
   * - ``cfg_clk``
     - 1882 ps
     - Half the rate of ``core_clk`` and edge-aligned with it. Every
       ``cfg_clk`` rising edge is also a ``core_clk`` rising edge.
   * - ``evt_clk_n``
     - 2500 ps
     - Event ports of quadrants 0 and 1. Asynchronous to every other clock.
   * - ``evt_clk_s``
     - 2500 ps
     - Event ports of quadrants 2 and 3. Asynchronous to every other clock.
   * - ``out_clk``
     - 2500 ps
     - Stream port. Asynchronous to every other clock.

Each clock has its own active-low reset port. A reset port may change at any
time, since it is synchronized inside its own domain. Every reset in the
design acts synchronously. In scan shift every clock runs at 10 ns and
``scan_en`` is 1. In functional mode ``scan_en`` must be 0.

Top-level ports
---------------

All events, strobes and AXI signals are sampled on the rising edge of their
clock, and every output changes only after a rising edge of its clock.

.. list-table:: Clocks, resets and frame strobes
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``cfg_clk``, ``evt_clk_n``, ``evt_clk_s``, ``out_clk``
     - in
     - 1
     -
     - The five clocks above.
   * - ``core_rst_n``, ``cfg_rst_n``, ``evt_n_rst_n``, ``evt_s_rst_n``, ``out_rst_n``
     - in
     - 1
     - async
     - Reset of the domain of the same name, active low.
   * - ``frame_start``
     - in
     - 1
     - ``core_clk``
     - One-cycle pulse at the start of a sensor frame. Every cycle in which
       it is 1 counts as one strobe.
   * - ``frame_end``
     - in
     - 1
     - ``core_clk``
     - One-cycle pulse at the end of a sensor frame, after its last event.

.. list-table:: Event ports (q = 0, 1, 2, 3)
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``q<q>_evt_valid``
     - in
     - 1
     - ``evt_clk_n`` (q = 0, 1), ``evt_clk_s`` (q = 2, 3)
     - One event in this cycle. There is no backpressure.
   * - ``q<q>_evt_addr``
     - in
     - 10
     - as above
     - Pixel address within the quadrant, 0 to 1023. The design uses it as
       an index only. Its mapping to rows and columns is the sensor tier's.
   * - ``q<q>_evt_time``
     - in
     - 16
     - as above
     - Timestamp of the photon in the sensor's time units, wrapping at 2^16.

.. list-table:: Stream port
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axis_tdata``
     - out
     - 64
     - ``out_clk``
     - Four fluxes of one beat (see `Stream order`_).
   * - ``axis_tvalid``
     - out
     - 1
     - ``out_clk``
     - A beat is presented. Once 1, it stays 1 and ``axis_tdata``,
       ``axis_tuser`` and ``axis_tlast`` stay unchanged until the beat is
       taken, through a reset of any other domain too.
   * - ``axis_tuser``
     - out
     - 1
     - ``out_clk``
     - 1 on the first beat of a frame only.
   * - ``axis_tlast``
     - out
     - 1
     - ``out_clk``
     - 1 on the last beat (beat 1023) of a frame only.
   * - ``axis_tready``
     - in
     - 1
     - ``out_clk``
     - The receiver takes the beat in a cycle with ``axis_tvalid`` and
       ``axis_tready`` both 1. It may be 0 for any length of time.

.. list-table:: Register access (AXI4-Lite slave)
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axil_awaddr``, ``axil_awvalid``, ``axil_awready``
     - in, in, out
     - 12, 1, 1
     - ``cfg_clk``
     - Write address channel. Byte address. Bits [1:0] are ignored.
   * - ``axil_wdata``, ``axil_wstrb``, ``axil_wvalid``, ``axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``cfg_clk``
     - Write data channel. A byte whose strobe is 0 is not written. Only
       bits [15:0] and strobes [1:0] are used, since no register has
       writable bits above bit 15.
   * - ``axil_bresp``, ``axil_bvalid``, ``axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``cfg_clk``
     - Write response, 2'b00 OKAY or 2'b10 SLVERR.
   * - ``axil_araddr``, ``axil_arvalid``, ``axil_arready``
     - in, in, out
     - 12, 1, 1
     - ``cfg_clk``
     - Read address channel. Bits [1:0] are ignored.
   * - ``axil_rdata``, ``axil_rresp``, ``axil_rvalid``, ``axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``cfg_clk``
     - Read data channel, 2'b00 OKAY or 2'b10 SLVERR.

.. list-table:: Scan
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - all
     - Scan shift enable. Also holds every regional clock gate open.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` (24)
     - each chain's own
     - Chain inputs and outputs, numbered as in the integration notes. Tied
       to 0 in the RTL and connected by scan insertion.

The AXI4-Lite slave has one write and one read in flight at most. A request
offered while one of its kind is in flight waits, with its ready at 0, until
the earlier response has been taken. AW and W
may come in either order or in the same cycle, and the write response follows
both. The read and write channels are independent. A valid, once 1, is held
with its payload until the ready, as AXI requires of both sides.

Timing budgets at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Delays count from the mean clock arrival at the port registers. The minimum
input and output delay is 0 ns. Every port is driven by ``BUFx2_ASAP7_75t_R``
and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``q*_evt_*``
     - ``evt_clk_n``, ``evt_clk_s``
     - 1.10 ns
     -
   * - ``axis_*``
     - ``out_clk``
     - 1.0 ns
     - 1.0 ns
   * - ``axil_*``
     - ``cfg_clk``
     - 850 ps
     - 850 ps
   * - ``frame_start``, ``frame_end``
     - ``core_clk``
     - 470 ps
     -

Partition ports
---------------

The partition ``flx_quadrant`` is placed four times (``u_quadrant0`` to
``u_quadrant3``). Quadrants 0 and 1 get ``evt_clk_n`` and ``evt_n_rst_n``,
quadrants 2 and 3 get ``evt_clk_s`` and ``evt_s_rst_n``, and each gets its
own gated ``core_clk``. Every output comes straight from a flop, and every
``ctl_*`` input is driven straight from a flop of the top.

.. list-table::
   :header-rows: 1
   :widths: 18 7 12 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Gated ``core_clk`` from the partition's own regional gate.
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Core reset, already synchronous. All four partitions get it from
       one register of the top.
   * - ``evt_clk``
     - in
     - 1
     -
     - ``evt_clk_n`` or ``evt_clk_s``.
   * - ``evt_rst_n``
     - in
     - 1
     - async
     - The raw event reset port. The partition synchronizes it itself.
   * - ``evt_valid``, ``evt_addr``, ``evt_time``
     - in
     - 1, ``ADDR_W`` (10), ``TIME_W`` (16)
     - ``evt_clk``
     - Events, as at the top's event ports.
   * - ``ctl_enable``
     - in
     - 1
     - ``core_clk``
     - Quadrant enable. It goes straight into a synchronizer on
       ``evt_clk``, and while the synchronized value is 0 the FIFO write
       side discards events without counting them. The synchronizer resets
       to 0 with the write side. It changes only in the gap between
       ``frame_end`` and ``frame_start``.
   * - ``ctl_flush``
     - in
     - 1
     - ``core_clk``
     - While 1, the issue stage pops events and discards them with no bank
       access and no count. Registered at the port, so it acts one cycle
       later. The register resets to 1.
   * - ``ctl_dead_time``
     - in
     - ``DEAD_W`` (16)
     - ``core_clk``
     - Dead time, stable from the ``ctl_convert`` pulse until ``sts_done``.
       Registered at the port.
   * - ``ctl_convert``
     - in
     - 1
     - ``core_clk``
     - One-cycle pulse that starts conversion, registered at the port. It
       must be sent only while ``sts_idle`` is 1, and the partition does not
       check this.
   * - ``ctl_clear``
     - in
     - 1
     - ``core_clk``
     - One-cycle pulse that clears ``sts_events``, ``sts_stalls`` and
       ``sts_drops``. Registered at the port, so the counters read 0 two
       cycles after the pulse. A clear wins over an increment in the same
       cycle.
   * - ``sts_idle``
     - out
     - 1
     - ``core_clk``
     - The FIFO read side sees the FIFO and its head register empty, no
       event is in the pipeline and no conversion runs. Registered, so it
       shows the state of the cycle before.
   * - ``sts_done``
     - out
     - 1
     - ``core_clk``
     - One-cycle pulse in the cycle after the last ``res_valid``. The valid
       array is cleared at the edge between the two.
   * - ``sts_events``
     - out
     - ``COUNTER_W`` (32)
     - ``core_clk``
     - Events issued into the pipeline (not flushed, not discarded, not
       dropped), counted one cycle after the issue. Wraps at 2^32.
   * - ``sts_stalls``
     - out
     - 32
     - ``core_clk``
     - Issue cycles lost to a bank conflict, counted one cycle after the
       stall. Wraps at 2^32.
   * - ``sts_drops``
     - out
     - 32
     - ``core_clk``
     - Events dropped at a full FIFO, counted two cycles after the drop
       count reaches the core side. Wraps at 2^32.
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - One result group in this cycle.
   * - ``res_index``
     - out
     - ``INDEX_W`` (10 - log2 ``LANES``, 10)
     - ``core_clk``
     - Group k, holding pixels ``LANES*k`` to ``LANES*k + LANES-1``. The
       top does not use it.
   * - ``res_flux``
     - out
     - ``LINK_W`` (16 ``LANES``, 16)
     - ``core_clk``
     - Bits ``[16*i +: 16]`` hold the flux of pixel ``LANES*k + i``.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - each chain's own
     - Chain 0 holds the ``evt_clk`` flops, chains 1 to 4 the ``core_clk``
       flops. ``scan_out`` is tied to 0 in the RTL.

During conversion ``res_valid`` is 1 for exactly ``1024/LANES`` consecutive
cycles, with ``res_index`` counting from 0 up by one, never stalled. With
``ctl_convert`` at the port in cycle 0, the first ``res_valid`` is in cycle
15. All enabled partitions therefore deliver the same index in the same
cycle.

Pixel state and flux
--------------------

Pixel p of a quadrant lives in bank ``p[1:0]`` at word ``p[9:2]``. A word holds
the last timestamp in bits [15:0], the interval sum in [45:16] (30 bits) and
the count in [59:46] (14 bits). Bits [63:60] are 0. A valid bit per pixel marks
the words written in the current frame, and a word whose bit is clear reads
as zero.

Events of one quadrant update the pixel words in the order in which they were
sampled at the event port, whatever the pipeline does with them:

- The first photon of a pixel in a frame (valid bit clear) stores its
  timestamp with sum 0 and count 0, and sets the valid bit.
- Each later photon adds the interval ``(time - last) mod 2^16`` to the sum and
  1 to the count, and stores its timestamp.
- Once the count is 16383 the word is frozen. Later photons change nothing,
  not even the timestamp, so the sum stays below 2^30 (16383 x 65535 is less
  than 2^30). They are still counted in ``sts_events``.

At conversion each pixel's flux is computed from its count, its sum and the
dead time of the frame. With ``D = sum - count * dead_time`` as a signed value:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Flux
   * - count = 0 (dark pixel, single-photon pixel, or valid bit clear)
     - 0, whatever D is
   * - count > 0 and D <= 0
     - 65535
   * - count > 0 and D > 0
     - ``min(floor(count * 2^16 / D), 65535)``

The valid bits of the quadrant are cleared together at the edge that ends the
cycle of the last result, so every frame starts from an empty state. The
reference model ``model/flx_model.py`` implements these rules bit for bit.

Register map
------------

Registers are 32 bits wide at 12-bit byte offsets. Bits not listed read as 0
and ignore writes. The table gives register map revision 1.1, and the earlier
revision is listed under `Register map revisions`_.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x464C5802
     - [31:8] 0x464C58 ("FLX" in ASCII), [7:0] register map revision
       (0x02).
   * - 0x004
     - PARAMS
     - RO
     - ``LANES``
     - [7:0] divider lanes per quadrant.
   * - 0x008
     - ENABLE
     - RW
     - 0x0000000F
     - [3:0] quadrant enables for the next frame.
   * - 0x00C
     - DEAD_TIME
     - RW
     - 0
     - [15:0] dead time in timestamp units.
   * - 0x010
     - STATUS
     - RO
     - 0x00001F00
     - [1:0] state (0 WAIT, 1 RUN, 2 DRAIN, 3 CONVERT), [4] buffer 0 full,
       [5] buffer 1 full, [6] index of the buffer being read (0 while none
       is), [7] a buffer is being read, [11:8] enables sampled at the last
       ``frame_end`` (``ctl_enable``), [12] flush active.
   * - 0x014
     - CLEAR
     - WO
     -
     - Writing 1 to bit q (0 to 3) clears quadrant q's counters. Bit 4
       clears FRAMES, OVERRUNS, STROBE_ERRORS and FRAMES_READ. Reads return
       0 with OKAY.
   * - 0x018
     - FRAMES
     - RO
     - 0
     - Frames written to a buffer. Wraps at 2^32.
   * - 0x01C
     - OVERRUNS
     - RO
     - 0
     - Frames discarded for want of a free buffer. Wraps at 2^32.
   * - 0x020
     - STROBE_ERRORS
     - RO
     - 0
     - [15:0] early ``frame_start`` count, [31:16] late ``frame_end`` count.
       Each half saturates at 0xFFFF.
   * - 0x024
     - CONVERT_CYCLES
     - RO
     - 0
     - [15:0] core cycles of the last conversion, from the ``ctl_convert``
       pulse to the write of frame word 511, both included.
   * - 0x028
     - FRAMES_READ
     - RO
     - 0
     - Buffers freed by the frame reader, one for each frame read into the
       stream FIFO and one for each frame dropped by a stream reset. Wraps
       at 2^32.
   * - 0x100 + 0x10 q
     - EVENTS_q
     - RO
     - 0
     - ``sts_events`` of quadrant q.
   * - 0x104 + 0x10 q
     - STALLS_q
     - RO
     - 0
     - ``sts_stalls`` of quadrant q.
   * - 0x108 + 0x10 q
     - DROPS_q
     - RO
     - 0
     - ``sts_drops`` of quadrant q.

A read of an unmapped offset returns 0 with SLVERR. A write to an unmapped or
read-only offset changes nothing and returns SLVERR. Writes to ENABLE,
DEAD_TIME and CLEAR return OKAY, whatever the strobes. A write takes effect
at the ``cfg_clk`` edge at which ``axil_bvalid`` rises. A read returns the
value that the register holds just before the edge at which ``axil_rvalid``
rises.

CONVERT_CYCLES is loaded by every conversion, including one without a free
buffer, in which case it counts to the cycle in which word 511 would have been
written. It reads ``1024/LANES + 16`` (1040) after a frame with at least one
quadrant enabled and ``1024/LANES + 2`` (1026) after a frame with none. It
must not exceed ``1024/LANES + 48`` (1072), and the testbench prints it from
the workload run as ``FIGURE convert_cycles N``.

A counter clear takes effect within 8 core cycles of the write's W and AW
handshakes when the target is running. A read whose AR handshake comes at
least 4 ``cfg_clk`` cycles after the write's B handshake therefore returns
the cleared value, plus any counts since. A quadrant's counters are clocked
by its gated clock, so while its gate is closed they keep the values they had
when it closed, and a clear of that quadrant is held until the gate next opens
for any reason. Reads return the old values until then. The clear lands
before the first event of the frame in which the gate opens is counted.

``DROPS_q`` is exact as long as fewer than 16 drops happen while the
quadrant's gate is closed, since the drop count crosses from ``evt_clk`` as a
4-bit Gray code.

FRAMES counts a frame at the edge at which its buffer becomes full, and
FRAMES_READ counts it at the edge at which the reader frees that buffer, which
is also the edge at which the buffer's full bit in STATUS falls. The reader
frees a buffer one core edge after the edge that writes the frame's last word
into the stream FIFO. Up to nine beats of the frame (four FIFO words and the
beat on the port) may then still wait for ``axis_tready``, and they are sent
unless a core or stream reset comes first. A stream reset that drops the frame
being read frees its buffer in the same way (see `Stream reset`_), and
FRAMES_READ counts that frame too. A clear in the cycle of a release wins, as
it does over a count of FRAMES, and the release is not counted.

Every conversion counts once, in FRAMES when it takes a buffer or in OVERRUNS
when it finds none free. In every core cycle FRAMES - FRAMES_READ, taken
modulo 2^32, equals the number of full buffers (STATUS [4] plus STATUS [5]),
so it lies between 0 and 2. A conversion finds no free buffer only when both
buffers are full as it starts, so a rising OVERRUNS shows a stream that does
not keep up. A frame counted in FRAMES_READ reaches the port in full
unless a core or stream reset comes first, but the counters do not show the
frames that a stream reset loses. The two counters are read in separate
transactions, so FRAMES_READ should be read first. The difference read then
lies between 0 and 2 plus the number of frames written between the two reads.
These bounds hold from a core reset and from a clear whose edge leaves both
buffers free. A clear that leaves k buffers full lowers the difference by k
until the next clear or core reset.

Register map revisions
~~~~~~~~~~~~~~~~~~~~~~

Revision 1.1 adds FRAMES_READ and the new ID. Ports, clocks, resets,
partitions and every other register are the same in both revisions, and
software tells them apart by ID [7:0].

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - Revision
     - Layout
     - ID
     - Offset 0x028
   * - 1.0
     - ``flx_top``
     - 0x464C5801
     - Unmapped. A read returns 0 with SLVERR.
   * - 1.1
     - ``flx_top_eco1``
     - 0x464C5802
     - FRAMES_READ. A read returns the count with OKAY.

A write to 0x028 returns SLVERR in both revisions. The 1.0 layout is built
from ``rtl/``. The 1.1 layout is made by an engineering change on the 1.0
database, with the RTL change held as ``eco/flx_top_eco1.rtl.patch`` and
applied to a copy of ``rtl/``, so both layouts stay buildable.

Frame sequencing
----------------

The sequencer runs in ``core_clk`` with four states, and enters WAIT after a
core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Behaviour
   * - WAIT
     - No frame. The gates of the quadrants are closed, except after a core
       reset (see `Core reset`_) and while a reset holds them open.
       ``frame_start`` moves to RUN.
   * - RUN
     - Events of every enabled quadrant are accepted and update the pixel
       state. ``frame_end`` moves to DRAIN and samples ENABLE and DEAD_TIME.
   * - DRAIN
     - 16 cycles for events still crossing a FIFO, then a wait for
       ``sts_idle`` of every quadrant enabled in the frame. The sequencer
       then takes a free buffer, or none, and pulses ``ctl_convert`` to the
       enabled quadrants in one cycle.
   * - CONVERT
     - The frame writer fills the buffer. When word 511 is written, or with
       no free buffer when it would have been written, the buffer goes to the
       reader and the sequencer returns to WAIT.

Each strobe is judged by the sequencer state in the cycle after the edge that
samples it. Settings are sampled by the ``frame_end`` that ends RUN, at the
``core_clk`` edge after the one that samples that ``frame_end``, which is
also the edge at which the sequencer enters DRAIN. A write to ENABLE or
DEAD_TIME is therefore used if its ``axil_bvalid`` rises no later than the
edge that samples ``frame_end``. The dead time sampled there is used by that
frame's conversion. The enables sampled there apply to the next frame, and
``ctl_enable`` of each quadrant changes at the same edge, so the new value
reaches the event side in the gap in which the sensor is silent. STATUS
[11:8] shows ``ctl_enable``, so in DRAIN and CONVERT it already holds the
enables of the next frame. A frame that follows a core reset runs with all
four quadrants enabled, whatever ENABLE holds, and STATUS [11:8] reads 0xF
until the first ``frame_end`` of RUN.

A quadrant disabled in a frame gets no ``ctl_convert``, its gate stays closed
and its fluxes in that frame are 0. With no quadrant enabled the sequencer
steps the frame writer itself and writes a full frame of zeros, which counts
in FRAMES like any other frame.

The two buffers are used in turn, starting with buffer 0 after a core reset.
A buffer is free once the reader has pushed its last word into the stream
FIFO. When the buffer next in turn is not free the frame is an overrun. Its
conversion still runs and clears the pixel state, OVERRUNS counts it, FRAMES
does not, and the turn stays where it was. The reader sends full buffers in
the order in which they were written.

Sensor timing rules
~~~~~~~~~~~~~~~~~~~

The sensor, or the testbench in its place, must keep these rules. Times are
counted between the sampling edges of the signals concerned.

- The last event of a frame is sampled no later than the ``core_clk`` edge
  that samples ``frame_end``.
- The first event of a frame is sampled at least 4 ``core_clk`` cycles
  (3.76 ns) after the edge that samples ``frame_start``. The flush that
  follows a core reset ends in the partition two edges after the one that
  samples ``frame_start`` (the sequencer's register, then the partition's),
  and a new event needs three more core edges to reach the FIFO head (two
  synchronizer stages and the head register), so 4 cycles leave margin.
- No event is sent between ``frame_end`` and the point 4 cycles after the
  next ``frame_start``.
- ``frame_start`` is sampled at least ``1024/LANES + 90`` core cycles after
  the edge that samples ``frame_end``, so that the sequencer is back in WAIT.

The minimum gap from ``frame_end`` to ``frame_start`` is the worst case of
drain and conversion, counted in edges from the one that samples
``frame_end``:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - write pointer of the last event reaches the read side
     - 2
   * - issue of the events waiting, at most 17 (16 entries and the head), at
       one every 2 cycles in the worst case of one stall each
     - 34
   * - read, accumulate and write of the last event
     - 3
   * - ``sts_idle`` register
     - 1
   * - ``ctl_convert`` register
     - 1
   * - conversion, at its limit (see CONVERT_CYCLES)
     - ``1024/LANES + 48``
   * - return to WAIT
     - 1
   * - total
     - ``1024/LANES + 90``

The DRAIN wait of 16 cycles ends inside the drain of the FIFO, so it adds
nothing. The gap is 1114 cycles (1048.3 ns) at one lane, 602 cycles
(566.5 ns) at two and 346 cycles (325.6 ns) at four.

With ``axis_tready`` at 1, the 1024 beats of a frame leave on consecutive
``out_clk`` cycles (2.56 us). A frame period shorter than that for long, or
``axis_tready`` held low, fills both buffers and leads to overruns.

Frame buffer and stream order
-----------------------------

Frame word w (0 to 511) is 128 bits wide and holds eight fluxes: bits
``[16*(2q+j) +: 16]`` hold the flux of quadrant q, pixel ``2w + j``
(j = 0, 1). The fluxes of a quadrant disabled in that frame are 0. Buffer b
(0, 1) keeps word w in macro ``fb<b>_even`` when w is even and ``fb<b>_odd``
when w is odd, at address ``w >> 1``.

Stream order
~~~~~~~~~~~~

A frame is sent as 1024 beats in order of w. Beat ``2w`` carries bits [63:0]
of word w and beat ``2w + 1`` carries bits [127:64].

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Beat
     - ``[15:0]``
     - ``[31:16]``
     - ``[47:32]``
     - ``[63:48]``
   * - ``2w``
     - q0 pixel 2w
     - q0 pixel 2w+1
     - q1 pixel 2w
     - q1 pixel 2w+1
   * - ``2w + 1``
     - q2 pixel 2w
     - q2 pixel 2w+1
     - q3 pixel 2w
     - q3 pixel 2w+1

``axis_tuser`` is 1 on beat 0 and ``axis_tlast`` on beat 1023. Frames follow
one another in the order in which they were written, and a frame lost to an
overrun leaves no beat.

With the port idle and ``axis_tready`` at 1, the first beat of a full buffer
is presented within 5 ``out_clk`` cycles of the edge that sets its full bit,
at both released periods. The reader takes the buffer at the next
``core_clk`` edge, reads word 0 and pushes it into the stream FIFO at the
fourth edge (3.76 ns after the full bit, 3.33 ns at 833 ps). The write
pointer reaches the ``out_clk`` synchronizer within 700 ps, 4.46 ns after the
full bit at most (4.03 ns), so its first sampling edge is at most the third
``out_clk`` edge. The second stage and the port register follow on the fourth
and fifth.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two events of one quadrant on one pixel issued 1 cycle apart
     - The later one takes the earlier one's result by forwarding into the
       accumulate stage. No stall.
   * - Two events on one pixel issued 2 cycles apart
     - Forwarding into the read stage. No stall.
   * - Two events on one pixel 3 cycles apart
     - The earlier one is being written in the cycle in which the later one
       would be issued, in the same bank, so the issue stalls one cycle and
       the later one reads the written word. One stall is counted.
   * - An issue (read) in the cycle of a write-back to the same bank, other
       pixel
     - The issue stalls one cycle and one stall is counted. The banks are
       single-port.
   * - Any of the four cases above
     - The pixel words are exactly those of processing the events one after
       the other in arrival order. The number of stalls depends on the
       arrival timing across the FIFO, so only the pixel words and
       ``sts_events`` are predictable, not ``sts_stalls``.
   * - Events of different quadrants
     - Independent. Their order across quadrants is free.
   * - AXI4-Lite read and write of one register in one cycle, that is with
       ``axil_rvalid`` and ``axil_bvalid`` rising at the same edge
     - The read returns the old value, and the write takes effect.
   * - Counter increment and its clear in one cycle
     - The counter reads 0 afterwards. The clear wins. A buffer that is
       filled or freed in that cycle is still taken or freed.
   * - Write to ENABLE or DEAD_TIME whose ``axil_bvalid`` rises at the edge
       after the one that samples ``frame_end``
     - The sequencer samples the old value. One whose ``axil_bvalid`` rises
       at the edge that samples ``frame_end`` or earlier is used.
   * - ``frame_start`` in DRAIN or CONVERT
     - Held pending, not counted. On its return to WAIT the sequencer spends
       one cycle in WAIT and enters RUN. Events must still respect the gap
       rule above.
   * - ``frame_start`` while one is pending, or in RUN
     - Ignored. The early count in STROBE_ERRORS goes up by one.
   * - ``frame_start`` in WAIT within the 32-cycle hold after a core reset
     - Ignored. The early count goes up by one. The event sides of the
       FIFOs leave reset and enable later than the core, so a frame started
       then would lose its first events.
   * - ``frame_end`` in WAIT, DRAIN or CONVERT
     - Ignored. The late count goes up by one.
   * - ``frame_start`` and ``frame_end`` in one cycle
     - Both are judged by the same state, by the two rules above.
       In WAIT the frame starts and the ``frame_end`` is late. In RUN the
       frame ends and the ``frame_start`` is early.
   * - Frame writer and stream reader
     - Never on one buffer. The writer takes only a free buffer.
   * - Stream FIFO full
     - The reader waits. No beat is lost.

Resets
------

A reset port is asserted by driving it to 0 and released by driving it to 1.
While the logic behind a port is in reset, that port accepts no transfer:
events are discarded without being counted, the AXI4-Lite ready and valid
outputs are 0, ``axis_tvalid`` is 0, and frame strobes are ignored without
being counted. Each domain may be reset alone, or together with any others in
any order and overlap.

Core reset
~~~~~~~~~~

A reset of ``core_rst_n`` alone returns the core domain to its reset state:

- The sequencer enters WAIT with no pending strobe. The enables are 0xF
  (STATUS [11:8]), both buffers are free, the reader is idle, buffer 0 is
  next in turn, and FRAMES, FRAMES_READ, OVERRUNS, STROBE_ERRORS and
  CONVERT_CYCLES are 0. A frame in any state is abandoned, and frames
  waiting in a full buffer are lost.
- Each partition clears its valid bits, its pipeline and its counters. Every
  regional gate opens. A clear held for a closed gate is dropped.
- Both sides of each event FIFO are reset. Events sent during the reset are
  discarded without being counted.
- After the reset every gate stays open in WAIT and ``ctl_flush`` is 1
  (STATUS [12]). Every event that arrives is popped and discarded, with no
  pixel access and no count, until the first ``frame_start`` that the
  sequencer takes. A ``frame_start`` is taken only once the 32-cycle gate
  hold after the reset has ended (see `First transfer after a reset`_), by
  which time the event sides of every FIFO have left reset and are enabled.
  ``ctl_flush`` falls in the cycle after that ``frame_start`` is registered, and the
  partitions stop flushing one cycle later. This removes the events that the
  sensor goes on sending for an interrupted frame. Its ``frame_end`` then
  comes in WAIT and is counted as late.
- The stream port is not reset. A beat held on the port stays until taken.
  The ``out_clk`` side goes on loading beats from the stream FIFO until the
  core reset has crossed to it, which takes up to 5 ``core_clk`` and
  3 ``out_clk`` edges from the fall of ``core_rst_n``. At most 5 beats are
  loaded in that time. Their framing is that of the stream, but their data
  is undefined, because the FIFO storage is cleared with its write side. A
  frame that has begun on the port by then is finished with zero beats up
  to its beat 1023 (with ``axis_tlast``), which are sent even while the
  reset lasts. The stream FIFO is emptied by a four-phase handshake: the
  core side raises a request, the ``out_clk`` side clears its read pointer
  and acknowledges, the core side withdraws the request and the ``out_clk``
  side withdraws its acknowledgement. The write side stays in reset until
  the acknowledgement has been withdrawn, and the ``out_clk`` side loads no
  beat from the FIFO while the handshake runs. The next frame then starts at
  its own beat 0 with ``axis_tuser``. No beat is sent for frames that had
  not begun on the port.
- ENABLE and DEAD_TIME keep their values. The AXI4-Lite port keeps working,
  and a read of a core register during the reset returns either its old value
  or its reset value.

Configuration reset
~~~~~~~~~~~~~~~~~~~

A reset of ``cfg_rst_n`` alone returns ENABLE to 0xF and DEAD_TIME to 0 and
idles both AXI4-Lite channels. A transaction whose response is still pending
is lost, and whether its write took effect is not defined, so the master must
be reset with it. The sequencer, the counters, ``ctl_enable`` and the stream
are not affected. The next ``frame_end`` samples the reset values
unless they have been written again.

Event resets
~~~~~~~~~~~~

A reset of ``evt_n_rst_n`` alone acts on quadrants 0 and 1, and one of
``evt_s_rst_n`` alone on quadrants 2 and 3, in the same way:

- Both sides of the event FIFO are reset, the read side from the
  partition's own synchronizer on ``core_clk``. Events in the FIFO, its head
  register included, and events sent during the reset are discarded without
  being counted, with this window at the fall. An event sampled on the first
  ``evt_clk`` edge after the fall is either taken as if sampled before the
  fall or discarded without a count, and the accepted ones keep their order.
  From edge 2 on, events are discarded. The read side enters reset within
  5 ``core_clk`` edges of the fall, or 9 with the quadrant's gate closed,
  which must open first, and the events that it has not issued by then are
  discarded. The write pointer of an event and the reset cross into
  ``core_clk`` alike, through two synchronizer stages and one register, so
  an event is issued only if its pointer reaches the first stage no later
  than the reset. The reset reaches it within 700 ps of the fall and is
  sampled within one ``core_clk`` period more, 1.64 ns after the fall at most
  (1.53 ns at 833 ps), before the second ``evt_clk`` edge.
- An event already issued completes normally. The pixel state, EVENTS and
  STALLS are not affected. DROPS keeps its value, and the reset adds nothing
  to it.
- The quadrant's gate is held open during the reset and for 32 core cycles
  after its release has reached the top, whether the quadrant is enabled or
  not and in every sequencer state. The FIFO read side is behind that gate.
- The sequencer is not affected. A frame in RUN goes on with the events
  accepted after the reset, and DRAIN sees an empty FIFO.

Stream reset
~~~~~~~~~~~~

A reset of ``out_rst_n`` alone clears the stream port registers, the beat
counter and the stream FIFO, whose write side is held in reset by a
four-phase handshake as for the core reset. ``axis_tvalid`` falls within
4 ``out_clk`` edges of the fall of ``out_rst_n``, with no handshake, since
the receiver is reset with it. Every beat in the stream FIFO and on the port
is lost. While the write side is held, the reader drops the frame it is
reading if it has issued any read of that frame, and frees its buffer. A
frame whose reading has not started, whether the reader has just taken its
buffer or the buffer is waiting full, is kept and is sent from word 0 once
the handshake ends. The stream therefore restarts with beat 0 of a frame,
with ``axis_tuser``. The frame on the port and the frame being read, which
may be one frame, are the only ones lost, and both are counted in
FRAMES_READ. Nothing in the core or configuration domain is affected apart
from the reader, the freed buffer and FRAMES_READ.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every synchronizer that a reset must pass samples the asserted level
cleanly when the level lasts two periods of the sampling clock, since one of
the sampling edges then lies at least half a period from both transitions.
A synchronizer output stays low at least one period less than its input. The
chains that each reset must complete while it is asserted are these.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Reset
     - Longest chain
     - Needed
   * - ``core_rst_n``
     - In each partition the event FIFO's read side enters reset one edge
       after ``core_rst_n`` at the partition, or two with the gate closed,
       because the gate-enable flop must open first. It must stay in reset
       until the write side has cleared its pointer and drop count and the
       cleared values have reached the read side. The read side's reset
       level reaches the ``evt_clk`` synchronizer within 2.3 ns, the bound
       of that path, and its first sampling edge comes within one
       ``evt_clk`` period more (4.8 ns). The second stage, the write side's
       reset register and the pointer follow on three more edges (7.5 ns),
       and the cleared Gray pointer reaches the read side's synchronizer
       within 0.7 ns: 13.0 ns after the read side entered reset, at every
       period. The read side samples the write pointer again one edge after
       it leaves reset. With L cycles of reset at the partition that sample
       comes L core periods after the read side entered reset in the worst
       case, so L = 14 gives 13.17 ns at 941 ps and L = 16 gives 13.33 ns at
       833 ps, against the 13.0 ns needed. The top's synchronizer may
       shorten the low by one cycle.
     - 941 ps: 14 core cycles at the partition, 15 at the port. 833 ps: 16
       and 17.
   * - ``evt_n_rst_n``, ``evt_s_rst_n``
     - The fall reaches the write side's synchronizer within 700 ps, which
       samples it within one ``evt_clk`` period more. The second stage, the
       write side's reset register and the pointer follow on three more
       edges, and the cleared pointer and drop count reach the read side's
       synchronizer within 700 ps: 0.7 + 2.5 + 7.5 + 0.7 = 11.4 ns after
       the fall. The read side leaves reset at least 3 core edges after the
       rise and samples the write pointer one edge later (2.82 ns at 941 ps,
       2.50 ns at 833 ps), so the reset must last 11.4 - 2.82 = 8.58 ns
       (8.90 ns at 833 ps). With the gate closed, the read side first sees
       the reset after the top's synchronizer (up to 3 edges), the hold
       register, the gate-enable flop and the gate, 6 core edges (5.65 ns,
       5.00 ns at 833 ps), which is shorter.
     - 8.58 ns at 941 ps, 8.90 ns at 833 ps
   * - ``cfg_rst_n``
     - Configuration synchronizer, 2 cfg periods.
     - 2 x 1.882 = 3.76 ns (2 x 1.666 = 3.33 ns at 833 ps)
   * - ``out_rst_n``
     - Stream synchronizer, 2 out periods. Both stream FIFO requests are
       held until acknowledged, so the handshake adds nothing.
     - 2 x 2.5 = 5 ns

The release needs no length, since the design counts it out itself. The
32-cycle gate hold covers the partition's own core-side release of an event
reset, which comes within 5 core cycles of the port's rise, and the
stream FIFO's write side waits for the acknowledgement.

The minimum lengths keep margin over these chains and are whole cycles of
the clock of each port. The ``core_rst_n`` minimum differs between the
released periods: 941 ps (releases 1.0, 1.1 and 1.3) and 833 ps (release
1.2). The others are the same at both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reset
     - Minimum low time
     - In cycles of its own clock
   * - ``core_rst_n``
     - 14.12 ns at 941 ps, 14.16 ns at 833 ps
     - 15 ``core_clk`` cycles at 941 ps, 17 at 833 ps
   * - ``evt_n_rst_n``, ``evt_s_rst_n``
     - 10 ns
     - 4 ``evt_clk`` cycles
   * - ``out_rst_n``
     - 10 ns
     - 4 ``out_clk`` cycles
   * - ``cfg_rst_n``
     - 10 ns
     - 6 ``cfg_clk`` cycles

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer may be offered in the first cycle after a reset port rises. The
outcome is defined as follows, counting edges of the port's own clock after
the rise.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - First transfers
   * - ``core_rst_n``
     - A strobe on edges 1 to 3 is ignored and not counted. A strobe on
       edges 5 to 33 is ignored and counted as an early start, since the
       gate hold of 32 cycles after the reset is still running. A strobe
       from edge 35 on is taken. On edges 4 and 34 either may happen. The
       AXI4-Lite port is not affected.
   * - ``evt_n_rst_n``, ``evt_s_rst_n``
     - Events on edges 1 to 5 are discarded. Events from edge 10 on are
       accepted. On edges 6 to 9, each event is either accepted or
       discarded without a count, and the accepted ones keep their order.
       The same at 941 ps and 833 ps.
   * - ``cfg_rst_n``
     - The ready outputs rise at edge 3 or 4, so a request offered on edge 1
       is taken at edge 4 or 5. Every request completes normally.
   * - ``out_rst_n``
     - ``axis_tvalid`` stays 0 at least through edge 7, since the handshake
       with the core side must run first. The first beat after the reset is
       beat 0 of a frame.

The window after an event reset comes from the write side of the event
FIFO, which leaves reset only after the read side's release has crossed back
into ``evt_clk``. The rise reaches the partition's ``core_clk`` synchronizer
within 700 ps and is sampled within one core period more, and the read
side's reset register rises two edges later, at most 0.7 + 3 x 0.941 =
3.52 ns after the rise (3.20 ns at 833 ps). The path to the ``evt_clk`` synchronizer takes up
to 2.3 ns, so the release reaches it at most 5.82 ns after the rise (5.50 ns
at 833 ps), and its first sampling edge follows within one ``evt_clk``
period: edge 4 at the latest, and edge 1 at the earliest. The second stage, the write side's reset register and
the two stages of the enable synchronizer follow, so the first event is
accepted 5 edges after that sampling edge, on edges 6 to 9. The write side's
own synchronizer samples the rise on edge 1 or 2, which alone would allow
events from edge 6 or 7, so it never sets the later bound.
