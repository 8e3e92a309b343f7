Speed grade 1.2 GHz: timing study (run s1)
==========================================

Run s1 took release 1.1's RTL through synthesis and placement at 833 ps with
the released flow (``make study-1200``, 8 threads), the partition first and
the top on timing views written from the placed partition. The only changes
to the released flow are the periods (833 and 1666 ps) and the partition's
fixed outline, which the released flow would otherwise size from the cell
area. Clocks are ideal up to placement, so the figures below show the logic
and the port budgets, not the clock tree.

Synthesis at 833 ps gives the partition netlist of 941 ps exactly (22,141
cells, 5,341 um2 as mapped), since the ABC script maps for delay whatever the
target, and the top gains the 1.1 change (7,734 cells against 7,534).

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - Overflow
   * - partition, global placement
     - 23,017
     - 56.0%
     - -90.8
     - -71,416
     - 0%
     -
   * - partition, detailed placement
     - 23,018
     - 56.0%
     - -3.1
     - -3.7
     - 0.1%
     - 0
   * - top, global placement
     - 11,956
     - 12.3%
     - +83.0
     - 0
     - 0%
     -
   * - top, detailed placement
     - 11,962
     - 12.3%
     - +63.7
     - 0
     - 0%
     - 0

``tools/timing_classes.tcl`` groups every endpoint within 100 ps (150 ps at
the top) by the cause of its worst path. At global placement:

::

  class                       failing     <100  worst_ps stages  worst path
  divider_lane                      0      204       4.6     18  u_converter.g_lane[0].u_lane.difference2[16]_reg/QN -> ...count_scaled3[26]_reg/D
  output port                       0        2      66.5      1  u_valid_array.valid[109]_reg/QN -> scan_out[3]
  reset                          1260      209     -90.8      6  core_rst_n -> u_converter.g_lane[0].u_lane.in_sum[2]_reg/D

After the placement stage's repair only three reset endpoints fail
(-3.1 ps), and the lane's normalization keeps +7.4 ps. At the top nothing
lies within 60 ps: the result link from a partition into the frame writer
(+63.7 ps, 9 stages), the event resets to the partition pins (+79.8 ps) and
the frame strobe (+136.3 ps) lead.

Ideal clocks hide what the tree costs. Run q13 at 941 ps went from +115 ps
(the lane, at placement, on the same scale) to +43.6 ps at global route, and
its add-and-forward loop into the bank write data and the converter's
sequencing sat at +53.8 and +51.3 ps. With the period 108 ps shorter these
become the classes of the grade's plan (specification, speed grade section):
the reset fan-out at the partition budget, the lane's normalization, the
add-and-forward loop and the converter's sequencing, each left to the
repair's threshold-voltage swap after the tree, with the reset's budget
derived again from the top's measured share. No class called for an RTL
change.

Not run here: the clock tree, routing and every later stage; the top's
gate enables and ``cfg_clk`` crossings are judged from release 1.0's clock
report and sign-off run, scaled to the new period.
