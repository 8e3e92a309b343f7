Canopus-FLX integration notes
=============================

Canopus-FLX is delivered as one hardened block, ``flx_top``, with a die of
245.008 x 199.92 um. It holds four placements of the hardened partition
``flx_quadrant`` (90.504 x 90.72 um) at its corners, and the frame buffer and
the top's logic in the spine between them. The block sits in the imager's
logic tier between the sensor tier's two bond rows, the chip clock controller
and the stream transmitter. The port behaviour is given in the Canopus-FLX
interface document, and the floorplan, clocking and budgets in the
Canopus-FLX specification.

Figures below name the run that made them. Run q13 is the partition's and
run t8 the top's, both at the slow corner (SS, 0.63 V, 100 C) with 5% derates
unless stated.

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff/``. It first
checks with ``flow/handoff.py`` that the final databases, the GDS and the
partition views of both levels belong together. The delivered set is taken
from the final databases of the release run named in the release notes.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``flx_top.gds``
     - Layout of the block, with ``flx_quadrant.gds`` merged in for the four
       partitions.
   * - ``flx_top.lef``
     - Abstract with the die outline, the signal pins on the die edge, the
       supply pins on M9 and obstructions over the occupied layers.
   * - ``flx_top_ss.lib``, ``flx_top_tt.lib``, ``flx_top_ff.lib``
     - Timing model of the block at each corner, written by
       ``write_timing_model`` from the functional constraints without
       driving cells and with ``flx_top.spef``.
   * - ``flx_top.v``
     - Netlist after scan insertion and routing, with the partitions as four
       ``flx_quadrant`` instances.
   * - ``flx_top.spef``
     - Parasitics of the top's nets, partitions excluded.
   * - ``flx_top.func.sdc``, ``flx_top.shift.sdc``
     - Constraints of the top in functional and scan shift mode.
   * - ``flx_quadrant.gds``
     - Layout of the partition.
   * - ``flx_quadrant.lef``
     - Abstract, with the signal pins on M4 (inner edge) and M5 (event pins
       on the outer edge) and the supply pins on the M6 straps.
   * - ``flx_quadrant_ss.lib``, ``flx_quadrant_tt.lib``,
       ``flx_quadrant_ff.lib``
     - Timing model of the partition at each corner. These are the views
       that the top was built with, and a copy is kept in ``views/``.
   * - ``flx_quadrant.v``
     - Netlist after scan insertion and routing.
   * - ``flx_quadrant.spef``
     - Parasitics of the partition.
   * - ``flx_quadrant.func.sdc``, ``flx_quadrant.shift.sdc``
     - Constraints of the partition in functional and scan shift mode.
   * - ``flx_top_eco1/``
     - The release 1.1 top (register map revision 1.1): ``flx_top.gds``,
       ``flx_top.lef``, the three Liberty views, ``flx_top.v`` and
       ``flx_top.spef``, under the same cell name as release 1.0's. It uses
       the same SDC files and partition views, which are not repeated.
   * - ``grade1200/``
     - The 1.2 GHz speed grade (release 1.2): both levels' GDS, LEF, three
       Liberty views, netlist and SPEF, and their SDC files by mode, under
       the released file and cell names.
   * - ``manifest.txt``
     - Commit and working-tree state, and the size, SHA-256 and source of
       each file.

A design integrates one of the two tops. The 1.1 top has the same outline,
pins, pin order, clocks and partitions as the 1.0 top, and its LEF is the same
file; its Liberty differs only in timing.

Each level has one SPEF. It is extracted once from the final database with
the kit's single OpenRCX rule set (``rcx_patterns.rules``), so it serves the
SS, TT and FF timing alike and carries no corner in its name.

Each SDC file is the mode file with the level's common file written in place
of its source line. The port budgets use ``at_mean_arrival`` from the sign-off
tool's ``sdc.tcl``, so the files still source ``/opt/signoff/sdc.tcl``, and a
session that reads them needs that file or its own ``at_mean_arrival``. The
procedure measures the clock tree only when ``::clock_tree_built`` is set to 1
before the SDC is read, as ``flow/handoff_views.tcl`` does. Otherwise the
budgets count from the ideal clock edge.

Pins
----

The signal pins lie on the die edge, each a 0.24 x 0.024 um shape on a
routing track. Pins on the west and east edges are on M4, pins on the north
and south edges on M5. The pin positions are set by
``flow/floorplan_flx_top.tcl``, and the figures below are those of run t8.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 22 20

   * - Edge
     - Layer
     - Ports
     - Position (um)
     - Neighbour
   * - north
     - M5
     - ``q0_evt_valid``, ``q0_evt_addr[9:0]``, ``q0_evt_time[15:0]`` over
       quadrant 0 (west half), the same for ``q1`` over quadrant 1 (east
       half)
     - x = 58.8 to 74.2 (q0) and 170.8 to 186.2 (q1)
     - northern bond row of the sensor tier
   * - south
     - M5
     - ``q2_evt_*`` under quadrant 2 (west half), ``q3_evt_*`` under
       quadrant 3 (east half)
     - x as on the north edge
     - southern bond row
   * - east
     - M4
     - ``axis_tdata[63:0]``, ``axis_tlast``, ``axis_tready``,
       ``axis_tuser``, ``axis_tvalid``
     - y = 94.5 to 105.4, in the east channel
     - stream transmitter
   * - west
     - M4
     - the five clocks, the five resets, ``frame_start``, ``frame_end``, the
       AXI4-Lite ``axil_*`` ports, ``scan_en``, ``scan_in[23:0]``,
       ``scan_out[23:0]``
     - y = 82.1 to 117.8, around the west channel
     - chip clock controller, control processor, test controller

Each event pin stands straight above or below the partition pin that it
drives. The west edge is grouped around the channel's centre line
(y = 99.96 um), from north to south:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - West-edge ports
     - y (um)
   * - ``scan_in[23:0]``
     - 110.1 to 117.8
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``
     - 102.0 to 109.9
   * - ``cfg_clk``, ``cfg_rst_n``, ``evt_clk_n``, ``evt_n_rst_n``,
       ``frame_end``, ``frame_start``
     - 100.5 to 101.8
   * - ``core_clk``
     - 99.95
   * - ``core_rst_n``, ``evt_clk_s``, ``evt_s_rst_n``, ``out_clk``,
       ``out_rst_n``
     - 98.1 to 99.4
   * - ``axil_ar*``, ``axil_r*``
     - 90.0 to 97.9
   * - ``scan_en``, ``scan_out[23:0]``
     - 82.1 to 89.8

The partitions stand 2 um from the west and east die edges and 3.24 um from
the north and south edges. Each is moved inward by up to 0.024 um so that its
pins fall on the top's tracks. The pins themselves sit on the die edge with no
margin.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 36

   * - Clock
     - Frequency
     - Source
     - What the block needs
   * - ``core_clk``
     - 1062.5 MHz, timed at 941 ps
     - chip clock controller
     - Edge-aligned with ``cfg_clk`` at the block's pins.
   * - ``cfg_clk``
     - 531.25 MHz, timed at 1882 ps
     - chip clock controller, same source
     - Half the rate of ``core_clk``. The paths between the two are timed
       as synchronous, so any offset between their pins eats into those
       paths.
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

Clock arrivals
~~~~~~~~~~~~~~

The arrivals are late arrivals of the rising edge, counted from the clock
edge at the port with the assumed ``BUFx2_ASAP7_75t_R`` driver included
(``make clock-report``, run t8). The flop figures take the top's and the
partitions' flops together.

.. list-table:: Insertion from the port to the flops, ps
   :header-rows: 1
   :widths: 22 12 11 11 11 11 22

   * - Clock
     - Flops
     - Min
     - Mean
     - Max
     - Skew
     - Limit
   * - ``core_clk``
     - 10,129
     - 337.6
     - 347.4
     - 366.8
     - 29.2
     - 595, skew 100
   * - ``core_clk``, top only
     - 993
     - 337.6
     - 347.0
     - 366.6
     - 29.0
     -
   * - ``cfg_clk``
     - 107
     - 339.1
     - 342.1
     - 344.4
     - 5.3
     - 350, skew 80
   * - ``evt_clk_n``
     - 892
     - 262.4
     - 266.7
     - 270.4
     - 8.1
     - 350, skew 80
   * - ``evt_clk_s``
     - 892
     - 256.8
     - 261.3
     - 265.1
     - 8.3
     - 350, skew 80
   * - ``out_clk``
     - 97
     - 167.2
     - 178.2
     - 182.2
     - 15.0
     - 350, skew 80

The clock pins of the four frame-buffer SRAMs are reached at 360.8 to
371.3 ps.

.. list-table:: Arrival at the partition pins, ps
   :header-rows: 1
   :widths: 20 16 12 20 16 16

   * - Partition
     - ``core_clk``
     - Slew
     - Event clock
     - ``evt_clk``
     - Slew
   * - ``u_quadrant0``
     - 206.7
     - 34.9
     - ``evt_clk_n``
     - 169.7
     - 25.0
   * - ``u_quadrant1``
     - 206.7
     - 35.5
     - ``evt_clk_n``
     - 168.6
     - 21.5
   * - ``u_quadrant2``
     - 211.5
     - 36.4
     - ``evt_clk_s``
     - 164.4
     - 23.1
   * - ``u_quadrant3``
     - 213.6
     - 40.9
     - ``evt_clk_s``
     - 163.0
     - 19.1

The four ``core_clk`` pins lie within 6.9 ps of each other against a limit of
20 ps. The slews stay below those the partition was timed with, 93.0 ps on
``core_clk`` and 79.8 ps on ``evt_clk``.

.. list-table:: Partition insertion from its pin, run q13, ps
   :header-rows: 1
   :widths: 22 12 11 11 11 11 22

   * - Clock
     - Flops
     - Min
     - Mean
     - Max
     - Skew
     - Limit
   * - ``core_clk``
     - 2,284
     - 130.9
     - 137.8
     - 153.2
     - 22.3
     - 300, skew 80
   * - ``evt_clk``
     - 446
     - 93.8
     - 97.6
     - 100.7
     - 6.9
     -

The bank clock pins of the partition are reached at 151.9 to 161.2 ps from its
``core_clk`` pin.

Port budgets
------------

Input and output delays count from the mean clock arrival at the top's
registers of the port's clock (``at_mean_arrival``). In run t8 that arrival is
347.0 ps for ``core_clk``, 342.1 ps for ``cfg_clk`` and 178.2 ps for
``out_clk``. The top has no register on the event clocks, so the event ports
count from the clock edge at the port. The minimum delays are 0. All inputs,
the clocks included, are driven by ``BUFx2_ASAP7_75t_R``, and all inputs and
outputs are loaded with 5 fF. The main budgets of
``constraints/flx_top.common.sdc`` are listed below, and the interface document
gives the full table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``q0_evt_*``, ``q1_evt_*``
     - ``evt_clk_n``
     - 1100
     -
   * - ``q2_evt_*``, ``q3_evt_*``
     - ``evt_clk_s``
     - 1100
     -
   * - ``frame_start``, ``frame_end``
     - ``core_clk``
     - 470
     -
   * - ``axil_*``
     - ``cfg_clk``
     - 850
     - 850
   * - ``axis_tready`` in, ``axis_tdata``, ``axis_tvalid``, ``axis_tlast``,
       ``axis_tuser`` out
     - ``out_clk``
     - 1000
     - 1000
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - the clock of each chain
     - 4450 in ``shift``, 100 in ``func``
     - 4450 in ``shift``, 100 in ``func``

The reset ports carry no input delay, since they are asynchronous. Inside the
block the path from each to the first stage of its synchronizer is bounded at
700 ps, and the two event resets reach the partition pins within 400 ps.

Power
-----

The supply pins of ``flx_top`` are its M9 straps. Under each bump column stand
three VDD or VSS straps, 2 um wide and 6 um apart, over the height of the die.
The columns of each rail are 40 um apart, and VSS is offset from VDD by half
a pitch in both directions.

.. list-table::
   :header-rows: 1
   :widths: 10 42 34 14

   * - Rail
     - Bump sites (um), k = 0 to 5, j = 0 to 4
     - M9 strap centres (um)
     - Bumps
   * - VDD
     - x = 10 + 40k, y = 10 + 40j
     - 4.08, 10.08 and 16.08, + 40k
     - 30
   * - VSS
     - x = 30 + 40k, y = 30 + 40j
     - 24.08, 30.08 and 36.08, + 40k
     - 30

A bump's pad is 16 um wide and joins each of the three straps of its column.
Sign-off feeds each strap at five points 3 um apart over 12 um of its length,
15 points a bump (``signoff/flx_top.power.toml``, written by
``make power-sources``). The drop figures assume a bump at each of these
sites.

The static drop is limited to 3% per rail at the TT supply (0.7 V), with the
workload power (140.8 mW for the block, 27.4 mW for each partition). The
limit is split between the levels along the path from bump to rail. The
partition's share counts from its M6 pins to its rails, and the top's from
the bumps to the partition pins and to the spine's rails. The chip's drop up
to the bumps is outside these shares.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Level
     - Share
     - VDD
     - VSS
     - Source
   * - partition
     - 1% (7 mV)
     - 0.42% (2.92 mV)
     - 0.30% (2.10 mV)
     - run q13, sign-off ``ir``
   * - top
     - 2% (14 mV)
     - 0.87% (6.12 mV)
     - 1.00% (7.00 mV)
     - run t8, sign-off ``ir``
   * - both levels
     - 3% (21 mV)
     - 1.29% (9.05 mV)
     - 1.30% (9.10 mV)
     - runs q13 and t8, ``make ir-combined``

Reset sequencing
----------------

The five reset ports are active low and independent. They may be asserted
and released in any order and overlap, and a reset may be applied to one
domain alone at any time, with the effects given in the interface document.
While a domain is in reset its ports accept no transfer. The resets act
synchronously, so the minimum lengths count only while the clocks run. At
power-up each reset must therefore stay low until the clocks run, and then for
at least its minimum length, which the interface document gives for each
reset and each released period (Resets, Minimum reset length).

The release needs no length. The AXI4-Lite master must be reset with
``cfg_rst_n`` and the stream receiver with ``out_rst_n``, because a
transaction in flight is dropped on that side.

After a core reset each partition discards events until the first
``frame_start`` that the sequencer takes, so the sensor may keep running
through it. Strobes inside the gate hold that follows the reset are ignored,
and the edges from which one is taken are given in the interface document
(Resets, First transfer after a reset), as is the first transfer after each of
the other resets. The frame that follows a core reset runs with all four
quadrants enabled. Software writes ENABLE and DEAD_TIME before that frame's
``frame_end``, when they are sampled.

Scan
----

``scan_en`` selects shift on all chains and holds the regional clock gates
open. Each chain lies in one clock domain, so no chain has a lockup latch.
The numbering follows ``flx_pkg``: ``TOP_CHAINS`` (4) of the top's own, then
``QUADRANT_CHAINS`` (5) for each partition, ``SCAN_CHAINS`` = 4 + 4 x 5 = 24
in all. The top has no flops on the event clocks, so it has no event chain
of its own. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 34 12 12

   * - Chain
     - Clock
     - Flops
     - Length
     - Inverts
   * - 0
     - ``core_clk``
     - the top's core logic, 346 behind ``u_gate_fb``
     - 496
     - no
   * - 1
     - ``core_clk``
     - the top's core logic, 421 behind ``u_gate_fb``
     - 497
     - yes
   * - 2
     - ``cfg_clk``
     - register file
     - 107
     - yes
   * - 3
     - ``out_clk``
     - stream FIFO read side and stream ports
     - 97
     - yes
   * - 4 + 5q
     - ``evt_clk_n`` (q = 0, 1), ``evt_clk_s`` (q = 2, 3)
     - partition q, chain 0, event FIFO write side
     - 446
     - no
   * - 4 + 5q + c, c = 1 to 4
     - ``core_clk``
     - partition q, chains 1 to 4, behind ``u_gate_q0`` to ``u_gate_q3``
     - 571
     - yes

The chains hold 12,117 scan flops. The partition chains run straight through
the top from ``scan_in`` to the partition and back to ``scan_out``. The
lengths are those of the full-chip scan flush in ``runs/scan_flx_top.txt``
(``make scan-sim LEVEL=flx_top``), which shifted 1240 cycles at 10 ns through
all 24 chains. It ran on the layout of run t7, and scan insertion has not
changed since. A chain that inverts delivers the complement of the bit that
was shifted in.

Speed grade 1.2 GHz
-------------------

Release 1.2 is a faster grade of the 1.1 block: ``core_clk`` at 1.2 GHz
(833 ps) and ``cfg_clk`` at 600 MHz (1666 ps), still edge-aligned 2:1, with
register map revision 1.1 (ID ``0x464C5802``). The event and stream clocks,
the port budgets in ns and the scan shift mode are those of the earlier
releases. The grade is a drop-in part. Its top has the outline, pins, pin
order and supply pins of the 1.0 top, and its partition those of the 1.0
partition, which the grade's sign-off checks against the 1.0 databases. Its
partition LEF differs from 1.0's only in the extent of two obstruction
rectangles. A design integrates one of the three tops.

Both levels of the grade are implemented from RTL, so every file in
``grade1200/`` is its own: the partition's views are those that the grade's
top was built with, and a copy is kept in ``views/grade1200/``. The SDC files
of the grade (``flx_quadrant.func.sdc``, ``flx_top.func.sdc`` and their
``shift`` files) set the grade's periods. The partition's functional file
takes 420 ps of input delay on ``ctl_*`` and ``core_rst_n`` in place of
480 ps, and bounds the event FIFO's words at 1500 ps in place of 1600 ps, as
derived in the specification's speed grade section. The top's budgets are
unchanged, so the frame strobes keep 470 ps of input delay in an 833 ps
period.

The figures an integrator needs of the grade are those of its release build
(runs gq4 and gt3, ``runs/grade1200_closure.rst``): ``core_clk`` reaches the
four partition pins at 207.2 to 210.9 ps at SS and every core flop of both
levels at 330.1 to 362.7 ps (skew 32.6 ps), the top keeps +10.8 ps of hold at
FF at its ports and +100.7 ps of setup at SS, and the block takes 149.3 mW at
the workload with 0.520 mW of leakage outside the partitions. The grade's
top LEF is the 1.0 top's, byte for byte, so a floorplan made for 1.0 or 1.1
takes it unchanged; its Liberty views, SPEF and netlist are its own and must
replace the earlier release's together. The clock trunk of the grade's top
keeps its double spacing on M6 and M7 at the layers' default width.

Low-power build
---------------

Release 1.3 is a low-power build of the 1.1 block at the released periods
(``core_clk`` 941 ps, ``cfg_clk`` 1882 ps), with register map revision 1.1
(ID ``0x464C5802``) and the released outlines, pins, pin order and supply
pins, which its sign-off checks against the 1.0 databases. It adds clock
gates on each partition's banks, valid array, divider lane and
read-modify-write stages, and on the top's four frame-buffer macros, so the
block takes 91.49 mW at the workload in the release build, against
140.87 mW in release 1.1. A design integrates one of the four tops. Its
files go in ``lowpower/`` of the hand-off, laid out as ``grade1200/``, and
its partition views are kept in ``views/lowpower/``.

The SDC files of the build source the released ones unchanged. The new gates
add no exception and no port. Their enables are timed by the gate cells'
own clock-gating checks, and scan shift opens every gate through
``scan_en``, so the chains are those of release 1.1 with one flop more in
each partition (``gate_reset``), 12,153 in all. Each chain that passes
through a gated group shifts at 100 MHz as before.

The partition's clock reaches its flops later than in release 1.1, since
each gated flop is reached through its gate. In the release build the flops
lie 134.1 to 185.5 ps from the partition's ``core_clk`` pin at SS (73.5 to
114.4 ps at FF), against 130.9 to 153.2 ps, and its Liberty views carry that
insertion.
A top built on them must balance its own flops to the later window, as the
low-power top's delay chains do: its core flops of both levels lie at 339.0
to 398.2 ps from the port at SS (skew 59.2 ps), the partition pins at 212.0
to 212.7 ps, and ``cfg_clk`` at 317.9 to 332.4 ps. The top keeps +9.4 ps of
hold at FF and +159.1 ps of setup at SS, and the partition +10.9 ps and
+18.3 ps, in their release runs. Its static drop is 0.54% on
VDD and 0.62% on VSS at the top, and 0.75% and 0.81% with the partition's.

Open items
----------

The sign-off state of the release is recorded in the README and the release
notes. The items below are open, or close to a limit, in runs q13 and t8.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - Lane mutants
     - Four mutants of the divider lane survive the sign-off draw
       (``error_sum5_7``, ``error6_0``, ``error_carry5_9``,
       ``estimate_rows_34``). Their equivalence proofs
       (``make lane-mutants``) are undecided at the 20-minute limit, so
       they stand as misses.
   * - Clock trunk
     - The trunk and H of ``core_clk`` are routed on M4 and M5 at default
       width. The double-width rule is set on M6 and M7 only, where the
       router does not take the trunk (``runs/clock_trunk_rule.rst``).
   * - SRAM models
     - The kit's SRAM views are typical only. Sign-off derates them by 10%,
       and the timing figures that rest on them are estimates. The models
       have no layout, so the GDS holds ``fakeram_256x64`` and
       ``fakeram_256x128`` as empty cells.
   * - Partition pin spread
     - The four ``core_clk`` partition pins lie within 6.9 ps, 13.1 ps inside
       the 20 ps limit. The south arm of the H is the longer one, and the
       south pins arrive 5 to 7 ps after the north pins.
