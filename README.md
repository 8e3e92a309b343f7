# Canopus-FLX

Canopus-FLX is the photon-flux estimator in the logic tier of a stacked 64x64 SPAD imager. Each of
four quadrant partitions (`flx_quadrant`) takes photon events from the sensor tier through an
asynchronous FIFO, keeps a per-pixel timestamp, interval sum and count in four 256x64 SRAM banks
with a forwarding read-modify-write pipeline, and at frame end converts every pixel to a 16-bit
flux with an exact reciprocal divider. The top level (`flx_top`) collects the four result links
into a ping-pong frame buffer of four 256x128 SRAMs, streams frames out over a 64-bit
AXI4-Stream port and is programmed over AXI4-Lite. It is written in SystemVerilog and implemented
in ASAP7 with the project's own Yosys and OpenROAD scripts, at `core_clk` 1062.5 MHz (941 ps).

Releases 1.0 to 1.3 are signed off, with SIGNOFF PASS at every level under `signoff run --release`
and `signoff/pending` empty. Release 1.0 (commit ebccb0d) is the block as described above. Release
1.1 (commit e0469ec) is a functional ECO of its top that adds the FRAMES_READ register (register
map 1.1, `doc/interface.rst`), release 1.2 (commit b0d5826) is the 1.1 block rebuilt from RTL as a
1.2 GHz grade (`core_clk` 833 ps), and release 1.3 (commit 449ce6f) is a
low-power build of 1.1 at the released periods, with clock gates on the banks, the valid array,
the divider lane, the pipeline stages and the frame buffer (partition 16.95 mW, block 91.49 mW,
against 27.37 mW and 140.87 mW). The notes of each release, with its runs and open items, are in
`doc/release_notes.rst`.

![flx_top of release 1.0 after routing, run t9](runs/flx_top_routed.png)

## Targets and measured results

The 1.0 figures are from runs q13 and t9 (`make gds` at 8 threads from the files of commit
8274a64), the 1.1 figures from run e2 (`make eco1` from the files of commit a322d88) and the grade's
from runs gq4 and gt3, built by `make signoff` from a fresh clone of commit c7ab5ff. The low-power
build's figures are from its release build (`make signoff` at 8 threads from a fresh clone of commit
85e199a), whose layouts equal development runs lq4 and lt1. Each level was judged by its full
sign-off run on that layout (`signoff run --record`, and for the grade and the low-power build then
`--release`), and the own checks ran on the same final databases. Timing is with extracted
parasitics, 5% derates and 10% on the SRAMs, whose views are typical only, so SRAM-related figures
are estimates. The flat-timing row of every column is from run f2: the flat check of commit fa69663,
which times each level with the constraints of its own sign-off configuration, on the sign-off
outputs of `make signoff` at 8 threads from a fresh clone of commit 97bf8e0, whose sign-off figures
of all seven layouts equal their recorded rows (`runs/flat_grade1200.rst`). The last column names
the sign-off check or `make` target that gives each figure, and the run records are in `runs/`.

| Target | Limit | 1.0 | 1.1 top | 1.2 GHz grade | 1.3 low power | Source |
|---|---|---|---|---|---|---|
| Setup, core_clk | 941 ps | partition +32.7 ps, top +163.8 ps (SS) | +153.0 ps (SS) | 833 ps: partition +15.5 ps, top +100.7 ps (SS) | partition +18.3 ps, top +159.1 ps (SS) | `slack` |
| Hold, SS, TT and FF | 8 ps uncertainty; 1.1: 5 ps kept at the top | partition +10.7 ps (FF), top +2.3 ps (FF) | +8.2 ps (FF), +34.2 ps (SS) | partition +13.6 ps (FF, goal 10 ps), top +10.8 ps (FF, goal 5 ps) | partition +10.9 ps (FF, goal 10 ps), top +9.4 ps (FF, goal 5 ps) | `slack`, `goals` |
| Flat timing, setup / hold | no negative slack | func SS +62.4 / +24.3, FF +319.7 / +2.3; shift SS +405.0 / +24.3, FF +527.0 / +2.3 ps | func SS +62.4 / +34.2, FF +323.6 / +8.2; shift SS +401.7 / +34.2, FF +525.0 / +8.2 ps | at 833 / 1666 ps: func SS +15.6 / +26.6, FF +214.4 / +10.8; shift SS +446.7 / +32.1, FF +556.1 / +10.8 ps | func SS +31.5 / +40.6, FF +301.9 / +9.4; shift SS +446.1 / +43.5, FF +550.4 / +9.4 ps | flat-timing |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks each level | **SIGNOFF PASS**, 30 checks (`frozen` and goals included) | **SIGNOFF PASS** under `--release`, 31 checks each level | **SIGNOFF PASS** under `--release`, 31 checks each level | `runs/signoff_*.txt` |
| ECO extent | bounds from the patch's cone | | 616 cells added (at most 646), 177 removed (195), 0 moved, 0 resized, 1,260 nets rerouted (1,390) | not an ECO; outlines, pins and pin order frozen against 1.0 | not an ECO; outlines, pins and pin order frozen against 1.0 | `frozen`, `goals` |
| core_clk port to the four partition pins | within 20 ps | 206.7 to 213.6 ps, spread 6.9 ps (FF 121.3 to 125.8 ps) | 207.3 to 214.2 ps, spread 7.0 ps (FF 122.2 to 126.7 ps) | 207.2 to 210.9 ps, spread 3.7 ps (FF 121.1 to 123.7 ps) | 212.0 to 212.7 ps, spread 0.7 ps (FF 129.6 to 130.1 ps) | clock-report |
| Partition pin to its flops | 300 ps, skew 80 ps | 130.9 to 153.2 ps, skew 22.3 ps | same partition | 131.1 to 151.8 ps, skew 20.7 ps | 134.1 to 185.5 ps, skew 51.4 ps (FF 73.5 to 114.4 ps, 41.0 ps) | clock-report |
| core_clk port to any flop | 595 ps, skew 100 ps | 337.6 to 366.8 ps, skew 29.2 ps (FF 194.1 to 217.9 ps, 23.8 ps) | 337.9 to 370.0 ps, skew 32.1 ps (FF 195.3 to 218.8 ps, 23.5 ps) | 330.1 to 362.7 ps, skew 32.6 ps (FF 188.8 to 214.9 ps, 26.1 ps) | 339.0 to 398.2 ps, skew 59.2 ps (FF 186.4 to 244.5 ps, 58.1 ps) | clock-report |
| cfg_clk port to its flops | 350 ps, skew 80 ps | 305.8 to 311.1 ps, skew 5.3 ps | 306.0 to 311.5 ps, skew 5.5 ps | 327.9 to 335.3 ps, skew 7.4 ps | 317.9 to 332.4 ps, skew 14.5 ps | clock-report |
| evt_clk_n, evt_clk_s, out_clk | 350 ps, skew 80 ps | 270.4 / 265.1 / 182.1 ps, skew 8.1 / 8.3 / 15.0 ps | 267.7 / 263.2 / 182.3 ps, skew 8.1 / 8.4 / 15.1 ps | 273.8 / 288.4 / 172.6 ps, skew 10.9 / 10.1 / 5.0 ps | 262.0 / 264.6 / 167.8 ps, skew 6.4 / 7.4 / 11.4 ps | clock-report |
| Gate enables (four partitions, frame buffer) | setup met, no exception | +483.3 to +554.1 ps | +481.4 to +541.5 ps | +397.3 to +451.9 ps, each flop 0.59 to 1.35 um from its gate | +471.7 to +557.7 ps; the 170 new gates +154.1 ps or more (partition) and +468.4 ps or more (frame buffer) | clock-report |
| Clock slew at TT | 60 ps | partition 32.4 ps, top 24.3 ps | 28.3 ps (`frames_read[6]_reg`) | partition 35.6 ps, top 31.4 ps | partition 37.9 ps, top 31.3 ps | `clocks` |
| Slew and capacitance at SS | 320 ps, Liberty | partition 275.6 ps, top 268.8 ps; 11.7 / 11.6 fF of 23.0 fF | 282.0 ps; 11.6 fF | pass at both levels | partition 280.6 ps, top 286.4 ps; 12.7 / 9.9 fF | `electrical` |
| Buffer at every switching port | every port | 0 ports without one (300 port buffers at the top) | 0 ports without one | 0 ports without one | 0 ports without one | `electrical` |
| Static drop, partition | 1% | VDD 0.42% (2.93 mV), VSS 0.30% | same partition | VDD 0.38% (2.66 mV), VSS 0.36% | VDD 0.21% (1.48 mV), VSS 0.19% | `ir` |
| Static drop, top | 2% | VDD 0.87% (6.12 mV), VSS 1.00% (7.00 mV) | VDD 0.87%, VSS 1.00% | VDD 0.93% (6.52 mV), VSS 1.07% (7.46 mV) | VDD 0.54% (3.79 mV), VSS 0.62% (4.34 mV) | `ir` |
| Static drop, both levels | 3% | VDD 1.29% (9.05 mV), VSS 1.30% (9.10 mV) | VDD 1.29%, VSS 1.30% | VDD 1.48%, VSS 1.61% (bound at the scaled SRAM power, 1.13 times sign-off's drops) | VDD 0.75% (5.27 mV), VSS 0.81% (5.69 mV) | ir-combined |
| Outline goals | partition 8,211 um2, top 49,000 um2 | 8,210.5 um2 (90.50 x 90.72 um), 48,982 um2 (245.01 x 199.92 um) | 48,982 um2, frozen | 8,210.5 um2 and 48,982 um2, frozen | 8,210.5 um2 and 48,982 um2, frozen against 1.0 | `goals`, `frozen` |
| Partition utilization | 56% at placement | 55.6% placed, 57.6% with tree and repair | same partition | 56.0% placed, 58.1% final | 55.9% placed, 59.7% final | runs q4, q13 |
| Channels between partitions | at most 12 um | 11.98 um | 11.98 um | 11.98 um | 11.98 um | layout-targets |
| SLVT share | at most 28% | 0.57% (partition), 0.14% (top) | 0.13% | 0.69% (partition), 0.17% (top) | 0.12% (partition), 0.14% (top) | layout-targets |
| Scan shift, every chain | flush through | 24 of 24 chains, 12,117 flops, full chip | 24 of 24 chains, 12,149 flops | 24 of 24 chains, 12,149 flops | 24 of 24 chains, 12,153 flops | scan-sim |
| Power at the workload | reported; 1.3: partition at most 24.3 mW, block at most 128.0 mW (1.1: 27.37 and 140.87 mW) | partition 27.4 mW, top 140.8 mW with the four partitions | 140.9 mW | partition 29.16 mW (leakage 0.526 mW, cells 10.0 uW), top 149.3 mW with the four partitions (leakage 0.520 mW, cells 4.2 uW) | partition 16.95 mW, block 91.49 mW | `power` |
| Conversion | 1024/LANES + 48 = 1072 cycles | 1040 | 1040 | 1040 | 1040 | bench `FIGURE convert_cycles` |
| Coverage | 90% of lines and branches | 100% and 100%, both levels | 100% and 100% | 100% and 100%, both levels | 100% and 100%, both levels | `coverage` |
| Mutants | 85% of 30, 70% of 20 control | partition 28 of 30, 20 of 20; top 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | partition 28 of 30, 19 of 20 control (95%); top 28 of 30, 20 of 20 | partition 26 of 30, 20 of 20 (19 of 20 by its own bench); top 27 of 30, 20 of 20 | `mutants` |
| Cells | partition 22,000, top 12,000 planned | partition 22,137 mapped, 23,587 routed; top 12,761 routed | 13,200 routed | partition 22,137 mapped, 23,831 routed; top 12,778 routed | partition 22,149 mapped, 24,270 routed; top 12,761 routed | `size`, flow |

## Open items

`signoff/pending` is empty. Each item is given in full under its release in `doc/release_notes.rst`.

- The low-power bank gates' hang put two gates on one branch net of release 1.3's partition, whose
  leaf buffers see up to 67.5 ps of slew at TT (row 41 of the review), and the top's frame-buffer
  target mixes two roots (row 42). One gate to a net keeps every clock input below the root under
  48 ps in development run lq5c, and the top on it (run lt2) takes its target from the gate's own
  root; neither is in the release (`runs/lowpower_closure.rst`).
- The routed repair can stop on a pin without access (DRT-1231) where a kept wire ends on a gcell
  line over the pin. Release 1.3's partition passes with the repair's neighbours rerouted; the fix
  of the traced cause (those nets routed anew) is in run lq5c only.
- The low-power saving in the SRAMs rests on their Liberty views, which charge every clock edge
  whatever the chip enable, and is an estimate.
- Sign-off's `equiv` proves the low-power netlists equal to their own RTL. That RTL keeps release
  1.1's function by the locked testbench, gate simulation and the four-state check, with no formal
  proof against release 1.1.
- The partition's control mutant in `flx_rmw_pipe.sv`'s busy term (`sts_idle` one cycle early) is
  caught only by the partition's extra testbench, which does not count at a release, so the design's
  own testbench catches 19 of 20 in the grade and the low-power build, above the bar of 14.
- Sign-off's `drc` judges a seeded draw of windows, 36 of 100 in the partition and 100 of 500 at the top.
- Four lane mutants survive, unproven at the 20 minute limit of `make lane-mutants`.
- The trunk's double-width rule holds on M6 and M7 only, and the trunk runs on M4 and M5.
- The kit's SRAMs have typical views only and no layout, so their figures are estimates and the GDS
  holds them as empty cells.
- The grade's combined drop is a bound, and its partition needs a split step for one net's slew.
- Smaller items of releases 1.0 to 1.2 (the 1.0 top's +2.3 ps of hold, FRAMES_READ on a stream reset,
  the ECO's cone size, gate-enable flop distances in 1.0 and 1.1, the delay chains' step, resetless
  registers) stand as listed in the release notes.

## Build and test

The tools are on the machine's PATH: `signoff` (the sign-off tool, whose verdict SIGNOFF PASS is
the only one that counts as signed off), `yosys` with `read_slang`, `openroad`, `sta`, `verilator`,
`iverilog`, and Python 3 with pytest. The ASAP7 platform is read where it lies, in
`$FLOW_HOME/platforms/asap7`, and nothing of the kit is copied into the repository.

```
make ci                               # the test command, as .ci/run calls it
make layout-all                       # partition, its views, then the top, to GDS
make gds LEVEL=flx_quadrant           # one level: synth floorplan pdn gpl place cts grt route eco final gds
make views                            # partition LEF and Liberty, one corner a session
make handoff                          # hand-off files and manifest into build/handoff/
make signoff                          # all seven layouts, their sign-off runs and own checks
make eco1 eco1-bench eco1-counter     # release 1.1 top, its testbench, counter testbench
make study-1200 layout-1200           # 1.2 GHz grade, placement study and layout
make study-lp layout-lp               # low-power build, placement study and layout
make targets flat-timing              # clock report, layout targets, combined drop, flat timing
make scan-sim LEVEL=flx_top           # scan flush (scan-sim-eco1, scan-sim-1200)
make targets-1200 xcheck-1200         # the grade's own checks
make scan-sim-lp targets-lp xcheck-lp # the low-power build's own checks
make clock-picture LEVEL=flx_top      # clock structure (TARGETS_BUILD=build/flx_top_eco1 for 1.1)
make views-commit views-commit-1200   # refresh the committed partition views (views-commit-lp)
make lane-mutants                     # surviving lane mutants, outside CI
bash tests/bench.sh                   # the 14 testbench runs in Verilator
```

`make ci` runs the model, lane and four-state tests, the sign-off tool's `lock`, `design`, `bench`,
`coverage` and `mutants` checks of both levels and `lock`, `design` and `bench` of the 1.1, grade
and low-power copies (with the counter's testbench), takes the three partitions through global
placement with the constraint, endpoint, macro, supply and floorplan checks, and runs `signoff run
--early` on both levels and on the grade's and the low-power partition. It ends with `ci: N passed,
N failed`; from a fresh clone of commit 0bac670 with an empty home it gave 15 passed, 0 failed in
13 minutes. `make signoff` builds the low-power top, which CI does not
place.

A stage reruns when the content of its inputs changes. Two `make` runs must never share a build
folder at the same time, because each rewrites the kit's content stamp and a run that reads it half
written starts again from synthesis.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file (`flx_pkg.sv` holds `LANES` and the widths) |
| `eco/` | release 1.1's RTL and testbench patches |
| `lowpower/` | the low-power build's RTL patches |
| `views/` | committed partition views of 1.0, the grade's in `views/grade1200/`, the low-power build's in `views/lowpower/` |
| `tb/` | testbenches, protocol checkers, four-state check, macro models |
| `model/` | reference model and golden-case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the sign-off tool's design descriptions |
| `tests/` | model, lane, floorplan and CI scripts, golden cases |
| `tools/` | reciprocal table generator, worst-path, timing-class, power and clock-tree slew summaries |
| `runs/` | run table, run records, layout pictures |
| `doc/` | specification, interface, constraints, integration notes, review table, release notes |
