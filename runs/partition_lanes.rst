Partition size and divider lanes
================================

The first synthesis at two divider lanes gave 32,186 ASAP7 cells for ``flx_quadrant``, of which
each lane took about 9,600 and the converter around them 19,990 in all. The plan estimates
22,000 cells. One lane removes about 9,600 cells, so ``LANES`` was set to 1, which brought the
mapped netlist to 21,703 cells and the placed one (run q3) to 22,438. Four lanes would have
moved further away. Conversion then takes 1024 + 16 = 1040 core cycles against the limit of
1024 + 48 (the bench prints ``FIGURE convert_cycles 1040``).

The outline is computed in ``flow/floorplan_flx_quadrant.tcl`` from the mapped cell area after
the scan swap. A first allowance of 10% for repair growth left the placed partition at 52.0%
(run q1), because repair added only about 2% from the scan netlist to detailed placement. With
3% (run q2 and on) placement lands at 55.6%, inside the check's window of 54% to 58%. The clock
tree and hold buffers of the next stages come on top of this.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Growth allowance
     - Die (um)
     - Placed cells
     - Utilization
     - WNS / TNS (ps)
   * - q1
     - 2
     - 10%
     - 102.5
     - 30,175
     - 52.0%
     - -9.9 / -109
   * - q2
     - 2
     - 3%
     - 101.7 x 102.1
     - 32,623
     - 55.6%
     - -12.3 / -254.5
   * - q3
     - 1
     - 3%
     - 90.18 x 90.18
     - 22,438
     - 55.6%
     - -8.6 / -122.2

In run q3 the thirty worst paths all start at the ``core_rst_n`` port, which has a 480 ps input
budget and fans out to about 2,700 flops; the worst is -8.6 ps, six cells deep, into the lane's
input register. The worst path between registers has +48.9 ps (18 cells, in the lane's
normalization), and the SRAM read path through the bank mux and forward mux has more than
400 ps to spare. The reset fan-out is the first item for the clock-tree round::

    slack_ps stages  startpoint   endpoint
        -3.7      8  core_rst_n   u_rmw_pipe.read_forward_reg/D      (before the last repair pass)
        -8.6      6  core_rst_n   u_converter.g_lane[0].u_lane.in_count[5]_reg/D

Run q4, from commit c528aa4, repeats q3 after the lane's table changed form (proved equivalent)
and the sequencer's strobe rule changed. It lands at 55.6% with 22,843 placed cells and the same
picture: every failing path starts at ``core_rst_n`` (worst -15.1 ps, TNS -240.2 ps), while the
worst path between registers has +91.1 ps::

    slack_ps stages  startpoint                                   endpoint
       -15.1      6  core_rst_n                                   u_converter.g_lane[0].u_lane.in_sum[24]_reg/D
        91.1     18  u_converter.g_lane[0].u_lane.in_count[3]_reg u_converter.g_lane[0].u_lane.difference_sum1[16]_reg/D

The reset input is the one structural miss. Its 480 ps budget leaves about 430 ps for a fan-out
of about 2,700 flops, and the placement-stage repair does not build that tree well. It is within
the 5% of the period allowed at this stage; the fix belongs with the clock tree and reset
distribution of the next stage.

Not checked here: clock tree, routing, hold repair, shift-mode timing in the flow.
