# Calambac-HMT

Calambac-HMT is the hit-or-miss defect classifier of a reticle inspection
processor. It takes the thresholded difference image of the die-to-database
comparator, 128 binary pixels a cycle at 1.6 GHz (releases 2.0 to 2.2; 1.5 GHz
in releases 1.0 and 1.1), matches 11 programmable 7 x 7 hit-or-miss templates at
every pixel, joins the hits of each of four defect classes into 8-connected
components, and sends one 64-bit record for each component on an AXI4-Stream
output, with a frame-end record of each tile that counts its component
records and tells its dropped runs by cause. An APB register block on its own 200 MHz clock holds the templates and
settings. The block is built in ASAP7 as eight identical hardened tiles
(`hmt_tile`, one 256-pixel stripe each) in two rows and a top (`hmt_top`) whose
logic sits in the spine between the rows, with no macros: 360,497 placed cells,
4,192 of them spare cells for changes by metal, in a die of 480.60 um by
282.96 um. Release 2.2, the low-power grade, draws 155.4 mW at the peak
workload.

![Routed top of release 2.2: eight tiles in two rows, the spine between them (layout of run 022)](doc/images/hmt_top.png)

## Targets and results

Each target of the requirements is listed below against the measured result of
release 2.2, the low-power grade, and the run that measured it. Run 022 is one
`make signoff` of release 2.2 from a clean clone (section "Release 2.2"); the
runs are recorded in `runs/`, and the main sign-off figures of each
configuration in `runs/signoff.csv`. Timing, power and drop are at SS (0.63 V,
100 C), hold also at FF. Power is taken over the workload's pixel stream.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, peak workload | 128 pixels a cycle | 128 | 022, bench `test=workload` |
| Throughput at the run-rate limit | 128 pixels a cycle | 128 with bunched and with spread runs | 022, bench `test=run_limit` |
| Period, setup at SS | 625 ps (the grade; 667 ps in releases 1.0 and 1.1) | tile +34.9 ps; top +10.8 ps (tile by its view); flat over both levels +4.6 ps | 022 |
| Hold at FF | 0 | tile +8.4 ps; top +9.8 ps; flat +8.4 ps | 022 |
| Setup and hold uncertainty | 20 ps, 8 ps | in the SDC of both levels, passed by sign-off's sdc check | 022 |
| Input and output delays | pixels 270 ps, records 330 ps, APB 2.2 ns | in the SDC, passed by sign-off's sdc check | 022 |
| Crossings and asynchronous inputs | bounded within one core period | `set_max_delay` 625 ps, bounded at 0.625 ns by a goal of the top's configuration | 022 |
| Clock insertion delay, every flop of both levels | at most 650 ps | 601.9 ps | 022, `signoff-clock-tree` |
| Clock skew across both levels | at most 120 ps | 49.1 ps | 022, `signoff-clock-tree` |
| Clock transition (design specification, sections 6.3 and 12.1) | `clk` 62 ps, `pclk` 80 ps | 61.2 ps, 56.0 ps | 022, `signoff-clock-slew` |
| SLVT share | at most 32% of cells | 7.6% (tile 8.1%, top 3.5%) | 022, `signoff-vt-share` |
| Tile utilization at RTL freeze | 62% | 62.0% placed (7,033 um2) at RTL freeze; release 2.2's tile 66.5% routed, spares included | 004; 022 |
| Plain channels between tiles | at most 12 um | 10.01 to 10.06 um | 022, `signoff-floorplan` |
| Peak-workload power (release 2.2) | at most 173.2 mW, 10% below release 2.1's 192.48 mW | 155.37 mW for the block: 17.56 mW a tile, 14.86 mW in the spine | 022, goal `power_mw` |
| Static IR drop at 1.25 x workload power, every tile placement | at most 3% per rail | worst 1.70% (`u_tile0`, VDD); VSS 1.63% | 022, `signoff-tile-ir` |
| Tile's own drop at workload power (its share) | at most 0.6% | VDD 0.29%, VSS 0.32% | 022 |
| Top's drop at workload power (its share) | at most 1.8% | VDD 1.07%, VSS 0.98% | 022 |
| Drop-in for release 2.1 | same die, bumps, top pins, tile outline and pins | frozen check of ports, pins, pin order and outline against release 2.1's final DEFs at both levels; abstracts and bumps checked against release 2.1's | 022, `frozen`, `lowpower-dropin` |
| Releases 1.0 to 2.1 | databases unchanged | final DEFs of both levels of the four releases identical to runs 014's, 016's and 019's | 023, `releases-unchanged` |
| Spare cells (release 2.1's plan) | clusters within 20 um of every logic cell, 0.5% to 2% of the area, all free | tile 25 clusters, 0.68%, farthest cell 15.3 um; top 62, 1.30%, 16.4 um (the `pclk` repeater in its channel left out) | 022, `signoff-spares` |
| Function (release 2.1's) | the locked benches pass; the changed unit equal to release 2.1's | benches on the RTL and every final netlist; line buffer miter, 2 x 1,000,000 cycles, and a 140-cycle bounded proof against release 2.1's unit | 022; CI |
| Sign-off | SIGNOFF PASS at both levels | both PASS; every own script PASS | 022, `make signoff` |

## Release 2.2

Release 2.2 is the low-power grade: release 2.1's function at 155.37 mW of
block power at the peak workload, 19.3% below release 2.1's 192.48 mW and
within the 173.2 mW asked, with every other target of release 2.1 met and the
same die, bumps, top pins, tile outline, tile pins and grid, so that it drops in
for release 2.1. The breakdown of release 2.1's power (power and drop report,
section 9.1) put 6.31 mW of a tile's 22.24 mW in the line buffer's history,
whose 1,792 flops a shift chain clocked on every valid beat. Release 2.2's line
buffer writes one beat column of its history a beat, each column behind a
clock gate of its own, and reads the window by column (design specification,
section 14.3). It is the one RTL change, a patch (`eco/lowpower_rtl.patch`)
applied to a copy of release 2.1's sources under `build/lowpower/src`; `rtl/`,
the locked benches and the earlier patches stay as they are. No implementation
measure was taken, because the line buffer alone reached the target (section
14.2). Both levels were laid out afresh by `flow/lowpower.mk` with the settings
in `flow/lowpower`, which read release 2.1's base: its spare plan, and its top's
tree built within the clock limits at the tree stage.

![Routed tile of release 2.2 in its own frame, the spine to the south (run 022)](doc/images/hmt_tile.png)

The figures of release 2.2 come from run 022, one `make signoff TOOL_THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record` from a clean clone of commit 21fea86
with an empty `build/` and a copy of the locked files beside it (its
configurations had no recorded figures). It took 125 minutes, beside run 023
and the last whole runs of run 021. Commit 21fea86 is the last that changes the
design, the flow, the constraints or a sign-off configuration; the commits after
it add documents, run records and pictures, count the spare flops apart from the
chains in the floorplan check that CI runs, name them in CI's bad cases of the
own scripts, and point the hand-off's drop report at the handed-off tile's
abstract. None of these changes a layout or an input of a sign-off run. The
table lists release 2.2 against
release 2.1 (run 018), with the power breakdown of run 019's and run 021's whole
runs, whose layouts equal run 018's and run 022's byte for byte.

| Figure | Release 2.1 (run 018) | Release 2.2 (run 022) |
|---|---|---|
| Power: block, tile, spine | 192.48, 22.24, 14.57 mW | 155.37, 17.56, 14.86 mW |
| Tile: line buffer, of it the history | 8.22, 6.31 mW | 3.18, 0.72 mW |
| Tile: template array, merger | 8.24, 2.31 mW | 8.59, 2.29 mW |
| Tile: clock network (tree, gates, flop clock pins) | 9.93 mW | 6.42 mW |
| Spine: clock network | 10.80 mW | 10.96 mW |
| Leakage: tile, spine | 0.82, 0.99 mW | 0.88, 1.05 mW |
| Worst setup at SS: tile, top, flat | +35.3, +10.2, +10.3 ps | +34.9, +10.8, +4.6 ps |
| Worst hold at FF: tile, top, flat | +9.6, +9.6, +9.6 ps | +8.4, +9.8, +8.4 ps |
| SLVT share: tile, top, block | 6.6%, 2.9%, 6.2% | 8.1%, 3.5%, 7.6% |
| Placed cells: tile, top, block | 38,753, 42,725, 352,749 | 39,649, 43,305, 360,497 |
| Cell area: tile, top | 7,383.9, 9,723.3 um2 | 7,551.7, 9,754.3 um2 |
| Tile utilization (floorplan script, sign-off) | 65.1%, 65.4% | 66.5%, 66.9% |
| Clock insertion, skew (every flop, SS) | 622.3 ps, 60.6 ps | 601.9 ps, 49.1 ps |
| Worst clock transition at SS: `clk`, `pclk` | 58.6, 56.8 ps (limits 62, 80) | 61.2, 56.0 ps (limits 62, 80) |
| Drop: tile's own VDD, VSS | 0.53%, 0.36% | 0.29%, 0.32% |
| Drop: top's VDD, VSS | 1.34%, 1.23% | 1.07%, 0.98% |
| Worst placement at 1.25 times: VDD, VSS | 2.34% (`u_tile1`), 1.98% | 1.70% (`u_tile0`), 1.63% |
| Each copy's own power, worst placement (per-copy script) | 22.037 to 22.342 mW, 2.34% (run 019) | not taken to its end for release 2.2 (power and drop report, section 9.3) |
| Spares: tile, top | 0.69%, 15.3 um; 1.30%, 16.6 um | 0.68%, 15.3 um; 1.30%, 16.4 um |

Both levels are signed off: each whole run ended in SIGNOFF PASS (28 checks of
the tile and 30 of the top passed, the `power_mw` goals of 19.8 mW at the tile
and 173.2 mW at the top among them), and every own script passed on both runs
and layouts, the spare check included. The frozen check holds both levels'
ports, pins, pin order and outline to release 2.1's final DEFs, and
`lowpower-dropin` the abstracts and bumps. The line buffer was checked against
release 2.1's unit by a miter of a million cycles with each of two seeds and a
bounded proof of 140 cycles (design specification, section 14.4). Sign-off's
mutants check left one mutant of the new logic alive in its first run; the
release's own case `window_edges`, played at the end of the top bench's
`reset_core` run, kills it, and the two survivors of release 1.0's logic (25
and 101) remain. Run 023 rebuilt releases 1.0 to 2.1 from a clean clone and found
their final DEFs equal to their checksums. The plan's review is in the design
review (section 7), the power in the power and drop report (section 9), the
release notes in `doc/release_notes.rst` (section 1) and the integration figures
in the integration notes (section 14). `make handoff` in the same clone wrote and
read back every view of release 2.2 in 10 minutes, and all 12 timing sessions
equalled sign-off; its first try stopped at the drop report, which read release
1.0's tile abstract, which `make signoff` no longer builds (mended in ae61b30).
CI passed in 39 minutes (`.ci/run` on a clean clone of 511b835 with an empty
home folder), its layout half in about 25 of them, beside the per-copy power
run; the function half, with release 1.1's coverage and mutants and release
2.2's bench checks, is the longer one. CI took 54 minutes on 436bfe9.

The items below are open.

- The clock transition of `clk` reads 61.2 ps at SS against its limit of 62 ps,
  at a leaf of a tile's class FIFO, 2.6 ps closer to the limit than release 2.1.
- The flat setup slack is +4.6 ps, against +10.3 ps in release 2.1.
- The template array and the window register's fan-out draw 0.35 and 0.16 mW
  more than in release 2.1, with no cause traced (power and drop report,
  section 9.2).
- The bounded proof of the line buffer covers streams without gaps or later
  resets; those rest on the miter's random streams.
- CI took 39 minutes against the 30 it aims at, on a machine shared with the
  per-copy power run; its function half sets the time.
- `make signoff` ran on 21fea86; the later commits change no layout and no
  input of a sign-off run, but the run was not repeated on the last commit.
- Each tile copy's own power (`make signoff-power-tiles`) was not taken to its
  end for release 2.2; each placement's drop is judged at sign-off's tile
  power by `signoff-tile-ir` (power and drop report, section 9.3).
- Release 2.1's open items stay: the ECO top's frozen check (release 2.1's
  top remains SIGNOFF OPEN, 'tool:' rows in `signoff/pending`), the binding by
  distance, and release 2.0's items but for the clock ECO.

## Release 2.1

Release 2.1 makes release 2.0 metal-fixable and proves it with a change of
function made by metal alone. Bit 58 of the frame-end record, reserved until
now, becomes `full`: 1 if the tile dropped a run in the frame because all 16
component slots held open components (interface specification, section 5.2;
design specification, section 13.1). The layouts are release 2.0 laid out again
with spare cells at both levels (the base, `flow/spare.mk` under `build/spare`):
25 clusters in the tile and 62 at the top, each two scan flops and twelve LVT
gates of nine kinds with their tie cells, every logic cell within 20 um of a
cluster's centre (section 13.2). The base's top builds its tree within the
grade's clock transition limits at the tree stage and takes no clock ECO. The
change is a metal-only ECO on the base's final tile (`eco/eco2_metal.mk` under
`build/eco2`): the patched tile is resynthesized, the changed logic is mapped
onto the spare kinds and bound to four spare gates and one spare flop of
cluster 2, and the nets whose pins changed, 16, are routed again; no cell is
added, removed, moved or resized (section 13.4). The top keeps the base's
layout and takes the changed tile's GDS and views. The RTL, model and bench
changes are patches in `eco/` applied to a copy under `build/eco2/src`; `rtl/`,
the locked benches and release 1.1's patches stay as they are.

![Release 2.1's tile with its 25 spare clusters numbered, and in red the five spares that the change used (run 017, whose layouts run 018 rebuilt equal)](doc/images/hmt_tile_spares.png)

The figures of release 2.1 come from run 018, one `make signoff` (since release
2.2, `make signoff-2.1`) from a clean clone of commit 5919e7d with an empty `build/`, `TOOL_THREADS=4`,
`SIGNOFF_JOBS=8` and `SIGNOFF_RECORD=--record` (the configurations of release
2.1 had no recorded figures that could be compared: run 017's top power was
wrong), with a copy of the locked files beside it. It took 122 minutes. CI ran on the same machine for part of that time, and the kernel's out-of-memory killer ended the whole run of the base's top; that run was started again in the same clone on the same layouts (53 minutes) and ended in SIGNOFF PASS, and the base's own scripts were run again after it. Commit 5919e7d was the last before run 018 that changed the design, the flow, the constraints or a sign-off configuration; the commits after it add documents and run records, restore the generated `tests/cases/README.rst`, let the hand-off collect a run whose open items are all 'tool:' rows, and make the spare binding pass over spares already in use, which binds the same spares on the base; later ones add CI's disk check, the retried frozen row's reason in `signoff/pending`, and run 019. Commit 436bfe9 then made the metal stage time the bound patch before routing, and run 020 signed release 2.1 off again from a clean clone of it (below). The table
below lists the base and the ECO against release 2.0 (run 016).

| Figure | Release 2.0 (run 016) | Base (run 018) | ECO, release 2.1 (run 018) |
|---|---|---|---|
| Worst setup at SS: tile, top, flat | +44.7, +13.9, +16.1 ps | +35.3, +10.2, +10.0 ps | +35.3, +10.2, +10.3 ps |
| Worst hold at FF: tile, top, flat | +10.0, +9.8, +9.8 ps | +9.6, +9.6, +9.6 ps | +9.6, +9.6, +9.6 ps |
| SLVT share: tile, top, block | 8.6%, 2.0%, 7.8% | 6.6%, 2.9%, 6.2% | 6.6%, 2.9%, 6.2% |
| Placed cells: tile, top, block | 38,545, 41,216, 349,576 | 38,753, 42,725, 352,749 | the same |
| Spare cells: tile, top, block | none | 400, 992, 4,192 | the same, 5 of the tile's used |
| Cell area: tile, top | 7,342.5, 9,596.2 um2 | 7,383.9, 9,723.3 um2 (spares 51.0 and 126.6 um2, 0.69% and 1.30%) | the same |
| Tile utilization (floorplan script, sign-off) | 64.7%, 65.1% | 65.1%, 65.4% | the same |
| Clock insertion, skew (every flop, SS) | 613.7 ps, 37.8 ps | 622.3 ps, 60.6 ps | 622.3 ps, 60.6 ps |
| Worst clock transition at SS: `clk`, `pclk` | 57.7, 58.1 ps (limits 62, 80) | 58.6, 56.8 ps (limits 62, 80) | 58.6, 56.8 ps (limits 62, 80) |
| Power: tile, block | 22.17, 192.02 mW | 22.24, 192.46 mW | 22.24, 192.48 mW |
| Drop: tile's own VDD, VSS | 0.50%, 0.33% | 0.53%, 0.36% | 0.53%, 0.36% |
| Drop: top's VDD, VSS | 1.34%, 1.23% | 1.34%, 1.23% | 1.34%, 1.23% |
| Worst placement at 1.25 times: VDD, VSS | 2.30%, 1.95% | 2.34% (`u_tile1`), 1.98% | 2.34% (`u_tile1`), 1.98% |
| Cells added, removed, moved, resized against the base | | | tile 0, 0, 0, 0; top unchanged (its DEF equals the base's) |
| Nets rerouted against the base | | | tile 16, top 0 |

The change takes the tile's metal masks M1 to M6 and cut masks V1 to V5, whose
wires the 16 rerouted nets take; the base layers (every cell, fill, decap, tap
and tie in its place) and V6 to M9 are unchanged, as sign-off's frozen check
shows. The top's masks do not change beyond the tiles'. Releases 1.0, 1.1 and
2.0 are unchanged: their final DEFs rebuilt in run 018 equal run 014's and run
016's checksums.

The base is signed off: both whole runs ended in SIGNOFF PASS and every own script passed, the spare check included. The ECO's tile is signed off: SIGNOFF PASS, with sign-off's equivalence of the final netlist with the resynthesized tile, its frozen check and its goals, and every own script passed on the ECO's layouts and runs. The ECO's top ended in SIGNOFF OPEN: all 28 checks that ran passed but frozen, which the sign-off command cannot run on an unchanged top (below). The release notes are in `doc/release_notes.rst` (section 2), the spare plan and the ECO stage in the design specification (section 13), the spare clusters and the next metal-only change in the integration notes (section 13), and the power and drop in the power and drop report (section 8). `make handoff` in the same clone wrote and read back every view of release 2.1, and all 12 timing sessions equalled sign-off. CI took 43 minutes (`.ci/run` on a clean clone of d3243ab with an empty home folder), its two halves side by side, 47 minutes on 824730a, and 54 minutes on 436bfe9, which adds the metal stage's timing case.

Run 019 ran the ECO's two whole sign-off runs again in this machine's build folder (SIGNOFF PASS and OPEN as in run 018, with the same setup, hold, power and cell area and sign-off's record check passing), tried the top's frozen check again (below), and took each tile copy's power from its own activity (`make signoff-power-tiles` with the ECO's build folder and runs, 94 minutes): the copies draw 22.037 to 22.342 mW and the block 192.56 mW, and the worst placement drops 2.34% on VDD (`u_tile0`, `u_tile1`) and 1.99% on VSS at 1.25 times the power (power and drop report, section 8).

Run 020 is one `make signoff TOOL_THREADS=4 SIGNOFF_JOBS=8` from a clean clone of commit 436bfe9, the last that changes the design, the flow, the constraints or a sign-off configuration, alone on the machine, with a copy of the locked files beside it; it took 175 minutes, and `make handoff` in the same clone passed in 8. That commit makes the metal stage time the used spares' pins once the patch is bound, before any wire changes, and stop with a plain message on negative setup or hold (design specification, section 13.4); the change reads +77.2 ps of setup and +18.8 ps of hold there, and `eco2-bound-timing-case`, with the patch's gates bound 130 um away, stops the stage at -125.7 ps. The layouts came out byte for byte as before. The base's runs and the ECO's tile ended in SIGNOFF PASS and the ECO's top in SIGNOFF OPEN as in run 018, with the lock and the record check passing in all four runs (every figure within its bounds of run 018's), every own script passing, and releases 1.0 to 2.0 unchanged. The ECO's figures read in its reports are run 018's: setup +35.3, +10.2 and flat +10.3 ps, hold +9.6 ps, insertion 622.3 ps, skew 60.6 ps, clock transition 58.6 and 56.8 ps, SLVT 6.2%, power 22.24 and 192.48 mW, drop 0.53% (tile), 1.34% (top) and 2.34% (worst placement), and the spares' 0.69% and 1.30%. The same two top mutants survive (25 and 101). The commits after 436bfe9 add documents and run records only.

The items below are open.

- The top's frozen check of release 2.1 cannot run: sign-off stops with
  "frozen.start is the final layout itself", since the top's final DEF is the
  base's, unchanged by design. The check and its cell-count goals stand in
  `signoff/pending` with 'tool:' reasons, and `eco2-top-unchanged` compares
  the two DEFs byte by byte in their place (its failing case is in CI). The
  top's whole run is therefore SIGNOFF OPEN, not PASS. Run 019 tried the check
  again: the same stop, and with the base's final database (`.odb`) as the
  start, a stop on that database's schema revision (0.139, newer than the
  0.129 that the command reads).
- The tile's frozen layers are V6 to M9, which hold no signal wire in the tile:
  the patch's nets take every routing layer of the tile, and routing them below
  M6 made the router route all 2,980 nets with M6 wires again.
- The binding picks spares by distance; since run 020 the metal stage stops
  before routing on a bound patch that misses timing, but it does not bind
  again by itself. The tile's clusters sit on a grid rather than by logic
  density (design review, section 6, S6 and S7).
- The open items of release 2.0 below stay, but for the top's clock ECO stage,
  which the base no longer needs.

## Release 2.0

Release 2.0 is a 1.6 GHz speed grade of release 1.1: the same function, laid
out afresh with `clk` at 625 ps, in the same outline, with the same bumps and
pins, so that the processor's floorplan and package take it in place of release
1.1 (design specification, section 12). Its sources are release 1.1's patched
copy under `build/eco1/src`; `rtl/` stays release 1.0's. `flow/g1600.mk` runs
the flow's stage scripts under `build/g1600` with the grade's SDCs
(`constraints/*_g1600_*.sdc`, which set the period and read release 1.0's) and
settings (`flow/g1600/`), which take release 1.1's pins and repair setup past
zero at placement. The grade's top runs release 1.1's clock ECO script as a
stage before its final stage, which mends the H-tree's first split and the
`pclk` pin net against the grade's limits. Synthesis at the grade's period
takes SLVT where slack needs it, which closed both levels without an RTL
change. The grid is release 1.1's at both levels: at the grade's power it
keeps 0.70 points of margin to the 3% limit under the worst placement.


The figures of release 2.0 come from run 016, one `make signoff` from a clean
clone of commit 422fca7 with an empty `build/`, `TOOL_THREADS=4` and
`SIGNOFF_JOBS=8`, which compared its figures with those that run 015 recorded;
it took 83 minutes. Commit 422fca7 is the last that changes the design, the
flow, the constraints or a sign-off configuration; the commits after it add
documents, run records and pictures, and mend the per-copy power script and the
picture target, which `make signoff` does not run. The table below lists the
grade against release 1.1 (run 014).

| Figure | Release 1.1 (run 014) | Release 2.0 (run 016) |
|---|---|---|
| Period of `clk` | 667 ps | 625 ps |
| Worst setup at SS: tile, top, flat | +27.8, +12.5, +10.6 ps | +44.7, +13.9, +16.1 ps |
| Worst hold at FF: tile, top, flat | +6.1, +10.8, +6.0 ps | +10.0, +9.8, +9.8 ps |
| SLVT share: tile, top, block | 1.1%, 1.0%, 1.1% | 8.6%, 2.0%, 7.8% |
| Placed cells: tile, top, block | 38,590, 42,016, 350,736 | 38,545, 41,216, 349,576 |
| Cell area: tile, top | 7,343.7 um2, 9,586.3 um2 | 7,342.5 um2, 9,596.2 um2 |
| Clock insertion, skew (every flop, SS) | 614.8 ps, 33.8 ps | 613.7 ps, 37.8 ps |
| Worst clock transition at SS: `clk`, `pclk` | 63.7, 59.5 ps (limits 65, 80) | 57.7, 58.1 ps (limits 62, 80) |
| Power: tile, block, spine | 20.78, 179.89, 13.63 mW | 22.17, 192.02, 14.63 mW |
| Leakage of a tile at SS | 0.69 mW | 0.86 mW |
| Drop: tile's own VDD, VSS | 0.48%, 0.31% | 0.50%, 0.33% |
| Drop: top's VDD, VSS | 1.26%, 1.15% | 1.34%, 1.23% |
| Worst placement at 1.25 times: VDD, VSS | 2.18% (`u_tile1`), 1.82% | 2.30% (`u_tile0`, `u_tile1`), 1.95% |

Both levels are signed off. Each whole sign-off run ended in SIGNOFF PASS,
every own script passed on those two runs and the grade's layouts, and the
rebuilt databases of releases 1.0 and 1.1 were identical to run 014's. The
release notes are in `doc/release_notes.rst`, the grade's power and drop in the
power and drop report (section 7) and its integration figures in the
integration notes (section 12). CI took 29 minutes (`.ci/run` on a clean clone
of 4c96b24 with an empty home folder), its two halves side by side.

The items below are open. None of them is a failing check.

- The grade's top runs a clock ECO stage after routing, because its tree
  script builds release 1.0's tree, whose first H-tree split and `pclk` pin net
  are over the grade's limits; the tree script itself does not read the
  limits.
- Sign-off's electrical check does not apply the SDC's clock-path transition
  limits, so `signoff-clock-slew` alone judges them.
- The tile's routed utilization is 64.7% by the floorplan script (65.1% by
  sign-off), against the 62% at placement that RTL freeze fixed.
- The open items of release 1.1 below stay as they were, among them the two
  surviving mutants of the top's draw and the top's branch coverage of 99.46%.

## Release 1.1

Release 1.1 fills bits 31:16 of each tile's frame-end record, reserved and 0 in
release 1.0, with `records`, the number of component records that the tile sent
for that frame, saturating at 65,535 (interface specification, section 5.2). It
is an ECO on release 1.0's routed tile: `rtl/`, `tb/` and `model/` stay those
of release 1.0, and the RTL, model and bench changes are patches in `eco/` that
make applies to a copy under `build/eco1/src`. The ECO stage synthesizes the
patched tile, copies the changed logic into release 1.0's final tile database
and routes what changed (design specification, section 11). Release 1.1 is
also signed off with clock transition limits, which release 1.0 did not set;
the clock ECO mends the four clock nets of release 1.0 that broke them, at both
levels (section 11.4).

The figures of release 1.1 come from run 014, one `make signoff` from a clean
clone of commit 0e22b8f with an empty `build/`, `TOOL_THREADS=4`,
`SIGNOFF_JOBS=8` and `SIGNOFF_RECORD=--record` (the ECO configurations had no
recorded figures); it took 83 minutes. Commit 0e22b8f is the last that changes
the design, the flow, the constraints, a bench or a sign-off configuration; the
commits after it add documents and run records, and mend the hand-off's
collection, which took the frozen start that an ECO's run also reads for the
ECO'd layout. Release 1.0's final DEFs
come out identical to run 012's. The table below lists what changed against
release 1.0.

| Against release 1.0 | Tile | Top |
|---|---|---|
| Cells added | 107: 88 gates and 16 flops of the patch, 1 clock buffer, 2 hold buffers | 3 clock buffers, and 2 taps in a new row beside the `pclk` pin |
| Cells removed, resized, moved | 1 (the gate the patch leaves dead), 1 (a clock gate to SLVT), 0 | 0, 0, 0 |
| Nets rerouted (sign-off's count) | 207 | 11 |
| Worst setup at SS, 1.0 to 1.1 | +29.3 to +27.8 ps | +13.0 to +12.5 ps; flat +12.9 to +10.6 ps |
| Worst hold at FF, 1.0 to 1.1 | +10.7 to +6.1 ps | +10.8 to +10.8 ps; flat +10.7 to +6.0 ps |
| Scan chains | chain 0 of 2,791 flops (was 2,775) | unchanged |
| Abstract (LEF) | identical to release 1.0's | |

Both levels are signed off. Each whole sign-off run ended in SIGNOFF PASS,
every own script passed on those two runs and the ECO'd layouts, and the
clock-slew script judged the limits. The release notes are in
`doc/release_notes.rst`. CI took 20 minutes (`.ci/run` on a clean clone of
0e22b8f with an empty home folder), its two halves side by side.

The items below are open. None of them is a failing check.

- Two mutants of the top's draw survive, the same two as in release 1.0 (29 of
  30 and 19 of 20, against 26 and 14); no zero-delay test at the top's ports
  can show either (run 009). No mutant of the draw lies in the new logic;
  extra draws that did were caught (run 013).
- The count saturates only past 16,384 component records a frame, more than a
  frame of 2,048 rows can carry, so the top's bench cannot reach it; the
  tile's own bench does with a frame of 8,200 rows on the tile's pins.
- Sign-off's electrical check does not apply the SDC's clock-path transition
  limits, so `signoff-clock-slew` alone judges them.
- A frame-end record cannot follow a component record in the next cycle, since
  it waits until every slot has left: the nearest the benches reach is two
  cycles apart.
- Branch coverage of the top is 99.46%: the `test_mode` arms of the two reset
  bypasses in `hmt_reset` are not reached by the functional bench; the scan
  flush exercises them on the netlist.
- The tile's routed utilization is 65.1%, against the 62% at placement that
  RTL freeze fixed.
- The kit has no antenna rules and no LVS deck, so sign-off traces metal and
  vias to the cells' pins only.
- Glitch power is left out of the workload's power, and power is taken at SS
  only. The per-copy power tables of the power and drop report are those of
  release 1.0 (run 011); the ECO moves the tile's power by 0.2%.
- The other open items of release 1.0 below stay as they were.

## Release 1.0

The figures of release 1.0 come from run 012, one `make signoff` from a clean
clone of commit 5d3b8d4 with an empty `build/`, `TOOL_THREADS=4`,
`SIGNOFF_JOBS=8` and `SIGNOFF_RECORD=--record` (the power window had moved the
recorded figures). Commit 5d3b8d4 is the last that changes the design, the
flow, the constraints, a bench or a sign-off configuration of release 1.0; the
commits after it until f624574 add documents, pictures and run records only.
`make signoff-1.0` repeats this sign-off on the current checkout, whose
release 1.0 databases are the same.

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
- CI took about 31 minutes (`.ci/run` on a clean clone of 5d3b8d4 with an
  empty home folder), against the 30 it aims at, since the bench's counter runs
  add about 30 s to each pass of the bench in the mutants' check.
- The per-copy power script takes about an hour, so it makes the tables of the
  power and drop report and is not among the scripts of `make signoff`; each
  placement's drop is judged there by `signoff-tile-ir` on sign-off's power.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the shared package and wrappers (`rtl/common`), as frozen at release 1.0 |
| `eco/` | releases 1.1, 2.1 and 2.2: the patches of the RTL, the model and the benches, the make rules of their ECO stages (`eco1.mk`; `eco2.mk`, `eco2_cases.mk` and the metal-only stage's `eco2_metal.mk`), release 2.2's copy of the sources and its unit checks (`lowpower.mk`, `lowpower_checks.mk`), and the script that points a patched copy's design files at its sources |
| `tb/` | the self-checking top-level testbench, a tile bench for the tile's reset rule, and release 2.2's miter and bounded proof of the line buffer |
| `model/`, `tests/` | the reference model, its tests, the case generator, the generated test cases and hand-written bad inputs |
| `constraints/` | SDC of each level in the modes `func` and `shift`, the clock transition limits of release 1.1, and the SDCs and limits of the 1.6 GHz grade (`*_g1600_*`) |
| `flow/` | the layout flow, one Tcl script a stage, driven by `flow/flow.mk`, the gate on each final database, the spare step of the placement stage (`spares.tcl`), the ECO stages (`eco_patch.tcl`, `eco_clock.tcl`, the metal-only `eco_metal.tcl`), release 2.0's make file (`flow/g1600.mk`) with the grade's settings and pin places (`flow/g1600/`), the spare-cell base's (`flow/spare.mk`, `flow/spare/`), and release 2.2's (`flow/lowpower.mk`, `flow/lowpower/`) |
| `scripts/` | the own sign-off scripts (`scripts/checks.mk`), the power breakdown, the hand-off, the floorplan check, the GDS merge, the pictures, and release 2.2's window case generator |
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
judge: flat timing, insertion delay and skew over both levels, clock
transition against the limits of release 1.1 (sign-off's electrical check does
not apply the SDC's clock-path limits), the scan chains, unknown outputs after
reset, the SLVT share, the channels, and the power and drop of each tile
placement.

The test command is `make ci`, which `.ci/run` calls after installing pytest and
NumPy. `.ci/run` first stops with a FAIL line where the build's disk has less
than 25 GB free (`CI_DISK_GB` sets the figure), since an earlier run of b6ef83d
ran out of room at its 32nd minute with other builds on the same disk. It runs two halves side by side. The function half runs the model tests
of the releases, the records checks of both benches on their bad input, the
lock, design, bench, coverage and mutants checks of the sign-off configurations
of release 1.1 on the patched copy, and the lock and design checks of release
2.0's; then release 2.1's model tests, its benches' failing case and directed
mutants, the lock, design and bench checks of its ECO configurations, and the
lock and design checks of its base's; then the lock, design and bench checks
of release 2.2's configurations, the miter of its line buffer against release
2.1's (a million cycles with each of two seeds) and the bounded proof of the
two, each with its failing case, and the failing case of the window case. The
layout half synthesizes release 2.2 and proves each level equal to its RTL,
places both levels with sign-off's early checks and the floorplan check, which
counts the spare flops apart from the chains, with its failing cases, lays both levels out at full size to GDS through the gate on each
final database, proves each final netlist equal to its synthesized one, and
runs the failing cases of the gate, the final equivalence and the spare check
and each own script on its bad input. CI no longer lays out releases 1.0 to
2.1, and runs none of their layout checks (the ECO stages and their proofs,
the binding's and the metal stage's failing cases, the drop-in checks and the
comparisons of their final DEFs): `make releases-unchanged` rebuilds those
layouts and compares their DEFs, and `make signoff-2.1` and the earlier
targets repeat their sign-off. The whole sign-off runs are not part of CI.

| Command | Result |
|---|---|
| `make ci` | the landing check above |
| `make signoff` | signs off release 2.2: lays out release 2.1 from whatever `build/` holds (its final DEFs are the frozen starts) beside release 2.2's tile under `build/lowpower`; runs `signoff run signoff/hmt_tile_lowpower.toml` into `build/lowpower/signoff/hmt_tile` while the top is laid out, proved equal and checked against release 2.1's abstracts and bumps; then `hmt_top_lowpower`, each with its own `--out`; then every own script on both runs and layouts, the spare check included; prints one line a configuration and a script (OPEN for a run whose failures are all pending, N/A for a script that judged nothing), and fails unless both runs say SIGNOFF PASS and every script passes |
| `make signoff-2.1` | repeats release 2.1's sign-off (runs 018 and 020): builds releases 1.0, 1.1 and 2.0 and checks their final DEFs, then the spare-cell base's and the metal-only ECO's four whole runs and their own scripts |
| `make releases-unchanged` | rebuilds the final DEFs of releases 1.0 to 2.1 and compares them with `runs/014_final_defs.sha256`, `runs/016_grade_defs.sha256` and `runs/019_release_2_1_defs.sha256` |
| `make lowpower`, `make lowpower-TARGET` | release 2.2's layouts under `build/lowpower`: both levels to GDS and views through their gates, and each final netlist proved equal to its synthesized one (`make lowpower-TARGET` runs a target of `flow/flow.mk` for the grade, such as `lowpower-hmt_tile-place`) |
| `make lowpower-miter`, `make lowpower-miter-proof` | the line buffer of release 2.2 against release 2.1's: a million-cycle miter with each of two seeds, and a bounded proof of 140 cycles, each with a `-case` target that must fail |
| `make power-breakdown` | each unit's power from the whole runs (`BREAKDOWN_RUNS`), split into clock tree, clock gates, flop clock pins, flop data, logic and leakage by threshold voltage |
| `make signoff-2.0` | repeats release 2.0's sign-off (run 016): the grade's layouts under `build/g1600`, both whole runs into `build/g1600/signoff`, and the own scripts |
| `make signoff-1.1` | repeats release 1.1's sign-off (run 014): the ECO stages under `build/eco1`, both ECO configurations' whole runs into `build/eco1/signoff`, and the own scripts |
| `make signoff-1.0` | repeats release 1.0's sign-off (run 012): both levels' whole runs into `build/signoff` and the own scripts, with no clock transition limit |
| `make spare`, `make eco2` | release 2.1's layouts: the base's levels to GDS and views through their gates under `build/spare` (`make spare-TARGET` runs a target of `flow/flow.mk` for the base); the metal-only ECO of the tile with its gate, equivalence and views, and the top with the changed tile, under `build/eco2` |
| `make g1600` | release 2.0's layouts: both levels of the grade to GDS and views through their gates, equivalence of each final netlist, and the drop-in check, under `build/g1600` (`make g1600-TARGET` runs a target of `flow/flow.mk` for the grade, such as `g1600-hmt_tile-place`) |
| `make eco1` | the ECO stages of release 1.1, their gates, the proof of the ECO'd tile, its views and the top's ECO, under `build/eco1` |
| `make signoff-own` | the own scripts alone, on the whole runs in `build/signoff` (later releases take the variables `ECO1_OWN_VARIABLES`, `G1600_OWN_VARIABLES`, `SPARE_OWN_VARIABLES`, `ECO2_OWN_VARIABLES` and `LP_OWN_VARIABLES` of `scripts/checks.mk`) |
| `make handoff` | every hand-off view of release 2.2, read back once, in `build/handoff` (see the integration notes; the Makefile gives the variables for releases 2.1, 2.0 and 1.1) |
| `make signoff-power-tiles` | the power of each tile copy from its own activity and the drop under it, the tables of the power and drop report (about an hour and a half; with `LP_OWN_VARIABLES` for release 2.2, `G1600_OWN_VARIABLES` for the grade) |
| `make images` | the pictures in `doc/images` |
| `make hmt_tile-gds hmt_tile-views`, `make hmt_top-gds` | one level's layout of release 1.0, stage by stage under `build/LEVEL` |
