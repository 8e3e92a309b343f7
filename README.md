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

The design is **not signed off**. Both levels are routed at full size and streamed to GDS. The
partition `flx_quadrant` gives SIGNOFF PASS; the top fails three checks (static drop, one clock
slew, port buffers and slew on long nets), each listed with its figure in `signoff/pending`. The RTL
is frozen at commit c528aa4.

## Status

| Item | State |
|---|---|
| Specification, interface, integration notes, review table (`doc/`) | written |
| Reference model (`model/`) and its golden frames (`tests/cases/`) | written, 26 model tests pass |
| RTL of both levels, full size, one divider lane (`LANES` = 1) | complete, frozen at c528aa4 |
| Top-level testbench (12 runs), mutants at both levels, four-state check | pass |
| Coverage, 90% of lines and branches at both levels | 100% and 100%, in CI |
| Constraints of both levels in `func` and `shift` | written; early sign-off passes |
| Clock trees, routing, fill, GDS, partition views, at both levels | done, figures below |
| Full sign-off run of both levels | run and recorded; misses in `signoff/pending` |
| Own checks: scan flush, flat timing, clock report, layout targets, combined drop | written, each seen to fail on a bad input; results below |
| `make signoff` from a clean checkout | written; not yet run from a clean checkout (see below) |

## Targets and measured results

Layout figures are from commit e7ea083 (`make gds` at 8 threads; partition run q12, top run t7)
and from the full sign-off run of each level on that layout (`signoff run`, recorded in
`runs/signoff.csv`); the own checks ran on the same final databases. Timing is with extracted
parasitics, 5% derates and 10% on the SRAMs (whose views are typical only, so SRAM-related
figures are estimates). The run records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk period, setup | 941 ps | partition +26.1 ps, top +162.9 ps (SS) | sign-off `slack` |
| Hold, SS, TT and FF | 8 ps uncertainty | partition +0.2 ps (FF), top +6.4 ps (FF) | sign-off `slack` |
| Flat timing across both levels | no negative slack | pass: func +64.6 / +19.7 ps at SS, +301.1 / +6.4 ps at FF; shift +377.4 / +25.5 ps at SS, +538.4 / +6.4 ps at FF (setup / hold) | `make flat-timing` |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | `runs/signoff_flx_quadrant.txt` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; `ir`, `clocks` and `electrical` fail, each listed in `signoff/pending` | `runs/signoff_flx_top.txt` |
| core_clk port to the four partition pins | within 20 ps | 200.6 to 201.1 ps, spread 0.5 ps | `make clock-report` |
| Partition pin to its flops | 300 ps, skew 80 ps | 130.0 to 152.9 ps, skew 22.9 ps | `make clock-report` |
| core_clk port to any flop | 595 ps, skew 100 ps | 281.5 to 381.6 ps, skew **100.1 ps** (missed by 0.1 ps) | `make clock-report` |
| cfg_clk port to its flops | 350 ps, skew 80 ps | 299.2 to 305.9 ps, skew 6.7 ps | `make clock-report` |
| evt_clk_n, evt_clk_s, out_clk | 350 ps, skew 80 ps | 264.0 / 263.0 / 182.5 ps, skew 7.2 / 8.1 / 29.9 ps | `make clock-report` |
| Gate enables (four partitions, frame buffer) | setup met, no exception | +486.1 to +620.5 ps | `make clock-report` |
| Static drop, partition | 1% | 0.42% (2.9 mV) | sign-off `ir` |
| Static drop, top | 2% | **VSS 2.62%, VDD 2.60%** | sign-off `ir` |
| Static drop, both levels | 3% | **VDD 3.01%** (21.08 mV of 0.7 V), VSS 2.92% | `make ir-combined` |
| Partition utilization | 56% at placement | 55.6% placed, 57.6% with tree and hold buffers | runs q4, q12 |
| Channels between partitions | at most 12 um | 11.93 um | `make layout-targets` |
| SLVT share | at most 28% | 0.57% (partition), 0.17% (top) | `make layout-targets` |
| Scan shift, every chain | flush through | 24 of 24 chains, 12,117 flops, full chip | `make scan-sim LEVEL=flx_top` |
| Partition power (workload) | reported | 27.4 mW, 22.3 mW of it in the four banks | sign-off `power` |
| Conversion | 1024/LANES + 48 = 1072 cycles | 1040 | bench `FIGURE convert_cycles` |
| Coverage | 90% of lines and branches | 100% and 100%, both levels | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | partition 28 of 30, 20 of 20; top 28 of 30, 20 of 20 | sign-off `mutants` |
| Cells | partition 22,000, top 12,000 planned | partition 22,137 mapped, 23,582 routed; top 12,560 routed | sign-off `size`, flow |
| Outlines at RTL freeze | | partition 90.50 x 90.72 um (8,210.5 um2), top 245.01 x 197.44 um (48,374.8 um2) | run q4, doc/specification.rst |


## Known weaknesses

The misses of the top's sign-off run and of the own checks stand in `signoff/pending`, each with
its figure and cause:

- Static drop at the top is 2.62% on VSS and 2.60% on VDD against 2%, worst at the partitions'
  supply pins, which the top feeds only where its M7 straps cross their M6 pins. Both levels
  together reach 3.01% on VDD against 3%.
- Ten long nets of the top exceed the 320 ps slew limit at SS (worst 347.9 ps), and one `out_clk`
  leaf reaches 70.9 ps of clock slew at TT against 60 ps. The repair stage after routing passes a
  database with clean slack through and does not repair slew yet.
- The top's 128 ports into partition pins (event buses, partition scan ports) have no buffer at the
  top: the 2 um margin above each partition has no row, and the partition buffers them on its side.
- The skew over every core flop of both levels is 100.1 ps against 100 ps. The top's delay chains
  are sized on the placement estimate of the clock wires, which reads about a quarter high.

Other weaknesses:

- The partition's hold margin at FF is +0.2 ps in its own run (+6.4 ps flat across both levels).
- The partition holds its event inputs 250 ps past its own clock (`set_input_delay -min -250`),
  because the top's event ports hold data for no time after the port's edge and the event tree
  reaches the partition about 200 ps later. The top then meets hold at those ports with no cell of
  its own, but the budget lives in the partition's constraints.
- The top's trunk and H are placed cells as planned, but their nets are routed by the router on
  its own layers, with no double-width rule on M6 and M7. Partition pins are reached at 200.6 to
  201.1 ps, not the planned 150 ps, and the partition's flops 130 to 153 ps after its pin, below
  the planned 170 to 230 ps window (the limits are met).
- The scan flops have only an inverted output, so an inverter stands between each gate-enable
  flop and its gate, against "no logic after it"; the enable paths keep over 480 ps of slack.
- `make signoff` has not been run from a clean checkout. Every stage ran through `make` in one build
  folder, and a stage reruns only on a change of content.
- Flat timing restates the partition's crossing bounds by hand, and the combined drop adds the
  partition's worst drop anywhere to the top's worst at the partition's pins.
- Four surviving lane mutants (top: `error_sum5[7]` stuck at 0 and `error6[0]` inverted; partition:
  two of the same kind) move only the quotient estimate, which the final correction step absorbs.
  Every count and D with a quotient of 8192 or more was searched with no change in the result;
  below that the argument rests on the error bound that `tools/gen_reciprocal_table.py` checks.
- One control mutant in the partition (`flx_rmw_pipe.sv`, the accumulate stage left out of the
  busy term) raises `sts_idle` one cycle early. The top-level bench cannot see it; the partition's
  own bench catches it, but a release counts the design's main bench only.
- The divider lane's data registers, the reset synchronizers and the top's reset register have no
  reset of their own; every other flop resets synchronously.
- The top is 245.0 x 197.4 um, about 7 um taller than the plan's 190 um, since two partitions of
  90.7 um and the 12 um channel stand in each column.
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
make signoff                     # layout-all, the full sign-off run of both levels and the own checks
make scan-sim LEVEL=flx_top      # scan flush through every chain of the final layout
make flat-timing                 # both levels flat in sta, from the two full sign-off runs
make targets                     # clock report, SLVT share, utilization, channels, combined drop
bash tests/bench.sh              # the twelve bench runs in Verilator
```

`make ci` runs the model tests, the divider-lane test, the four-state Icarus check, the sign-off
tool's `lock`, `design`, `bench`, `coverage` and `mutants` checks at both levels, the partition
through global placement with its constraint, endpoint, macro and supply checks and the floorplan
check, and `signoff run --early` on both levels. It ends with a line `ci: N passed, N failed`. A
stage of the flow reruns when the content of its inputs changes, so two `make` runs must not share
a build folder at the same time: each rewrites the kit's content stamp, and a run that reads it
half written starts again from synthesis.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `flx_pkg.sv` holds `LANES` and the widths |
| `tb/` | top-level and partition testbenches, protocol checkers, four-state check, behavioural macro models |
| `model/` | reference model and golden-case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the sign-off tool's design descriptions of both levels |
| `tests/` | model, lane, floorplan and CI scripts, golden cases |
| `tools/` | generator of the reciprocal table |
| `runs/` | run table, run records, layout pictures |
| `doc/` | specification, interface, constraints, integration notes, review table |
