Full sign-off runs
==================

Release 1.3
-----------

``make signoff`` ran at 8 threads from a fresh clone of commit 85e199a with
``build/`` a new empty folder, once and end to end (11:32 to 14:57), and ended
with exit 0. Its seven sign-off runs:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``flx_quadrant``
     - SIGNOFF PASS, 30 checks (setup +32.7 ps, hold +10.7 ps, 27.37 mW)
   * - ``flx_top``
     - SIGNOFF PASS, 30 checks (setup +163.8 ps, hold +2.3 ps, 140.83 mW)
   * - ``flx_top_eco1``
     - SIGNOFF PASS, 31 checks (setup +153.0 ps, hold +8.2 ps, 140.87 mW)
   * - ``flx_quadrant_1200``
     - SIGNOFF PASS, 31 checks (setup +15.5 ps, hold +13.6 ps, 29.16 mW)
   * - ``flx_top_1200``
     - SIGNOFF PASS, 31 checks (setup +100.7 ps, hold +10.8 ps, 149.28 mW)
   * - ``flx_quadrant_lp``
     - SIGNOFF PASS, 31 checks (setup +18.3 ps, hold +10.9 ps, 16.95 mW)
   * - ``flx_top_lp``
     - SIGNOFF PASS, 31 checks (setup +159.1 ps, hold +9.4 ps, 91.49 mW)

The low-power layouts equal lq4 and lt1, whose rows ``runs/signoff.csv``
holds. In the same clone, on the same databases, ``signoff run --release`` on
each low-power level, each with its own ``--out``, gave SIGNOFF PASS, 31
checks each, ``record`` within 2% of the rows. Their verdict lines are in
``signoff_flx_quadrant_lp.txt`` and ``signoff_flx_top_lp.txt``.

Low-power build, development runs
---------------------------------

The low-power build's layouts of runs lq4 (partition) and lt1 (top), made by
``make gds`` at 8 threads from the files of commit 391e1cb, were judged in
the development build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/flx_quadrant_lp.toml``
     - SIGNOFF FAIL, 30 checks passed, ``record`` failed (no row yet)
   * - ``--record`` on lq4
     - SIGNOFF PASS, 30 checks (setup +18.3 ps, hold +10.9 ps, 16.95 mW)
   * - ``signoff run signoff/flx_top_lp.toml``
     - SIGNOFF FAIL, 29 checks passed, ``levels`` (the partition's plain run
       folder still held its first verdict) and ``record`` failed
   * - ``signoff run signoff/flx_quadrant_lp.toml`` again
     - SIGNOFF PASS, 31 checks
   * - ``--record`` on lt1
     - SIGNOFF PASS, 30 checks (setup +159.1 ps, hold +9.4 ps, 91.49 mW)

Release 1.2
-----------

``make signoff`` ran at 8 threads from a fresh clone of commit c7ab5ff with ``build/`` a new empty
folder, once and end to end (01:33 to 04:32), and ended with exit 0. Its five sign-off runs:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``flx_quadrant``
     - SIGNOFF PASS, 30 checks (setup +32.7 ps, hold +10.7 ps, 27.37 mW)
   * - ``flx_top``
     - SIGNOFF PASS, 30 checks (setup +163.8 ps, hold +2.3 ps, 140.83 mW)
   * - ``flx_top_eco1``
     - SIGNOFF PASS, 31 checks (setup +153.0 ps, hold +8.2 ps, 140.87 mW)
   * - ``flx_quadrant_1200`` (run gq4)
     - SIGNOFF PASS, 31 checks (setup +15.5 ps, hold +13.6 ps, 29.16 mW)
   * - ``flx_top_1200`` (run gt3)
     - SIGNOFF OPEN, 30 checks passed, ``record`` open as listed in ``signoff/pending``
       (setup +100.7 ps, hold +10.8 ps, 149.28 mW)

The 1.0 and 1.1 figures equal their recorded rows. In the same clone, on the same databases,
``signoff run --record`` on each grade level (SIGNOFF PASS, 30 checks each; the partition's row
unchanged, the top's row new) was followed by ``signoff run --release`` on each, with the pending
row removed: SIGNOFF PASS, 31 checks each, ``record`` within 2% of the rows. The release runs'
verdict lines are in ``signoff_flx_quadrant_1200.txt`` and ``signoff_flx_top_1200.txt``.

Release 1.1
-----------

Run e2, the ECO of run t9 that carries register map 1.1, was judged in full by ``signoff run
signoff/flx_top_eco1.toml --record``, with the released partition (run q13) as its macro. It gives
``SIGNOFF PASS`` with 30 checks passed (``antenna``, ``rebuilt``, ``faults`` and ``record`` not
applicable); the verdict lines are in ``signoff_flx_top_eco1.txt`` and the main figures in
``signoff.csv``. Its ``frozen`` check holds ports, pins, pin order, outline, placement and the
clock tree to run t9's final database, with the 177 swept cells and the 32 new registers listed
as exceptions, and its goals bound the change (``eco1.rst``). Setup is +153.0 ps at SS and hold
+8.2 ps at FF, against +163.8 ps and +2.3 ps on run t9; the worst paths are in
``worst_paths.rst``.

``make signoff`` from a fresh clone of commit 38dbfce (run records and sign-off files of 15f6e2b
pulled in before its sign-off runs) rebuilt runs q13, t9 and e2 byte for byte, GDS by content and
SPEF but for its date. Its verdicts:

.. code-block:: text

   SIGNOFF PASS flx_quadrant: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS flx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL flx_top_eco1 (not signed off): 22 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: antenna, rebuilt, faults

Every failed check of the third run names the missing patched bench (``there is no file
build/flx_top_eco1/src/tb/flx_stream_checker.sv``): ``make eco1`` wrote the patched RTL copy but
not the bench copy, which only ``make eco1-bench`` had made in the working build. Commit 49497bf
makes ``make eco1`` write both. After it, in the same clone, ``make eco1`` wrote only the bench
copy and the run was repeated:

.. code-block:: text

   SIGNOFF PASS flx_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS flx_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults   (--release)
   SIGNOFF PASS flx_quadrant: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)

Closure runs
------------

Runs q13 (partition) and t9 (top) were made from the files of commit 8274a64 and judged in full by
``signoff run --record``, the partition first; the verdict lines are in ``signoff_flx_quadrant.txt``
and ``signoff_flx_top.txt`` and the main figures in ``signoff.csv``. Both give ``SIGNOFF PASS``,
29 checks each, with ``signoff/pending`` empty.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - flx_quadrant, run q13
     - flx_top, run t9
   * - setup, worst (SS)
     - +32.7 ps
     - +163.8 ps
   * - hold, worst (FF)
     - +10.7 ps, ``evt_time[6]`` into the event FIFO
     - +2.3 ps, ``dead_time_setting[3]_reg`` to ``ctl_dead_time[3]_reg``
   * - static drop, VDD / VSS
     - 0.42% / 0.30% (limit 1%)
     - 0.87% / 1.00% (limit 2%)
   * - worst slew, SS (limit 320 ps)
     - 275.6 ps
     - 268.8 ps
   * - worst clock slew, TT (limit 60 ps)
     - 32.4 ps
     - 24.3 ps
   * - power (workload)
     - 27.37 mW
     - 140.83 mW, each partition at its own run's 27.37 mW
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - die area (goal)
     - 8,210.5 um2 (8,211)
     - 48,982 um2 (49,000)

The top's hold margin at FF (+2.3 ps) rests on the repair stage's margin of 3 ps at the top; it was
+6.4 ps on run t7. The worst setup and hold paths of both runs, with the lines of each path that
set it, are in ``worst_paths.rst``.

``make signoff`` then ran from a fresh clone of commit 8274a64 with ``build/`` a new folder. Before
its sign-off runs started, ``runs/signoff.csv`` of commit 8c151de was pulled into the clone; no layout
stage reads it. Every database, netlist, DEF and view of both levels came out byte-equal to those
of runs q13 and t9, and the GDS files differ only in their time stamps. Its verdicts:

.. code-block:: text

   SIGNOFF PASS flx_quadrant: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS flx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN PASS flx_quadrant
   SCAN PASS flx_top
   FLAT TIMING PASS
   PASS static drop of VDD, both levels: 9.05 mV (1.29%), limit 21 mV
   PASS static drop of VSS, both levels: 9.10 mV (1.30%), limit 21 mV
   XCHECK PASS

``signoff run --release`` on the layout of runs q13 and t9 gave SIGNOFF PASS at both levels, 30
checks each.

Runs of commit e7ea083
----------------------

Both levels were judged in full by ``signoff run`` at commit e7ea083, the partition (run q12)
first and then the top (run t7) against the partition's views and GDS. The verdict lines are in
``signoff_flx_quadrant.txt`` and ``signoff_flx_top.txt``, and the main figures in ``signoff.csv``.

The partition gives ``SIGNOFF PASS`` on all 27 checks that apply. Its tightest figures are setup
+26.1 ps at SS and hold +0.2 ps at FF, static drop 0.42% (limit 1%) at 27.4 mW of workload
power, and clock skew 21.4 ps. Two earlier runs on the way found what had to change first:

.. list-table::
   :header-rows: 1

   * - Run
     - Failed
     - Cause
     - Fix
   * - q10 (trial copy)
     - ``electrical``, ``parasitics``, ``power``, ``ir``, ``crossings``
     - ports unbuffered; scan-out buffers named with brackets; no crossing listed
     - ``buffer_ports``; plain names; five ``[[crossing]]`` entries
   * - q11
     - ``routing`` (7,944 ``Min_Area`` markers on M2 and more), ``drc``, ``lvs``
     - the repair stage extracted the routed database and then wrote it, and extraction drops
       the router's patches
     - the routing stage writes its database before extraction and its SPEF after; the repair
       stage reads that SPEF and copies a clean database unchanged
   * - q12
     - none
     -
     -

The top gives ``SIGNOFF FAIL`` with 26 checks passed, among them ``slack`` (setup +162.9 ps at
SS, hold +6.4 ps at FF), ``drc``, ``lvs``, ``mutants`` (28 of 30 and 20 of 20) and ``levels``,
which rests on the partition's passing run. It fails three, each listed in ``signoff/pending``,
which did not yet exist when the run started:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 10 pins over; worst place1652/A 0.3479 ns (at most 0.32)
         fail port_buffers: 128 ports meet logic with no buffer or pad between: q0_evt_addr[0], ...
   FAIL  clocks       20 of 22 items passed
         fail slew/func/TT: 70.867 ps (at most 60), out_domain_rst_n_reg/CLK; 1 of 1197 pins over
   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 2.62 % (at most 2), 18.3 mV at u_quadrant2 (47.268, 47.967)
         fail drop/VDD: 2.5954 % (at most 2), 18.2 mV at u_quadrant1 (197.748, 149.865)

Run again alone with the rows in place (``--only electrical,clocks,ir``), the three give OPEN.

The drop at the top is worst at the partitions' supply pins, with the bumps 40 um apart. The
partition's own drop of 2.9 mV adds to it, so both levels together reach 3.01% on VDD
(``make ir-combined``), just over the 3% that the two shares allow. The top's event ports run
straight into partition pins across the 2 um margin, with no row at the top for a buffer, and
sign-off counts the partition pin as logic. Slew at SS exceeds the Liberty limit on ten long nets
that the repair stage does not treat yet.

The project's own checks ran on the same final databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing`` (both netlists in ``sta``, each partition copy with its own SPEF)
     - pass: func SS +64.6 / +19.7 ps, func FF +301.1 / +6.4 ps, shift SS +377.4 / +25.5 ps,
       shift FF +538.4 / +6.4 ps (setup / hold), every net annotated
   * - ``make scan-sim LEVEL=flx_top`` (full chip, both netlists)
     - pass: 24 of 24 chains, 12,117 flops, none crossing a domain or ending on a synchronizer
   * - ``make clock-report`` (both levels)
     - partition pass; top fails on the core skew only, 100.1 ps against 100 ps
   * - ``make layout-targets`` (both levels)
     - pass: SLVT 0.57% and 0.17%, channels 11.93 um
   * - ``make ir-combined``
     - fail on VDD, 21.08 mV (3.01%); VSS 20.44 mV passes
   * - ``bash tests/xcheck.sh`` (four-state, Icarus)
     - pass at the landing's CI run

``make signoff`` was not run from a clean checkout: every stage above ran through ``make`` in one
build folder, and its figures come from those stages. A clean run takes about two hours at 8
threads and is the next work, together with the misses above.
