Canopus-FLX release notes
=========================

Release 1.0
-----------

Release 1.0 is the first signed-off layout of Canopus-FLX: the block ``flx_top`` with four
placements of the hardened partition ``flx_quadrant``, in ASAP7, at ``core_clk`` 1062.5 MHz
(941 ps). The RTL is that of commit c528aa4, frozen since. The release commit is named in the
README and in the last section below.

Layout and figures
~~~~~~~~~~~~~~~~~~

The layout of both levels is built by the flow of commit 8274a64. Its figures come from runs q13
(partition) and t9 (top), made with 8 threads from exactly those files, and from the full sign-off
run of each level on that layout (``signoff run --record``), whose main figures stand in
``runs/signoff.csv``. Both runs give SIGNOFF PASS with ``signoff/pending`` empty.

``make signoff`` from a fresh clone of 8274a64, with ``build/`` a new folder under /var/cache,
rebuilt both levels from the committed files. Its partition databases and views, and its top
databases through global routing, are byte-equal to those of runs q13 and t9, and the GDS files
differ only in their time stamps. Before its sign-off runs, ``runs/signoff.csv`` of commit 8c151de
was pulled into the clone; no layout stage reads it. Both levels gave SIGNOFF PASS, 30 checks each,
with ``record`` within 2% of ``runs/signoff.csv``, and the scan flush, flat timing, clock report,
layout targets, combined drop and four-state check all passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``flx_quadrant``
     - ``flx_top``
   * - sign-off (``signoff run --record``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - release bars (``signoff run --release``, on the same layout)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup, SS
     - +32.7 ps
     - +163.8 ps
   * - hold, FF
     - +10.7 ps
     - +2.3 ps
   * - static drop, VDD / VSS
     - 0.42% / 0.30% (limit 1%)
     - 0.87% / 1.00% (limit 2%)
   * - both levels together
     - 1.29% / 1.30% (limit 3%)
     -
   * - core_clk over every core flop of both levels
     - 337.6 to 366.8 ps, skew 29.2 ps (limit 100 ps)
     -
   * - die
     - 90.50 x 90.72 um, 8,210.5 um2
     - 245.01 x 199.92 um, 48,982 um2
   * - power, workload
     - 27.4 mW
     - 140.8 mW

The project's own checks of the layout pass on the same databases: scan flush of all 24 chains
(12,117 flops), the four-state check, flat timing across both levels in ``func`` and ``shift`` at SS
and FF, the clock report, the layout targets and the combined drop.

Design and verification
~~~~~~~~~~~~~~~~~~~~~~~

The RTL of both levels is full size with one divider lane (``LANES`` = 1). The reference model
(``model/``) and its golden frames (``tests/cases/``) pass 26 model tests. The top-level
testbench passes its 14 runs, reset sweeps included, and the mutants of both levels and the
four-state check pass, with 100% of lines and branches covered at both levels in CI. The
constraints of both levels are written for ``func`` and ``shift``. The specification, interface,
integration notes and review table are in ``doc/``, and the changed plan of the closure work was
reviewed before its first run (rows 15 to 20 of ``doc/design_review.rst``).

Hand-off
~~~~~~~~

``make handoff`` collects the hand-off files from the final databases into ``build/handoff/`` with a
manifest of sizes and checksums. The integration notes describe each file. The partition's LEF and
Liberty views are also committed under ``views/``.

.. list-table:: Files of ``make handoff`` from the fresh clone's build of 8274a64, in bytes
   :header-rows: 1
   :widths: 50 50

   * - File
     - Size
   * - ``flx_quadrant.gds``
     - 29,057,516
   * - ``flx_quadrant.lef``
     - 31,647
   * - ``flx_quadrant_ss.lib, _tt.lib, _ff.lib``
     - 177,843 / 177,512 / 177,376
   * - ``flx_quadrant.v``
     - 5,161,690
   * - ``flx_quadrant.spef``
     - 29,936,932
   * - ``flx_quadrant.func.sdc, .shift.sdc``
     - 5,128 / 5,108
   * - ``flx_top.gds``
     - 57,620,448
   * - ``flx_top.lef``
     - 55,513
   * - ``flx_top_ss.lib, _tt.lib, _ff.lib``
     - 257,660 / 257,392 / 257,111
   * - ``flx_top.v``
     - 9,279,379
   * - ``flx_top.spef``
     - 17,759,395
   * - ``flx_top.func.sdc, .shift.sdc``
     - 6,954 / 6,691

The GDS files differ from those of runs q13 and t9 only in their time stamps. One SPEF of each level
serves every corner, since the kit has one extraction rule set.

Open items
~~~~~~~~~~

- Four lane mutants that survive the sign-off tool's draw are neither killed nor proved
  equivalent. At the top they are ``error_sum5[7]`` stuck at 0 and ``error6[0]`` inverted, in the
  partition ``error_carry5[9]`` stuck at 0 and an inverted ``estimate_rows[1][3]``. ``make
  lane-mutants`` (outside CI) runs a miter of the lane against each on SBY, with smtbmc z3 or abc
  pdr. Every proof stays undecided at its 20 minute limit, so the target fails and lists each
  mutant as unproven. The same miter finds a counterexample for a control mutant.
- The partition's bench-side control mutant (``flx_rmw_pipe.sv``, the accumulate stage left out of
  the busy term) raises ``sts_idle`` one cycle early, which the top-level testbench cannot see.
- The testbench's earlier ``reset_min`` run does not sweep an event's crossing, since its event
  reset waits seven event cycles, and ``reset_sweep`` covers that crossing. One reset mutant of the
  stream FIFO's write side (unblocked before the acknowledgement drops) passes every run and is
  taken as near-equivalent, because the write pointer is already zero then.
- The trunk's rule of double width and spacing applies on M6 and M7 only, and the router takes the
  trunk on M4 and M5 at their default width. OpenROAD's global router has no layer range for one
  net, and the rule on M4 and M5 broke their rectangle-only rule (``runs/clock_trunk_rule.rst``).
- The four partition pins are reached within 6.9 ps, 13.1 ps inside their 20 ps limit, which is
  short of the 15 ps kept by every other limit of the clock report. The south arm's net is the
  longer one.
- The delay chains are set on the routed arrivals in steps of one buffer (31 to 33 ps), so the
  top's groups land within half a step of the partition flops' mean, not exactly on it.
- The top's hold margin at FF is 2.3 ps (``dead_time_setting[3]_reg`` to
  ``ctl_dead_time[3]_reg``), from a repair margin of 3 ps at the top.
- The gate-enable flops stand 10 to 39 um from their gates, where the specification places them
  beside the gate. Their paths keep over 480 ps of slack.
- The scan flops have only an inverted output, so an inverter stands between each gate-enable flop
  and its gate. The enable paths keep over 480 ps of slack.
- The divider lane's data registers, the reset synchronizers and the top's reset register have no
  reset of their own. Every other flop resets synchronously.
- Flat timing restates the partition's crossing bounds by hand (closed from commit fa69663, whose
  flat check takes them from the partition's own SDC files), and the combined drop adds the
  partition's worst drop anywhere to the top's worst at the partition's pins.
- Sign-off's ``drc`` runs the deck on a draw of windows by seed, 36 of the partition's 100 and 100
  of the top's 500.
- The kit has one extraction rule set, so one SPEF of each level serves every corner.
- The SRAM views of the kit are typical only and have no layout, so SRAM-related timing is an
  estimate, the GDS holds the SRAMs as empty cells and sign-off takes them as their LEF pins.

Rebuilding
~~~~~~~~~~

From a clean checkout, with ``build/`` a link to an empty folder:

.. code-block:: text

   make signoff      # both levels to GDS, the full sign-off run of each, the own checks
   make handoff      # the hand-off files, from the final databases

Release commit
~~~~~~~~~~~~~~

Release 1.0 is the commit that adds these notes; the README names it. It differs from 8274a64,
whose flow built the layout, only in documents, run records, ``runs/signoff.csv``, the hand-off
rules and the partition's committed views, none of which the layout stages read.

Release 1.1
-----------

Release 1.1 adds the FRAMES_READ register at 0x028 and moves ID to 0x464C5802, whose low byte is
the register map's revision (``doc/interface.rst``). Nothing else changes: no port, clock,
partition or other register. The change is a functional ECO of release 1.0's top, so that the 1.0
RTL and flow stay as they are and ``make`` still rebuilds the 1.0 databases exactly. The layout is
``flx_top_eco1``, whose cell is still ``flx_top``, with the released ``flx_quadrant`` in all four
placements.

What changed
~~~~~~~~~~~~

- ``eco/flx_top_eco1.rtl.patch``: the counter in ``flx_sequencer`` (one count for each full
  buffer that the frame reader frees, cleared by CLEAR bit 4 with FRAMES, OVERRUNS and
  STROBE_ERRORS, the clear winning over a release in the same cycle), its read at 0x028 in
  ``flx_axil_regs``, and the new ID.
- ``eco/flx_top_eco1.tb.patch``: the testbench checks FRAMES_READ against the frames taken at the
  stream port in every run, its clear, reset value, read-only access, 0x02C and the new ID. The
  counter's unit testbench (``tests/eco1``, ``make eco1-counter``) checks a clear against a
  release in one cycle and the wrap at 2^32, which the ports cannot show.
- The build applies both patches to copies of ``rtl/`` and ``tb/``. The patched testbench passes
  14 of 14 runs, and all 14 fail on the 1.0 RTL. The counter's unit testbench, the four-state
  check and the sign-off tool's ``design`` and ``bench`` checks of the patched copy pass, in CI.
- ``make eco1``: the patched RTL is synthesized with the released script, ``flow/eco_cones.py``
  finds the 33 changed register inputs and the 32 new registers and writes their cones as netlist
  edits, and ``flow/eco1_flx_top.tcl`` applies them to 1.0's final database of the top, sweeps 177
  released gates, stitches the new scan flops into a ``core_clk`` chain, hangs them on the nearest
  ungated ``core_clk`` leaves, repairs hold at 10 ps with buffers only, legalizes the new cells
  with every released cell locked and routes 969 nets again. The released final stage and GDS
  script finish it. ``doc/eco.rst`` describes the method and ``runs/eco1.rst`` the runs.
- ``signoff/flx_top_eco1.toml`` includes the locked limits of ``flx_top``. Its frozen comparison
  holds the ports, pins, pin order, outline, placement and clock tree of 1.0's final database, and
  its goals bound the change and keep 5 ps of hold at the top.

The change and the ECO method were reviewed before the first ECO run (rows 21 to 27 of
``doc/design_review.rst``).

Layout and figures
~~~~~~~~~~~~~~~~~~

The layout of the 1.1 top is run e2, made by ``make eco1`` at 8 threads from the files of commit
a322d88 on the databases of runs q13 and t9. Its full sign-off run gives SIGNOFF PASS, and every
own check passes on it (``runs/eco1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0 top (run t9)
     - release 1.1 top (run e2)
   * - sign-off (``signoff run --record``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, SS
     - +163.8 ps
     - +153.0 ps
   * - hold, FF
     - +2.3 ps
     - +8.2 ps
   * - cells added, removed, moved, resized
     -
     - 616, 177, 0, 0
   * - nets rerouted
     -
     - 1,260
   * - static drop, VDD / VSS
     - 0.87% / 1.00%
     - 0.87% / 1.00%
   * - core_clk over every core flop of both levels
     - 337.6 to 366.8 ps, skew 29.2 ps
     - 337.9 to 370.0 ps, skew 32.1 ps
   * - power, workload
     - 140.8 mW
     - 140.9 mW

``make signoff`` ran from a fresh clone of commit 38dbfce with ``build/`` a new folder; before its
sign-off runs, the run records and sign-off files of commit 15f6e2b (among them ``runs/signoff.csv``
with run e2's figures) were pulled into the clone, and no layout stage reads them. It rebuilt the
partition, the 1.0 top and the ECO from the committed files, byte-equal to runs q13, t9 and e2 (the
GDS files equal by content, the SPEF files but for their date). ``flx_quadrant`` and ``flx_top``
gave SIGNOFF PASS, 30 checks each, and every own check of both tops passed but the 1.1 top's
combined drop. The ``flx_top_eco1`` run failed the nine checks that run the bench, because
``make eco1`` did not write the patched bench copy, and the combined drop had no ``ir`` of that run
to read. Commit 49497bf makes ``make eco1`` write it. In the same clone at that commit, ``make
eco1`` wrote only the bench copy, and the ``flx_top_eco1`` sign-off run was repeated.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run in the fresh clone
     - Verdict
   * - ``signoff run signoff/flx_quadrant.toml`` (``make signoff``)
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/flx_top.toml`` (``make signoff``)
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/flx_top_eco1.toml``, repeated after 49497bf
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/flx_quadrant.toml --release``
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/flx_top_eco1.toml --release``
     - SIGNOFF PASS, 31 checks
   * - own checks on both tops (scan flush, flat timing, clock report at SS and FF, layout
       targets, four-state check of both RTL sets)
     - pass
   * - combined drop of the 1.1 top, from the repeated run
     - pass, 1.29% VDD and 1.30% VSS

``make handoff`` collects the 1.1 top into ``build/handoff/flx_top_eco1/``, under the cell name
``flx_top``. Its LEF is the 1.0 top's, byte for byte.

Open items
~~~~~~~~~~

- FRAMES_READ counts a frame that a stream reset drops while it is read, since that frame frees
  its buffer, and no counter shows frames lost to a stream reset (``doc/interface.rst``).
- The top-level testbench cannot see which of a clear and a release wins in one cycle, nor reach
  the counter's wrap, and a mutant in which the release wins passes all its runs. The counter's
  unit testbench (``tests/eco1``, with hierarchical forces) catches that mutant and checks the
  wrap.
- The ECO copies the patched netlist's whole read-data cones (555 new gates, 177 released gates
  swept), where a term in front of the 33 changed registers would have served with about 100
  cells. The detailed router moved 291 neighbouring nets beyond the 969 that the ECO routed anew.
- ``flow/eco_cones.py`` matches nets by support and by values over 65,536 states, which is
  evidence only. Sign-off's ``equiv`` of the ECO layout against the patched synthesis is the
  proof.
- The open items of release 1.0 stand, except the top's hold margin. The ECO repaired hold at
  10 ps, and the 1.1 top keeps +8.2 ps at FF.

Release 1.1 commit
~~~~~~~~~~~~~~~~~~

Release 1.1 is the commit that adds this section; the README names it. The layout of run e2 was
built by the flow of commit a322d88, and ``make signoff`` from a fresh clone of 38dbfce, whose
flow is the same, rebuilt it byte for byte. Commit 49497bf differs from that flow only in writing
the patched bench copy in ``make eco1``. Later
commits change documents and run records only. Release 1.0 stays the commit ebccb0d and its layout
``flx_top``, which ``make`` still rebuilds.

Release 1.2
-----------

Release 1.2 is the 1.2 GHz speed grade of the 1.1 block: ``core_clk`` at
833 ps and ``cfg_clk`` at 1666 ps, still edge-aligned 2:1, with the function
of release 1.1 (register map revision 1.1, ID ``0x464C5802``), the outline,
pins, pin order and supply pins of the 1.0 top and partition, and the
event and stream clocks, port budgets in ns and scan shift mode of the
earlier releases. Both levels are implemented from RTL: the partition
``flx_quadrant_1200`` and the top ``flx_top_1200``, whose cells are still
``flx_quadrant`` and ``flx_top``, by the released flow in build folders of
their own (``build/flx_quadrant_1200``, ``build/flx_top_1200``). Releases
1.0 and 1.1 stay as they were, and ``make`` still rebuilds them. The plan is
the specification's speed grade section, reviewed before the grade's first
flow run (rows 28 to 36 of ``doc/design_review.rst``).

What changed
~~~~~~~~~~~~

- No RTL change. The grade is built from a copy of release 1.1's RTL (``rtl/``
  with ``eco/flx_top_eco1.rtl.patch``); no path class of the timing study
  (run s1, ``runs/grade1200_study.rst``) called for one.
- Constraints of their own, ``constraints/*_1200.{func,shift}.sdc``: the
  periods, and in the partition 420 ps of input delay on ``ctl_*`` and
  ``core_rst_n`` and a 1500 ps bound on the event FIFO's words, as the
  specification's speed grade section derives them.
- Settings read after the released ones (``flow/settings_*_1200.tcl``): the
  released partition outline, SLVT stop at 20% per stage, hold margins of 14
  and 15 ps in the partition and 12 and 10 ps at the top, the gate-enable flops
  locked beside their gates, and a clock trunk rule of double spacing at the
  default width on M6 and M7.
- Flow options, each empty for 1.0 and 1.1: ``PARTITION_DIR`` (the top built
  on another partition's views), ``GRADE_SETTINGS``, ``SYNTH_VTS``,
  ``ECO_SPLIT`` (``flow/eco_split.tcl``, the load split of a net whose routed
  slew stays over its limit after repair), ``lock_gate_enables`` and
  ``trunk_ndr_width``; the grade's make rules are in ``flow/grade1200.mk``.
- Sign-off configurations ``signoff/flx_quadrant_1200.toml`` and
  ``signoff/flx_top_1200.toml`` with the locked limits of each level, a
  frozen comparison of ports, pins, pin order and outline against 1.0's
  final databases, goals of 833 ps and of hold at the top, and the
  grade's partition views under ``views/grade1200/`` held by ``[[rebuilt]]``.
- ``make signoff`` builds and judges the grade beside 1.0 and 1.1, ``make
  handoff`` collects it into ``build/handoff/grade1200/``, and ``make ci``
  runs the grade's ``lock``, ``design`` and ``bench`` on its copy and its
  partition through global placement with ``signoff run --early``.

Layout and figures
~~~~~~~~~~~~~~~~~~

The figures are those of the release build: ``make signoff`` at 8 threads
from a fresh clone of commit c7ab5ff, with ``build/`` a new empty folder,
started once and run end to end (about three hours). Its grade layouts are
runs gq4 and gt3 (``runs/grade1200_closure.rst``). The table's grade column
is from the release runs on them; the 1.1 column from the same build's run
of ``flx_top_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 1.1 top
     - grade partition
     - grade top
   * - period
     - 941 ps
     - 833 ps
     - 833 ps
   * - setup, SS
     - +153.0 ps
     - +15.5 ps
     - +100.7 ps
   * - hold, FF
     - +8.2 ps
     - +13.6 ps (goal 10 ps)
     - +10.8 ps (goal 5 ps)
   * - SLVT share of logic cells
     - 0.13%
     - 0.69%
     - 0.17%
   * - static drop, VDD / VSS
     - 0.87% / 1.00%
     - 0.38% / 0.36% (limit 1%)
     - 0.93% / 1.07% (limit 2%)
   * - both levels, VDD / VSS
     - 1.29% / 1.30%
     -
     - 1.48% / 1.61% at the scaled SRAM power (limit 3%)
   * - core_clk over every core flop of both levels
     - 337.9 to 370.0 ps, skew 32.1 ps
     -
     - 330.1 to 362.7 ps, skew 32.6 ps (FF 188.8 to 214.9 ps, 26.1 ps)
   * - core_clk partition pins
     - spread 7.0 ps
     -
     - 207.2 to 210.9 ps, spread 3.7 ps
   * - gate enables, setup
     - +481.4 to +541.5 ps
     -
     - +397.3 to +451.9 ps; each flop 0.59 to 1.35 um from its gate
   * - power at the workload
     - 140.87 mW
     - 29.16 mW
     - 149.28 mW with the four partitions
   * - leakage
     - 0.520 mW (cells 4.4 uW)
     - 0.526 mW (cells 10.0 uW)
     - 0.520 mW (cells 4.2 uW)
   * - cells
     - 13,200
     - 23,831
     - 12,778

Setup at SS and hold at FF are sign-off's ``slack``, each the worst of the
three corners. The
grade's worst paths are in ``runs/worst_paths.rst``: the partition's setup
is the divider lane's estimate check, and its hold an event input; the top's
setup is ``frame_start`` at its 470 ps budget, and its hold ``axil_wdata[5]``
into the register file. The leakage is the SRAM views' 515.6 uW at each level
and the cells' share beside it (``tools/power_summary.py``). The SRAM views
are typical only, so SRAM-related timing and power are estimates.

Release build and release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run in the fresh clone of c7ab5ff
     - Verdict
   * - ``signoff run signoff/flx_quadrant.toml`` (``make signoff``)
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/flx_top.toml`` (``make signoff``)
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/flx_top_eco1.toml`` (``make signoff``)
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/flx_quadrant_1200.toml`` (``make signoff``)
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/flx_top_1200.toml`` (``make signoff``)
     - SIGNOFF OPEN, 30 checks passed; ``record`` open, as listed in
       ``signoff/pending`` at c7ab5ff (no recorded row for this layout)
   * - own checks of ``make signoff``: scan flush of both partitions and of
       the three tops (full chip), flat timing of the three tops at SS and
       FF in both modes, clock report at SS and FF and layout targets of
       every layout, combined drop of 1.0, 1.1 and the grade, four-state
       check of the three RTL sets
     - pass; ``make signoff`` exit 0. Its flat check of the grade read the
       released constraints (``core_clk`` 941 ps, ``cfg_clk`` 1882 ps) and
       is no figure of the grade; see below
   * - ``signoff run signoff/flx_quadrant_1200.toml --record``
     - SIGNOFF PASS, 30 checks; its figures equal the recorded row of gq3
   * - ``signoff run signoff/flx_top_1200.toml --record``
     - SIGNOFF PASS, 30 checks (``record`` not applicable while recording); the
       row of ``flx_top_1200`` in ``runs/signoff.csv``
   * - ``signoff run signoff/flx_quadrant_1200.toml --release``
     - SIGNOFF PASS, 31 checks, ``record`` within 2% of the row
   * - ``signoff run signoff/flx_top_1200.toml --release``
     - SIGNOFF PASS, 31 checks, ``record`` within 2% of the row

The record runs and release runs ran in the same clone after ``make
signoff``, on its databases, with the pending row of the top's record
removed; each had its own ``--out`` folder. ``--release`` takes no
``--record``, so each level had a record run first.

Flat timing at the grade's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat check of release 1.2's commit times every top with
``constraints/flx_top.MODE.sdc`` and the released crossing bounds. From
commit fa69663 it times each level with the SDC files of its own sign-off
configuration, for the grade ``constraints/*_1200.MODE.sdc`` (``core_clk``
833 ps, ``cfg_clk`` 1666 ps, 1500 ps on the event FIFO's words). Run f2, that
check on the grade's layouts gq4 and gt3 as ``make signoff`` rebuilt them
from a fresh clone of commit 97bf8e0 (every recorded sign-off figure equal to
the grade's rows), passes: func SS +15.6 / +26.6 ps, func FF +214.4 /
+10.8 ps, shift SS +446.7 / +32.1 ps, shift FF +556.1 / +10.8 ps (setup /
hold). The worst setup path is the divider lane's estimate check inside a
partition, the path of the partition's own +15.5 ps; the worst path into the
partitions, the top's reset register into the valid array, keeps +151.7 ps
(``runs/flat_grade1200.rst``). No layout changed.

Hand-off
~~~~~~~~

``make handoff`` in the same clone collected the grade into
``build/handoff/grade1200/``, under the cell names ``flx_quadrant`` and
``flx_top``, with the SDC of each level by mode. Its partition LEF and
Liberty are those committed under ``views/grade1200/``, which sign-off's
``rebuilt`` holds equal to the built ones. The grade's top LEF is the 1.0
top's, byte for byte; its partition LEF differs from 1.0's only in the
extent of two obstruction rectangles.

.. list-table:: Files of ``grade1200/``, from the release build, in bytes
   :header-rows: 1
   :widths: 50 50

   * - File
     - Size
   * - ``flx_quadrant.gds``
     - 29,238,412
   * - ``flx_quadrant.lef``
     - 31,647
   * - ``flx_quadrant_ss.lib, _tt.lib, _ff.lib``
     - 177,871 / 177,538 / 177,382
   * - ``flx_quadrant.v``
     - 5,139,062
   * - ``flx_quadrant.spef``
     - 30,108,057
   * - ``flx_quadrant.func.sdc, .shift.sdc``
     - 5,715 / 5,268
   * - ``flx_top.gds``
     - 58,423,970
   * - ``flx_top.lef``
     - 55,513
   * - ``flx_top_ss.lib, _tt.lib, _ff.lib``
     - 257,664 / 257,381 / 257,119
   * - ``flx_top.v``
     - 9,278,227
   * - ``flx_top.spef``
     - 18,509,436
   * - ``flx_top.func.sdc, .shift.sdc``
     - 7,060 / 6,841

The 1.0 files of the same ``make handoff`` have the sizes of release 1.0's
table, the SPEF files two bytes apart for their date.

Open items
~~~~~~~~~~

- The combined drop of both levels is a bound. Sign-off takes the locked
  SRAM power (3 and 5 mW), and ``make targets-1200`` multiplies both levels'
  drops by 1.13 for the grade's 3.39 and 5.65 mW at 833 ps.
- The partition needs its own repair step for one net whose routed slew
  stays over its limit after ``repair_design`` (``flow/eco_split.tcl``,
  runs gq3 and gq4).
- Sign-off's ``drc`` runs the deck on 36 of the partition's 100 windows and
  100 of the top's 500, drawn by seed, as in every release. The trunk
  markers of development run gt2 (M6.W.3, M7.W.3) lay in drawn windows. For
  the grade's top of run gt3 the DEF was read as well, and every non-default
  rule there has the default width on M6 and M7.
- Development run gt2 had 81.1 ps of block core_clk skew, its top flops 30
  to 80 ps early. The release build's gt3 has 32.6 ps, and the cause in gt2
  was not traced beyond its kept placement.
- The partition's control mutants reach 19 of 20 by the design's own bench:
  ``u_rmw_pipe.accumulate_valid`` stuck at 0 in the busy term survives. The
  lane survivors of release 1.0 stay unproven.
- The open items of release 1.1 stand, except the distance of the
  gate-enable flops. The grade's top places and locks them beside their
  gates, within 1.9 um.

Release 1.2 commit
~~~~~~~~~~~~~~~~~~

Release 1.2 is the commit that adds this section; the README names it. The
layouts of runs gq4 and gt3 were built by the flow of commit c7ab5ff, in the
release build quoted above. Commit 2665353 adds the grade top's recorded row
to ``runs/signoff.csv`` and empties ``signoff/pending``, as the record runs
left them in the clone, and the later commits change documents and run
records only; no layout stage reads any of them. Releases 1.0 (ebccb0d) and
1.1 (e0469ec) stay as they were.

Release 1.3
-----------

Release 1.3 is a low-power build of the 1.1 block at the released periods
(``core_clk`` 941 ps, ``cfg_clk`` 1882 ps), with the function of release 1.1
(register map revision 1.1, ID ``0x464C5802``) and the outlines, pins, pin
order and supply pins of release 1.0. Both levels are implemented from RTL,
the partition ``flx_quadrant_lp`` and the top ``flx_top_lp``, whose cells are
still ``flx_quadrant`` and ``flx_top``, in build folders of their own
(``build/flx_quadrant_lp``, ``build/flx_top_lp``). Releases 1.0, 1.1 and 1.2
stay as they were, and ``make`` still rebuilds them. The plan is the
specification's low-power section, reviewed before the RTL (rows 37 to 40 of
``doc/design_review.rst``), and the changed clock tree was reviewed on the
first layouts (rows 41 to 44).

What changed
~~~~~~~~~~~~

- RTL patches in ``lowpower/``, applied in turn to a copy of release 1.1's
  RTL, each behind the project's clock-gate wrapper with the scan enable
  holding it open in shift:

  - ``1-bank_gates``: a gate for each of the four banks, enabled by the
    bank's chip enable (``u_bank_gate0`` to ``u_bank_gate3``);
  - ``2-valid_array_rows``: a gate for each of the 32 rows of the valid array,
    opened by a set in the row, by a clear and by a registered copy of the
    reset (``gate_reset``), which every new gate of the partition takes;
  - ``3-divider_lane``: one gate for the divider lane, open while a frame
    converts (``u_converter.g_lane[0].u_gate``);
  - ``4-read_modify_write_stages``: gates on the accumulate and write stages
    of the pipeline, open while an event is in the stage before;
  - ``5-frame_buffer_gates``: a gate for each of the top's four frame-buffer
    macros, enabled by the macro's enable (``u_fb0_even_gate`` and the
    others).

- Constraints of their own (``constraints/*_lp.{func,shift}.sdc``), which
  read the released ones unchanged.
- Settings read after the released ones (``flow/settings_*_lp.tcl``): the
  released partition outline, a fanout limit of 64 for ``repair_design``,
  the new gates as the leaves of the tree (copied by position to clusters of
  20 flops within 40 um), the bank and frame-buffer gates hung in place of
  the macros' clock buffers, and at the top the grade's trunk rule and
  gate-enable flops locked beside their gates.
- Flow options, each empty for the earlier releases:
  ``clock_gate_leaves``, ``gated_macro_clocks``, ``repair_max_fanout`` and
  ``ECO_NEIGHBOURS`` (the routed repair also reroutes the nets of every cell
  within 1 um of a new or moved cell); the make rules are in
  ``flow/lowpower.mk``.
- Sign-off configurations ``signoff/flx_quadrant_lp.toml`` and
  ``signoff/flx_top_lp.toml`` with the locked limits, goals of power
  (24.3 and 128.0 mW), period (941 ps) and hold (10 and 5 ps), a frozen
  comparison of ports, pins, pin order and outline against 1.0's final
  databases, and the partition views under ``views/lowpower/`` held by
  ``[[rebuilt]]``.
- The clock report lists every new gate with its enable's setup slack at the
  gate's own clock arrival.
- ``make signoff`` builds and judges the low-power build beside the earlier
  releases, ``make handoff`` collects it into ``build/handoff/lowpower/``, and
  ``make ci`` runs its ``lock``, ``design`` and ``bench`` and its partition
  through global placement with ``signoff run --early``.

Layout and figures
~~~~~~~~~~~~~~~~~~

The figures are those of the release build: ``make signoff`` at 8 threads
from a fresh clone of commit 85e199a, with ``build/`` a new empty folder,
started once and run end to end (3 hours 25 minutes). Its low-power layouts
equal development runs lq4 and lt1 (every database, netlist, DEF and view
byte for byte, the SPEF files but for their date and the GDS files but for
their time stamps), so the run records of ``runs/lowpower_clock_tree.rst``
and ``runs/lowpower_closure.rst`` describe them. Its layouts of releases 1.0
to 1.2 equal those of the 1.2 release build (final databases and netlists
byte for byte). The table is from the release runs and the own checks of the
release build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 1.1
     - low-power partition
     - low-power top
   * - power at the workload
     - partition 27.37 mW, block 140.87 mW
     - 16.95 mW (goal 24.3 mW)
     - 91.49 mW with the four partitions (goal 128.0 mW)
   * - setup, SS / TT / FF
     - partition +32.7 ps, top +153.0 ps (SS)
     - +18.3 / +124.8 / +180.3 ps
     - +159.1 / +241.8 / +282.9 ps
   * - hold, FF / TT / SS
     - partition +10.7 ps, top +8.2 ps (FF)
     - +10.9 / +22.1 / +36.8 ps (goal 10 ps)
     - +9.4 / +24.7 / +39.6 ps (goal 5 ps)
   * - SLVT share of logic cells
     - 0.57% / 0.13%
     - 0.12%
     - 0.14%
   * - static drop, VDD / VSS
     - 0.42% / 0.30%, 0.87% / 1.00%
     - 0.21% / 0.19% (limit 1%)
     - 0.54% / 0.62% (limit 2%)
   * - both levels, VDD / VSS
     - 1.29% / 1.30%
     -
     - 0.75% / 0.81% (limit 3%)
   * - core_clk, partition pin to its flops
     - 130.9 to 153.2 ps, skew 22.3 ps
     - 134.1 to 185.5 ps, skew 51.4 ps (FF 73.5 to 114.4 ps, 41.0 ps)
     -
   * - core_clk over every core flop of both levels
     - 337.9 to 370.0 ps, skew 32.1 ps
     -
     - 339.0 to 398.2 ps, skew 59.2 ps (FF 186.4 to 244.5 ps, 58.1 ps)
   * - core_clk partition pins
     - spread 7.0 ps
     -
     - 212.0 to 212.7 ps, spread 0.7 ps
   * - clock-pin slew at TT
     - 32.4 ps / 28.3 ps
     - 37.9 ps
     - 31.3 ps
   * - enables of the new gates, setup at SS
     -
     - +154.1 ps or more (banks +222.6, lane +350.2, stages +470.3 ps)
     - frame-buffer gates +468.4 ps or more
   * - regional gate enables, setup
     - +481.4 to +541.5 ps
     -
     - +471.7 to +557.7 ps
   * - cells
     - 23,587 / 13,200
     - 24,270
     - 12,761

Setup at SS and hold at FF are sign-off's ``slack``, each the worst of the
three corners. The power is sign-off's ``power``: the bench's workload over its
whole length at TT, with the locked SRAM figures and, at the top, the
partitions' power from their own run. The saving in the SRAM views rests on
their Liberty model, which charges every clock edge whatever the chip enable,
and is an estimate. The clock figures and enable slacks are from ``make
clock-report`` on the final databases. The worst paths are in
``runs/worst_paths.rst``.

Release build and release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run in the fresh clone of 85e199a
     - Verdict
   * - ``signoff run signoff/flx_quadrant.toml`` (``make signoff``)
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/flx_top.toml`` (``make signoff``)
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/flx_top_eco1.toml`` (``make signoff``)
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/flx_quadrant_1200.toml`` (``make signoff``)
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/flx_top_1200.toml`` (``make signoff``)
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/flx_quadrant_lp.toml`` (``make signoff``)
     - SIGNOFF PASS, 31 checks
   * - ``signoff run signoff/flx_top_lp.toml`` (``make signoff``)
     - SIGNOFF PASS, 31 checks
   * - own checks of ``make signoff``: scan flush of the three partitions and
       of the four tops (full chip), flat timing of the four tops at SS and FF
       in both modes, clock report at SS and FF and layout targets of every
       layout, combined drop of every top, four-state check of the four RTL
       sets
     - pass; ``make signoff`` exit 0. Its flat check timed the grade with the
       released constraints; the grade at its own clocks is run f2 (release
       1.2 above)
   * - ``signoff run signoff/flx_quadrant_lp.toml --release``
     - SIGNOFF PASS, 31 checks, ``record`` within 2% of the row of lq4
   * - ``signoff run signoff/flx_top_lp.toml --release``
     - SIGNOFF PASS, 31 checks, ``record`` within 2% of the row of lt1

The plain runs and both release runs ran in the same clone, on the databases
of ``make signoff``, each release run with its own ``--out`` folder. The rows
of ``runs/signoff.csv`` for the two levels were recorded on lq4 and lt1, and
both release runs found ``record`` within 2% of them.

Hand-off
~~~~~~~~

``make handoff`` in the same clone collected the low-power build into
``build/handoff/lowpower/``, under the cell names ``flx_quadrant`` and
``flx_top``, with the SDC of each level by mode. Its partition LEF and Liberty
are those committed under ``views/lowpower/``, which sign-off's ``rebuilt``
holds equal to the built ones. The top LEF is the 1.0 top's, byte
for byte. The partition LEF differs from 1.0's only in the lower edge of the
whole-area obstruction on each of its 12 layers (0.949 um against 0.913 um).

.. list-table:: Files of ``lowpower/``, from the release build, in bytes
   :header-rows: 1
   :widths: 50 50

   * - File
     - Size
   * - ``flx_quadrant.gds``
     - 29,590,204
   * - ``flx_quadrant.lef``
     - 31,647
   * - ``flx_quadrant_ss.lib, _tt.lib, _ff.lib``
     - 177,864 / 177,505 / 177,371
   * - ``flx_quadrant.v``
     - 5,146,641
   * - ``flx_quadrant.spef``
     - 30,843,326
   * - ``flx_quadrant.func.sdc, .shift.sdc``
     - 5,403 / 5,283
   * - ``flx_top.gds``
     - 58,716,496
   * - ``flx_top.lef``
     - 55,513
   * - ``flx_top_ss.lib, _tt.lib, _ff.lib``
     - 257,654 / 257,362 / 257,087
   * - ``flx_top.v``
     - 9,271,092
   * - ``flx_top.spef``
     - 18,607,887
   * - ``flx_top.func.sdc, .shift.sdc``
     - 7,222 / 6,856

The files of releases 1.0 and 1.2 from the same ``make handoff`` have the
sizes of their tables, the 1.0 SPEF files two bytes apart for their date.

Open items
~~~~~~~~~~

- Rows 41 and 42 of the review of the changed clock tree. The bank gates' hang
  by trial put two gates on one branch net, whose leaf buffers see up to
  67.5 ps of slew at TT (sign-off's clock-pin check passes at 37.9 ps), and
  the top's frame-buffer target mixes the flops of two roots. One macro gate
  to a net, with a 50 ps slew bound at SS, keeps every clock input below the
  root under 48 ps at TT in development run lq5c, whose routed repair needed
  the nets split on a gcell line over a pin routed anew
  (``runs/lowpower_closure.rst``). Development run lt2 built the top on
  lq5c's views with the target from the gate's own root and passed sign-off
  but for ``levels`` (the partition's folder held lq5c's verdict, which
  failed ``rebuilt`` there) and ``record`` (lt1's row). Neither change is in
  this release.
- The routed repair can stop on a pin without access (DRT-1231) where a kept
  wire ends on a gcell line over the pin. The release build's partition passes
  with the repair's neighbours rerouted; the traced cause and its fix are in
  development run lq5c only.
- The saving in the SRAMs rests on their Liberty views, which charge every
  clock edge whatever the chip enable, and is an estimate, as are all
  SRAM-related figures.
- Sign-off's ``equiv`` proves each level's netlists equal to the low-power
  RTL. That RTL keeps release 1.1's function by the locked testbench, gate
  simulation and the four-state check, with no formal proof against release
  1.1.
- Three survivors are new to this build's mutant draws: ``bank_read[1]``
  inverted in a bank's enable and ``set_row[6]`` stuck at 1, both reasoned to
  change power only and not proved, and ``estimate_sum7[9]``, which the
  project's lane test kills (``make lane-mutants``).
- The partition's control mutant in the busy term (``sts_idle`` one cycle
  early) is caught only by the partition's extra testbench, so the design's
  own testbench catches 19 of 20, above the bar of 14. A top-level run that
  sends the frame's last event on pixel 0 at each cycle offset before
  ``frame_end``, with the conversion started as early as the sequencer allows,
  would show it; the testbench is locked in this release.
- The open items of releases 1.0 to 1.2 stand.

Release 1.3 commit
~~~~~~~~~~~~~~~~~~

Release 1.3 is the commit that adds this section; the README names it. The
layouts were built by the flow of commit 85e199a, in the release build quoted
above, and equal development runs lq4 and lt1, which the flow of 391e1cb
built; the two commits differ only in a lane mutant, the lane script and
documents. Commit
7dcb5c6 adds run lq5c's record and ``tools/clock_tree_slew.tcl``, and the
later commits change documents and run records only; no layout stage reads
any of them. Releases 1.0 (ebccb0d), 1.1 (e0469ec) and 1.2 (b0d5826) stay as
they were.
