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
macros: 349,885 placed cells in a die of 480.60 um by 282.96 um.

![Routed top: eight tiles in two rows, the spine between them (drawn from the layout of run 008)](doc/images/hmt_top.png)

## Targets and results

Each target of the requirements is listed below against the measured result
and the run that measured it. Run 012 is one `make signoff` from a clean clone
(section "Release 1.0"); the runs are recorded in `runs/`, and the main
sign-off figures of each level in `runs/signoff.csv`. Timing, power and drop are
at SS (0.63 V, 100 C), hold also at FF. Power is taken over the workload's pixel
stream.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, peak workload | 128 pixels a cycle | 128 | 012, bench `test=workload` |
| Throughput at the run-rate limit | 128 pixels a cycle | 128 with bunched and with spread runs | 012, bench `test=run_limit` |
| Period, setup at SS | 667 ps | tile +29.3 ps; top +13.0 ps (tile by its view); flat over both levels +12.9 ps | 012 |
| Hold at FF | 0 | tile +10.7 ps; top +10.8 ps; flat +10.7 ps | 012 |
| Setup and hold uncertainty | 20 ps, 8 ps | in the SDC of both levels, passed by sign-off's sdc check | 012 |
| Input and output delays | pixels 270 ps, records 330 ps, APB 2.2 ns | in the SDC, passed by sign-off's sdc check | 012 |
| Clock insertion delay, every flop of both levels | at most 650 ps | 594.2 ps | 012, `signoff-clock-tree` |
| Clock skew across both levels | at most 120 ps | 28.8 ps | 012, `signoff-clock-tree` |
| SLVT share | at most 32% of cells | 1.1% (tile 1.1%, top 1.0%) | 012, `signoff-vt-share` |
| Tile utilization at RTL freeze | 62% | 62.0% placed (7,033 um2); 65.0% routed | 004; 012 |
| Plain channels between tiles | at most 12 um | 10.01 to 10.06 um | 012, `signoff-floorplan` |
| Static IR drop at 1.25 x workload power, every tile placement | at most 3% per rail | worst 2.17% (`u_tile0` and `u_tile1`, VDD); VSS 1.82% | 012, `signoff-tile-ir` |
| Tile's own drop at workload power (its share) | at most 0.6% | VDD 0.48%, VSS 0.31% (20.74 mW) | 012 |
| Top's drop at workload power (its share) | at most 1.8% | VDD 1.25%, VSS 1.15% | 012 |
| Peak-workload power | reported | 20.74 mW a tile by sign-off (copies 20.55 to 20.84 mW from their own activity); 179.50 mW for the block, 13.61 mW of it in the spine | 012; copies by `signoff-power-tiles` on run 011's netlists, which are identical |
| Sign-off | SIGNOFF PASS at both levels | tile and top SIGNOFF PASS, every own script PASS | 012, `make signoff` |

## Release 1.0

The figures of release 1.0 come from run 012, one `make signoff` from a clean
clone of commit 5d3b8d4 with an empty `build/`, `TOOL_THREADS=4`,
`SIGNOFF_JOBS=8` and `SIGNOFF_RECORD=--record` (the power window had moved the
recorded figures). Commit 5d3b8d4 is the last that changes the design, the
flow, the constraints, a bench or a sign-off configuration; the commits after
it add documents, pictures and run records only.

Both levels are signed off. Each whole sign-off run ended in SIGNOFF PASS (27
checks of the tile and 29 of the top passed; the record check had nothing to
judge because the run wrote the figures), and every own script passed on those
two runs. The release notes are in `doc/release_notes.rst`.

The items below are open. None of them is a failing check.

- Two mutants of the top's draw survive (29 of 30 and 19 of 20, against 26 and
  14): an inverted clock on one clock gate of tile 6's run table, and a load
  enable of `u_line_buffer.current_last` inverted. By reading the RTL, no
  zero-delay test at the top's ports can show either (run 009).
- Branch coverage of the top is 99.46%: the `test_mode` arms of the two reset
  bypasses in `hmt_reset` are not reached by the functional bench; the scan
  flush exercises them on the netlist.
- The tile's routed utilization is 65%, against the 62% at placement that RTL
  freeze fixed.
- The template array's band is 52.9 um high against the 60 um that the review
  planned; it routes with no violation.
- The kit has no antenna rules and no LVS deck, so sign-off traces metal and
  vias to the cells' pins only.
- Glitch power is left out of the workload's power, which comes from a
  zero-delay simulation, and power is taken at SS only.
- CI takes about 31 minutes (`.ci/run` on a clean clone of 5d3b8d4 with an
  empty home folder), against the 30 it aims at, since the bench's counter runs
  add about 30 s to each pass of the bench in the mutants' check.
- The per-copy power script takes about an hour, so it makes the tables of the
  power and drop report and is not among the scripts of `make signoff`; each
  placement's drop is judged there by `signoff-tile-ir` on sign-off's power.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the shared package and wrappers (`rtl/common`) |
| `tb/` | the self-checking top-level testbench, and a tile bench for the tile's reset rule |
| `model/`, `tests/` | the reference model, its tests, the case generator, the generated test cases and hand-written bad inputs |
| `constraints/` | SDC of each level in the modes `func` and `shift` |
| `flow/` | the layout flow, one Tcl script a stage, driven by `flow/flow.mk`, and the gate on each final database |
| `scripts/` | the own sign-off scripts (`scripts/checks.mk`), the hand-off, the floorplan check, the GDS merge and the pictures |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | the design and interface specifications, the review record, the integration notes, the power and drop report and the release notes |
| `runs/` | the table of runs, a record of each run that decided something, and the recorded sign-off figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs |

## Building and testing

The project needs the machine's sign-off command (`signoff`), which is the
project's sign-off, and OpenROAD, Yosys, Verilator, KLayout and Python 3 with
pytest and NumPy, besides the four tools named in `tools/README.rst`, which
also says which tool runs each step. Only `SIGNOFF PASS` from `signoff run`
counts as signed off. The own scripts cover what the sign-off command does not
judge: flat timing, insertion delay and skew over both levels, clock slew, the
scan chains, unknown outputs after reset, the SLVT share, the channels, and the
power and drop of each tile placement.

The test command is `make ci`, which `.ci/run` calls after installing pytest and
NumPy. It runs the model tests, the lock, design and bench checks of both
levels, coverage and mutants, equivalence of the synthesized netlists with the
RTL, the floorplan check, the early constraint check of each placed level, the
flow of both levels at full size to GDS with the gate on each final database,
equivalence of each final netlist with its synthesized one, and each own script
on its bad input. The whole sign-off runs are not part of it.

| Command | Result |
|---|---|
| `make ci` | the landing check above |
| `make signoff` | builds both levels to GDS and views from whatever `build/` holds, runs `signoff run signoff/hmt_tile.toml` into `build/signoff/hmt_tile` beside the top's layout stages, then `signoff run signoff/hmt_top.toml` into `build/signoff/hmt_top` with the tile's report, then every own script on those two runs; prints one line a level and a script, and fails if a run says anything but SIGNOFF PASS or a script fails. Run 012 used `TOOL_THREADS=4` (layout) and `SIGNOFF_JOBS=8` (sign-off) and took 71 minutes |
| `make signoff-own` | the own scripts alone, on the whole runs in `build/signoff` |
| `make handoff` | every hand-off view of both levels, read back once, in `build/handoff` (see the integration notes) |
| `make signoff-power-tiles` | the power of each tile copy from its own activity and the drop under it, the tables of the power and drop report (about an hour) |
| `make images` | the pictures in `doc/images` |
| `make hmt_tile-gds hmt_tile-views`, `make hmt_top-gds` | one level's layout, stage by stage under `build/LEVEL` |
