Flat timing of the 1.2 GHz grade at its own clocks
==================================================

Fault
-----

Release 1.2 reported flat timing across both levels as passed at func SS +123.6 / +26.6 ps and
FF +322.4 / +10.8 ps (setup / hold). That session was not timed at the grade's clocks:
``tests/flat/flat_timing.tcl`` read ``constraints/flx_top.MODE.sdc`` whatever top it was given,
and its ``constrain_partition`` restated the partition's crossing bounds by hand, with the
released 1600 ps on the event FIFO's words. ``make signoff`` ran it on the grade's layouts
(``FLAT_TOP=build/signoff/flx_top_1200``, ``FLAT_PARTITION=build/signoff/flx_quadrant_1200``),
so ``core_clk`` was timed at 941 ps and ``cfg_clk`` at 1882 ps. The grade partition's own
sign-off at 833 ps gives +15.5 ps, and 15.5 + (941 - 833) = 123.5 ps, the flat figure.

Mend
----

Commit fa69663. ``tests/flat/run_flat.py`` reads the SDC files of each mode from the level's own
sign-off configuration (``signoff/NAME.toml`` for ``build/signoff/NAME``), and fails where a
folder has none. ``flat_timing.tcl`` reads the top's files and records what the partition's files
set, in an interpreter of its own: their clock periods must equal the top's, and their crossing
bounds are restated on each copy, the last on a start and end kept (1500 ps on the grade's
words). The report names the files, the periods timed and the bounds set
(``tests/flat/README.rst``).

``tests/flat/check_bad_inputs.sh`` ran on inputs written by ``tests/flat/write_inputs.tcl`` from
the grade's placed databases (``--clocks ideal``), and each of its six cases failed for its own
reason; the new case of a partition configuration at another period failed with::

  Error: flat_timing.tcl, 185 clock periods differ: partition core_clk 941 ps, top core_clk 833 ps

It ran again on the grade's routed sign-off outputs of the build below, and each case again
failed for its own reason.

Runs
----

Run f1 is the flat check of ``make signoff`` as it stood (commit 97bf8e0), run f2 the mended
check (commit fa69663). Both read the sign-off outputs of one release build: ``make signoff`` at
8 threads from a fresh clone of commit 97bf8e0 with ``build/`` a new empty folder, which rebuilt
every release's layouts (the grade's are runs gq4 and gt3). Each session is one OpenSTA thread,
four at a time.

Worst setup / hold slack in ps, f1 (before) against f2 (after):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Top
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - 1.2 grade, f1 (941 / 1882 ps)
     - +123.6 / +26.6
     - +322.4 / +10.8
     - +446.7 / +32.1
     - +556.1 / +10.8
   * - 1.2 grade, f2 (833 / 1666 ps)
     - +15.6 / +26.6
     - +214.4 / +10.8
     - +446.7 / +32.1
     - +556.1 / +10.8
   * - 1.0, f1 and f2
     - +62.4 / +24.3
     - +319.7 / +2.3
     - +405.0 / +24.3
     - +527.0 / +2.3
   * - 1.1, f1 and f2
     - +62.4 / +34.2
     - +323.6 / +8.2
     - +401.7 / +34.2
     - +525.0 / +8.2
   * - 1.3, f1 and f2
     - +31.5 / +40.6
     - +301.9 / +9.4
     - +446.1 / +43.5
     - +550.4 / +9.4

Every session of both runs passed, with 0 failing endpoints, every net annotated and no uncovered
crossing. The grade's ``core_clk`` group fell by 108 ps at both corners (123.6 to 15.6 at SS,
322.4 to 214.4 at FF) and its ``cfg_clk`` group by 108 ps too (317.5 to 209.5 at SS, 584.1 to
476.1 at FF), since a path between the two clocks gets one core period. Hold and shift mode are
the same in both runs, since hold does not depend on the period and shift runs at 10 ns in every
release. The figures of 1.0, 1.1 and 1.3 are the same to the digit in f1 and f2, and equal to their
release notes; f2's sessions there read ``constraints/flx_top.MODE.sdc`` and
``constraints/flx_quadrant.MODE.sdc`` (1.0, 1.1) and the ``_lp`` files, which source them
(1.3), with ``core_clk`` at 941 ps and ``cfg_clk`` at 1882 ps.

Tool lines of f2 on the grade (``summary.txt``)::

  configurations: top signoff/flx_top_1200.toml, partition signoff/flx_quadrant_1200.toml
  func constraints: top constraints/flx_top_1200.func.sdc, partition constraints/flx_quadrant_1200.func.sdc
  func clock periods (ps): cfg_clk=1666.0 core_clk=833.0 evt_clk_n=2500.0 evt_clk_s=2500.0 out_clk=2500.0
  shift constraints: top constraints/flx_top_1200.shift.sdc, partition constraints/flx_quadrant_1200.shift.sdc
  shift clock periods (ps): cfg_clk=10000.0 core_clk=10000.0 evt_clk_n=10000.0 evt_clk_s=10000.0 out_clk=10000.0
  mode   corner  setup_wns_ps  hold_wns_ps  failing_setup/hold  unannotated  seconds  result
  func   SS      15.6          26.6         0/0                 0            236      pass
  func   FF      214.4         10.8         0/0                 0            210      pass
  shift  SS      446.7         32.1         0/0                 0            74       pass
  shift  FF      556.1         10.8         0/0                 0            84       pass
  FLAT TIMING PASS

Partition bounds set on each copy (``func_SS/timing.rpt``, as on ``u_quadrant0``)::

      700 ps  from ports evt_rst_n to cells {*u_event_fifo*u_evt_reset*stage1* *u_event_fifo*u_evt_in_core_reset*stage1*}
      700 ps  from clocks evt_clk to cells {*u_event_fifo*u_write_pointer_sync*stage1* *u_event_fifo*u_drop_sync*stage1*}
     1500 ps  from cells *u_event_fifo*storage* to clocks core_clk
      700 ps  from clocks core_clk to cells *u_event_fifo*u_read_pointer_sync*stage1*
     2300 ps  from clocks core_clk to cells {*u_event_fifo*u_enable_sync*stage1* *u_event_fifo*u_read_in_evt_reset*stage1*}

Worst setup by group at SS, func (f2 on the grade)::

  group            setup_ps  failing    hold_ps  failing
  core_clk             15.6        0       26.6        0
  cfg_clk             209.5        0       32.1        0
  evt_clk_n           169.5        0       50.2        0
  evt_clk_s           168.4        0       50.2        0
  out_clk             828.2        0       53.5        0
  path delay          446.7        0          -        -

The worst ``core_clk`` path is inside a partition, the divider lane's estimate check
(``u_quadrant1/u_converter.g_lane[0].u_lane.estimate8[1]_reg`` to ``check_sum9[9]_reg``), the
path that sets the grade partition's own sign-off slack of +15.5 ps. The worst ``cfg_clk`` path is
a partition status bit into the register file's read data (``u_quadrant3/sts_stalls[16]_reg`` to
``axil_rdata[16]_reg``), +209.5 ps. The worst path into the partitions is the top's reset register
into the valid array (``core_domain_rst_n_reg`` to ``u_quadrant2/u_valid_array.valid[816]_reg``),
+151.7 ps, so the 340 ps and 385 ps split of ``core_rst_n`` and ``ctl_*`` at 833 ps holds with the
sum. No path fails at 833 ps, so no layout changed.
