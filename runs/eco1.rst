Release 1.1: ECO of the released top
====================================

Runs e1 and e2 changed the released top (run t9, ``build/flx_top/final.odb``) into register map
1.1 by ``make eco1`` at 8 threads, as ``doc/eco.rst`` describes. The partition, its views and the
1.0 databases were not touched. Run e1 used the flow of commit 4fdaa80 and run e2 that of commit
a322d88. Run e2 is the layout of release 1.1.

The patch
---------

``flow/eco_cones.py`` compared the released synthesis with the patched one (``patch.json`` of run
e2; the patch is the same in both runs).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Count
   * - register inputs whose function changed (``axil_rdata[31:0]``, ``axil_rresp[1]``)
     - 33
   * - new registers (``frames_read[31:0]``)
     - 32
   * - new gates of the changed cones and the counter
     - 555
   * - released nets that the new cones reuse
     - 244
   * - cells of the released cones of the 33 inputs
     - 1,107
   * - of those, swept because they drive nothing
     - 177
   * - hold buffers of the ECO's repair (29 endpoints under 10 ps)
     - 29
   * - nets routed anew by the script
     - 969

The bounds of the sign-off configuration follow from these counts. Cells added may be the 587
cells of the patch (555 gates and 32 registers) and up to 10% more in repair buffers, 646 at
most; e2 added 616. Cells removed may be the 177 swept cells with 10% to spare, 195 at most; e2
removed 177. No released cell may move or change size, and none did. Nets rerouted count every
net whose wires differ from the start database. The script routes 969 nets anew, and the
detailed router also moves wires of neighbouring nets that it rips up to make room, so the bound
may be the 969 nets and up to 40% more that the router moves as neighbours, 1,390 at most; e2
rerouted 1,260, of which 291 (30%) were neighbours.

Run e1
------

Run e1 met timing in the flow (setup +149.6 ps, hold +6.1 ps) but failed sign-off in two checks:

- ``routing``: 7,918 minimum-area markers on M2 and hundreds on M3 to M6, and corner-spacing
  markers, on released nets as well as new ones. The script extracted the routed layout before
  writing it, and extraction drops the router's patches. The database is now written first, as
  the released route and final stages already do.
- ``electrical``: 14 slew misses at FF, up to 328.8 ps against 320 ps, on one scan-enable net
  (``load_slew2173`` and the ``u_reset_ctrl`` counters). All 32 new registers took the scan
  enable of the flop in front of which their segment was stitched, and the enable's buffer tree
  was sized for its own loads. Each new register now takes the enable of its nearest chain flop,
  at most four new loads to a net (8 nets in e2).

Run e1 also counted 6,865 rerouted nets, most of them released nets that had lost their patches.

Run e2
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0 (run t9)
     - release 1.1 (run e2)
   * - setup, SS
     - +163.8 ps
     - +153.0 ps
   * - hold, FF
     - +2.3 ps
     - +8.2 ps
   * - hold, SS / TT
     - +24.3 / +12.1 ps
     - +34.2 / +18.8 ps
   * - flow's final report (setup / hold)
     - +163.8 / +2.3 ps
     - +153.0 / +9.9 ps
   * - cells added, removed, moved, resized
     -
     - 616, 177, 0, 0
   * - nets rerouted
     -
     - 1,260
   * - cell area
     - 1,139.9 um2
     - 1,189.0 um2
   * - wire length
     - 129,667 um
     - 136,139 um
   * - static drop, VDD / VSS
     - 0.87% / 1.00%
     - 0.87% / 1.00%
   * - power, workload
     - 140.83 mW
     - 140.87 mW
   * - core_clk over every core flop, SS
     - 337.6 to 366.8 ps, skew 29.2 ps
     - 337.9 to 370.0 ps, skew 32.1 ps
   * - core_clk to the four partition pins, SS / FF
     - 206.7 to 213.6 ps (6.9 ps) / 121.3 to 125.8 ps
     - 207.3 to 214.2 ps (7.0 ps) / 122.2 to 126.7 ps
   * - scan flush
     - 24 chains, 12,117 flops
     - 24 chains, 12,149 flops (chain 1 of the top 529 flops)

The repair put 29 hold buffers on the 29 endpoints under 10 ps in the flow's view, among them
1.0's worst, ``dead_time_setting[3]_reg`` to ``ctl_dead_time[3]_reg``. Sign-off's worst hold at
FF is now +8.2 ps, from the port ``axil_wdata[11]`` into ``u_axil_regs.write_data[11]_reg``,
a port budget that the flow times slightly differently. Setup lost 10.8 ps on 1.0's worst path,
the 400 ps bound from ``ctl_enable[1]_reg`` to its partition pin, because that flop's output now
also drives a gate of the rebuilt read mux (STATUS reads the enables in force). The new paths are
far from critical: ``frames_read`` to ``axil_rdata`` crosses from ``core_clk`` to ``cfg_clk``
with at least a ``core_clk`` period, and the counter is a ``core_clk`` path of a few gates.

Sign-off
--------

``signoff run signoff/flx_top_eco1.toml --record`` on run e2 gives ``SIGNOFF PASS``, 30 checks
passed (``antenna``, ``rebuilt``, ``faults`` and ``record`` not applicable), with ``frozen`` and
the seven goals among them; its verdict lines are in ``signoff_flx_top_eco1.txt`` and its main
figures in ``signoff.csv``. ``equiv`` proves the changed netlist equal to the patched synthesis
(scan held off); the same check passed on the placed database of a trial run before routing. The
worst paths of the run are in ``worst_paths.rst``.

The project's own checks pass on run e2: the scan flush through all 24 chains (12,149 flops), the
four-state check of the patched RTL, the counter's unit testbench, flat timing with the released
partition (func SS +62.4 / +34.2 ps, FF +323.6 / +8.2 ps; shift SS +401.7 / +34.2 ps, FF +525.0 /
+8.2 ps, setup / hold), the clock report at SS and FF, the layout targets (SLVT 0.13%, channels
11.98 um) and the combined drop (1.29% VDD, 1.30% VSS).

Not checked: the rerouted nets were not compared wire by wire with their neighbours beyond
sign-off's count, and the partition pins' spread (7.0 ps, limit 20 ps) stays short of the 15 ps
kept elsewhere, as in 1.0.

.. image:: flx_top_eco1_routed.png
   :width: 45%

.. image:: flx_top_eco1_clock_structure.png
   :width: 45%
