Top clock trunk
===============

The top's ``core_clk`` tree is built by ``flow/cts_flx_top.tcl`` as placed cells: a trunk from the
west pin along the channel to the centre of the logic strip, an H of one buffer north and one
south at the height of the partitions' ``core_clk`` pins, and each partition's regional gate at
the strip's edge toward its pin, with the gate-enable flop and its inverter moved beside the gate.
The gated clock crosses the frame-buffer column to the partition pin on the upper layers. The
centre also drives the top's own registers and the frame-buffer gate, through a chain of delay
buffers that lands them in the partitions' window. ``clock_tree_synthesis -clk_nets`` then builds
only the trees below the top's root and the frame-buffer gate, and those of ``cfg_clk``,
``out_clk``, ``evt_clk_n`` and ``evt_clk_s``. The frame-buffer macros join the gated tree after it
is built, each on a buffer of its own, as in the partition.

Every figure is the clock arrival at SS with 5% derate and placement parasitics, with the
partition's views taken from its first routed layout (run q10).

In run t4 the trunk had a buffer every 30 um and the gates were the RTL's ``ICGx2`` in RVT. The
partition pins were reached at 302 ps, against the plan's 150 ps: the port's outside driver took
46 ps to drive 30 um of wire to the first buffer, four trunk stages took 24 ps each, and the gate
took 74 ps with a 140 ps edge into the partition pin. In run t5 the first buffer stands 2 um from
the pin, the trunk has a buffer every 60 um, and each gate is ``ICGx5`` in LVT, the kit's
strongest plain integrated clock gate.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk
     - Gate
     - At the centre (ps)
     - At the partition pins (ps)
     - Edge at the pins (ps)
   * - t4
     - buffer every 30 um
     - ``ICGx2``, RVT
     - 180
     - 302
     - 143
   * - t5
     - first buffer at the pin, then every 60 um
     - ``ICGx5``, LVT
     - 135
     - 221
     - 61

In run t5 the top's own core flops had a mean arrival of 358 ps before the delay chain; two
``BUFx4`` brought them to 432 ps, against 427 ps for the partitions' flops. The ``cfg_clk``
flops had 156 ps, and five delay buffers brought them to 337 ps, under the 350 ps limit less
their spread.

Both runs stopped in the tree stage's legalization (``DPL-0036``): hold repair at the top put
delay cells on the 108 event inputs, whose ports sit 2 um above the partitions' own event pins.
The cause and the fix in the partition's constraints are in the record of the first routed
partition.

With the partition's event budget in place, run t6 routed the top (0 router violations). The
clock report on the extracted layout read the partition pins at 168.8 to 170.4 ps, but the top's
own ``core_clk`` registers split in two: the 226 free flops at a mean of 296 ps and the 767 behind
the frame-buffer gate at 350 ps, because the gate and its tree hung on the same root as the free
flops. With the partitions' flops at 299 to 323 ps, the skew over all core flops was 103.3 ps. In
run t7 the gate has a root and a delay chain of its own. The placement estimate of the clock wires
reads about a quarter higher than the extracted layout, so each chain is sized on the estimate
against an estimated target.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition pins (ps)
     - Top's free flops (ps)
     - Gated flops (ps)
     - All core flops, flat (ps)
     - Skew (ps)
   * - t6
     - 168.8 to 170.4
     - mean 296
     - mean 350
     - 256.5 to 359.8
     - 103.3
   * - t7
     - 200.6 to 201.1
     - 281.5 and up
     - up to 381.6
     - 281.5 to 381.6
     - 100.1

Run t7 misses the 100 ps limit by 0.1 ps. Its chains added two buffers to each root, where the
estimate asked for about one and a half, and the pins moved 31 ps later because the centre buffer
now drives five loads. The next run sizes the chains from extracted arrivals.
