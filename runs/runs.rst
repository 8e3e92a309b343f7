Runs
====

Every timing figure is at the slow corner (SS, 0.63 V, 100 C) with 5% derates (10% on the SRAM
views, which are typical only, so their figures are estimates), setup uncertainty of 3% of the
period and 8 ps of hold uncertainty, with scan flops and regional clock gates in. Up to detailed
placement the clocks are ideal; from the clock tree on they are propagated and the flow repairs
at SS and FF together. Overflow is the global router's, DRC the router's own count at the end of
detailed routing. Figures after routing are from the flow's own extraction; the sign-off runs
extract afresh and are recorded in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Cells
     - Cell area (um2)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
   * - q1, two lanes, 10% growth
     - flx_quadrant
     - detailed placement
     - 30,175
     -
     - 52.0%
     - -9.9
     - -109
     -
     -
     - not routed
   * - q2, two lanes, 3% growth
     - flx_quadrant
     - detailed placement
     - 32,623
     -
     - 55.6%
     - -12.3
     - -254.5
     -
     -
     - not routed
   * - q3, one lane
     - flx_quadrant
     - detailed placement
     - 22,438
     - 2,746
     - 55.6%
     - -8.6
     - -122.2
     - +28.4
     - 0
     - not routed
   * - q4, one lane
     - flx_quadrant
     - detailed placement
     - 22,843
     - 2,788
     - 55.6%
     - -15.1
     - -240.2
     - +20.6
     - 0
     - not routed
   * - t1, channel rounding
     - flx_top
     - detailed placement
     -
     -
     -
     -
     -
     -
     -
     - not routed
   * - t2
     - flx_top
     - detailed placement
     - 11,747
     - 1,152
     - 13.0% (macros dominate)
     - +39.6
     - 0
     - +47.9
     - 0
     - not routed
   * - t3
     - flx_top
     - detailed placement
     - 11,920
     - 1,166
     - 13.0% (macros dominate)
     - +78.1
     - 0
     - +47.9
     - 0
     - not routed
   * - q9, clock tree and global route
     - flx_quadrant
     - global route, repaired
     - 23,469
     - 2,896
     - 57.8%
     - +10.5
     - 0
     - +10.1
     - 0
     - not routed
   * - q10, first detailed route
     - flx_quadrant
     - detailed route, extracted
     - 23,469
     - 2,896
     - 57.8%
     - +102.4
     - 0
     -
     - 0
     - 0
   * - q12, ports buffered, event hold budget
     - flx_quadrant
     - final, extracted
     - 23,582
     - 2,886
     - 57.5%
     - +24.2
     - 0
     - +1.6
     - 0
     - 0
   * - t7, trunk, H, gates, delay chains
     - flx_top
     - final, extracted
     - 12,560
     - 1,251
     - 14.0% (macros dominate)
     - +156.0
     - 0
     - +7.2
     - 0
     - 0
   * - q13, repair on the routed database, hold margin 10 ps
     - flx_quadrant
     - final, extracted
     - 23,587
     - 2,887
     - 57.6%
     - +30.5
     - 0
     - +11.2
     - 0
     - 0
   * - t8, bands of rows, port buffers, new grid, chains set on routed arrivals
     - flx_top
     - final, extracted
     - 12,753
     - 1,264
     - 13.3% (macros dominate)
     - +163.8
     - 0
     - +2.5
     - 0
     - 0
   * - t9, t8 with the cfg chain kept 15 ps below its port limit
     - flx_top
     - final, extracted
     - 12,761
     - 1,265
     - 13.3%
     - +163.8
     - 0
     - +2.3
     - 0
     - 0
   * - e1, ECO of t9 to register map 1.1
     - flx_top
     - final, extracted
     - 13,200
     - 1,314
     - 13.8%
     - +149.6
     - 0
     - +6.1
     - 0
     - 0
   * - e2, e1 written before extraction, scan enables spread
     - flx_top
     - final, extracted
     - 13,200
     - 1,314
     - 13.8%
     - +153.0
     - 0
     - +9.9
     - 0
     - 0
   * - s1, 1.2 GHz grade study, 1.1 RTL at 833 ps
     - flx_quadrant_1200
     - detailed placement
     - 23,018
     - 2,807
     - 56.0%
     - -3.1
     - -3.7
     - 
     - 0
     - not routed
   * - s1
     - flx_top_1200
     - detailed placement
     - 11,962
     - 1,177
     - 12.3%
     - +63.7
     - 0
     - +48.4
     - 0
     - not routed
   * - gq1, grade partition
     - flx_quadrant_1200
     - final, extracted
     - 23,757
     - 2,906
     - 58.0%
     - +2.3
     - 0
     - +10.2
     - 0
     - 0
   * - gq2, hold margins 14 and 15 ps
     - flx_quadrant_1200
     - final, extracted
     - 23,828
     - 2,914
     - 58.1%
     - +12.9
     - 0
     - +14.9
     - 0
     - 0 (69 slew misses)
   * - gq3, gq2 with slew misses split
     - flx_quadrant_1200
     - final, extracted
     - 23,831
     - 2,914
     - 58.1%
     - +15.5
     - 0
     - +15.0
     - 0
     - 0
   * - gt1, grade top on gq1's views
     - flx_top_1200
     - final, extracted
     - 12,781
     - 1,279
     - 13.4%
     - +49.4
     - 0
     - -2.8
     - 0
     - 0
   * - gt2, grade top on gq3's views
     - flx_top_1200
     - final, extracted
     - 12,782
     - 1,279
     - 13.4%
     - +49.2
     - 0
     - +1.5
     - 0
     - 0
   * - gq4, release build of the grade partition
     - flx_quadrant_1200
     - final, extracted
     - 23,831
     - 2,914
     - 58.1%
     - +15.5
     - 0
     - +15.0
     - 0
     - 0
   * - gt3, release build of the grade top, trunk at default width on M6 and M7
     - flx_top_1200
     - final, extracted
     - 12,778
     - 1,278
     - 13.4%
     - +95.6
     - 0
     - +12.2
     - 0
     - 0
   * - lq1, low-power partition, one gate a group, a tree below each gate
     - flx_quadrant_lp
     - clock tree
     - 24,618
     -
     - 60.4%
     - -1.1
     -
     - -1.8
     -
     - not routed
   * - lq2, lane gate copied in four, bank gates ICGx5
     - flx_quadrant_lp
     - clock tree
     - 24,495
     -
     - 60.5%
     - -2.9
     - -2.9
     - +5.1
     -
     - not routed
   * - lq3, gates as the tree's leaves, bank hang by estimate
     - flx_quadrant_lp
     - clock tree
     - 24,049
     - 2,965
     - 59.1%
     - +2.2
     - 0
     - +3.5
     -
     - not routed
   * - lq4, bank hang by trial; first routed repair stopped (DRT-1231), repeated with the repair's
       neighbours rerouted
     - flx_quadrant_lp
     - final, extracted
     - 24,270
     - 2,992
     - 59.7%
     - +13.0
     - 0
     - +10.9
     - 0
     - 0
   * - lq5, lq4 with one macro gate to a net and a slew bound; routed repair stopped (DRT-1231) twice,
       change taken back
     - flx_quadrant_lp
     - routed repair, stopped
     - 24,152
     - 2,980
     - 59.4%
     - +16.5
     - 0
     - +9.8
     - 0
     - 233 after the second attempt
   * - lq5b, lq5 with every unchanged cell locked in the routed repair; stopped (DRT-1231) on the same
       pin
     - flx_quadrant_lp
     - routed repair, stopped
     - 24,152
     - 2,980
     - 59.4%
     - +16.5
     - 0
     - +9.8
     - 0
     - not finished
   * - lq5c, lq5b with the kept nets split on a gcell line over a pin routed anew in the routed
       repair (scratch flow copy)
     - flx_quadrant_lp
     - final, extracted
     - 24,249
     - 2,989
     - 59.6%
     - +15.3
     - 0
     - +14.5
     - 0
     - 0
   * - lt1, low-power top on lq4's views, frame-buffer gates hung by trial
     - flx_top_lp
     - final, extracted
     - 12,761
     - 1,279
     - 13.4%
     - +159.1
     - 0
     - +9.4
     - 0
     - 0
   * - lt2, top on lq5c's views, frame-buffer target from the gate's own root (scratch flow copy)
     - flx_top_lp
     - final, extracted
     - 12,782
     - 1,281
     - 13.4%
     - +101.6
     - 0
     - +11.6
     - 0
     - 0

Run p1 is the low-power build's power study (`record <lowpower_study.rst>`__), runs lq1 to lq4
its clock tree (`record <lowpower_clock_tree.rst>`__), and lq4, lt1, lq5, lq5b, lq5c and lt2 its routing
and closure (`record <lowpower_closure.rst>`__), each ``make gds`` at 8 threads but lq5b and lq5c,
which reran single stages in a scratch build folder (lq5c's routed repair at 4 threads); lt2 was
built there on lq5c's views. Runs lq4
and lt1 were made from the files of commit 391e1cb. The release build, ``make signoff`` at 8
threads from a fresh clone of commit 85e199a with ``build/`` a new empty folder, run once end to
end in 3 hours 25 minutes, rebuilt lq4 and lt1 exactly (databases, netlists, DEF and views byte for
byte) besides the layouts of releases 1.0 to 1.2, and judged all seven (`sign-off runs
<signoff_runs.rst>`_).

Runs f1 and f2 are flat timing of every top (`record <flat_grade1200.rst>`__), both on the sign-off
outputs of ``make signoff`` at 8 threads from a fresh clone of commit 97bf8e0 with ``build/`` a new
empty folder, run once end to end (21:46 to 00:43, exit 0). That build's sign-off runs of all
seven layouts passed (30 or 31 checks each), and every figure of their reports that
``runs/signoff.csv`` records equals its row to the row's digits, so its grade layouts are runs gq4
and gt3 again. Run f1 is that build's own flat check (commit 97bf8e0), which timed the grade with
the released constraints; run f2 is the check of commit fa69663, which times each level with its
own. The grade at 833 ps passes in f2 (func SS +15.6 ps), and the figures of 1.0, 1.1 and 1.3 are
the same in both.

The four-state testbench at commit 0bac670 (every reset held 14.12 ns after the 0.05 ns offset, so
15 ``core_clk`` edges see it low) ended ``XCHECK PASS`` on ``rtl/`` (``bash tests/xcheck.sh``), on
release 1.1's patched copy (``make eco1-xcheck``), on the grade's (``make xcheck-1200``) and on the
low-power build's patched RTL (``make xcheck-lp``), at the testbench's 941 ps. ``make ci`` then ran
from a fresh clone of 0bac670 with an empty home folder (through ``.ci/run``, with a cleared
environment) and ended ``ci: 15 passed, 0 failed`` in about 13 minutes; its four-state step ran this
testbench on ``rtl/``, and its mutant scores (top 93.3% of all and 100.0% of control,
partition 93.3% and 95.0%, by the design's own bench) equal those of the CI run of be9c738 below.

The testbench at commit be9c738 (``core_rst_n`` held 15 cycles, events after an event reset's rise
accepted from edge 10) passed ``bash tests/bench.sh`` 14 of 14 runs on ``rtl/``, on release 1.1's
patched copy (``make eco1-bench``) and, with that patched bench, on the grade's and the low-power
build's patched RTL (``RTL_DIR`` and ``TB_DIR`` set to the copies that ``make grade1200-src
lowpower-src`` writes), at the bench's 941 ps. ``make ci`` then ran from a fresh clone of
be9c738 with an empty home folder (through ``.ci/run``, with a cleared environment) and ended
``ci: 15 passed, 0 failed`` in about 13 minutes; its mutant scores (top 93.3% of all and 100.0% of
control, partition 93.3% and 95.0%, by the design's own bench) equal those of the CI run of
8859f2c below.

``make ci`` ran from a fresh clone of commit 8859f2c with an empty home folder (through ``.ci/run``,
with a cleared environment) and ended ``ci: 15 passed, 0 failed`` in about 10 minutes.

``make ci`` ran from a fresh clone of commit 2da8cb3, whose files differ from release 1.3's commit
449ce6f in the README only, with an empty home folder (through ``.ci/run``, with a cleared
environment) and ended ``ci: 15 passed, 0 failed`` in about 10 minutes.

``make ci`` ran from a fresh clone of commit 2665353, whose files differ from release 1.2's commit
b0d5826 in documents and run records only, with an empty home folder (through ``.ci/run``, with a
cleared environment) and ended ``ci: 12 passed, 0 failed`` in about 14 minutes.

``make ci`` ran from a fresh clone of commit a5a9372 with an empty home folder (through ``.ci/run``)
and ended ``ci: 12 passed, 0 failed`` in about 16 minutes, with the speed grade's steps
``function_1200``, ``flow_1200`` and ``early_quadrant_1200`` beside the released ones.

``make ci`` ran from a fresh clone of commit 15f6e2b with an empty home folder (through ``.ci/run``)
and ended ``ci: 9 passed, 0 failed``, with the release 1.1 step ``function_eco1``, in about 20
minutes beside a sign-off run.

``make ci`` ran from fresh clones at commits 0240ddc and ac4ad6c with an empty home folder (through
``.ci/run``) and ended ``ci: 8 passed, 0 failed`` each time, as it had at 80e5013, in about 15 minutes on
a loaded machine (bench, coverage and mutants at
both levels, lane, model and four-state checks, the partition through global placement with its
checks, and the early sign-off of both levels).

Runs q3 and t2 were made from commit 02a246f and runs q4 and t3 from commit c528aa4, each with
8 threads (``make place-all``). Between them the sequencer's strobe rule after a core reset and
the form of the lane's reciprocal table changed (the lane was proved equivalent). Earlier runs were
made on the way and are kept for their decisions; their figures are those the flow printed at the
time, and their logs were not kept. Runs q9 to q12 and t4 to t7 were
made on the way from commit c1883b7 to e7ea083 with 8 threads (``make gds``). Records: `partition
size and lanes <partition_lanes.rst>`_, `top floorplan <top_floorplan.rst>`_, `partition clock
tree <partition_clock_tree.rst>`_, `first routed partition <first_route.rst>`_, `top clock trunk
<top_clock_tree.rst>`_, `sign-off runs <signoff_runs.rst>`_.

Run s1 is the speed grade's timing study (`record <grade1200_study.rst>`__), and runs gq1 to gq3
and gt1 onward its closure (`record <grade1200_closure.rst>`__), each ``make gds`` at 8 threads on the
way from commit 92d0913; gq3 and gt2 were made from the files of commit 279f412. Run gq3 was
judged in full and recorded (``signoff run --record``, SIGNOFF PASS). Run gt2 passed 29 checks, but
its ``drc`` failed on 18 M6.W.3 and M7.W.3 width markers of the trunk, and it has no recorded row.
Commit 578f954 gave the grade's top its own trunk rule of double spacing at the default width on M6
and M7. Runs gq4 and gt3 are the release build: ``make signoff`` at 8 threads from a fresh clone of
commit c7ab5ff, with ``build/`` a new empty folder, run once end to end in about three hours, which
also rebuilt 1.0 and the 1.1 ECO and judged all five layouts. A first clean run, from a fresh clone of 578f954 (the same flow, one
specification paragraph fewer), was cut off in detailed routing of both tops when the machine was
replaced, and its build folder was lost; nothing of it is quoted.

Runs e1 and e2 changed t9's final database into release 1.1's top by ``make eco1`` at 8 threads;
e1 lost the router's patches and overloaded a scan-enable net, and e2 is the release 1.1 layout
(`ECO record <eco1.rst>`__, `worst paths <worst_paths.rst>`_).

Runs q13, t8 and t9 were made with 8 threads (``make gds``) on the way to commit 8274a64, whose
flow they ran: q13 and t9 from exactly its files, t8 before the cfg chain's ceiling. Records of the
closure classes: `top power grid <top_power_grid.rst>`_, `port buffers <port_buffers.rst>`_,
`slew on long nets <long_net_slew.rst>`_, `clock slew on out_clk <out_clk_slew.rst>`_,
`core_clk window <core_clk_window.rst>`_, `partition hold margin <partition_hold.rst>`_, `clock
trunk routing rule <clock_trunk_rule.rst>`_. A first t8 run with the trunk's rule on M4 to M7 was
stopped in detailed routing at 54 markers.

Pictures in this folder:

.. list-table::
   :header-rows: 1

   * - Picture
     - Run
   * - ``flx_quadrant_routed.png``, ``flx_top_routed.png`` (below)
     - q13, t9
   * - ``flx_top_clock_structure.png``
     - t9
   * - ``flx_top_eco1_routed.png``, ``flx_top_eco1_clock_structure.png``
     - e2
   * - ``flx_quadrant_1200_routed.png``
     - gq3
   * - ``flx_top_1200_routed.png``, ``flx_top_1200_clock_structure.png``
     - gt3
   * - ``flx_quadrant_lp_routed.png``, ``flx_top_lp_routed.png``, ``flx_top_lp_clock_structure.png``
     - lq4, lt1

The worst setup and hold paths of runs q13, t9 and e2, of the grade's runs gq4 and gt3 and of the
low-power release runs, are in
`worst_paths.rst <worst_paths.rst>`_.

.. image:: flx_quadrant_routed.png
   :width: 45%

.. image:: flx_top_routed.png
   :width: 45%
