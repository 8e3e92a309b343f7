# Layout targets outside sign-off

The sign-off tool times each level on its own and judges the static drop of each level against its
own share. The targets below span both levels or have no check of their own in that tool, so they
are measured here on the final layout of each level. Every script writes a report, prints one
PASS or FAIL line per target and exits non-zero on a miss or on anything it cannot measure (a
missing file, a missing clock tree, a path that is not timed).

| Target | Limit | Script |
|---|---|---|
| `core_clk` port of `flx_top` to the four partition pins | within 20 ps of each other | `clock_report.tcl` |
| partition pin to its flops | 300 ps, skew 80 ps | `clock_report.tcl` |
| `core_clk` port to any core flop, across both levels | 595 ps, skew 100 ps | `clock_report.tcl` |
| `cfg_clk` port to its flops | 350 ps, skew 80 ps | `clock_report.tcl` |
| `evt_clk_n`, `evt_clk_s`, `out_clk` port to their flops | 350 ps, skew 80 ps | `clock_report.tcl` |
| gate enable flops to their regional gates | setup slack not negative, no exception | `clock_report.tcl` |
| SLVT share of the logic cells, each level | 28% | `layout_targets.py` |
| partition utilization | reported against the planned 56% | `layout_targets.py` |
| channels between the partitions of a column | 12 um | `layout_targets.py` |
| static drop of both levels together | 3% of the supply that sign-off analyses at (21 mV of 0.7 V) | `ir_combined.py` |

## Clock report

`clock_report.tcl` opens one level's database at the slow corner, reads the level's SDC after the
clock tree is built (so every clock is propagated) and takes the parasitics from the routed wires,
or from the placement when there are none. Extracted parasitics are written to a SPEF file and
read back, because `extract_parasitics` alone leaves the timer unannotated, and a driven net left
without parasitics fails the report. It is run by OpenROAD with the environment of the flow
(`LEVEL`, `BUILD_DIR`, `KIT_DIR`, `PLATFORM_DIR`, `THREADS`, `SDC_FILE`) and with `DATABASE` and
`REPORT`, at the top also `PARTITION_REPORT`. `SPEF` may name a parasitics file to read instead of
extracting.

Insertion delay is the late arrival of the rising edge at a register clock pin, with the 5% derate
of the SDC. Skew is the largest insertion of a clock less its smallest, over all its flops. Macro
clock pins are listed apart and are not judged. Clock gates are no sinks.

At the top, insertion counts from the clock edge at the port, so the outside driver of the SDC is
included, as in sign-off. In the partition it counts from the arrival at the cells on the clock
port's net. The outside driver that the partition's SDC puts on its clock ports stands in for the
top's regional gate, whose delay the top already counts into the arrival at the partition pin, so
it must not be counted twice. The partition report gives that driver's delay and its slew.

The top reads the partition as a Liberty view, so a flat figure is formed from the two reports: a
partition flop's insertion is the top's arrival at that partition's clock pin plus the partition's
own insertion. The flat window of a clock covers the top's own flops and the four shifted
partition windows. The partition's figures hold only for an edge at its pin no slower than the one
it was timed with, so the top's slew at each partition clock pin is checked against the slew in
the partition report.

Each gate enable path (`gate_en_q0_reg` to `gate_en_q3_reg` and `gate_en_fb_reg`, to the ICG cell
of `u_gate_q0` to `u_gate_q3` and `u_gate_fb`) must be timed as a plain setup check, launched and
captured one `core_clk` period apart with no path delay, and have a slack of zero or more. Its
full path is written beside the report.

## Layout figures

`layout_targets.py` runs in OpenROAD's Python on one level's database. The SLVT share counts logic
cells, so fill, decap and tap cells are left out. Utilization is the standard-cell area with taps
over the core area less the macros, with fill and decap left out. The channel of a column is the
vertical gap between the outlines of its two partitions. The horizontal gap across the spine is
listed but not judged.

## Combined static drop

`ir_combined.py` reads `NET.voltage.csv` and `NET.log` of each supply net from the `ir` folders of
the two sign-off runs (`build/signoff/flx_quadrant/ir` and `build/signoff/flx_top/ir`). For each
net it adds the partition's worst drop anywhere to the top's worst drop at each partition instance,
and judges the largest sum against 3% of the supply voltage that the solver reports in the log,
the basis of sign-off's own `ir` check. The shares of each level (1% and 2%) are listed for
reference, since sign-off judges them.

## Running

```
make targets                          # both levels and the combined drop, on final.odb
make clock-report LEVEL=flx_quadrant  # the partition's first, since the top's report reads it
make clock-report LEVEL=flx_top
make layout-targets LEVEL=flx_top
make ir-combined                      # after the layout checks of both sign-off runs
```

`TARGETS_STAGE=8_route` runs the same checks on an earlier stage database (the clock tree must be
built). Reports are written to `build/LEVEL/reports`: `clock_report.rpt` with one
`clock_report_enable_REGION.rpt` per gate and the extracted `clock_report.spef`, `layout_targets.rpt`
and, at the top, `ir_combined.rpt`.
