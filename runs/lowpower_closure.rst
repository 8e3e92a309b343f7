Low-power build: routing and closure (run lq4 and the top)
==========================================================

Partition
---------

Run lq4 went on from its clock tree (``runs/lowpower_clock_tree.rst``) to GDS
with ``make gds LEVEL=flx_quadrant_lp`` at 8 threads. Global routing ended at
+0.9 ps of setup and +14.0 ps of hold after its repair, and detailed routing
at 0 violations. In the routed repair the fanout limit left no net over the
slew limit, so the split step did nothing::

    9_eco_routed: 0 slew, 0 capacitance and 0 fanout violations
    eco: split step idle, repair_design left no net over the slew limit

The repair then inserted 80 hold buffers for 100 endpoints at FF, and the
router stopped on a flop that the repair had not touched::

    [ERROR DRT-1231] Pin u_valid_array.g_row\[11\].bits\[22\]_reg/SE does not have access point

The routed repair reroutes only the nets of new, moved and resized cells, so
the old wires beside a new hold buffer stayed, and this flop's scan-enable
pin was left without a way in. For this build the repair also reroutes the
signal nets of every cell within 1 um of a new or moved cell
(``ECO_NEIGHBOURS_flx_quadrant_lp`` in ``flow/lowpower.mk``, read by
``flow/eco.tcl``; the released builds leave it empty and run the same
commands). The second repair took the nets of 2,867 cells beside its 80
buffers, 4,038 nets in all, and the router ended at 0 violations after four
rounds (271, 150, 4, 0).

.. list-table:: Partition, flow's own figures at SS and FF
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - placement
     - 22,959
     - 55.9%
     - +18.2
     -
   * - clock tree
     - 24,080
     - 59.2%
     - +0.5
     - +1.8
   * - global route
     - 24,184
     - 59.5%
     - +0.9
     - +14.0
   * - final
     - 24,270
     - 59.7%
     - +13.0
     - +10.9

The final layout has 0.1% SLVT cells (RVT 77.8%, LVT 22.0%).

Top
---

Run lt1 built the top on lq4's views (``make gds LEVEL=flx_top_lp``, 8
threads) with the released top flow and the grade's trunk rule and enable
flops locked beside their gates. The four frame-buffer gates were hung by
trial as the banks' are::

    fb0_even.u_ram/clk on u_fb0_even_gate.u_icg, from clknet_3_4__leaf_buffer_clk, at 349.7 ps at SS against 305.8 ps at the flops of its clock
    fb1_odd.u_ram/clk on u_fb1_odd_gate.u_icg, from clknet_2_0_0_buffer_clk, at 308.1 ps at SS against 305.8 ps at the flops of its clock

Three of the four stay 34 to 44 ps after the target, since the tree below
``u_gate_fb`` has few nets near the macros. The top's delay chains follow
the partition's insertion, which is 30 ps over release 1.1's, and the block's
``core_clk`` flops lie at 339.0 to 398.2 ps (skew 59.2 ps), against 337.9 to
370.0 ps (32.1 ps) in release 1.1. The routed repair added 6 hold buffers and
rerouted 37 nets, and the router ended at 0 violations.

.. list-table:: Top, flow's own figures
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - placement
     - 11,947
     - +149.5
     - +47.1
   * - clock tree
     - 12,723
     - +141.8
     - -23.2
   * - global route
     - 12,748
     - +131.4
     - +12.7
   * - final
     - 12,761
     - +159.1
     - +9.4

Sign-off
--------

``signoff run`` on lq4 gave SIGNOFF FAIL with only ``record`` failed, since
``runs/signoff.csv`` had no row for the build, and ``--record`` then gave
SIGNOFF PASS (30 checks). The first run of lt1 failed ``levels`` besides
``record``, because the top reads the partition's verdict from its plain run
folder, which still held that first FAIL. The partition's plain run was
repeated (SIGNOFF PASS, 31 checks) before the top's record run.

.. list-table:: Sign-off figures of the low-power build
   :header-rows: 1

   * - Figure
     - Partition (lq4)
     - Top (lt1)
   * - power at the workload
     - 16.95 mW (goal 24.3 mW; 1.1: 27.37 mW)
     - 91.49 mW (goal 128.0 mW; 1.1: 140.87 mW)
   * - setup at SS, TT, FF
     - +18.3, +124.8, +180.3 ps
     - +159.1, +241.8, +282.9 ps
   * - hold at FF, TT, SS
     - +10.9, +22.1, +36.8 ps (goal 10 ps)
     - +9.4, +24.7, +39.6 ps (goal 5 ps)
   * - static drop VDD, VSS
     - 0.21%, 0.19%
     - 0.54%, 0.62%
   * - clock-pin slew at TT
     - 37.9 ps
     - 31.3 ps
   * - leakage
     - 0.523 mW, of which 0.516 mW in the SRAM views
     - 0.520 mW
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20

Power by unit and group
-----------------------

From ``tools/power_units.py`` on the sign-off runs of q13 and lq4 (partition)
and e2 and lt1 (top). Macros are at their Liberty power, to which sign-off
adds the specification's 12 mW in a partition and 20 mW at the top.

.. list-table:: Partition by unit (mW)
   :header-rows: 1

   * - Unit
     - Release 1.1 (q13)
     - Low-power (lq4)
   * - banks, SRAM views and their input logic
     - 10.334
     - 2.465
   * - clock tree
     - 1.544
     - 0.729
   * - clock gates and their enable logic
     - 0
     - 0.212
   * - valid array
     - 1.264
     - 0.239
   * - divider lane
     - 1.110
     - 0.429
   * - read-modify-write pipeline
     - 0.474
     - 0.233
   * - event FIFO
     - 0.404
     - 0.400
   * - counters and status
     - 0.111
     - 0.111
   * - converter control and input registers
     - 0.074
     - 0.073
   * - port buffers and logic to the ports
     - 0.055
     - 0.061
   * - all cells and views
     - 15.371
     - 4.951
   * - sign-off ``power_mw``
     - 27.371
     - 16.951

.. list-table:: Partition register groups (flops' own power, mW)
   :header-rows: 1

   * - Group
     - Flops
     - Release 1.1 (q13)
     - Low-power (lq4)
   * - valid array bits (32 row gates, 2 to 5 copies each)
     - 1,024
     - 1.033
     - 0.013
   * - divider lane (one gate, 67 copies)
     - 796
     - 0.912
     - 0.234
   * - accumulate stage (one gate, 12 copies)
     - 105
     - 0.140
     - 0.050
   * - write stage (one gate, 9 copies)
     - 71
     - 0.086
     - 0.034
   * - read stage, not gated
     - 29
     - 0.038
     - 0.037
   * - event FIFO storage, not gated
     - 416
     - 0.189
     - 0.189

The banks' clock pins now take 0.158 to 0.176 rising edges a cycle, their
enables' share, in place of 0.852.

.. list-table:: Top by unit (mW, the partitions' power from their own run)
   :header-rows: 1

   * - Unit
     - Release 1.1 (e2)
     - Low-power (lt1)
   * - frame buffer, SRAM views and their input logic
     - 8.554
     - 1.041
   * - clock tree and trunk, regional gates included
     - 1.440
     - 1.325
   * - stream FIFO
     - 0.696
     - 0.626
   * - register file and counters
     - 0.247
     - 0.250
   * - frame writer
     - 0.220
     - 0.222
   * - sequencer
     - 0.104
     - 0.104
   * - other cells
     - 0.129
     - 0.122
   * - all cells and views
     - 11.390
     - 3.690
   * - four partitions
     - 109.48
     - 67.80
   * - sign-off ``power_mw``
     - 140.872
     - 91.492

The frame-buffer macros' clock pins take 0.045 rising edges a cycle in place
of 0.697. The saving in the SRAM views rests on their Liberty model, which
charges each clock edge, and is an estimate.

After lq4 and lt1
-----------------

A review of the changed clock tree on these layouts (rows 41 to 44 of
``doc/design_review.rst``) found that the trial hang had put two bank gates
on one branch net of lq4, whose leaf buffers then saw up to 67.5 ps of slew
at TT, and that the top's frame-buffer target mixed the flops of two roots.
Sign-off passes both layouts, since its clock check reads the flops' clock
pins.

Run lq5 rebuilt the partition from its clock tree with the hang changed: one
macro gate to a net, a net passed over where its loads would see more than
50 ps of slew at SS, and the target taken from the flops of the gate's own
root. The banks hung on four leaf nets, 16 to 21 ps after the flops' mean::

    u_bank0.u_ram/clk on u_bank_gate0.u_icg, from clknet_leaf_10_core_clk, at 251.4 ps at SS against 230.1 ps at the flops of its clock

Global routing ended at +0.5 ps and +14.0 ps, and detailed routing at 0
violations. The routed repair inserted 97 hold buffers, and the router then
stopped on pins that it found no access to, although the neighbours' nets
were routed anew::

    [ERROR DRT-1231] Pin u_valid_array.g_row\[10\].bits\[24\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin u_event_fifo.storage\[9\]\[5\]_reg/SI does not have access point

A second attempt kept a free site beside each new cell during legalization
and, on the stop, routed the named cells' nets anew and ran the router
again. The same pins failed, and the repeated run ended at 233 violations.
A third attempt (lq5b, a scratch build folder, the same clock tree and
routing as lq5 to the digit) locked all 22,682 unchanged cells while the
repair's 97 hold buffers were legalized, so that no routed cell moved. The
router stopped again on ``u_valid_array.g_row\[10\].bits\[24\]_reg/SI``, so
the cause is not a moved neighbour, and it was not traced further. The hang
change and the attempts were taken back, so the committed flow is lq4's, and
rows 41 and 42 stay open. The routed repair's pin access is open too: lq4
passed it with its neighbours rerouted, and lq5, with other hold buffers,
did not.

Pin access in the routed repair (run lq5c)
------------------------------------------

The three pins of lq5 and lq5b belong to ``SDFHx1`` flops in ``MX``
orientation, whose pins have an M2 shape beside the M1 ones. On lq5's routed
database each of their nets meets the pin's M2 shape with a wire that has a
point exactly on a gcell line (the gcell step is 570 nm), and the pin's access
point lies on the other side of that line:

.. list-table::
   :header-rows: 1

   * - Pin
     - Wire point on the pin (nm)
     - Gcell line
     - Access point (nm)
     - Net in the repair
   * - ``u_valid_array.g_row[10].bits[24]_reg/SI``
     - x = 57000
     - 100 x 570
     - x = 56925
     - kept (the flop's QN and SE nets were rerouted)
   * - ``u_valid_array.g_row[24].bits[24]_reg/D``
     - x = 29070
     - 51 x 570
     - x = 29097
     - kept
   * - ``u_event_fifo.storage[9][5]_reg/SI``
     - x = 80940
     - 142 x 570
     - x = 80865
     - kept, and no new cell within 2 um

A router worker whose box begins or ends on that line takes the pin as a
terminal of the net, because a wire end in its box lies on the pin, but finds
none of the pin's access points inside the box, and stops with DRT-1231. The
stop was met only in routed repairs, on wires read back from a routed
database, and the first detailed route of the same placement passed. Neither
a moved neighbour nor a changed access point is needed for it: lq5b moved no
routed cell, and a pin access run in the repair session gave each of the three
pins the same preferred access point as the routed database.

For run lq5c, in the scratch build folder of lq5b and from the same routed
database, the routed repair also routed anew every kept net with a wire
point on a gcell line inside the box of one of its pins. That took 24 nets
besides the 3,933 of lq5b, and the router ended at 0 violations after five
rounds (4,216, 260, 149, 1, 0), in 28 minutes at 4 threads::

    eco: 24 kept nets split on a gcell line over a pin are routed anew too
    eco: 3957 nets routed anew

The final stage of lq5c read +15.3 ps of setup and +14.5 ps of hold (24,249
cells, 59.6%), with the bank gates hung one to a net as in lq5. Its plain
sign-off run (``-j 4``, an own ``--out``) passed 30 checks and failed only
``rebuilt``, since the scratch folder has no views of lq5c. It read
16.948 mW, +23.0 ps of setup at SS and +10.3 ps of hold at FF, against lq4's
16.951 mW, +18.3 ps and +10.9 ps. ``tools/clock_tree_slew.tcl`` read the slew
at every input pin of the clock nets at TT on both final databases, with their
extracted parasitics::

    LEVEL=flx_quadrant BUILD_DIR=<folder> SDC_FILE=constraints/flx_quadrant_lp.func.sdc \
      GRADE_SETTINGS=flow/settings_flx_quadrant_lp.tcl CORNER=tt DATABASE=<folder>/final.odb \
      SPEF=<folder>/final.spef openroad -no_init -exit tools/clock_tree_slew.tcl

.. list-table::
   :header-rows: 1

   * - Pins at TT
     - lq4
     - lq5c
   * - leaf and branch buffer inputs
     - up to 67.5 ps, 8 over 50 ps on ``clknet_2_2_0_core_clk``
     - up to 40.8 ps
   * - clock-gate clock pins
     - up to 62.9 ps (``u_bank_gate0``)
     - up to 27.2 ps
   * - bank clock pins
     - up to 56.0 ps
     - up to 47.5 ps
   * - flop clock pins
     - up to 37.9 ps
     - up to 41.9 ps
   * - root and delay buffer on the ``core_clk`` port's net
     - 60.2 ps
     - 61.4 ps

The port's net takes its slew from the SDC's driving cell on every input
(``BUFx2``) and is the same in both. The change to the routed repair was made
in the scratch copy of ``flow/eco.tcl`` only. The committed flow and the
release build stay lq4's, whose routed repair passed with its neighbours
rerouted, and the next build of the partition with the hang of lq5 would take
the change into ``flow/eco.tcl``.

Top on lq5c (run lt2)
---------------------

Run lt2 built the top on lq5c's views (``make gds LEVEL=flx_top_lp`` at 8
threads in the same scratch folder, the partition's files held as they were)
with the frame-buffer gates' target taken from the flops that the gate's own
root reaches (row 42). The targets moved from the mixed 305.8 ps of lt1 to the
flops below ``u_gate_fb``, and the four macros hung 11 to 34 ps after them and
one 9 ps before::

    fb0_even.u_ram/clk on u_fb0_even_gate.u_icg, from clknet_3_4__leaf_buffer_clk, at 349.1 ps at SS against 315.2 ps at the flops of its clock
    fb1_odd.u_ram/clk on u_fb1_odd_gate.u_icg, from clknet_2_0_0_buffer_clk, at 307.1 ps at SS against 316.4 ps at the flops of its clock

The routed repair added one hold buffer, took 31 kept nets split on a gcell
line over a pin besides its own, and the router ended at 0 violations. Its
plain sign-off run passed 29 checks. ``levels`` failed, since the partition's
run folder held lq5c's verdict (``rebuilt`` failed there), and ``record``
failed, since lt2's setup slack (+101.7 ps, its worst path from
``frame_enable[0]_reg`` into the frame writer) is not lt1's recorded
+159.1 ps. It read 91.54 mW and +11.6 ps of hold at FF. Together, lq5c and lt2
show both review fixes to sign-off in development. They are not in release
1.3, whose flow is lq4's and lt1's.

Surviving mutants
-----------------

Both levels pass ``mutants`` (partition 26 of 30 and 20 of 20, top 27 of 30
and 20 of 20), and three survivors are new to this build:

- ``u_converter.bank_read[1]`` inverted in the bank's enable (partition).
  Bank 1 is then clocked in every cycle of a conversion but its own, and a
  conversion reads the four banks of one word in turn, so the bank has read
  that word one cycle before and its gated clock holds it, so the mutant only
  spends power. In release 1.1, whose banks are clocked in every cycle, the
  bench's model would drive X from the bank in its own cycle, so the same
  change would show there (reasoned, not run). It is not proved.
- ``set_row[6]`` stuck at 1 in a valid bit's set term (top, quadrant 2). A
  row's flops are clocked only when the row is set, cleared or reset, and the
  last two win over the set, so the term is redundant behind the row gate.
  It is not proved.
- ``estimate_sum7[9]`` inverted in the divider lane (partition), beside the
  lane survivors of release 1.0. ``make lane-mutants`` now lists it, and the
  project's lane test kills it (``FAIL cycle 860882: flux 1565, expected 1564
  (count 16383, sum 686056, dead time 0)``). The sign-off benches, which do
  not reach that input, still leave it alive. The script had stopped first
  with ``patch: Can't create file ... Too many levels of symbolic links``,
  since ``build/`` was a link, and now resolves its build folder first.
