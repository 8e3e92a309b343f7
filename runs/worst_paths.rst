Worst paths of the released layouts
===================================

The worst setup path at SS and the worst hold path at FF of each mode are listed below as the
sign-off tool timed them on the layouts of release 1.0. They come from the tool's own reports of the
``signoff run --record`` runs, ``build/signoff/flx_quadrant_rec`` for the partition (run q13) and
``build/signoff/flx_top`` for the top (run t9). The release runs (``build/signoff/flx_quadrant_release``
and ``build/signoff/flx_top_release``) and the earlier plain run of the partition
(``build/signoff/flx_quadrant``) judged the same ``final.odb`` files, by the hashes in their
``report.json``, and their ``setup.rpt`` and ``hold.rpt`` files are byte-identical to these.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 36 28

   * - Run
     - Check
     - Slack
     - Path
     - Set by
   * - q13
     - setup, SS, func
     - +32.7 ps
     - ``evt_valid`` to ``u_event_fifo.storage[15][11]_reg``
     - hold buffers for the event hold budget
   * - q13
     - hold, FF, both modes
     - +10.7 ps
     - ``evt_time[6]`` to ``u_event_fifo.storage[10][6]_reg``
     - hold repair margin of 10 ps
   * - t9
     - setup, SS, both modes
     - +163.8 ps
     - ``ctl_enable[1]_reg`` to ``u_quadrant1/ctl_enable``
     - ``set_max_delay`` of 400 ps
   * - t9
     - hold, FF, both modes
     - +2.3 ps
     - ``dead_time_setting[3]_reg`` to ``ctl_dead_time[3]_reg``
     - cfg_clk to core_clk skew and the hold repair margin of 3 ps

No other corner is worse than SS for setup or FF for hold in either run.

Both worst paths of the partition are event inputs into the event FIFO, and they pull against each
other. The partition's constraints give the event ports 1250 ps of input delay for setup and -250 ps
for hold, both from the mean ``evt_clk`` arrival, so that the top's hold check at its own event ports
passes. At FF the hold repair puts ``HB4xp67`` hold buffers on these inputs. ``evt_time[6]`` passes
five of them (213.6 ps) and meets hold by 10.7 ps, which is the repair's margin of 10 ps. The same
cell is more than twice as slow at SS (``hold2130`` takes 126.6 ps at SS and 56.6 ps at FF), and on
``evt_valid``, which fans out across the FIFO storage, six of them take 751.8 ps of a 1087.2 ps path
and leave 32.7 ps of setup. Every ``core_clk`` path has at least 38.7 ps of setup (``core_rst_n``
at its 480 ps budget) and 11.2 ps of hold. In shift mode the 10 ns clocks leave the
``set_max_delay`` bounds as the worst setup paths (+209.5 ps on ``evt_rst_n`` into its core-side
synchronizer).

The top's worst setup path in both modes is not a clocked path. ``ctl_enable[1]_reg`` drives the
``ctl_enable`` pin of ``u_quadrant1`` under a ``set_max_delay`` of 400 ps without clock latency,
which is the top's share of the 2300 ps bound into the partition's event-side synchronizer. The path
takes 238.6 ps, of which 123.4 ps is the scan flop's clock-to-QN into four loads and the rest an
inverter and a ``BUFx2`` driving 18.7 fF of route to the partition pin. The worst clocked setup path
of the top has 207.1 ps.

The top's hold at FF, +2.3 ps in both modes, is a ``cfg_clk`` to ``core_clk`` path from the register
file's ``dead_time_setting[3]_reg`` to its core-side copy ``ctl_dead_time[3]_reg``. The two clocks
are edge-aligned, so hold is checked on the same edge, and the capture clock reaches its flop
57.7 ps after the launch clock (200.1 ps against 142.4 ps). The core side passes the trunk to the
centre (80.2 ps), the two-buffer chain ahead of ``clock_top_root`` and four tree levels. The cfg side
passes its five-buffer chain and three tree levels. The chains put the top's core flops on the
partitions' mean arrival and keep the cfg flops no later than 335 ps. The repair stage of run t9
left the cfg flops at a mean of 307.7 ps and the top's core flops at 343.5 ps (SS), and this launch
flop is early in its tree and the capture flop late in its own. The data path is the flop and two
gates, 70.0 ps with no hold buffer, against 57.7 ps of skew, 8 ps of uncertainty and 2.0 ps of
library hold.

The repair stage on the routed database aims at a 3 ps hold margin at the top. Its log ends on this
endpoint at +4.0 ps, so it added no buffer there, while the extracted database read +2.2 ps before
the repair and +2.3 ps after it, as sign-off does:

.. code-block:: text

   9_eco_routed: setup WNS 163.8 ps, TNS 0.0 ps, hold WNS 2.2 ps
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
       final |       0 |      12 |            0 |    +0.0% |   3.992 |   0.000 | ctl_dead_time[3]_reg/D
   final: setup WNS 163.8 ps, TNS 0.0 ps, hold WNS 2.3 ps

Several other FF hold paths of the top lie within 5 ps of zero (the stream FIFO's scan path into
``u_core_ack_sync`` at +2.4 ps, ``enable_setting[2]_reg`` at +3.5 ps, ``axil_awaddr[10]`` at
+3.7 ps), so the top's hold at FF is set by the repair margin more than by one path.

Two things were not followed further. The repair began from -8.8 ps on
``u_sequencer.clear_seen[3]_reg`` where the extracted database read +2.2 ps, and its log warns
``no estimated parasitics. Using wire load models.`` during the repair. Each report also keeps only
five paths of each path group, so the worst of every group is exact but later paths of a group are
not seen. Flat timing across both levels is recorded with the sign-off runs, not here.

The ECO layout of release 1.1 (run e2, ``build/signoff/flx_top_eco1``, the ``--record`` run) keeps
the same worst setup path, now +153.0 ps: ``ctl_enable[1]_reg`` also drives a gate of the rebuilt
read mux, and its data path grew from 238.6 to 249.5 ps. Its hold at FF is +8.2 ps, from the port
``axil_wdata[11]`` into ``u_axil_regs.write_data[11]_reg``. The ECO's repair at 10 ps put a hold
buffer on ``dead_time_setting[3]_reg`` to ``ctl_dead_time[3]_reg`` and on every other endpoint
under that margin in the flow's view.

The sections below were generated by ``tools/worst_paths.py`` and are pasted unchanged:

.. code-block:: text

   python3 tools/worst_paths.py build/signoff/flx_quadrant_rec
   python3 tools/worst_paths.py build/signoff/flx_top
   python3 tools/worst_paths.py build/signoff/flx_top_eco1

The generator checks that every row adds up, that each slack follows from its arrival and required
times, and that the worst slack of each report is the run's own figure in ``report.json``. On a copy
of run t9's reports with ``timing/func/FF/hold.rpt`` cut after line 425 it stops with exit status 1:

.. code-block:: text

   worst_paths: /tmp/records/t9_cut/timing/func/FF/hold.rpt:426: the path starting on line 410 ends without a slack line

flx_quadrant, build/signoff/flx_quadrant_rec
--------------------------------------------

Sign-off verdict PASS. Setup is shown at SS and hold at FF, each the worst path over
every path group of its report.

func
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Setup at SS
     - Hold at FF
   * - Slack
     - +32.7 ps
     - +10.7 ps
   * - Startpoint
     - ``evt_valid``
     - ``evt_time[6]``
   * - Endpoint
     - ``u_event_fifo.storage[15][11]_reg``
     - ``u_event_fifo.storage[10][6]_reg``
   * - Clocks
     - ``evt_clk`` to ``evt_clk``
     - ``evt_clk`` to ``evt_clk``
   * - Path group
     - evt_clk
     - evt_clk
   * - Launch clock latency
     - 135.1 ps
     - 62.3 ps
   * - Data path
     - 1087.2 ps, 12 cells
     - 275.8 ps, 8 cells
   * - Largest stage
     - 147.7 ps, ``hold2137/Y``
     - 71.6 ps, ``hold2251/Y``
   * - Hold buffers (HB cells)
     - 6, 751.8 ps
     - 5, 213.6 ps
   * - Capture clock latency
     - 115.2 ps
     - 74.0 ps
   * - Uncertainty
     - 75.0 ps
     - 8.0 ps
   * - Reconvergence pessimism
     - 0.0 ps
     - 0.0 ps
   * - Library setup or hold
     - -35.3 ps
     - -4.5 ps
   * - External delay
     - 1250.0 ps (input)
     - -250.0 ps (input)
   * - Other corners
     - TT +130.6 ps, FF +168.0 ps
     - SS +38.1 ps, TT +22.7 ps

Worst slack of each path group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group
     - Setup at SS
     - Hold at FF
   * - evt_clk
     - +32.7 ps
     - +10.7 ps
   * - core_clk
     - +38.7 ps
     - +11.2 ps
   * - path delay
     - +209.5 ps
     - no path

Setup at SS, from ``timing/func/SS/setup.rpt`` line 360:

.. code-block:: text

                                 0.0000    0.0000   clock evt_clk (rise edge)
                                                   ...
                                 1.2500    1.3851 v input external delay
        1    5.8930    0.0372    0.0185    1.4036 v evt_valid (in)
                                                   ...
        2    3.4686    0.0787    0.1364    1.7017 v hold2131/Y (HB4xp67_ASAP7_75t_R)
                                                   ...
        4    3.1045    0.0718    0.1477    2.0207 v hold2137/Y (HB4xp67_ASAP7_75t_R)
        2    1.3911    0.0451    0.1344    2.1550 v hold2397/Y (HB4xp67_ASAP7_75t_R)
                                                   ...
                       0.0313    0.0000    2.4723 ^ u_event_fifo.storage[15][11]_reg/D (SDFHx1_ASAP7_75t_R)
                                           2.4723   data arrival time

                                 2.5000    2.5000   clock evt_clk (rise edge)
                                                   ...
                       0.0248    0.0005    2.6152 ^ u_event_fifo.storage[15][11]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0750    2.5402   clock uncertainty
                                 0.0000    2.5402   clock reconvergence pessimism
                                -0.0353    2.5050   library setup time
                                           2.5050   data required time
                                           0.0327   slack (MET)

Hold at FF, from ``timing/func/FF/hold.rpt`` line 203:

.. code-block:: text

                                 0.0000    0.0000   clock evt_clk (rise edge)
                                                   ...
                                -0.2500   -0.1877 ^ input external delay
        1    5.6123    0.0199    0.0081   -0.1796 ^ evt_time[6] (in)
        1    0.5304    0.0131    0.0374   -0.1422 ^ hold2248/Y (HB4xp67_ASAP7_75t_R)
        1    0.5419    0.0133    0.0356   -0.1066 ^ hold2233/Y (HB4xp67_ASAP7_75t_R)
                                                   ...
       16    9.8552    0.0997    0.0716    0.0591 ^ hold2251/Y (HB4xp67_ASAP7_75t_R)
                                                   ...
                       0.0075    0.0000    0.0881 ^ u_event_fifo.storage[10][6]_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.0881   data arrival time

                                 0.0000    0.0000   clock evt_clk (rise edge)
                                                   ...
                       0.0178    0.0032    0.0740 ^ u_event_fifo.storage[10][6]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.0820   clock uncertainty
                                 0.0000    0.0820   clock reconvergence pessimism
                                -0.0045    0.0774   library hold time
                                           0.0774   data required time
                                           0.0107   slack (MET)

shift
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Setup at SS
     - Hold at FF
   * - Slack
     - +209.5 ps
     - +10.7 ps
   * - Startpoint
     - ``evt_rst_n``
     - ``evt_time[6]``
   * - Endpoint
     - ``u_event_fifo.u_evt_in_core_reset.stage1_reg``
     - ``u_event_fifo.storage[10][6]_reg``
   * - Clocks
     - unclocked to ``core_clk``
     - ``evt_clk`` to ``evt_clk``
   * - Path group
     - path delay (max_delay 300.0 ps)
     - evt_clk
   * - Launch clock latency
     - not counted
     - 62.3 ps
   * - Data path
     - 56.3 ps, 1 cell
     - 275.8 ps, 8 cells
   * - Largest stage
     - 33.4 ps, ``input1917/Y``
     - 71.6 ps, ``hold2251/Y``
   * - Hold buffers (HB cells)
     - none
     - 5, 213.6 ps
   * - Capture clock latency
     - not counted
     - 74.0 ps
   * - Uncertainty
     - none
     - 8.0 ps
   * - Reconvergence pessimism
     - none
     - 0.0 ps
   * - Library setup or hold
     - -34.1 ps
     - -4.5 ps
   * - External delay
     - 0.0 ps (input)
     - -250.0 ps (input)
   * - Other corners
     - TT +242.4 ps, FF +256.2 ps
     - SS +38.1 ps, TT +22.7 ps

Worst slack of each path group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group
     - Setup at SS
     - Hold at FF
   * - evt_clk
     - +3987.1 ps
     - +10.7 ps
   * - core_clk
     - +4523.6 ps
     - +11.2 ps
   * - path delay
     - +209.5 ps
     - no path

Setup at SS, from ``timing/shift/SS/setup.rpt`` line 1:

.. code-block:: text

                                 0.0000    0.0000 ^ input external delay
        1    5.9076    0.0486    0.0220    0.0220 ^ evt_rst_n (in)
        2    2.4540    0.0212    0.0334    0.0554 ^ input1917/Y (BUFx2_ASAP7_75t_L)
                       0.0213    0.0009    0.0563 ^ u_event_fifo.u_evt_in_core_reset.stage1_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.0563   data arrival time

                                 0.3000    0.3000   max_delay
                                -0.0341    0.2659   library setup time
                                           0.2659   data required time
                                           0.2095   slack (MET)

Hold at FF, from ``timing/shift/FF/hold.rpt`` line 202:

.. code-block:: text

                                 0.0000    0.0000   clock evt_clk (rise edge)
                                                   ...
                                -0.2500   -0.1877 ^ input external delay
        1    5.6123    0.0199    0.0081   -0.1796 ^ evt_time[6] (in)
        1    0.5304    0.0131    0.0374   -0.1422 ^ hold2248/Y (HB4xp67_ASAP7_75t_R)
        1    0.5419    0.0133    0.0356   -0.1066 ^ hold2233/Y (HB4xp67_ASAP7_75t_R)
                                                   ...
       16    9.8552    0.0997    0.0716    0.0591 ^ hold2251/Y (HB4xp67_ASAP7_75t_R)
                                                   ...
                       0.0075    0.0000    0.0881 ^ u_event_fifo.storage[10][6]_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.0881   data arrival time

                                 0.0000    0.0000   clock evt_clk (rise edge)
                                                   ...
                       0.0178    0.0032    0.0740 ^ u_event_fifo.storage[10][6]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.0820   clock uncertainty
                                 0.0000    0.0820   clock reconvergence pessimism
                                -0.0045    0.0774   library hold time
                                           0.0774   data required time
                                           0.0107   slack (MET)


flx_top, build/signoff/flx_top
------------------------------

Sign-off verdict PASS. Setup is shown at SS and hold at FF, each the worst path over
every path group of its report.

func
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Setup at SS
     - Hold at FF
   * - Slack
     - +163.8 ps
     - +2.3 ps
   * - Startpoint
     - ``ctl_enable[1]_reg``
     - ``dead_time_setting[3]_reg``
   * - Endpoint
     - ``u_quadrant1``
     - ``ctl_dead_time[3]_reg``
   * - Clocks
     - ``core_clk`` to ``evt_clk_n``
     - ``cfg_clk`` to ``core_clk``
   * - Path group
     - path delay (max_delay 400.0 ps)
     - core_clk
   * - Launch clock latency
     - not counted
     - 142.4 ps
   * - Data path
     - 238.6 ps, 3 cells
     - 70.0 ps, 3 cells
   * - Largest stage
     - 123.4 ps, ``ctl_enable[1]_reg/QN``
     - 42.2 ps, ``dead_time_setting[3]_reg/QN``
   * - Capture clock latency
     - not counted
     - 200.1 ps
   * - Uncertainty
     - none
     - 8.0 ps
   * - Reconvergence pessimism
     - none
     - 0.0 ps
   * - Library setup or hold
     - 2.5 ps
     - 2.0 ps
   * - Other corners
     - TT +248.4 ps, FF +290.4 ps
     - SS +24.3 ps, TT +12.1 ps

Worst slack of each path group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group
     - Setup at SS
     - Hold at FF
   * - core_clk
     - +207.1 ps
     - +2.3 ps
   * - cfg_clk
     - +252.7 ps
     - +3.7 ps
   * - out_clk
     - +711.8 ps
     - +7.8 ps
   * - evt_clk_n
     - +457.3 ps
     - +138.8 ps
   * - evt_clk_s
     - +452.1 ps
     - +142.1 ps
   * - path delay
     - +163.8 ps
     - no path

Setup at SS, from ``timing/func/SS/setup.rpt`` line 4:

.. code-block:: text

                       0.0191    0.0000    0.0000 ^ ctl_enable[1]_reg/CLK (SDFHx1_ASAP7_75t_R)
        4    5.8475    0.0849    0.1234    0.1234 v ctl_enable[1]_reg/QN (SDFHx1_ASAP7_75t_R)
        2    1.1592    0.0351    0.0266    0.1500 ^ _07453_/Y (INVx1_ASAP7_75t_L)
        1   18.7497    0.1249    0.0654    0.2153 ^ place1712/Y (BUFx2_ASAP7_75t_L)
                       0.1393    0.0233    0.2386 ^ u_quadrant1/ctl_enable (flx_quadrant)
                                           0.2386   data arrival time

                                 0.4000    0.4000   max_delay
                                 0.0025    0.4025   library setup time
                                           0.4025   data required time
                                           0.1638   slack (MET)

Hold at FF, from ``timing/func/FF/hold.rpt`` line 254:

.. code-block:: text

                                 0.0000    0.0000   clock cfg_clk (rise edge)
                                                   ...
                       0.0152    0.0035    0.1424 ^ dead_time_setting[3]_reg/CLK (SDFHx1_ASAP7_75t_R)
        3    2.4011    0.0234    0.0422    0.1846 ^ dead_time_setting[3]_reg/QN (SDFHx1_ASAP7_75t_R)
        2    2.3071    0.0161    0.0101    0.1948 v _08573_/Y (INVx1_ASAP7_75t_L)
        1    0.7591    0.0047    0.0176    0.2123 v _08575_/Y (OA21x2_ASAP7_75t_R)
                       0.0047    0.0001    0.2124 v ctl_dead_time[3]_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.2124   data arrival time

                                 0.0000    0.0000   clock core_clk (rise edge)
                                                   ...
                       0.0103    0.0006    0.2001 ^ ctl_dead_time[3]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.2081   clock uncertainty
                                 0.0000    0.2081   clock reconvergence pessimism
                                 0.0020    0.2101   library hold time
                                           0.2101   data required time
                                           0.0023   slack (MET)

shift
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Setup at SS
     - Hold at FF
   * - Slack
     - +163.8 ps
     - +2.3 ps
   * - Startpoint
     - ``ctl_enable[1]_reg``
     - ``dead_time_setting[3]_reg``
   * - Endpoint
     - ``u_quadrant1``
     - ``ctl_dead_time[3]_reg``
   * - Clocks
     - ``core_clk`` to ``evt_clk_n``
     - ``cfg_clk`` to ``core_clk``
   * - Path group
     - path delay (max_delay 400.0 ps)
     - core_clk
   * - Launch clock latency
     - not counted
     - 142.4 ps
   * - Data path
     - 238.6 ps, 3 cells
     - 70.0 ps, 3 cells
   * - Largest stage
     - 123.4 ps, ``ctl_enable[1]_reg/QN``
     - 42.2 ps, ``dead_time_setting[3]_reg/QN``
   * - Capture clock latency
     - not counted
     - 200.1 ps
   * - Uncertainty
     - none
     - 8.0 ps
   * - Reconvergence pessimism
     - none
     - 0.0 ps
   * - Library setup or hold
     - 2.5 ps
     - 2.0 ps
   * - Other corners
     - TT +248.4 ps, FF +290.4 ps
     - SS +24.3 ps, TT +12.1 ps

Worst slack of each path group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group
     - Setup at SS
     - Hold at FF
   * - core_clk
     - +4765.9 ps
     - +2.3 ps
   * - cfg_clk
     - +5034.2 ps
     - +3.7 ps
   * - out_clk
     - +4893.8 ps
     - +7.8 ps
   * - evt_clk_n
     - +4578.5 ps
     - +138.8 ps
   * - evt_clk_s
     - +4557.4 ps
     - +142.1 ps
   * - path delay
     - +163.8 ps
     - no path

Setup at SS, from ``timing/shift/SS/setup.rpt`` line 1:

.. code-block:: text

                       0.0191    0.0000    0.0000 ^ ctl_enable[1]_reg/CLK (SDFHx1_ASAP7_75t_R)
        4    5.8475    0.0849    0.1234    0.1234 v ctl_enable[1]_reg/QN (SDFHx1_ASAP7_75t_R)
        2    1.1592    0.0351    0.0266    0.1500 ^ _07453_/Y (INVx1_ASAP7_75t_L)
        1   18.7497    0.1249    0.0654    0.2153 ^ place1712/Y (BUFx2_ASAP7_75t_L)
                       0.1393    0.0233    0.2386 ^ u_quadrant1/ctl_enable (flx_quadrant)
                                           0.2386   data arrival time

                                 0.4000    0.4000   max_delay
                                 0.0025    0.4025   library setup time
                                           0.4025   data required time
                                           0.1638   slack (MET)

Hold at FF, from ``timing/shift/FF/hold.rpt`` line 251:

.. code-block:: text

                                 0.0000    0.0000   clock cfg_clk (rise edge)
                                                   ...
                       0.0152    0.0035    0.1424 ^ dead_time_setting[3]_reg/CLK (SDFHx1_ASAP7_75t_R)
        3    2.4011    0.0234    0.0422    0.1846 ^ dead_time_setting[3]_reg/QN (SDFHx1_ASAP7_75t_R)
        2    2.3071    0.0161    0.0101    0.1948 v _08573_/Y (INVx1_ASAP7_75t_L)
        1    0.7591    0.0047    0.0176    0.2123 v _08575_/Y (OA21x2_ASAP7_75t_R)
                       0.0047    0.0001    0.2124 v ctl_dead_time[3]_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.2124   data arrival time

                                 0.0000    0.0000   clock core_clk (rise edge)
                                                   ...
                       0.0103    0.0006    0.2001 ^ ctl_dead_time[3]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.2081   clock uncertainty
                                 0.0000    0.2081   clock reconvergence pessimism
                                 0.0020    0.2101   library hold time
                                           0.2101   data required time
                                           0.0023   slack (MET)

flx_top_eco1, build/signoff/flx_top_eco1
----------------------------------------

Sign-off verdict PASS. Setup is shown at SS and hold at FF, each the worst path over
every path group of its report.

func
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Setup at SS
     - Hold at FF
   * - Slack
     - +153.0 ps
     - +8.2 ps
   * - Startpoint
     - ``ctl_enable[1]_reg``
     - ``axil_wdata[11]``
   * - Endpoint
     - ``u_quadrant1``
     - ``u_axil_regs.write_data[11]_reg``
   * - Clocks
     - ``core_clk`` to ``evt_clk_n``
     - ``cfg_clk`` to ``cfg_clk``
   * - Path group
     - path delay (max_delay 400.0 ps)
     - cfg_clk
   * - Launch clock latency
     - not counted
     - 142.2 ps
   * - Data path
     - 249.5 ps, 3 cells
     - 42.3 ps, 2 cells
   * - Largest stage
     - 132.0 ps, ``ctl_enable[1]_reg/QN``
     - 20.0 ps, ``_09123_/Y``
   * - Capture clock latency
     - not counted
     - 163.3 ps
   * - Uncertainty
     - none
     - 8.0 ps
   * - Reconvergence pessimism
     - none
     - 0.0 ps
   * - Library setup or hold
     - 2.5 ps
     - 5.0 ps
   * - External delay
     - none
     - 0.0 ps (input)
   * - Other corners
     - TT +241.2 ps, FF +285.6 ps
     - SS +34.2 ps, TT +18.8 ps

Worst slack of each path group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group
     - Setup at SS
     - Hold at FF
   * - cfg_clk
     - +231.0 ps
     - +8.2 ps
   * - core_clk
     - +199.8 ps
     - +9.9 ps
   * - out_clk
     - +711.8 ps
     - +10.1 ps
   * - evt_clk_n
     - +454.8 ps
     - +140.3 ps
   * - evt_clk_s
     - +450.3 ps
     - +143.0 ps
   * - path delay
     - +153.0 ps
     - no path

Setup at SS, from ``timing/func/SS/setup.rpt`` line 4:

.. code-block:: text

                       0.0191    0.0000    0.0000 ^ ctl_enable[1]_reg/CLK (SDFHx1_ASAP7_75t_R)
        4    7.4257    0.1018    0.1320    0.1320 v ctl_enable[1]_reg/QN (SDFHx1_ASAP7_75t_R)
        2    1.1648    0.0381    0.0286    0.1607 ^ _07453_/Y (INVx1_ASAP7_75t_L)
        1   18.5698    0.1238    0.0656    0.2263 ^ place1712/Y (BUFx2_ASAP7_75t_L)
                       0.1382    0.0232    0.2495 ^ u_quadrant1/ctl_enable (flx_quadrant)
                                           0.2495   data arrival time

                                 0.4000    0.4000   max_delay
                                 0.0025    0.4025   library setup time
                                           0.4025   data required time
                                           0.1530   slack (MET)

Hold at FF, from ``timing/func/FF/hold.rpt`` line 4:

.. code-block:: text

                                 0.0000    0.0000   clock cfg_clk (rise edge)
                                                   ...
                                 0.0000    0.1422 v input external delay
        1    6.5005    0.0197    0.0089    0.1511 v axil_wdata[11] (in)
        1    0.8063    0.0056    0.0134    0.1645 v input1874/Y (BUFx2_ASAP7_75t_L)
        1    0.6461    0.0077    0.0200    0.1845 v _09123_/Y (OA211x2_ASAP7_75t_R)
                       0.0077    0.0000    0.1845 v u_axil_regs.write_data[11]_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.1845   data arrival time

                                 0.0000    0.0000   clock cfg_clk (rise edge)
                                                   ...
                       0.0161    0.0040    0.1633 ^ u_axil_regs.write_data[11]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1713   clock uncertainty
                                 0.0000    0.1713   clock reconvergence pessimism
                                 0.0050    0.1764   library hold time
                                           0.1764   data required time
                                           0.0082   slack (MET)

shift
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Setup at SS
     - Hold at FF
   * - Slack
     - +153.0 ps
     - +8.2 ps
   * - Startpoint
     - ``ctl_enable[1]_reg``
     - ``axil_wdata[11]``
   * - Endpoint
     - ``u_quadrant1``
     - ``u_axil_regs.write_data[11]_reg``
   * - Clocks
     - ``core_clk`` to ``evt_clk_n``
     - ``cfg_clk`` to ``cfg_clk``
   * - Path group
     - path delay (max_delay 400.0 ps)
     - cfg_clk
   * - Launch clock latency
     - not counted
     - 142.2 ps
   * - Data path
     - 249.5 ps, 3 cells
     - 42.3 ps, 2 cells
   * - Largest stage
     - 132.0 ps, ``ctl_enable[1]_reg/QN``
     - 20.0 ps, ``_09123_/Y``
   * - Capture clock latency
     - not counted
     - 163.3 ps
   * - Uncertainty
     - none
     - 8.0 ps
   * - Reconvergence pessimism
     - none
     - 0.0 ps
   * - Library setup or hold
     - 2.5 ps
     - 5.0 ps
   * - External delay
     - none
     - 0.0 ps (input)
   * - Other corners
     - TT +241.2 ps, FF +285.6 ps
     - SS +34.2 ps, TT +18.8 ps

Worst slack of each path group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group
     - Setup at SS
     - Hold at FF
   * - cfg_clk
     - +5033.8 ps
     - +8.2 ps
   * - core_clk
     - +4760.7 ps
     - +9.9 ps
   * - out_clk
     - +4885.2 ps
     - +10.1 ps
   * - evt_clk_n
     - +4575.0 ps
     - +140.3 ps
   * - evt_clk_s
     - +4555.5 ps
     - +143.0 ps
   * - path delay
     - +153.0 ps
     - no path

Setup at SS, from ``timing/shift/SS/setup.rpt`` line 1:

.. code-block:: text

                       0.0191    0.0000    0.0000 ^ ctl_enable[1]_reg/CLK (SDFHx1_ASAP7_75t_R)
        4    7.4257    0.1018    0.1320    0.1320 v ctl_enable[1]_reg/QN (SDFHx1_ASAP7_75t_R)
        2    1.1648    0.0381    0.0286    0.1607 ^ _07453_/Y (INVx1_ASAP7_75t_L)
        1   18.5698    0.1238    0.0656    0.2263 ^ place1712/Y (BUFx2_ASAP7_75t_L)
                       0.1382    0.0232    0.2495 ^ u_quadrant1/ctl_enable (flx_quadrant)
                                           0.2495   data arrival time

                                 0.4000    0.4000   max_delay
                                 0.0025    0.4025   library setup time
                                           0.4025   data required time
                                           0.1530   slack (MET)

Hold at FF, from ``timing/shift/FF/hold.rpt`` line 1:

.. code-block:: text

                                 0.0000    0.0000   clock cfg_clk (rise edge)
                                                   ...
                                 0.0000    0.1422 v input external delay
        1    6.5005    0.0197    0.0089    0.1511 v axil_wdata[11] (in)
        1    0.8063    0.0056    0.0134    0.1645 v input1874/Y (BUFx2_ASAP7_75t_L)
        1    0.6461    0.0077    0.0200    0.1845 v _09123_/Y (OA211x2_ASAP7_75t_R)
                       0.0077    0.0000    0.1845 v u_axil_regs.write_data[11]_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.1845   data arrival time

                                 0.0000    0.0000   clock cfg_clk (rise edge)
                                                   ...
                       0.0161    0.0040    0.1633 ^ u_axil_regs.write_data[11]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1713   clock uncertainty
                                 0.0000    0.1713   clock reconvergence pessimism
                                 0.0050    0.1764   library hold time
                                           0.1764   data required time
                                           0.0082   slack (MET)

The two sections after this paragraph are the 1.2 GHz grade's, from its release runs on gq4 and
gt3 (``signoff run --release``, each with its own ``--out`` folder, in the fresh clone of c7ab5ff
after ``make signoff``), by ``tools/worst_paths.py``. The partition's worst setup path is the lane's
estimate check, no longer the reset, and its worst hold path an event input; both are the paths of
gq3, to the digit. The top's worst setup path is the frame strobe ``frame_start`` at its 470 ps
budget in the 833 ps period, and its worst hold path an AXI4-Lite write-data input into the
register file.

flx_quadrant_1200, build/release/flx_quadrant_1200
--------------------------------------------------

Sign-off verdict PASS. Setup is shown at SS and hold at FF, each the worst path over
every path group of its report.

func
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Setup at SS
     - Hold at FF
   * - Slack
     - +15.5 ps
     - +13.6 ps
   * - Startpoint
     - ``u_converter.g_lane[0].u_lane.estimate8[1]_reg``
     - ``evt_valid``
   * - Endpoint
     - ``u_converter.g_lane[0].u_lane.check_sum9[9]_reg``
     - ``u_event_fifo.write_binary[3]_reg``
   * - Clocks
     - ``core_clk`` to ``core_clk``
     - ``evt_clk`` to ``evt_clk``
   * - Path group
     - core_clk
     - evt_clk
   * - Launch clock latency
     - 183.7 ps
     - 61.3 ps
   * - Data path
     - 739.4 ps, 15 cells
     - 289.7 ps, 8 cells
   * - Largest stage
     - 109.7 ps, ``place2587/Y``
     - 53.4 ps, ``hold3333/Y``
   * - Hold buffers (HB cells)
     - none
     - 5, 235.9 ps
   * - Capture clock latency
     - 154.5 ps
     - 73.6 ps
   * - Uncertainty
     - 28.2 ps
     - 8.0 ps
   * - Reconvergence pessimism
     - 10.7 ps
     - 0.0 ps
   * - Library setup or hold
     - -31.4 ps
     - 5.7 ps
   * - External delay
     - none
     - -250.0 ps (input)
   * - Other corners
     - TT +106.2 ps, FF +146.6 ps
     - SS +32.5 ps, TT +21.2 ps

Worst slack of each path group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group
     - Setup at SS
     - Hold at FF
   * - evt_clk
     - +57.3 ps
     - +13.6 ps
   * - core_clk
     - +15.5 ps
     - +13.9 ps
   * - path delay
     - +211.7 ps
     - no path

Setup at SS, from ``timing/func/SS/setup.rpt`` line 125:

.. code-block:: text

                                 0.0000    0.0000   clock core_clk (rise edge)
                                                   ...
                       0.0273    0.0007    0.1837 ^ u_converter.g_lane[0].u_lane.estimate8[1]_reg/CLK (SDFHx2_ASAP7_75t_R)
        2    1.9474    0.0417    0.1043    0.2880 v u_converter.g_lane[0].u_lane.estimate8[1]_reg/QN (SDFHx2_ASAP7_75t_R)
                                                   ...
        4    4.2150    0.0294    0.1097    0.4375 v place2587/Y (BUFx2_ASAP7_75t_L)
                                                   ...
        2    1.6231    0.0211    0.0580    0.8161 ^ _35720_/Y (XOR2x2_ASAP7_75t_R)
                                                   ...
                       0.0147    0.0000    0.9231 ^ u_converter.g_lane[0].u_lane.check_sum9[9]_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.9231   data arrival time

                                 0.8330    0.8330   clock core_clk (rise edge)
                                                   ...
                       0.0270    0.0015    0.9875 ^ u_converter.g_lane[0].u_lane.check_sum9[9]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0282    0.9593   clock uncertainty
                                 0.0107    0.9700   clock reconvergence pessimism
                                -0.0314    0.9386   library setup time
                                           0.9386   data required time
                                           0.0155   slack (MET)

Hold at FF, from ``timing/func/FF/hold.rpt`` line 202:

.. code-block:: text

                                 0.0000    0.0000   clock evt_clk (rise edge)
                                                   ...
                                -0.2500   -0.1887 ^ input external delay
        1    6.0083    0.0211    0.0088   -0.1799 ^ evt_valid (in)
                                                   ...
        2    3.0620    0.0369    0.0470   -0.0784 ^ hold2990/Y (HB4xp67_ASAP7_75t_R)
                                                   ...
        3    1.5100    0.0225    0.0480    0.0361 ^ hold3120/Y (HB4xp67_ASAP7_75t_R)
        5    3.5908    0.0412    0.0534    0.0895 ^ hold3333/Y (HB4xp67_ASAP7_75t_R)
                                                   ...
                       0.0057    0.0001    0.1010 v u_event_fifo.write_binary[3]_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.1010   data arrival time

                                 0.0000    0.0000   clock evt_clk (rise edge)
                                                   ...
                       0.0166    0.0021    0.0736 ^ u_event_fifo.write_binary[3]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.0816   clock uncertainty
                                 0.0000    0.0816   clock reconvergence pessimism
                                 0.0057    0.0873   library hold time
                                           0.0873   data required time
                                           0.0136   slack (MET)

shift
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Setup at SS
     - Hold at FF
   * - Slack
     - +211.7 ps
     - +13.6 ps
   * - Startpoint
     - ``evt_rst_n``
     - ``evt_valid``
   * - Endpoint
     - ``u_event_fifo.u_evt_reset.stage1_reg``
     - ``u_event_fifo.write_binary[3]_reg``
   * - Clocks
     - unclocked to ``evt_clk``
     - ``evt_clk`` to ``evt_clk``
   * - Path group
     - path delay (max_delay 300.0 ps)
     - evt_clk
   * - Launch clock latency
     - not counted
     - 61.3 ps
   * - Data path
     - 54.8 ps, 1 cell
     - 289.7 ps, 8 cells
   * - Largest stage
     - 33.0 ps, ``input2775/Y``
     - 53.4 ps, ``hold3333/Y``
   * - Hold buffers (HB cells)
     - none
     - 5, 235.9 ps
   * - Capture clock latency
     - not counted
     - 73.6 ps
   * - Uncertainty
     - none
     - 8.0 ps
   * - Reconvergence pessimism
     - none
     - 0.0 ps
   * - Library setup or hold
     - -33.5 ps
     - 5.7 ps
   * - External delay
     - 0.0 ps (input)
     - -250.0 ps (input)
   * - Other corners
     - TT +243.9 ps, FF +257.1 ps
     - SS +32.5 ps, TT +21.2 ps

Worst slack of each path group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group
     - Setup at SS
     - Hold at FF
   * - evt_clk
     - +3956.0 ps
     - +13.6 ps
   * - core_clk
     - +4590.3 ps
     - +13.9 ps
   * - path delay
     - +211.7 ps
     - no path

Setup at SS, from ``timing/shift/SS/setup.rpt`` line 1:

.. code-block:: text

                                 0.0000    0.0000 ^ input external delay
        1    5.6462    0.0467    0.0210    0.0210 ^ evt_rst_n (in)
        2    2.4157    0.0209    0.0330    0.0540 ^ input2775/Y (BUFx2_ASAP7_75t_L)
                       0.0210    0.0008    0.0548 ^ u_event_fifo.u_evt_reset.stage1_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.0548   data arrival time

                                 0.3000    0.3000   max_delay
                                -0.0335    0.2665   library setup time
                                           0.2665   data required time
                                           0.2117   slack (MET)

Hold at FF, from ``timing/shift/FF/hold.rpt`` line 201:

.. code-block:: text

                                 0.0000    0.0000   clock evt_clk (rise edge)
                                                   ...
                                -0.2500   -0.1887 ^ input external delay
        1    6.0083    0.0211    0.0088   -0.1799 ^ evt_valid (in)
                                                   ...
        2    3.0620    0.0369    0.0470   -0.0784 ^ hold2990/Y (HB4xp67_ASAP7_75t_R)
                                                   ...
        3    1.5100    0.0225    0.0480    0.0361 ^ hold3120/Y (HB4xp67_ASAP7_75t_R)
        5    3.5908    0.0412    0.0534    0.0895 ^ hold3333/Y (HB4xp67_ASAP7_75t_R)
                                                   ...
                       0.0057    0.0001    0.1010 v u_event_fifo.write_binary[3]_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.1010   data arrival time

                                 0.0000    0.0000   clock evt_clk (rise edge)
                                                   ...
                       0.0166    0.0021    0.0736 ^ u_event_fifo.write_binary[3]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.0816   clock uncertainty
                                 0.0000    0.0816   clock reconvergence pessimism
                                 0.0057    0.0873   library hold time
                                           0.0873   data required time
                                           0.0136   slack (MET)

flx_top_1200, build/release/flx_top_1200
----------------------------------------

Sign-off verdict PASS. Setup is shown at SS and hold at FF, each the worst path over
every path group of its report.

func
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Setup at SS
     - Hold at FF
   * - Slack
     - +100.7 ps
     - +10.8 ps
   * - Startpoint
     - ``frame_start``
     - ``axil_wdata[5]``
   * - Endpoint
     - ``u_sequencer.start_strobe_reg``
     - ``u_axil_regs.write_data[5]_reg``
   * - Clocks
     - ``core_clk`` to ``core_clk``
     - ``cfg_clk`` to ``cfg_clk``
   * - Path group
     - core_clk
     - cfg_clk
   * - Launch clock latency
     - 345.9 ps
     - 153.0 ps
   * - Data path
     - 143.8 ps, 2 cells
     - 44.0 ps, 2 cells
   * - Largest stage
     - 51.5 ps, ``input1906/Y``
     - 20.7 ps, ``_09614_/Y``
   * - Capture clock latency
     - 292.2 ps
     - 173.0 ps
   * - Uncertainty
     - 28.2 ps
     - 8.0 ps
   * - Reconvergence pessimism
     - 0.0 ps
     - 0.0 ps
   * - Library setup or hold
     - -36.5 ps
     - 5.1 ps
   * - External delay
     - 470.0 ps (input)
     - 0.0 ps (input)
   * - Other corners
     - TT +177.4 ps, FF +218.5 ps
     - SS +30.2 ps, TT +19.8 ps

Worst slack of each path group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group
     - Setup at SS
     - Hold at FF
   * - cfg_clk
     - +217.4 ps
     - +10.8 ps
   * - core_clk
     - +100.7 ps
     - +12.2 ps
   * - out_clk
     - +828.2 ps
     - +13.1 ps
   * - evt_clk_s
     - +496.1 ps
     - +139.4 ps
   * - evt_clk_n
     - +482.2 ps
     - +146.3 ps
   * - path delay
     - +146.8 ps
     - no path

Setup at SS, from ``timing/func/SS/setup.rpt`` line 378:

.. code-block:: text

                                 0.0000    0.0000   clock core_clk (rise edge)
                                                   ...
                                 0.4700    0.8159 ^ input external delay
        1   12.8601    0.1024    0.0508    0.8667 ^ frame_start (in)
        1    6.7907    0.0488    0.0515    0.9182 ^ input1906/Y (BUFx2_ASAP7_75t_L)
        1    0.5500    0.0189    0.0415    0.9597 ^ _13740_/Y (AND2x2_ASAP7_75t_R)
                       0.0189    0.0000    0.9597 ^ u_sequencer.start_strobe_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.9597   data arrival time

                                 0.8330    0.8330   clock core_clk (rise edge)
                                                   ...
                       0.0176    0.0009    1.1252 ^ u_sequencer.start_strobe_reg/CLK (SDFHx1_ASAP7_75t_R)
                                -0.0282    1.0969   clock uncertainty
                                 0.0000    1.0969   clock reconvergence pessimism
                                -0.0365    1.0604   library setup time
                                           1.0604   data required time
                                           0.1007   slack (MET)

Hold at FF, from ``timing/func/FF/hold.rpt`` line 4:

.. code-block:: text

                                 0.0000    0.0000   clock cfg_clk (rise edge)
                                                   ...
                                 0.0000    0.1530 v input external delay
        1    6.4627    0.0196    0.0089    0.1619 v axil_wdata[5] (in)
        1    1.7129    0.0077    0.0144    0.1763 v input1894/Y (BUFx2_ASAP7_75t_L)
        1    0.5932    0.0075    0.0207    0.1969 v _09614_/Y (OA211x2_ASAP7_75t_R)
                       0.0075    0.0000    0.1970 v u_axil_regs.write_data[5]_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.1970   data arrival time

                                 0.0000    0.0000   clock cfg_clk (rise edge)
                                                   ...
                       0.0162    0.0037    0.1730 ^ u_axil_regs.write_data[5]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1810   clock uncertainty
                                 0.0000    0.1810   clock reconvergence pessimism
                                 0.0051    0.1862   library hold time
                                           0.1862   data required time
                                           0.0108   slack (MET)

shift
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Setup at SS
     - Hold at FF
   * - Slack
     - +146.8 ps
     - +10.8 ps
   * - Startpoint
     - ``ctl_enable[3]_reg``
     - ``axil_wdata[5]``
   * - Endpoint
     - ``u_quadrant3``
     - ``u_axil_regs.write_data[5]_reg``
   * - Clocks
     - ``core_clk`` to ``evt_clk_s``
     - ``cfg_clk`` to ``cfg_clk``
   * - Path group
     - path delay (max_delay 400.0 ps)
     - cfg_clk
   * - Launch clock latency
     - not counted
     - 153.0 ps
   * - Data path
     - 254.1 ps, 3 cells
     - 44.0 ps, 2 cells
   * - Largest stage
     - 130.4 ps, ``ctl_enable[3]_reg/QN``
     - 20.7 ps, ``_09614_/Y``
   * - Capture clock latency
     - not counted
     - 173.0 ps
   * - Uncertainty
     - none
     - 8.0 ps
   * - Reconvergence pessimism
     - none
     - 0.0 ps
   * - Library setup or hold
     - 0.9 ps
     - 5.1 ps
   * - External delay
     - none
     - 0.0 ps (input)
   * - Other corners
     - TT +233.2 ps, FF +276.3 ps
     - SS +30.2 ps, TT +19.8 ps

Worst slack of each path group:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group
     - Setup at SS
     - Hold at FF
   * - cfg_clk
     - +5054.7 ps
     - +10.8 ps
   * - core_clk
     - +4779.2 ps
     - +12.2 ps
   * - out_clk
     - +4931.6 ps
     - +13.1 ps
   * - evt_clk_s
     - +4573.5 ps
     - +139.4 ps
   * - evt_clk_n
     - +4549.9 ps
     - +146.3 ps
   * - path delay
     - +146.8 ps
     - no path

Setup at SS, from ``timing/shift/SS/setup.rpt`` line 1:

.. code-block:: text

                       0.0195    0.0000    0.0000 ^ ctl_enable[3]_reg/CLK (SDFHx1_ASAP7_75t_R)
        4    7.1284    0.0988    0.1304    0.1304 v ctl_enable[3]_reg/QN (SDFHx1_ASAP7_75t_R)
        2    1.0647    0.0361    0.0280    0.1584 ^ _07409_/Y (INVx1_ASAP7_75t_L)
        1   20.9601    0.1392    0.0706    0.2290 ^ place1803/Y (BUFx2_ASAP7_75t_L)
                       0.1542    0.0251    0.2541 ^ u_quadrant3/ctl_enable (flx_quadrant)
                                           0.2541   data arrival time

                                 0.4000    0.4000   max_delay
                                 0.0009    0.4009   library setup time
                                           0.4009   data required time
                                           0.1468   slack (MET)

Hold at FF, from ``timing/shift/FF/hold.rpt`` line 1:

.. code-block:: text

                                 0.0000    0.0000   clock cfg_clk (rise edge)
                                                   ...
                                 0.0000    0.1530 v input external delay
        1    6.4627    0.0196    0.0089    0.1619 v axil_wdata[5] (in)
        1    1.7129    0.0077    0.0144    0.1763 v input1894/Y (BUFx2_ASAP7_75t_L)
        1    0.5932    0.0075    0.0207    0.1969 v _09614_/Y (OA211x2_ASAP7_75t_R)
                       0.0075    0.0000    0.1970 v u_axil_regs.write_data[5]_reg/D (SDFHx1_ASAP7_75t_R)
                                           0.1970   data arrival time

                                 0.0000    0.0000   clock cfg_clk (rise edge)
                                                   ...
                       0.0162    0.0037    0.1730 ^ u_axil_regs.write_data[5]_reg/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0080    0.1810   clock uncertainty
                                 0.0000    0.1810   clock reconvergence pessimism
                                 0.0051    0.1862   library hold time
                                           0.1862   data required time
                                           0.0108   slack (MET)
