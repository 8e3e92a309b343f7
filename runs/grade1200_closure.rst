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
1.61% VSS), flat timing PASS, the check of that time, which timed the grade with the released
941 ps and 1882 ps constraints::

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

Clock trunk rule and the release build
--------------------------------------

Sign-off's ``drc`` of gt2 gave 18 markers, 14 of rule M6.W.3 and 4 of
M7.W.3: short pieces of the ``core_clk`` trunk near the H's centre (about
x 120.5 to 120.8 um, y 90.5 to 97.1 um) and along its bar (y about 100 um,
x 71 to 112 um) that the router had taken onto M6 and M7 at the trunk rule's
double width, 64 nm, where the deck forbids a width at an even multiple of
the minimum. The released top never routed its trunk on M6 or M7, so its
rule never reached the layout. The grade's top keeps the rule's double
spacing on M6 and M7 at their default width (``trunk_ndr_width`` empty in
``flow/settings_flx_top_1200.tcl``, commit 578f954); 1.0 and 1.1 keep their
rule and rebuild unchanged.

Runs gq4 and gt3 are the release build: ``make signoff`` at 8 threads from a
fresh clone of commit c7ab5ff, with ``build/`` a new empty folder, which
rebuilt 1.0, the 1.1 ECO and both levels of the grade from the committed
files and judged all five layouts. gq4's sign-off figures equal gq3's
recorded row in ``signoff.csv`` to every digit (setup +15.5 ps at SS, hold
+13.6 ps at FF, 29.159 mW, 23,831 cells). gt3 is a new layout: it was placed
on gq4's views from synthesis on, where gt2 had kept gt1's floorplan and
placement. Its DEF writes every non-default rule at the default width of M6
and M7 (32 nm), the trunk's with 64 nm of spacing.

.. list-table::
   :header-rows: 1

   * - Stage of gt3
     - WNS (ps)
     - Hold WNS (ps)
   * - global route, before repair
     - +78.5
     - +2.2
   * - global route, after 14 hold buffers
     - +77.4
     - +12.1
   * - detailed route, ECO stage
     - +95.0
     - +8.2
   * - final
     - +95.6
     - +12.2

Detailed routing ended with 0 violations. Sign-off of gt3 (``make signoff``'s
plain run) passed 30 checks, ``drc`` among them (0 markers judged on the 100
windows drawn), and left only ``record`` open, as listed then. After a
record run of each level in the same clone, ``signoff run --release`` gave
SIGNOFF PASS on both, 31 checks each (``signoff_flx_quadrant_1200.txt``,
``signoff_flx_top_1200.txt``). Setup is
+100.7 ps at SS (``frame_start`` at its 470 ps budget into
``u_sequencer.start_strobe_reg``) and hold +10.8 ps at FF (``axil_wdata[5]``
into ``u_axil_regs.write_data[5]_reg``); 12,778 cells, SLVT 0.17% of the
8,483 logic cells, 149.28 mW with the four partitions, static drop 0.93% on
VDD and 1.07% on VSS, clock slew 31.4 ps at TT.

Own checks of gq4 and gt3 in the same run: scan flush PASS (24 of 24 chains,
12,149 flops, full chip), four-state check PASS, layout targets PASS,
combined drop at the scaled SRAM power PASS (1.48% VDD, 1.61% VSS), clock
report PASS at SS and FF. Flat timing of gq4 and gt3 at the grade's own
clocks (``core_clk`` 833 ps, ``cfg_clk`` 1666 ps, the grade's crossing
bounds) is run f2, the check of commit fa69663 on these layouts as ``make
signoff`` rebuilt them from a fresh clone of commit 97bf8e0
(``flat_grade1200.rst``); it passes::

  mode   corner  setup_wns_ps  hold_wns_ps  failing_setup/hold  result
  func   SS      15.6          26.6         0/0                 pass
  func   FF      214.4         10.8         0/0                 pass
  shift  SS      446.7         32.1         0/0                 pass
  shift  FF      556.1         10.8         0/0                 pass

The release build's own flat check, from the files of c7ab5ff, timed them
with the released constraints and is no figure of the grade.

The clock report of gt3 at SS: partition pins 207.2 to 210.9 ps (spread
3.7 ps; FF 121.1 to 123.7 ps), core_clk over the top's 1,025 flops and the
partitions' flops together 330.1 to 362.7 ps with 32.6 ps of skew (FF 188.8
to 214.9 ps, 26.1 ps), cfg_clk 327.9 to 335.3 ps (skew 7.4 ps), evt_clk_n
and evt_clk_s at most 273.8 and 288.4 ps (skew 10.9 and 10.1 ps), out_clk at
most 172.6 ps (skew 5.0 ps), gate enables +397.3 to +451.9 ps. The top's own
core flops (330.1 to 358.5 ps) now lie inside the partition flops' window
(338.3 to 362.7 ps), and gt2's block skew of 81.1 ps does not recur; the
cause in gt2 was not traced further than its kept placement. The enable flops were locked beside their gates as in gt2 (0.59
to 1.35 um, their inverters 0.32 to 1.51 um).

The pictures above are gt3's (``build/flx_top_1200/routed.png`` and ``make
clock-picture LEVEL=flx_top TARGETS_BUILD=build/flx_top_1200``).
