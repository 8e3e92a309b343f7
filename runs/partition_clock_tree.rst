Partition clock tree
====================

The partition's trees are built by ``clock_tree_synthesis`` from the ``core_clk`` and ``evt_clk``
pins (``flow/cts.tcl``, ``flow/cts_flx_quadrant.tcl``), from the placed database of run q4. Every
figure below is the clock arrival at SS with 5% derate and placement parasitics, at the register
clock pins (2,284 on ``core_clk``, 446 on ``evt_clk``) and at the four banks' ``clk`` pins. Timing
after the tree is repaired at SS and FF together, with the SDC read again once the tree is built,
so that the port budgets count from the mean arrival of the built tree.

The first tree (run q5) used RVT buffers and hung each bank on the leaf buffer nearest its clock
pin. The flops arrived at 234 to 279 ps and the banks at 270 to 284 ps, above the plan's window of
170 to 230 ps. The tree builder's own estimate of clock wire (51 ohm/um) was replaced by the M5
layer's figure, since the tree is routed on M4 and up.

With LVT buffers the flops came to 188 ps, but the bank hook-up then took each bank one level up,
onto the parent of its nearest leaf (run q6). A bank's clock pin loads that net like a cluster of
flops, so every leaf below it slowed, and 5% of the flops arrived up to 320 ps. In run q7 each
bank has a buffer of its own beside its pin, of the leaves' size and driven from the same parent,
so the bank sees as many stages as the flops. The flops then arrive at 190 to 213 ps and the banks
at 216 to 225 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - Banks on
     - Flops (ps)
     - Banks (ps)
     - evt_clk flops (ps)
   * - q5
     - RVT
     - nearest leaf
     - 234 to 279
     - 270 to 284
     - 161 to 167
   * - q6
     - LVT
     - parent of the nearest leaf
     - 188 to 320
     - 181 to 255
     - 127 to 132
   * - q7
     - LVT
     - own buffer from the parent
     - 190 to 213
     - 216 to 225
     - 127 to 131

The scan enable had never been buffered: both modes hold it by case analysis, so placement's
repair left one net of 2,731 pins. The flow now leaves ``scan_en`` free from the tree on, which
buffers it and lets hold repair see the shift paths between flops. A first version also gave it
the scan ports' 500 ps input budget on ``core_clk`` (run q8). That timed ``scan_en`` into the
``evt_clk`` flops as a path between unrelated clocks and read -980 ps, so the enable is now free
and untimed (run q9).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - Utilization
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - q8
     - clock tree, repaired
     - 23,496
     - 57.8%
     - -980.3
     - +4.0
   * - q9
     - clock tree, repaired
     - 23,453
     - 57.7%
     - +20.4
     - +2.8
   * - q9
     - global route, repaired
     - 23,469
     - 57.8%
     - +10.5
     - +10.1

Before repair at the tree, the worst paths of run q9 still start at ``core_rst_n`` (-33.3 ps), but
repair closes them, and at global route setup is +10.5 ps over all paths. The reset input keeps
its place in the RTL for now. Hold is repaired to a 10 ps margin because flat timing across both
levels is expected to read a few ps worse inside the block.
