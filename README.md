# Calambac-HMT

Calambac-HMT is the hit-or-miss defect classifier of a reticle inspection
processor. It takes the thresholded difference image of the die-to-database
comparator, 128 binary pixels a cycle at 1.5 GHz, matches 11 programmable 7 x 7
hit-or-miss templates at every pixel, joins the hits of each of four defect
classes into 8-connected components, and sends one 64-bit record for each
component on an AXI4-Stream output. An APB register block on its own 200 MHz
clock holds the templates and settings. The block is built in ASAP7 as eight
identical hardened tiles (`hmt_tile`, one 256-pixel stripe each) in two rows
and a top (`hmt_top`) whose logic sits in the spine between the rows, with no
macros: 349,545 placed cells in a die of 480.60 um by 282.96 um.

![Routed top: eight tiles in two rows, the spine between them](doc/images/hmt_top.png)

## Targets and results

The table below gives each target of the requirements against the measured
result and the run that measured it. The runs are recorded in `runs/`, and the
main sign-off figures of each level are in `runs/signoff.csv`. Timing, power and
drop are at SS (0.63 V, 100 C), hold also at FF.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, peak workload | 128 pixels a cycle | 128 | bench `test=workload`, run 007 |
| Throughput at the run-rate limit | 128 pixels a cycle | 128 with bunched and with spread runs | bench `test=run_limit`, run 007 |
| Period | 667 ps | tile +29.3 ps; top +60.3 ps (tile by its view); flat over both levels +25.8 ps | run 007 |
| Hold (FF) | 0 | tile +10.7 ps; top +3.1 ps; flat +8.4 ps | run 007 |
| Setup and hold uncertainty | 20 ps, 8 ps | in the SDC of both levels, passed by sign-off's sdc check | run 007 |
| Input and output delays | pixels 270 ps, records 330 ps, APB 2.2 ns | in the SDC, passed by sign-off's sdc check | run 007 |
| Clock insertion delay, every flop of both levels | at most 650 ps | 602.7 ps | run 007, `make signoff` |
| Clock skew across both levels | at most 120 ps | 54.5 ps | run 007, `make signoff` |
| SLVT share | at most 32% of cells | 1.1% (tile 1.1%, top 0.9%) | run 007, `make signoff` |
| Tile utilization at RTL freeze | 62% | 62.0% placed (7,033 um2), 65.0% routed | runs 004, 007 |
| Plain channels between tiles | at most 12 um | 10.01 to 10.06 um | run 007, `make signoff` |
| Static IR drop at 1.25 x workload power, every tile placement | at most 3% per rail | worst 1.02% (`u_tile0`, VDD); VSS 0.89% | run 007, `make signoff` |
| Tile's own drop at workload power (its share) | at most 0.6% | 0.34% | run 007 |
| Top's drop at workload power (its share) | at most 1.8% | 0.90% | run 007 |
| Peak-workload power | reported | 7.95 mW each tile; 75.13 mW for the block, 11.56 mW of it in the spine | run 007 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top FAIL on drc alone, fixed since (partial runs pass), whole run to come | run 007 |

## Status

The tile is signed off: its whole sign-off run ended in SIGNOFF PASS (run 007,
commit 023bd7c for its figures). The top's whole run (run 007) passed every
check but drc, which found two rules broken: the 16 um M9 bump pads exceeded
the kit's 2 um maximum M9 width, and the spine's via stacks from its M1 rails
broke V1 corner spacing for want of M2 rails. Both are fixed in the grid from
commit 3a03c1d (pads drawn as 1.6 um strips, M2 rails in the spine), and a
partial sign-off of the rebuilt top passed drc, lvs, grid, power and ir (drop
0.50%), but found a hold miss of 0.3 ps in shift mode at one scan input. With
the ECO stage that the tile runs, now run on the top too (commit 41a187c), a
sign-off slack check of the top passed every item (setup +37.6 ps, hold
+9.8 ps). The top is not signed off until a whole run of this layout passes,
which is its next step. The figures in the table are those of run 007; every
own sign-off script passes on its two whole runs.

RTL freeze is declared from commit 07d4f78 on: the tile's placed cell area is
7,033 um2, 62% of the core of its outline of 100.44 um by 115.29 um, which its
configuration holds as a goal, and the block's outline is 480.60 um by
282.96 um. After freeze an RTL change needs a reason from a report, a review or
a failing test.

Open beyond the top's drc: the tile's routed utilization is 65% against 62% at
placement; the tile-level mutant that holds `in_ready` under the tile's own
reset is not visible at the top's ports; the kit has no antenna rules and no
LVS deck, so sign-off traces metal to the cells' pins only; glitch power is
left out of the workload's power.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the shared package and wrappers (`rtl/common`) |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/` | the reference model, its tests, the case generator and the generated test cases |
| `constraints/` | SDC of each level in the modes `func` and `shift` |
| `flow/` | the layout flow, one Tcl script a stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own sign-off scripts (`scripts/checks.mk`), the floorplan check, the GDS merge and the layout picture |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | the design specification, the interface specification, the review record and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest. It
runs the model tests, the lock, design and bench checks of both levels,
coverage and mutants, equivalence of the synthesized netlists with the RTL, the
floorplan check with its failing case, the early constraint check of each
placed level, the flow of both levels at full size to GDS, and each own
sign-off script on its bad input. The whole sign-off runs are not part of it.

The project needs the machine's sign-off command (`signoff`), which is the
project's sign-off, and OpenROAD, Yosys, Verilator, KLayout and Python 3 with
pytest, besides the four tools named in `tools/README.rst`, which also says
which tool runs each step. Only `SIGNOFF PASS` from `signoff run` counts as
signed off. The project's own scripts in `make signoff` cover what the sign-off
command does not judge: flat timing, insertion delay and skew over both levels,
the scan chains, unknown outputs after reset, the SLVT share, the channels, and
the power and drop of each tile placement.

| Command | Result |
|---|---|
| `make hmt_tile-gds hmt_tile-views` | tile GDS, LEF and Liberty views in `build/hmt_tile` |
| `make hmt_top-gds` | top GDS with the tiles merged, in `build/hmt_top/final` |
| `signoff run signoff/hmt_tile.toml`, then `signoff run signoff/hmt_top.toml` | whole sign-off of each level, the tile first |
| `make signoff` | the own sign-off scripts on the two whole runs |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels with the power and drop report, in `build/handoff` |
