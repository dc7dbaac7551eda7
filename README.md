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
macros.

![Routed top](doc/images/hmt_top.png)

## Targets and results

The table below gives each target of the requirements against the measured
result and the run that measured it. Run records are in `runs/`, and the main
sign-off figures are in `runs/signoff.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, peak workload | 128 pixels a cycle | 128 | bench `test=workload` |
| Throughput at the run-rate limit | 128 pixels a cycle | 128 (bunched and spread runs) | bench `test=run_limit` |
| Period, SS | 667 ps | TBD | TBD |

## Status

TBD

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the shared package and wrappers (`rtl/common`) |
| `tb/` | the self-checking top-level testbench |
| `model/`, `tests/` | the reference model, its tests and the generated test cases |
| `constraints/` | SDC of each level in the modes `func` and `shift` |
| `flow/` | the layout flow, one Tcl script a stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own sign-off scripts, the floorplan check and the GDS merge |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | the design specification, the interface specification, the review record and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs the model tests, the lock, design and bench checks of both levels,
coverage and mutants, the flow of both levels at full size, equivalence of the
netlists with the RTL, the floorplan check with its failing case, the early
constraint check of each placed level, and each own sign-off script on its bad
input.

The tools that the project needs are the machine's sign-off command
(`signoff`), which is the project's sign-off, OpenROAD, Yosys, Verilator,
KLayout and Python 3, and the four tools named in `tools/README.rst`, which also
says which tool runs each step. Only `SIGNOFF PASS` from `signoff run` counts as
signed off.

| Command | Result |
|---|---|
| `make hmt_tile-gds hmt_tile-views` | tile GDS, LEF and Liberty views in `build/hmt_tile` |
| `make hmt_top-gds` | top GDS with the tiles merged, in `build/hmt_top/final` |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `signoff run signoff/hmt_tile.toml` | whole sign-off of the tile, then of the top |
| `make signoff` | the project's own sign-off scripts on the whole sign-off runs |
