Speed grade 1.2 GHz: closure of both levels
===========================================

The grade's partition and top were taken to GDS by the released stages
(``make gds LEVEL=flx_quadrant_1200``, then ``make views-1200`` and ``make gds
LEVEL=flx_top_1200``, 8 threads) with the constraints and settings of the
reviewed plan (specification, speed grade section; review rows 28 to 36).
No class of the timing study needed an RTL change, and none was made.

Partition
---------

Run gq1 closed setup at every stage with almost no SLVT. The repair's
threshold-voltage swap took 132 cells (0.56%) where the period was short,
and the partition's sign-off gave SIGNOFF PASS with 30 checks.

.. list-table::
   :header-rows: 1

   * - Stage of gq1
     - WNS (ps)
     - Hold WNS (ps)
     - SLVT
   * - detailed placement (ideal clocks)
     - +7.5
     -
     - 0.0%
   * - clock tree, after repair
     - -0.9
     - +8.3
     - 0.1%
   * - global route, after repair
     - +0.2
     - +10.6
     - 0.6%
   * - routed and extracted, before the repair stage
     - +2.2
     - +6.5
     - 0.6%
   * - final
     - +2.3
     - +10.2
     - 0.6%
   * - sign-off (FF for hold)
     - +9.8
     - +6.4
     -

Sign-off read 3.8 ps less hold at FF than the flow's own extraction, at the
scan and reset ports and the event inputs::

  scan_in[1]  -> u_bank0.wdata[32]_reg (SI)     0.0064  slack (MET)
  core_rst_n  -> u_counters.clear_reg           0.0072  slack (MET)
  evt_time[2] -> u_event_fifo.storage[12][2]_reg 0.0089 slack (MET)

so the grade missed its 10 ps hold goal inside the partition. Run gq2 raised
the partition's hold margins to 14 ps after the tree and 15 ps on the routed
database. Its hold buffers moved the routing, and after detailed routing one
net of 108 loads, which global routing had kept at the limit, read 380 ps of
slew against 320 ps (69 pins in the final report). The repair stage's
``repair_design`` found the net and left it, because its driver
(``wire3431``, BUFx24) was already the largest buffer. Run gq3 adds
``flow/eco_split.tcl`` to the grade's repair stage: a net that still breaks
its slew limit after ``repair_design`` has its loads split in two by
position, each half behind a BUFx12f at its centre. It split net3426 and
left no slew, capacitance or fanout miss.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - WNS (ps)
     - Hold WNS (ps)
     - SLVT
     - Electrical misses
   * - gq1
     - 23,757
     - 58.0%
     - +2.3
     - +10.2
     - 0.56%
     - 0
   * - gq2, hold margins 14 and 15 ps
     - 23,828
     - 58.1%
     - +12.9
     - +14.9
     - 0.72%
     - 69 slew
   * - gq3, gq2 with the split of slew misses
     - 23,831
     - 58.1%
     - +15.5
     - +15.0
     - 0.69%
     - 0

Figures of this table are the flow's final reports (SS setup, the worse of
SS and FF for hold). Sign-off figures stand in ``signoff.csv`` and below.
