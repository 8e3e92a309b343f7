# Canopus-FLX

Canopus-FLX is the photon-flux estimator in the logic tier of a stacked 64x64 SPAD imager. Each of
four quadrant partitions (`flx_quadrant`) takes photon events from the sensor tier through an
asynchronous FIFO, keeps a per-pixel timestamp, interval sum and count in four 256x64 SRAM banks
with a forwarding read-modify-write pipeline, and at frame end converts every pixel to a 16-bit
flux with an exact reciprocal divider. The top level (`flx_top`) collects the four result links
into a ping-pong frame buffer of four 256x128 SRAMs, streams frames out over a 64-bit
AXI4-Stream port and is programmed over AXI4-Lite. It is written in SystemVerilog and implemented
in ASAP7 with the project's own Yosys and OpenROAD scripts, at `core_clk` 1062.5 MHz (941 ps).

![flx_top after detailed placement](runs/flx_top_placed.png)

The design is **not signed off**. Both levels are placed at full size; clock trees, routing and
the full sign-off run are the next stage of work.

## Status

| Item | State |
|---|---|
| Specification, interface, integration notes, review table (`doc/`) | written |
| Reference model (`model/`) and its golden frames (`tests/cases/`) | written, 26 model tests pass |
| RTL of both levels, full size, one divider lane (`LANES` = 1) | complete |
| Top-level testbench (12 runs), mutants at both levels, four-state check | pass |
| Constraints of both levels in `func` and `shift` | written; early sign-off passes |
| Synthesis, floorplan, power grid, scan, placement of both levels | done, figures below |
| Clock trees, routing, fill, GDS, hand-off views, full sign-off | open |
| Coverage at 90% of lines and branches, RTL freeze | open |

## Targets and measured results

Figures are from commit c528aa4 (`make place-all`, 8 threads, runs q4 and t3) for the layout and from the
sign-off tool's `bench` and `mutants` checks for the function, except where a row names another
run. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs (whose
views are typical only, so SRAM-related figures are estimates), uncertainty in, and ideal clocks,
after detailed placement. The run records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk period | 941 ps | partition WNS -15.1 ps (TNS -240 ps, all on the `core_rst_n` input; +91 ps between registers), top +78.1 ps, placed, ideal clocks | runs q4, t3 |
| Hold | 8 ps uncertainty, SS and FF | +20.6 ps (partition), +47.9 ps (top) at SS, placed; FF not run | runs q4, t3 |
| Setup uncertainty 3%, I/O budgets, derates, drivers, loads | as specified | in the SDC of every mode; early sign-off `sdc`, `constrained`, `exceptions` pass | `make ci` |
| Partition size | about 22,000 cells | 22,141 mapped, 22,843 placed | run q4 |
| Top's own size | about 12,000 cells | 7,534 mapped, 11,920 placed (the estimate was high) | run t3 |
| Partition utilization | 56% | 55.6% | run q4 |
| Channels between partitions | at most 12 um | 11.93 um | run t3 |
| Routing layers | partition M1-M6, top M1-M7, M8-M9 power | settings and database checked | `tests/check_floorplan.py` |
| SLVT share | at most 28% | 0% (RVT 76%, LVT 24% in the partition) | run q4 |
| Conversion | 1024/LANES + 48 = 1072 cycles | 1040 | bench `FIGURE convert_cycles` |
| Issue to write-back | at most 5 cycles | 4 | RTL, `+test=hazards` |
| core_clk insertion, skew, partition pin window | 595 / 300 ps, 100 / 80 ps, 20 ps | not built yet | |
| cfg, evt and out clock trees | 350 ps, 80 ps skew | not built yet | |
| Static IR drop | 1% partition, 2% top | not measured yet | |
| Bench | every run passes | 12 of 12 on the RTL, 24 s of simulation | sign-off `bench` |
| Mutants | 85% of 30, 70% of 20 control | top 28 of 30 and 20 of 20; partition 28 of 30 and 20 of 20 with its own bench (19 of 20 by the top bench alone) | sign-off `mutants` |

## Known weaknesses

- The partition's only failing paths at placement start at the `core_rst_n` input, which fans out
  to about 2,700 flops under a 480 ps budget. The reset distribution is to be rebuilt with the clock
  tree.
- Four surviving lane mutants (top: `error_sum5[7]` stuck at 0 and `error6[0]` inverted; partition:
  two of the same kind) move only the quotient estimate, which the final correction step absorbs.
  Every count and D with a quotient of 8192 or more was searched with no change in the result;
  below that the argument rests on the error bound that `tools/gen_reciprocal_table.py` checks,
  not on an exhaustive search.
- One control mutant in the partition (`flx_rmw_pipe.sv`, the accumulate stage left out of the
  busy term) raises `sts_idle` one cycle early. The top-level bench cannot see it; the partition's
  own bench `tb/flx_quadrant_tb.sv` catches it, but a release counts the design's main bench only.
  That bench covers idle timing, counters and conversion, not resets, drops or stalls.
- The divider lane's data registers, the reset synchronizers and the top's reset register have no
  reset of their own; every other flop resets synchronously. The lane's data is used only under
  its reset valid pipeline.
- The top is 245.0 x 197.4 um, about 7 um taller than the plan's 190 um, since two partitions of
  90.7 um and the 12 um channel stand in each column.
- No clock tree, routing, DRC, LVS, drop analysis or fast-corner timing has been run yet.

## Build and test

The tools the project needs are on the machine's PATH: `signoff` (the sign-off tool; only its
verdict SIGNOFF PASS counts as signed off), `yosys` with `read_slang`, `openroad`, `sta`,
`verilator`, `iverilog`, and Python 3 with pytest. The ASAP7 platform is read where it lies, in
`$FLOW_HOME/platforms/asap7`; nothing of the kit is copied into the repository.

```
make ci                          # the landing checks (the test command)
make place-all                   # both levels through detailed placement
make place LEVEL=flx_quadrant    # one level; stages: synth floorplan pdn gpl place
make views                       # partition LEF and Liberty (SS, TT, FF) for the top
bash tests/bench.sh              # the twelve bench runs in Verilator
```

`make ci` runs the model tests, the divider-lane test, the four-state Icarus check, the sign-off
tool's `lock`, `design`, `bench` and `mutants` checks at both levels, the partition through
global placement with its constraint, endpoint, macro and supply checks and the floorplan check,
and `signoff run --early` on both levels. It ends with a line `ci: N passed, N failed`. A stage
of the flow reruns when the content of its inputs changes.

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
