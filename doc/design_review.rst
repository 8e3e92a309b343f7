Canopus-FLX design review
=========================

The plan of Canopus-FLX was worked through concrete cases before design work:
area and pin counts against the floorplan, timing budgets across the
boundaries, the clock and power plans and the design's own hazards. Each row
below is a fault that was shown with a failing case, with its fix as now
specified and the test or run that covers it. Rows 10 to 12 were found later
and hold for the plan as first written. Row 13 holds for the reset lengths of
the first specification, worked against the event FIFO as built, and row 14
was found by the testbench on the first RTL. Rows 15 to 20 hold for the
changed plan of the closure work (the band of rows for the port buffers, the
top's new power grid, the latency plan of the built trunk and the event input
budget), worked through the same way before its first run. Rows 21 to 27 hold
for the release 1.1 change and its ECO method, rows 28 to 36 for the plan
of the 1.2 GHz speed grade, rows 37 to 40 for the plan of the low-power
build, and rows 41 to 44 for its clock tree as changed after the first
layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Quadrant 2 is disabled at a frame boundary and its gate stays shut,
       but one or two events reach its FIFO before the disable acts (16 if
       the discard acted on the read side). When the quadrant is enabled
       again they are issued into a later frame and add a false interval and
       count.
     - serious
     - The enable acts at the FIFO write side through a synchronizer, and a
       disabled quadrant discards its events there without counting them.
       Enables are sampled at ``frame_end`` and reach the event side while
       the sensor is silent. After reset every quadrant is enabled.
     - ``+test=enables``
   * - 2
     - With every flop on a synchronous reset, a partition whose gate is shut
       (WAIT, or disabled) sees no edge, so a core reset never reaches it. An
       event reset alone moves the write pointer to 0 while the read pointer
       stays at 9, and 23 phantom entries are popped at the next
       ``frame_start``.
     - serious
     - The top synchronizes the event resets into ``core_clk`` and holds a
       partition's gate open during any reset that reaches it and 32 cycles
       after. Gate-enable flops reset to open. The minimum reset length
       covers the synchronizers on both sides.
     - ``+test=event_reset``, ``+test=core_reset``, ``+test=reset_min``
   * - 3
     - Beat 300 is on the stream port with ``axis_tready`` low when a core
       reset resets both sides of the stream FIFO. ``axis_tvalid`` falls
       without a handshake and the frame never gets its ``axis_tlast``. An
       ``out_clk`` reset alone leaves the reader in mid-frame with no
       ``axis_tuser`` to follow.
     - serious
     - The stream ports and the FIFO's ``out_clk`` side are reset by
       ``out_rst_n`` only. After a core reset the held beat stays and the
       frame is completed with zero beats up to its ``axis_tlast``. After an
       ``out_clk`` reset the reader restarts at the next frame's first beat.
     - ``+test=core_reset``, ``+test=cfg_out_reset``
   * - 4
     - A count of 0 implies a sum of 0 and so D = 0. The rule that count 0
       gives 0 and the rule that D <= 0 gives 65535 then disagree for every
       dark pixel.
     - serious
     - A count of 0 gives 0 whatever D is. Only a nonzero count with D <= 0
       gives 65535.
     - ``tests/test_model.py``, ``+test=flux_edges``
   * - 5
     - A conversion limit of 560 cycles rejects one lane per quadrant, which
       needs 1024 cycles for the reads alone.
     - serious
     - The limit is ``1024/LANES + 48`` cycles, checked from the bench
       figures ``convert_cycles`` and ``lanes``.
     - sign-off goal on ``+test=workload``
   * - 6
     - A 98 x 98 um partition with four 16.72 x 42 um banks leaves 6,795 um2
       for cells, which 22,000 cells (about 2,600 um2 with 3,000 scan flops)
       fill to 38%, far from 56%.
     - serious
     - The outline is about 7,600 um2 (87 x 87 um for example) and is set
       from the synthesized cell area and the growth from scan, clock tree
       and repair. The die is about 241 x 190 um.
     - floorplan check in CI (utilization), placement runs in ``runs/``
   * - 7
     - A counter clear written while a quadrant is shut is lost, and the
       counts of a shut quadrant cannot advance.
     - minor
     - A clear is held in the top until the quadrant's gate next opens. A
       shut quadrant's counters read as they were when its gate closed.
     - ``+test=enables``
   * - 8
     - The partition latency window of 150 to 230 ps spreads 80 ps, the whole
       skew limit of a partition, and the block window takes the whole
       100 ps. The gate's clock leads the enable flop's by about 270 ps with
       derate, not 200 ps.
     - minor
     - Partition pin to flops 170 to 230 ps. All core and cfg flops within
       320 to 400 ps (cfg at most 350 ps). Gate enable budget 941 ps less
       270 ps.
     - clock report from the routed databases
   * - 9
     - The frame strobe budget of 443 ps leaves out the scan flop's setup
       (24 to 37 ps at SS) and the 5% derate.
     - minor
     - About 390 ps from the port to the first flop's D input.
     - slack of the strobe inputs at SS
   * - 10
     - After a core reset in mid-frame the sensor goes on sending the
       interrupted frame. Old events, up to 16 per FIFO plus those processed
       during the 32-cycle gate hold, enter the next frame and add a false
       interval.
     - serious
     - After a core reset the gates stay open in WAIT and ``ctl_flush``
       makes each partition discard events without touching a pixel until
       the first ``frame_start``. The flush ends in the cycle after
       ``frame_start`` is registered, before a new event can cross the FIFO.
     - ``+test=core_reset``
   * - 11
     - With all four quadrants disabled no partition converts, so the
       sequencer would hang in CONVERT waiting for ``res_valid``, or stream
       an old frame.
     - serious
     - The sequencer steps the frame writer itself and writes a full frame
       of zeros.
     - ``+test=enables``
   * - 12
     - A core reset alone sets the stream FIFO's write pointer to 0 and leaves
       its read pointer where it was, so stale entries are sent as the next
       frame.
     - serious
     - Only the port registers and the beat counter are on ``out_rst_n``
       alone. A core reset also clears the FIFO read pointer by a handshake
       that finishes before either side uses the FIFO again.
     - ``+test=core_reset``
   * - 13
     - A core reset of 10 ns, the first specified minimum, comes in WAIT
       while the partition gates are closed. The partition then sees at
       least 10 cycles of reset, and because its first gated edge comes one
       cycle late, the event FIFO's read side samples the write pointer
       again 10 cycles (9.4 ns) after it entered reset. The write side may
       need 10 ns to clear its pointer and drop count. After any earlier
       drop, the read side counts the old drop count as new drops and its
       return to zero as the rest of a wrap, so DROPS reads 16 after the
       reset instead of 0.
     - serious
     - ``core_rst_n`` is held low for at least 15 core cycles, 14 at the
       partition (17 and 16 at 833 ps), so that the read side samples the
       write pointer again only after the write side's cleared pointer has
       reached it (interface, Minimum reset length).
     - ``+test=reset_min``
   * - 14
     - After a core reset the sequencer took a ``frame_start`` from the fifth
       core edge on, but the event sides of the FIFOs leave reset and enable
       up to about 13 core cycles after the core. A sensor that sends the
       first event 4 cycles after that strobe loses the frame's first one or
       two events in every quadrant (EVENTS reads 298 for 300 sent).
     - serious
     - A ``frame_start`` is taken only after the 32-cycle gate hold that
       follows a core reset, and one inside the hold is counted as early.
       The flush ends only with a strobe that is taken.
     - ``+test=core_reset``
   * - 15
     - With the new top grid, sign-off still reads the committed feed points
       of the first grid: all 90 VSS points fall in the 4 um gaps between the
       new VSS straps, and the VDD points reach only the outer strap of each
       bundle.
     - moderate
     - ``make signoff`` writes ``signoff/flx_top.power.toml`` again from the
       grid stage's bump sites before the sign-off runs, and the file is
       committed with the grid that it belongs to.
     - top sign-off ``ir`` on run t8
   * - 16
     - The top's delay chains aimed at the partition pin arrival plus the
       partition's insertion from its own port, which counts the port's
       outside driver: 168.7 ps against 137.5 ps from the pin, so the top's
       flops would land 31 ps late and reach 390 ps.
     - minor
     - The partition's final stage also writes its insertion from the pin,
       without the outside driver, and the chains aim at that. The plan
       states the window as about 300 to 380 ps.
     - ``make clock-report`` on run t8
   * - 17
     - The north band holds three rows, not four: the core's edge snaps to
       198.72 um and the north partitions' halo reaches 197.66 um.
     - minor
     - The plan states three rows in the north; one row holds the 27
       buffers of a partition edge.
     - placement of run t8, ``electrical`` port buffers
   * - 18
     - The drop figures of the new grid left out the top's own cells, and
       the east edge lies 35 um beyond the last VDD column, so M8 carries
       current 26 um there, not 20 um.
     - minor
     - The figures are measured with the full workload power in the top's
       sign-off run, and the plan names the east edge.
     - top sign-off ``ir`` and ``make ir-combined`` on run t8
   * - 19
     - The event budget's reason for ``scan_in[0]`` was false: the top's scan
       ports are on the west edge and reach the partition's inner edge over
       90 to 150 um.
     - minor
     - The budget of -250 ps is kept for ``scan_in[0]`` as a safe bound,
       since its data arrives later than an event bit's.
     - flat timing in ``shift`` on run t8
   * - 20
     - The plan gave the spine's macro gap as the 12 um channel; as placed,
       each macro is centred beside its partition and the gap is 18.7 um.
     - minor
     - The floorplan section states the placed gap.
     - placement of run t8
   * - 21
     - Release 1.1: the cone comparison by values alone reused 33 released
       nets for the new cones. A counter's carry is all but constant over
       random states, so the new incrementer took its upper carries from
       write-decode and clear logic, and the rebuilt read mux took bits 17
       to 22 of FRAMES and OVERRUNS from incrementer nets, which differ
       only when the lower bits are all ones.
     - serious
     - A net is reused only where its support (registers, macro outputs
       and ports by name) matches as well as its values, and half the
       states give each bus a run of ones from bit 0. Sign-off's
       equivalence check of the changed layout is the proof.
     - ``equiv`` of ``flx_top_eco1``, and of its placed database before
       routing
   * - 22
     - Release 1.1: with every released cell do-not-touch, hold repair
       stopped (RSZ-3009) on the first endpoint, since its buffer goes in
       front of a released flop. The released top keeps 2.3 ps of hold at
       FF (``dead_time_setting[3]_reg`` to ``ctl_dead_time[3]_reg``), and
       the edits and the new sinks take it to -1.4 ps in the repair's view.
     - serious
     - Released cells are do-not-touch for slew and setup repair only.
       Hold is repaired with buffers at 10 ps, and a second round on the
       extracted wires follows if the routed layout keeps less than 5 ps.
     - goal ``hold_slack_ns`` of ``flx_top_eco1``
   * - 23
     - Release 1.1: the limit of eight new sinks to a clock leaf counted
       only new sinks, so five leaves went from 8 or 9 sinks to 16 or 17,
       among them the leaf of the two worst hold endpoints of the top.
     - serious
     - A leaf takes new sinks only up to the largest sink count of any
       leaf of its clock (10 for the ungated ``core_clk``).
     - ``make clock-report`` on ``flx_top_eco1`` at SS and FF, sign-off
       ``clocks``
   * - 24
     - Release 1.1: the ECO wrote no stitch report, so the scan flush would
       fail on the changed chain.
     - minor
     - The ECO writes the released report with the extended chain's
       length.
     - ``make scan-sim-eco1``
   * - 25
     - Release 1.1: the counter counted any release pulse, and so relied on
       ``released`` lasting one ``core_clk`` cycle, which no other logic
       needs (clearing a full flag twice is harmless).
     - minor
     - The counter counts a release of a buffer that is full, in the cycle
       in which the sequencer clears the flag.
     - ``check_counters`` of every run (FRAMES less FRAMES_READ equals the
       full buffers)
   * - 26
     - Release 1.1: the sweep could remove an input port's buffer once it
       drove nothing, and a port source took any single load as its
       buffer.
     - minor
     - The sweep leaves every cell on a port net, and only a buffer is
       taken as a port's buffer.
     - sign-off ``electrical`` (every port buffered) on ``flx_top_eco1``
   * - 27
     - Release 1.1: the frozen comparison kept placement and the clock tree
       with no exception and no bound, so the swept cells, the fill placed
       again and the new sinks would fail it, and the goals that the plan
       named were missing.
     - minor
     - Each exception is listed with its reason, and the cells added,
       removed and moved and the nets rerouted have bounds derived from the
       patch's measured cone size.
     - sign-off ``frozen`` and ``goals`` of ``flx_top_eco1``
   * - 28
     - Speed grade: the top's hold goal of 5 ps at FF. Release 1.0's top
       timed at the grade's periods keeps 2.3 to 4.8 ps on six endpoints
       (``dead_time_setting[3]_reg`` to ``ctl_dead_time[3]_reg``, the stream
       FIFO words into a scan input, ``enable_setting[*]``, two AXI4-Lite
       address inputs), since the cfg flops reach their clock up to 58 ps
       before the core flops at FF. The flow's margins of 5 and 3 ps
       produced 2.3 ps in 1.0, and the grade's settings could not raise them
       because the layout settings were read after them.
     - serious
     - The grade's settings are read again after the layout settings, and
       the grade's top repairs hold to 12 ps after the tree and to 10 ps on
       the routed database.
     - goal ``hold_slack_ns`` of ``flx_top_1200``, flat timing at FF
   * - 29
     - Speed grade: locking the enable flops after the tree did not keep
       them beside their gates. The tree builder moves ``u_gate_fb`` from
       (118.52, 100.95) to (131.69, 113.13) um, 29.4 um from its flop, and
       release 1.0's flops stand 9.7 to 39.3 um from all five gates.
     - moderate
     - After the tree and its legalization, each flop and its inverter are
       put in the gate's row beside the gate, legalized and locked with
       the gate.
     - the distances in the clock-tree stage's log, the grade's
       clock-structure picture
   * - 30
     - Speed grade: nothing stopped a stage at 20% SLVT, and the stage
       reports count the tap cells, so they read lower than the judged
       share (0.53% against 0.57% in release 1.0).
     - moderate
     - In the grade's builds each stage's report gives the share without
       taps and stops with an error over 20%.
     - ``reports/*_vt_mix.rpt`` and the stage logs, ``make layout-targets``
   * - 31
     - Speed grade: the partition's reset path, added up as 371 ps against a
       375 ps budget, takes 394 ps in sign-off's timing (the port's modelled
       driver and a 22.5 ps early capture clock), -19.3 ps at 833 ps with
       an input delay of 430 ps.
     - minor
     - The top's share is 340 ps (it takes 329 ps) and the partition's
       385 ps, an input delay of 420 ps, and the repair must gain the
       remaining 9 ps.
     - sign-off ``slack`` of ``flx_quadrant_1200``, flat timing
   * - 32
     - Speed grade: the 1600 ps bound on the event FIFO's words no longer
       met its reason at 833 ps (two core periods less the skew limit and
       setup uncertainty are 1538 ps).
     - minor
     - The grade's constraints set 1500 ps on the same paths (about
       410 ps needed).
     - sign-off ``slack`` and ``exceptions`` of ``flx_quadrant_1200``
   * - 33
     - Speed grade: the frame-strobe budget is about 247 ps, not 280 ps, since
       a port path gets no pessimism removal and its capture flop's clock
       comes 51 ps before the mean.
     - minor
     - The specification gives 247 ps. The path passes by about 100 ps.
     - sign-off ``slack`` of ``flx_top_1200``
   * - 34
     - Speed grade: SLVT already appears at the placement repair (25 cells in
       run s1), and release 1.0 has two SLVT hold buffers that a setup
       repair resized, against a plan that gave SLVT to the repair after the
       tree only and none to hold buffers.
     - minor
     - The policy names every repair stage from placement on, and allows a
       hold buffer that setup repair resizes.
     - ``reports/*_vt_mix.rpt``
   * - 35
     - Speed grade: SLVT leaks about 100 times as much as RVT at TT
       (NAND2x1: 45.6, 426 and 4,270 pW), not several times. A partition
       leaks 5.5 uW in release 1.0, about 16 uW at 10% SLVT and at most
       54 uW at 28%.
     - minor
     - The specification gives the figures; at most 0.2% of a partition's
       27.4 mW, so the power plan stands.
     - sign-off ``power`` of both grade levels
   * - 36
     - Speed grade: the gate-enable slack at 941 ps is 483.3 ps (quadrant 3),
       not 486 ps, so 375 ps at 833 ps.
     - minor
     - Corrected in the specification.
     - ``make clock-report`` on ``flx_top_1200``
   * - 37
     - Low-power build: the reset term of the new partition enables came
       from the ``core_rst_n`` port, which arrives 480 ps into the cycle and
       is already the partition's worst path (38.7 ps at the accumulate
       stage in release 1.1). An ICG needs about 60 ps of setup, and its
       clock pin is reached 80 to 170 ps before the flops behind it, so the
       row, stage and lane enables would miss setup at SS by about 58, 75
       and 120 ps.
     - major
     - The gates' reset term comes from one free flop of the partition
       (``gate_reset``), set during a core reset. A gated group then misses
       the first reset edge and takes one open edge after the release, at
       which it loads what a free flop loads, so its state after a reset of
       at least two cycles is release 1.1's.
     - ``+test=reset_min``, ``+test=reset_start``; enable slack in
       ``make clock-report`` on ``flx_quadrant_lp``
   * - 38
     - Low-power build: a bank or frame-buffer gate of the wrapper's size
       (ICGx2 in RVT) in place of release 1.1's BUFx8 macro clock buffer
       delays the macro's clock into its 22 fF pin by about 52 ps at SS and
       18 ps at FF, with a 160 ps slew. Hold at the bank write data (11.9 ps
       in 1.1) and at the frame-buffer inputs (9.9 ps) would turn negative,
       and the bank read path would lose 52 ps at SS.
     - medium
     - Each macro gate is given the drive of the buffer that it replaces
       (ICGx5 in LVT, 48 ps against 44 ps at SS), as the flow already gave
       ``u_gate_fb``.
     - sign-off ``slack`` of both low-power levels
   * - 39
     - Low-power build: the plan's enable budget took 25 ps of gate setup
       and 20 ps for a tree stage, where the kit gives 47 to 68 ps and 36 to
       40 ps at SS, and a row gate driving its 32 flops directly gives an
       82 ps clock slew at TT, over the 60 ps limit.
     - minor
     - Figures corrected in the specification (the bank enable keeps about
       580 ps), and each row gate drives its flops through the tree
       builder's buffer.
     - sign-off ``clocks``; ``make clock-report``
   * - 40
     - Low-power build: the plan counted two lane gates of about 400 flops,
       where the release has one lane (``LANES`` = 1) of 796 flops, and its
       power table had small sums wrong (other cells 1.10 mW, read stage 29
       flops, lane leaf buffers about 0.29 mW, the gates' own clock pins
       left out).
     - minor
     - Corrected in the specification.
     - run p1 (``runs/lowpower_study.rst``)
   * - 41
     - Low-power build, changed clock tree: the bank gates' hang by trial
       looked only at the macro's arrival, and put ``u_bank_gate0`` and
       ``u_bank_gate2`` on one branch net of nine leaf buffers in run lq4,
       each with a long wire to its macro. Seven leaf-buffer inputs and the
       gate's clock pin saw 60 to 67.5 ps of slew at TT, where the other
       branches see 21.5 to 36.0 ps. Sign-off's ``clocks`` reads the flops'
       clock pins only (37.9 ps), so it passed.
     - medium
     - Open. One macro gate to a net with a 50 ps slew bound at SS was tried
       in run lq5, whose banks came 16 to 21 ps after the flops' mean, but
       its routed repair stopped twice on pins without access (DRT-1231), so
       the change was taken back and lq4's hang stands. Run lq5c traced the
       stop to kept wires that end on a gcell line over a pin and, with those
       24 nets rerouted, routed lq5's repair clean and passed sign-off but
       for ``rebuilt``, with every clock input below the root at most
       47.5 ps at TT. The release build keeps lq4's flow.
     - runs lq5 and lq5c (``runs/lowpower_closure.rst``)
   * - 42
     - Low-power build, changed clock tree: at the top, the frame-buffer
       gates' target averaged the free flops (276.2 ps) with the flops
       below ``u_gate_fb`` (315.1 ps), to which the delay chains then added
       75.6 and 42.4 ps.
     - minor
     - Open. A target over the flops that the gate's own root reaches was
       tried with row 41's change in run lq5 and taken back with it. Run lt2,
       on lq5c's views, hung the macros 9 ps before to 34 ps after that
       target and passed sign-off but for ``levels`` and ``record``; the
       release build keeps lt1's flow.
     - run lt2 (``runs/lowpower_closure.rst``)
   * - 43
     - Low-power build, changed clock tree: the specification and the
       closure record gave experiment x2's copy counts (64, 8 and 4) for
       run lq4, which has 67, 12 and 9 and 2 to 5 a row, and some copies
       drive one flop.
     - minor
     - Corrected, with the run named.
     - ``runs/lowpower_clock_tree.rst``
   * - 44
     - Low-power build, changed clock tree: the macro pin was given as 22
       and 28 fF where the view gives 25 fF, and the enable estimate of
       580 ps stood beside the routed 222.6 ps without its cause.
     - minor
     - Corrected, with the measured gate delay and the later clock of the
       launching flop.
     - run lq4's clock report

The read-modify-write pipeline showed no fault. Forwarding at distances 1
and 2, the stall at distance 3, the issue-to-write-back count of 4 and the
worst-case issue rate of one event per two cycles (531 M events/s against
400 M events/s) were worked cycle by cycle and close. ``+test=hazards`` shows
each of these cases.

The release 1.1 change was worked through the same way before its first ECO
run, with a unit testbench of the sequencer, frame reader, clock gate and
register file on the patched RTL (``tests/eco1``). A CLEAR whose edge meets a
release in the same cycle, one cycle before or one after, gives FRAMES_READ
0, 1 and 0 with the buffer freed each time, exactly as FRAMES behaves. A read
of 0x028 samples all 32 bits at one ``cfg_clk`` edge on a timed path, so it
cannot be torn. The release pulse never lasted more than one cycle, and a
stream reset while reading counts the dropped frame once. Reset, read-only
access, 0x02C, ID and the wrap from 0xFFFFFFFF held. The new registers take
ungated ``core_clk`` leaves and a ``core_clk`` chain, and the chain's end stays
where it was. The project's testbench cannot see which of a clear and a
release wins in one cycle, nor reach the wrap, so both rest on the unit
testbench (``make eco1-counter``).

The plan of the 1.2 GHz speed grade was worked the same way before its first
flow run after the timing study, on release 1.0's layouts timed with the
grade's constraints and sign-off's parasitics (their figures at 941 ps equal
sign-off's). The gate enables keep 375 ps of setup at SS and 580 ps at FF,
and 158 ps of hold at a gate at FF. A ``cfg_clk`` to ``core_clk`` transfer
keeps +307 ps and one back +145 ps at SS (+444 ps at FF), and the 700, 2300
and 4700 ps bounds keep their reasons. The top's side of the reset takes 329
of its 340 ps and the flat path passes by 74 to 104 ps, so every core flop
still leaves reset in the same cycle with no RTL change. One more lane stage
would make CONVERT_CYCLES read 1041 where the interface and the locked bench
give 1040, so the lane keeps its stages. The 1.13 bound on the drop at the
scaled SRAM power is sound, since sign-off computes the logic's power at the
grade's period and only the SRAMs' currents grow. The outlines, pins, pin
order and power pins of both levels come out as release 1.0's, which the
grade's sign-off holds by its ``[frozen]`` table.

The plan of the low-power build was worked through before its RTL patch, with
a trial copy of the gates on the 1.1 RTL run on the locked bench (14 of 14
runs) and the four-state check, and a trace of ``res_valid``, ``res_flux``,
``word_write``, ``sts_idle``, ``sts_done`` and the stream ports that equals
release 1.1's in every cycle of the four-state run. A gate latches its
enable while its clock is low, so the first write after a gate opens passes
at the edge that ends the enabling cycle, for every kind of gate. At
distances 1 and 2 the forwarded word is always the fresh one, because the
write stage loads whenever ``accumulate_valid`` is high and both forward
flags need a valid write stage in the cycle of use. Distance 3 still stalls,
and the row bit is set at the write edge, which is open. In scan shift
``scan_en`` opens every gate whatever its enable, and the change back to the
functional mode gives no runt pulse, since the latch follows the enable only
while the clock is low. The flop-launched enables keep 500 to 580 ps of
setup at SS with 5% OCV, hold at each gate comes from the launching flop's
later clock, and an ICG on a small load follows a leaf buffer's delay across
corners, so the tree's balance between gated and free flops holds at FF. A
gated bank holds its read data where the bench's model gives X, and nothing
reads it then. After each conversion the lane freezes holding only stages of
zero count, so ``res_flux`` is 0 while ``res_valid`` is low, as in release
1.1. The power split was recomputed to the same figures (about 16.9 mW a
partition and 91.5 mW for the block, 24.7 mW a partition without the bank
gates). Whether the tree builder balances the gated subtrees within the
limits is left to the first clock tree.

The low-power build's clock tree, as changed after the first layouts (gates
copied to leaf clusters, trees of the clock ports only, macro gates hung by
trial), was worked through on runs lq4 and lt1. Every copy has its gate's
clock, enable and ``scan_en``, each sink is on exactly one copy, and the
largest copy drives 18 flops within 38.9 um. Sign-off's ``equiv`` covers the
copies with ``scan_en`` at 0, and the scan flush covers them in shift (2,731
of 2,731 flops). No macro gate hangs on ``evt_clk`` or bypasses
``u_gate_fb``. Hold at the macro inputs keeps +15.8 ps at FF and the bank
read path +27.1 ps at SS. ``ECO_NEIGHBOURS`` is empty for the released
builds, which run the same commands, and the clock report lists all 166
gates, each judged at its own clock pin with no exception.
