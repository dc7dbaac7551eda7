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
macros: 349,623 placed cells in a die of 480.60 um by 282.96 um.

![Routed top: eight tiles in two rows, the spine between them](doc/images/hmt_top.png)

![Power grid of the top on M7 to M9: the slotted bump pads over the M8 and M9 straps](doc/images/hmt_top_grid.png)

## Targets and results

The table below gives each target of the requirements against the measured
result and the run that measured it. The runs are recorded in `runs/`, and the
main sign-off figures of each level are in `runs/signoff.csv`. Timing, power and
drop are at SS (0.63 V, 100 C), hold also at FF.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, peak workload | 128 pixels a cycle | 128 | bench `test=workload`, run 008 |
| Throughput at the run-rate limit | 128 pixels a cycle | 128 with bunched and with spread runs | bench `test=run_limit`, run 008 |
| Period | 667 ps | tile +29.3 ps (run 007); top +15.1 ps (tile by its view); flat over both levels +18.0 ps | run 008 |
| Hold (FF) | 0 | tile +10.7 ps (run 007); top +9.7 ps; flat +9.7 ps | run 008 |
| Setup and hold uncertainty | 20 ps, 8 ps | in the SDC of both levels, passed by sign-off's sdc check | runs 007, 008 |
| Input and output delays | pixels 270 ps, records 330 ps, APB 2.2 ns | in the SDC, passed by sign-off's sdc check | runs 007, 008 |
| Clock insertion delay, every flop of both levels | at most 650 ps | 613.2 ps | run 008, `make signoff` |
| Clock skew across both levels | at most 120 ps | 59.5 ps | run 008, `make signoff` |
| SLVT share | at most 32% of cells | 1.1% (tile 1.1%, top 1.3%) | run 008, `make signoff` |
| Tile utilization at RTL freeze | 62% | 62.0% placed (7,033 um2), 65.0% routed | runs 004, 007 |
| Plain channels between tiles | at most 12 um | 10.01 to 10.06 um | run 008, `make signoff` |
| Static IR drop at 1.25 x workload power, every tile placement | at most 3% per rail | worst 1.04% (`u_tile0` and `u_tile1`, VDD); VSS 0.90% | run 008, `make signoff` |
| Tile's own drop at workload power (its share) | at most 0.6% | 0.34% | run 007 |
| Top's drop at workload power (its share) | at most 1.8% | VDD 0.50%, VSS 0.54% | run 008 |
| Peak-workload power | reported | 7.95 mW each tile (run 007); 75.24 mW for the block, 11.66 mW of it in the spine | run 008 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (runs 007, 009); top SIGNOFF PASS (runs 008, 009) | runs 007 to 009 |

## Status

Both levels are signed off. The tile's whole sign-off run ended in SIGNOFF PASS
in run 007, and the top's in run 008, after the top was built again from its
synthesis on the tile's final views. That rebuild came from a fix to the flow's
dependencies, which a clean CI build had shown (run 008). A clean clone then
passed CI in 32 minutes and gave the same netlists and DEFs of both levels as
the build that was signed off. Both whole runs were repeated in run 009 with
new tests for the mutants that had survived, and passed with the same figures.
Every own sign-off script passes on the two whole runs. The figures hold at
commit 58f404b, the last commit that changed the design, the flow or a bench.

RTL freeze is declared from commit 07d4f78 on: the tile's placed cell area is
7,033 um2, 62% of the core of its outline of 100.44 um by 115.29 um, which its
configuration holds as a goal, and the block's outline is 480.60 um by
282.96 um. After freeze an RTL change needs a reason from a report, a review or
a failing test.

Open items are listed below.

- The tile's routed utilization is 65%, against 62% at placement.
- Two mutants of the top's draw survive, and by reading the RTL no zero-delay
  test at the top's ports can kill them (run 009). The tile's reset rule for
  `in_ready` is checked by the tile's own bench, which sign-off counts outside
  a release only.
- The kit has no antenna rules and no LVS deck, so sign-off traces metal to the
  cells' pins only.
- Glitch power is left out of the workload's power, which comes from a
  zero-delay simulation.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the shared package and wrappers (`rtl/common`) |
| `tb/` | the self-checking top-level testbench, and a tile bench for the tile's reset rule |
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
placed level, the flow of both levels at full size to GDS, equivalence of each
level's final netlist with its synthesized one (and so with the RTL) with its
failing case, and each own sign-off script on its bad input. The whole sign-off runs are not part of it.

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
