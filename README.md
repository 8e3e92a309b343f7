# Canopus-FLX

Canopus-FLX is the photon-flux estimator in the logic tier of a stacked 64x64 SPAD imager. Each of
four quadrant partitions (`flx_quadrant`) takes photon events from the sensor tier through an
asynchronous FIFO, keeps a per-pixel timestamp, interval sum and count in four 256x64 SRAM banks
with a forwarding read-modify-write pipeline, and at frame end converts every pixel to a 16-bit
flux with an exact reciprocal divider. The top level (`flx_top`) collects the four result links
into a ping-pong frame buffer of four 256x128 SRAMs, streams frames out over a 64-bit
AXI4-Stream port and is programmed over AXI4-Lite. It is written in SystemVerilog and implemented
in ASAP7 with the project's own Yosys and OpenROAD scripts, at `core_clk` 1062.5 MHz (941 ps).

![flx_top after routing](runs/flx_top_routed.png)

The design is **signed off** and released as release 1.0 (commit ebccb0d, notes in
`doc/release_notes.rst`). Both levels give SIGNOFF PASS in their full sign-off runs, with
`signoff/pending` empty, and every own check of the layout passes. The 1.0 figures below are from
runs q13 (partition) and t9 (top), made from the files of commit 8274a64 and judged by `signoff run
--record`. `make signoff` from a fresh clone of 8274a64, in a new build folder, rebuilt both levels
byte for byte (GDS time stamps aside) and ended with SIGNOFF PASS at both levels (30 checks each) and
every own check passing. The RTL of `rtl/` is release 1.0's, frozen at commit c528aa4.

Release 1.1 (commit e0469ec, notes in `doc/release_notes.rst`) adds the FRAMES_READ register (0x028) and moves ID to 0x464C5802 (register map
revision 1.1, `doc/interface.rst`). It is a functional ECO of the released top: the RTL and bench
changes are patches in `eco/` that the build applies to copies of `rtl/` and `tb/`, and
`flow/eco1_flx_top.tcl` changes 1.0's final database of `flx_top` into the layout `flx_top_eco1`
(method in `doc/eco.rst`). The partitions keep the released `flx_quadrant`. Run e2 (`make eco1`
from the files of commit a322d88) gives SIGNOFF PASS under `signoff run --record` (30 checks,
`runs/eco1.rst`), with 616 cells added, 177 removed, none moved and 1,260 nets rerouted, hold at
FF +8.2 ps (1.0: +2.3 ps) and setup +153.0 ps (1.0: +163.8 ps). `make signoff` from a fresh clone rebuilt 1.0 and the ECO byte for byte and judged all three layouts; release 1.1's release runs are under Status below. The release 1.2 build, `make signoff` run once end to end from a fresh clone of c7ab5ff, rebuilt and judged the 1.1 top again in one run: SIGNOFF PASS, 31 checks.

Release 1.2 (commit b0d5826, notes in `doc/release_notes.rst`) is a 1.2 GHz speed grade of the 1.1 block (`core_clk` 833 ps, `cfg_clk` 1666 ps),
implemented at both levels from the 1.1 RTL by the released flow, in build folders of its own
(`build/flx_quadrant_1200`, `build/flx_top_1200`), with the grade's constraints and settings beside
the released ones (plan and its review: the specification's speed grade section, rows 28 to 36 of
`doc/design_review.rst`). No RTL change was needed. `make signoff` ran once, end to end, from a fresh
clone of commit c7ab5ff with `build/` a new empty folder: it rebuilt 1.0, the 1.1 ECO and the grade
(runs gq4 and gt3) and judged all five layouts (four SIGNOFF PASS; the grade's top SIGNOFF OPEN with
only its `record` open, as then listed), and every own check passed. After a record run of each grade level, the grade's
partition gives SIGNOFF PASS under `signoff run --release` (setup +15.5 ps at SS, hold +13.6 ps at
FF, 0.69% SLVT) and its top SIGNOFF PASS as well (setup +100.7 ps at SS, hold +10.8 ps at FF, 0.17% SLVT,
149.3 mW). Release 1.2 is **signed off** at both levels. The grade's figures below come from that build; the release commit is named under Status.

## Status

| Item | State |
|---|---|
| Specification, interface, integration notes, review table (`doc/`) | written; the changed plan of the closure work reviewed (rows 15 to 20) |
| Reference model (`model/`) and its golden frames (`tests/cases/`) | written, 26 model tests pass |
| RTL of both levels, full size, one divider lane (`LANES` = 1) | complete, frozen at c528aa4 |
| Top-level testbench (14 runs, reset sweeps included), mutants at both levels, four-state check | pass |
| Coverage, 90% of lines and branches at both levels | 100% and 100%, in CI |
| Constraints of both levels in `func` and `shift` | written |
| Clock trees, routing, fill, GDS, partition views, at both levels | done, figures below |
| Full sign-off run of both levels | SIGNOFF PASS at both levels, 29 checks each (runs q13, t9), recorded in `runs/signoff.csv` |
| Own checks: scan flush, four-state check, flat timing, clock report, layout targets, combined drop | all pass on runs q13 and t9 |
| `make signoff` from a clean checkout | run from a fresh clone of 8274a64 with `build/` a new folder under /var/cache: SIGNOFF PASS at both levels (30 checks each, `record` within 2% of `runs/signoff.csv`), scan flush, flat timing, clock report, layout targets, combined drop and four-state check all pass; `runs/signoff.csv` of 8c151de was pulled into the clone before its sign-off runs, and no layout stage reads it |
| Hand-off views (`make handoff`) | written; partition LEF and Liberty committed under `views/` |
| Surviving lane mutants (`make lane-mutants`, outside CI) | open: four proofs undecided at 20 minutes |
| Release 1.0 (`signoff run --release`) | SIGNOFF PASS at both levels, 30 checks each; see `doc/release_notes.rst` |
| Register map 1.1: RTL and bench patches (`eco/`) | written; patched bench 14 of 14 runs (all 14 fail on the 1.0 RTL), counter unit testbench (`make eco1-counter`), four-state check and the sign-off tool's `design` and `bench` checks pass, in CI |
| Review of the change and the ECO method | done before the first ECO run; rows 21 to 27 of `doc/design_review.rst` |
| ECO of the released top (`make eco1`, layout `flx_top_eco1`) | run e2: SIGNOFF PASS under `signoff run --record`, 30 checks; every own check passes (`runs/eco1.rst`) |
| Worst paths and clock structure of the signed-off runs | `runs/worst_paths.rst` (q13, t9, e2); `runs/flx_top_clock_structure.png`, `runs/flx_top_eco1_clock_structure.png` |
| `make signoff` from a clean checkout, with the ECO | fresh clone of 38dbfce (runs and sign-off files of 15f6e2b pulled in before its sign-off runs; no layout stage reads them), `build/` a new folder: both levels and the ECO rebuilt byte-equal to runs q13, t9 and e2 (GDS time stamps and the SPEF date aside); SIGNOFF PASS for `flx_quadrant` and `flx_top` (30 checks each); `flx_top_eco1` failed the nine checks that run the bench, since `make eco1` did not write the patched bench copy (fixed in 49497bf); every own check on both tops passed but the 1.1 combined drop, which needs that run's `ir`; after the fix, in the same clone, `make eco1` wrote only the bench copy and the `flx_top_eco1` sign-off run was repeated: SIGNOFF PASS, 31 checks, and the combined drop of the 1.1 top passed (1.29% VDD, 1.30% VSS) |
| Release 1.1 (`signoff run --release` on `flx_quadrant` and `flx_top_eco1`) | in the fresh clone: `flx_quadrant` SIGNOFF PASS, 30 checks; `flx_top_eco1` SIGNOFF PASS, 31 checks; see `doc/release_notes.rst` |
| Speed grade 1.2 GHz: timing study, plan, review | run s1 (`runs/grade1200_study.rst`); plan in the specification's speed grade section, reviewed before its first flow run (rows 28 to 36) |
| Speed grade layouts (`make layout-1200`) | development runs gq3 (partition, SIGNOFF PASS, recorded) and gt2 (top, `drc` failed on 18 M6/M7 width markers of the trunk, fixed by the grade's trunk rule in 578f954); release build gq4 and gt3 (`make signoff` from a fresh clone of c7ab5ff): both recorded, partition and top SIGNOFF PASS under `--release` (`runs/grade1200_closure.rst`); routed and clock-structure pictures of gt3 in `runs/` |
| Speed grade own checks | scan flush (24 of 24 chains), four-state check, flat timing, clock report at SS and FF, layout targets (SLVT 0.69% and 0.17%) and the combined drop at the scaled SRAM power (1.48% VDD, 1.61% VSS) pass on gq4 and gt3, in `make signoff` |
| Speed grade in CI | the grade's `lock`, `design` and `bench` on its copy (`function_1200`), its partition through global placement with the CI checks (`flow_1200`) and `signoff run --early` on it (`early_quadrant_1200`), beside the released partition's; `make ci` from a fresh clone of 2665353 (the flow and sign-off files of release 1.2) with an empty home: 12 passed, 0 failed, about 14 minutes |
| Release 1.2 (`make signoff` from a fresh clone, `signoff run --release` on both grade levels) | `make signoff` from a fresh clone of c7ab5ff, run once end to end: SIGNOFF PASS for `flx_quadrant` (30), `flx_top` (30), `flx_top_eco1` (31) and `flx_quadrant_1200` (31); `flx_top_1200` SIGNOFF OPEN with only `record` open, as then listed; every own check passes, exit 0. Then in the same clone: `--record` on both grade levels, and `--release`: `flx_quadrant_1200` SIGNOFF PASS (31 checks), `flx_top_1200` SIGNOFF PASS (31 checks). Release commit: b0d5826; see `doc/release_notes.rst` |

## Targets and measured results

The 1.0 figures are from runs q13 and t9 (`make gds` at 8 threads from the files of commit 8274a64)
and from the full sign-off run of each level on that layout (`signoff run --record`, recorded in
`runs/signoff.csv`). The 1.1 figures are from run e2 (`make eco1` from the files of commit
a322d88) and its full sign-off run (`signoff run --record`); the partition is the same in both.
The grade's figures are from runs gq4 (partition) and gt3 (top, on gq4's views), built by `make
signoff` at 8 threads from a fresh clone of commit c7ab5ff, and from each level's full sign-off run
on that layout (`signoff run --record`, then `--release`). The own checks ran on the
same final databases. Timing is with extracted parasitics, 5% derates
and 10% on the SRAMs (whose views are typical only, so SRAM-related figures are estimates). The run
records are in `runs/`.

| Target | Limit | Release 1.0 | Release 1.1 top (run e2) | 1.2 GHz grade (runs gq4, gt3) | Source |
|---|---|---|---|---|---|
| core_clk period, setup | 941 ps | partition +32.7 ps, top +163.8 ps (SS) | +153.0 ps (SS) | 833 ps: partition +15.5 ps, top +100.7 ps (SS) | sign-off `slack` |
| Hold, SS, TT and FF | 8 ps uncertainty; 1.1: 5 ps kept at the top | partition +10.7 ps (FF), top +2.3 ps (FF) | +8.2 ps (FF), +34.2 ps (SS) | partition +13.6 ps (FF, goal 10 ps), top +10.8 ps (FF, goal 5 ps) | sign-off `slack`, `goals` |
| Flat timing across both levels | no negative slack | pass: func +62.4 / +24.3 ps at SS, +319.7 / +2.3 ps at FF; shift +405.0 / +24.3 ps at SS, +527.0 / +2.3 ps at FF (setup / hold) | pass: func +62.4 / +34.2 ps at SS, +323.6 / +8.2 ps at FF; shift +401.7 / +34.2 ps at SS, +525.0 / +8.2 ps at FF | pass: func +123.6 / +26.6 ps at SS, +322.4 / +10.8 ps at FF; shift +446.7 / +32.1 ps at SS, +556.1 / +10.8 ps at FF | `make flat-timing` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks each level | **SIGNOFF PASS**, 30 checks (`frozen` and goals included) | **SIGNOFF PASS** at both levels under `--release`, 31 checks each | `runs/signoff_*.txt` |
| ECO extent | bounds from the patch's cone | | 616 cells added (at most 646), 177 removed (195), 0 moved, 0 resized, 1,260 nets rerouted (1,390) | not an ECO; outlines, pins and pin order frozen against 1.0 | sign-off `frozen`, `goals` |
| core_clk port to the four partition pins | within 20 ps | 206.7 to 213.6 ps, spread 6.9 ps (FF: 121.3 to 125.8 ps) | 207.3 to 214.2 ps, spread 7.0 ps (FF: 122.2 to 126.7 ps) | 207.2 to 210.9 ps, spread 3.7 ps (FF: 121.1 to 123.7 ps) | `make clock-report` |
| Partition pin to its flops | 300 ps, skew 80 ps | 130.9 to 153.2 ps, skew 22.3 ps | same partition | 131.1 to 151.8 ps, skew 20.7 ps | `make clock-report` |
| core_clk port to any flop, both levels | 595 ps, skew 100 ps | 337.6 to 366.8 ps, skew 29.2 ps (FF: 194.1 to 217.9 ps, 23.8 ps) | 337.9 to 370.0 ps, skew 32.1 ps (FF: 195.3 to 218.8 ps, 23.5 ps) | 330.1 to 362.7 ps, skew 32.6 ps (FF: 188.8 to 214.9 ps, 26.1 ps) | `make clock-report` |
| cfg_clk port to its flops | 350 ps, skew 80 ps | 305.8 to 311.1 ps, skew 5.3 ps | 306.0 to 311.5 ps, skew 5.5 ps | 327.9 to 335.3 ps, skew 7.4 ps | `make clock-report` |
| evt_clk_n, evt_clk_s, out_clk | 350 ps, skew 80 ps | 270.4 / 265.1 / 182.1 ps, skew 8.1 / 8.3 / 15.0 ps | 267.7 / 263.2 / 182.3 ps, skew 8.1 / 8.4 / 15.1 ps | 273.8 / 288.4 / 172.6 ps, skew 10.9 / 10.1 / 5.0 ps | `make clock-report` |
| Gate enables (four partitions, frame buffer) | setup met, no exception | +483.3 to +554.1 ps | +481.4 to +541.5 ps | +397.3 to +451.9 ps at 833 ps; each flop 0.59 to 1.35 um from its gate | `make clock-report` |
| Clock slew, every tree pin at TT | 60 ps | partition 32.4 ps, top 24.3 ps | 28.3 ps (`frames_read[6]_reg`) | partition 35.6 ps, top 31.4 ps | sign-off `clocks` |
| Slew and capacitance, SS | 320 ps, Liberty | partition 275.6 ps, top 268.8 ps; 11.7 / 11.6 fF of 23.0 fF | 282.0 ps; 11.6 fF | pass at both levels | sign-off `electrical` |
| A buffer at every switching port | every port | 0 ports without one (300 port buffers at the top) | 0 ports without one | 0 ports without one | sign-off `electrical` |
| Static drop, partition | 1% | VDD 0.42% (2.93 mV), VSS 0.30% | same partition | VDD 0.38% (2.66 mV), VSS 0.36% | sign-off `ir` |
| Static drop, top | 2% | VDD 0.87% (6.12 mV), VSS 1.00% (7.00 mV) | VDD 0.87%, VSS 1.00% | VDD 0.93% (6.52 mV), VSS 1.07% (7.46 mV) | sign-off `ir` |
| Static drop, both levels | 3% | VDD 1.29% (9.05 mV), VSS 1.30% (9.10 mV) | VDD 1.29%, VSS 1.30% | at the scaled SRAM power (bound, 1.13 times sign-off's drops): VDD 1.48%, VSS 1.61% | `make ir-combined` |
| Outline goals | partition 8,211 um2, top 49,000 um2 | 8,210.5 um2 (90.50 x 90.72 um), 48,982 um2 (245.01 x 199.92 um) | 48,982 um2, outline frozen | 8,210.5 um2 and 48,982 um2, as 1.0 (frozen) | sign-off `goals`, `frozen` |
| Partition utilization | 56% at placement | 55.6% placed, 57.6% with tree and repair | same partition | 56.0% placed, 58.1% final | runs q4, q13 |
| Channels between partitions | at most 12 um | 11.98 um | 11.98 um | 11.98 um | `make layout-targets` |
| SLVT share | at most 28% | 0.57% (partition), 0.14% (top) | 0.13% | 0.69% (partition), 0.17% (top) | `make layout-targets` |
| Scan shift, every chain | flush through | 24 of 24 chains, 12,117 flops, full chip | 24 of 24 chains, 12,149 flops | 24 of 24 chains, 12,149 flops | `make scan-sim`, `make scan-sim-eco1` |
| Power (workload) | reported | partition 27.4 mW, top 140.8 mW with the four partitions | 140.9 mW | partition 29.16 mW (leakage 0.526 mW, of which 10.0 uW in cells), top 149.3 mW with the four partitions (1.1: 140.9 mW); the top's own cells leak 4.2 uW of its 0.520 mW, the SRAM views the rest | sign-off `power` |
| Conversion | 1024/LANES + 48 = 1072 cycles | 1040 | 1040 | 1040 | bench `FIGURE convert_cycles` |
| Coverage | 90% of lines and branches | 100% and 100%, both levels | 100% and 100% | 100% and 100% (partition); top 100% and 100% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | partition 28 of 30, 20 of 20; top 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | partition 28 of 30 (two lane survivors), 19 of 20 control (95%); top 28 of 30 (the two lane survivors of 1.0), 20 of 20 control | sign-off `mutants` |
| Cells | partition 22,000, top 12,000 planned | partition 22,137 mapped, 23,587 routed; top 12,761 routed | 13,200 routed | partition 22,137 mapped, 23,831 routed; top 12,778 routed | sign-off `size`, flow |

## Known weaknesses

`signoff/pending` is empty. These are the weaknesses that remain:

- The grade's combined drop is a bound: sign-off takes the locked SRAM power (3 and 5 mW), and
  `make targets-1200` multiplies both levels' drops by 1.13 for the grade's 3.39 and 5.65 mW.
- The grade's partition needed its own repair step for one net whose routed slew stayed over the
  limit after `repair_design` (`flow/eco_split.tcl`, runs gq3 and gq4).
- Sign-off's `drc` runs the deck on a draw of windows, by seed: 36 of the partition's 100 and 100 of
  the top's 500, in every release. The grade's trunk markers of run gt2 (M6.W.3, M7.W.3) lay in drawn windows; for gt3 the
  DEF was read as well, and every non-default rule there has the default width on M6 and M7.
- Development run gt2 had 81.1 ps of block core_clk skew, its top flops 30 to 80 ps early; the
  release build gt3 has 32.6 ps, and the cause in gt2 was not traced beyond its kept placement.

- Release 1.0's top keeps +2.3 ps of hold at FF (`dead_time_setting[3]_reg` to
  `ctl_dead_time[3]_reg`), from a repair margin of 3 ps at the top; release 1.1's ECO repaired
  hold at 10 ps and keeps +8.2 ps.
- FRAMES_READ counts one for each buffer release, so a frame that a stream reset drops while it
  is read is counted too, and no counter shows frames lost to a stream reset
  (`doc/interface.rst`).
- The top-level testbench cannot see which of a clear and a release wins in one cycle, nor reach
  the counter's wrap; a mutant in which the release wins passes all its runs. The counter's unit
  testbench (`tests/eco1`, with hierarchical forces) catches it and checks the wrap.
- The ECO copies the patched netlist's whole read-data cones (555 new gates, 177 released gates
  swept), where a term in front of the 33 changed registers would have served with about 100
  cells. The detailed router moved 291 neighbouring nets beyond the 969 that the ECO routed anew.
- `flow/eco_cones.py` matches nets by support and by values over 65,536 states, which is
  evidence only; sign-off's `equiv` of the ECO layout against the patched synthesis is the proof.
- In releases 1.0 and 1.1 the gate-enable flops stand 10 to 39 um from their gates, where the
  specification places them beside the gate; their paths keep over 480 ps of slack. The grade's
  top places and locks them beside their gates (within 1.9 um).
- The trunk's rule of double width and spacing applies on M6 and M7 only, and the router takes the
  trunk on M4 and M5 at their default width: OpenROAD's global router has no layer range for one
  net, and the rule on M4 and M5 broke their rectangle-only rule
  ([runs/clock_trunk_rule.rst](runs/clock_trunk_rule.rst)).
- The four partition pins are reached within 6.9 ps, 13.1 ps inside the 20 ps limit, short of the
  15 ps kept by every other limit of the clock report; the south arm's net is the longer one.
- The delay chains are set on the routed arrivals in steps of one buffer (31 to 33 ps), so the top's
  groups land within half a step of the partition flops' mean, not exactly on it.
- Four surviving lane mutants (top: `error_sum5[7]` stuck at 0 and `error6[0]` inverted; partition:
  `error_carry5[9]` stuck at 0 and an inverted `estimate_rows[1][3]`) are neither killed nor
  proved. `make lane-mutants` (outside CI) runs a miter of the lane against each, on SBY with
  smtbmc z3 or abc pdr; every proof stays undecided at its 20 minute limit, so the target fails
  and lists each as unproven. The same miter finds a counterexample for a control mutant.
- The partition's bench-side control mutant (`flx_rmw_pipe.sv`, the accumulate stage left out of
  the busy term) raises `sts_idle` one cycle early; the top-level bench cannot see it.
- The bench's earlier `reset_min` run does not sweep an event's crossing, since its event reset
  waits seven event cycles; `reset_sweep` now covers that crossing. One reset mutant of the stream
  FIFO's write side (unblocked before the acknowledgement drops) passes every run and is taken as
  near-equivalent, since the write pointer is already zero then.
- The divider lane's data registers, the reset synchronizers and the top's reset register have no
  reset of their own; every other flop resets synchronously.
- The scan flops have only an inverted output, so an inverter stands between each gate-enable
  flop and its gate; the enable paths keep over 480 ps of slack.
- Flat timing restates the partition's crossing bounds by hand, and the combined drop adds the
  partition's worst drop anywhere to the top's worst at the partition's pins.
- The kit has one extraction rule set, so one SPEF of each level serves every corner.
- The kit's SRAM models have no layout, so the GDS holds them as empty cells and sign-off takes
  them as their LEF pins.

## Build and test

The tools the project needs are on the machine's PATH: `signoff` (the sign-off tool; only its
verdict SIGNOFF PASS counts as signed off), `yosys` with `read_slang`, `openroad`, `sta`,
`verilator`, `iverilog`, and Python 3 with pytest. The ASAP7 platform is read where it lies, in
`$FLOW_HOME/platforms/asap7`; nothing of the kit is copied into the repository.

```
make ci                          # the landing checks (the test command)
make layout-all                  # both levels to GDS: the partition, its views, then the top
make gds LEVEL=flx_quadrant      # one level; stages: synth floorplan pdn gpl place cts grt route eco final gds
make views                       # partition LEF and Liberty (SS, TT, FF), one corner a session
make signoff                     # layout-all, the ECO and the grade, the full sign-off runs and the own checks of all five layouts
make eco1                        # release 1.1: patches applied, synthesis, ECO of 1.0's top, final stage, GDS
make eco1-bench eco1-counter     # the patched bench, and the counter's unit testbench
make scan-sim-eco1               # scan flush through every chain of the 1.1 top
make clock-picture LEVEL=flx_top # clock structure of a top (TARGETS_BUILD=build/flx_top_eco1 for 1.1)
make scan-sim LEVEL=flx_top      # scan flush through every chain of the final layout
make flat-timing                 # both levels flat in sta, from the two full sign-off runs
make targets                     # clock report at SS and FF, SLVT share, utilization, channels, combined drop
make handoff                     # hand-off files of both levels and the 1.1 top into build/handoff/, with a manifest
make views-commit                # refresh the partition views committed under views/
make lane-mutants                # the surviving lane mutants, killed or proved (outside CI)
make study-1200                  # speed grade: both levels through placement at 833 ps
make layout-1200                 # speed grade: partition, its views, then the top, to GDS
make scan-sim-1200 targets-1200 xcheck-1200   # the grade's own checks
make views-commit-1200           # refresh the grade's partition views under views/grade1200/
bash tests/bench.sh              # the fourteen bench runs in Verilator
```

`make ci` runs the model tests, the divider-lane test, the four-state Icarus check, the sign-off
tool's `lock`, `design`, `bench`, `coverage` and `mutants` checks at both levels, the `lock`,
`design` and `bench` checks of release 1.1 on the patched copy with the counter's unit testbench,
the same three checks of the 1.2 GHz grade, the released partition and the grade's partition
through global placement with its constraint, endpoint, macro and supply checks and the floorplan
check, and `signoff run --early` on both levels and on the grade's partition. It ends with a line `ci: N passed, N failed`. A
stage of the flow reruns when the content of its inputs changes, so two `make` runs must not share
a build folder at the same time: each rewrites the kit's content stamp, and a run that reads it
half written starts again from synthesis.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; `flx_pkg.sv` holds `LANES` and the widths |
| `eco/` | release 1.1's RTL and bench patches |
| `views/` | committed partition views of release 1.0, and of the 1.2 GHz grade in `views/grade1200/` |
| `tb/` | top-level and partition testbenches, protocol checkers, four-state check, behavioural macro models |
| `model/` | reference model and golden-case generator |
| `constraints/` | SDC by level and mode, the grade's as `*_1200.*.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the sign-off tool's design descriptions of both levels |
| `tests/` | model, lane, floorplan and CI scripts, golden cases |
| `tools/` | generator of the reciprocal table, worst-path, timing-class and power summaries |
| `runs/` | run table, run records, layout pictures |
| `doc/` | specification, interface, constraints, integration notes, review table |
