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

Top
---

Run gt1 built the grade's top on gq1's partition views, and run gt2 the same
top again from the clock tree on gq3's views (the partition LEF came out
unchanged, so floorplan and placement were kept). Every enable flop and its
inverter were locked beside their gate once the tree was legal::

  cts: gate_en_q1_reg locked 1.35 um from u_gate_q1.u_icg
  cts: gate_en_q2_reg locked 0.59 um from u_gate_q2.u_icg
  cts: gate_en_fb_reg locked 1.35 um from u_gate_fb.u_icg

Setup never came near the period at the top (+37.6 ps at global route, the
flow counting the scan ports in functional mode). Hold was the top's
question. After the tree the repair left scan shift paths into the stream
FIFO at -18.2 ps, which the global-route stage repaired to +12.9 ps. The
final report of gt1 read -2.8 ps at FF on ``scan_in[5]`` into
``u_quadrant0/scan_in[1]``, whose hold requirement in gq1's view was 56.7 ps.
With gq3's views, from a partition repaired to 15 ps of hold, gt2 ended at
+1.5 ps in the flow's report (``scan_in[0]`` into
``fb0_even.wdata[81]_reg``). Sign-off's timing of gt2 reads +11.7 ps at FF,
inside the 5 ps goal.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ps)
     - Hold WNS (ps)
     - SLVT
     - DRC
   * - gt1, on gq1's views
     - 12,781
     - +49.4
     - -2.8
     - 0.29%
     - 0
   * - gt2, on gq3's views
     - 12,782
     - +49.2
     - +1.5
     - 0.29%
     - 0

Own checks of gq3 and gt2: scan flush PASS at both levels (24 of 24 chains,
12,149 flops, full chip), four-state check PASS, clock report PASS at SS and
FF (partition pins 215.0 to 215.6 ps, block core_clk 286.3 to 367.4 ps with
81.1 ps of skew, gate enables +379.2 to +428.0 ps), layout targets PASS
(SLVT 0.69% and 0.29%), combined drop at the scaled SRAM power PASS (1.48% VDD,
1.61% VSS), flat timing PASS::

  mode   corner  setup_wns_ps  hold_wns_ps  failing_setup/hold  result
  func   SS      97.6          36.7         0/0                 pass
  func   FF      254.1         8.6          0/0                 pass
  shift  SS      411.1         36.7         0/0                 pass
  shift  FF      531.5         11.7         0/0                 pass

The top's own core flops land 30 to 80 ps ahead of the partition flops
(286.3 to 355.2 ps against 346 to 367 ps), so the block's core_clk skew is
81.1 ps where release 1.0 had 29.2 ps. It is inside the 100 ps limit by
18.9 ps, but the delay chains of the top's roots were not set to the grade's
window, and this is left open.

.. image:: flx_top_1200_routed.png
   :width: 45%

.. image:: flx_top_1200_clock_structure.png
   :width: 45%
