Canopus-FLX integration notes
=============================

Canopus-FLX is delivered as one hardened block, ``flx_top``, which holds four
placements of the hardened partition ``flx_quadrant``. The block sits in the
imager's logic tier between the sensor tier's two bond rows, the chip clock
controller and the stream transmitter. These notes give what the chip team
needs to place, connect, clock, reset and test it. The port behaviour is in
the Canopus-FLX interface document and the floorplan, clocking and budgets in
the Canopus-FLX specification.

Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Neighbour
   * - north
     - ``q0_evt_valid``, ``q0_evt_addr[9:0]``, ``q0_evt_time[15:0]`` over
       quadrant 0 (west half), the same for ``q1`` over quadrant 1 (east
       half)
     - northern bond row of the sensor tier
   * - south
     - ``q2_evt_*`` over quadrant 2 (west half), ``q3_evt_*`` over
       quadrant 3 (east half)
     - southern bond row
   * - east
     - ``axis_tdata[63:0]``, ``axis_tvalid``, ``axis_tlast``, ``axis_tuser``,
       ``axis_tready``, in the east channel
     - stream transmitter
   * - west
     - the five clocks, the five resets, ``frame_start``, ``frame_end``, the
       AXI4-Lite ``axil_*`` ports, ``scan_en``, ``scan_in[23:0]``,
       ``scan_out[23:0]``, in the west channel
     - chip clock controller, control processor, test controller

Every port keeps 2 um from the die edge. The port budgets and the assumed
driver (``BUFx2_ASAP7_75t_R``) and load (5 fF) are in the interface document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Clock
     - Frequency
     - Source
     - What the block needs
   * - ``core_clk``
     - 1062.5 MHz
     - chip clock controller
     - Edge-aligned with ``cfg_clk`` at the block's pins.
   * - ``cfg_clk``
     - 531.25 MHz
     - chip clock controller, same source
     - Half rate of ``core_clk``. The paths between the two are timed as
       synchronous, so any offset between their pins eats into those paths.
   * - ``evt_clk_n``
     - 400 MHz
     - sensor tier, northern bond row
     - Asynchronous. Launches the events of quadrants 0 and 1.
   * - ``evt_clk_s``
     - 400 MHz
     - sensor tier, southern bond row
     - Asynchronous. Launches the events of quadrants 2 and 3.
   * - ``out_clk``
     - 400 MHz
     - stream transmitter
     - Asynchronous. Samples the stream port.

In scan shift every clock pin runs at 100 MHz from the test controller.

Reset sequencing
----------------

The five reset ports are independent and may be asserted and released in any
order. Each must stay low for at least its minimum length, 13 ``core_clk``
cycles (12.23 ns) for ``core_rst_n`` and 10 ns for the other four. A reset
may be applied to one domain alone at any time, with the effects given in
the interface document.
At power-up all five should be held low until every clock runs. The AXI4-Lite
master must be reset with ``cfg_rst_n`` and the stream receiver with
``out_rst_n``, since a transaction in flight is dropped on that side.

After a core reset every partition discards events until the first
``frame_start``, so the sensor may keep running through it. The frame that
follows a core reset runs with all four quadrants enabled. Software writes
ENABLE and DEAD_TIME before that frame's ``frame_end``, when they are sampled.

Scan
----

``scan_en`` selects shift on every chain and holds every regional clock gate
open. Each chain lies in one clock domain, so no chain has a lockup latch.
The numbering follows ``flx_pkg``: ``TOP_CHAINS`` (4) of the top's own, then
``QUADRANT_CHAINS`` (5) for each partition, ``SCAN_CHAINS`` = 4 + 4 x 5 = 24
in all. The top has no flops on the event clocks, so it has no event chain
of its own.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Chain
     - Clock
     - Flops
   * - 0, 1
     - ``core_clk``
     - the top's core logic
   * - 2
     - ``cfg_clk``
     - register file
   * - 3
     - ``out_clk``
     - stream FIFO read side and stream ports
   * - 4 + 5q
     - ``evt_clk_n`` (q = 0, 1), ``evt_clk_s`` (q = 2, 3)
     - partition q, chain 0, event FIFO write side
   * - 4 + 5q + c, c = 1 to 4
     - ``core_clk``
     - partition q, chains 1 to 4

The partition chains run straight through the top from ``scan_in`` to the
partition and back to ``scan_out``. Chain lengths are set at scan insertion.

Hand-off views
--------------

The Makefile builds these views from the final routed databases of the two
levels.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - Partition ``flx_quadrant``
     - Top ``flx_top``
   * - GDS
     - layout
     - layout with the four partitions merged
   * - LEF
     - abstract, pins on M6, power pins on the M6 straps
     - abstract, pins on the die edges
   * - Liberty
     - timing model of the partition, used by the top
     - timing model of the block
   * - netlist
     - Verilog after scan insertion and routing
     - Verilog, with the partitions as instances
   * - SPEF
     - parasitics of the partition
     - parasitics of the top, partitions excluded
   * - SDC
     - one file for each mode, ``func`` and ``shift``
     - one file for each mode, ``func`` and ``shift``

The SRAM views of the kit are typical only, so every timing figure that rests
on them is an estimate.

Sign-off state
--------------

Sign-off results are recorded in ``runs/`` and the README.
