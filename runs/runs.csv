run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,2026-12-25,hmt_tile,synthesis,,,,,,6865,39915,TEMPLATES 16
001,2026-12-25,hmt_tile,synthesis,,,,,,6050,34929,TEMPLATES 11 (chosen)
001,2026-12-25,hmt_top,synthesis,,,,,,6957,31838,tiles as black boxes
002,2026-12-25,hmt_tile,placement,-16.5,-59.7,-10.0,,,7033,33977,merger restructured (from -67.3 and -2140.1); before repair
006,2026-12-25,hmt_top+hmt_tile flat,final,14.0,,-13.6,,,,348487,own checks: flat timing on the flow extraction; hold miss in shift at SS; insertion 587.2 ps and skew 48.2 ps at SS
006,2026-12-25,hmt_tile,final,,,,,,,38447,own checks: 4 scan chains flushed; own drop 0.84% VDD and 1.03% VSS against 0.6% on the 11:28 final
003,2026-12-25,hmt_top,function,,,,,,,,bench 12 of 12 at both levels; lines 100% and branches 99.45%; mutants 27 of 30 and 19 of 20; four-state 12 of 12
004a,2026-12-25,hmt_tile,final,31.4,0.0,4.2,0,0,7655,42292,committed scripts; sign-off failed shift hold at scan_in (-44.6) and 11 port buffers
004c,2026-12-25,hmt_tile,final,19.8,0.0,7.6,0,0,7376,38860,chains by clock leaf and scan_in timed; sign-off failed 4 scan output buffers
004d,2026-12-25,hmt_tile,final,20.2,0.0,8.3,0,0,7469,39417,merger 731d4c7; ECO after route hold -1.2; sign-off partial passed
004g,2026-12-25,hmt_tile,final,27.9,0.0,11.2,0,0,7358,38447,merger ac8df04 and leaf clusters of 32; ECO; sign-off partial passed (+33.7 / +10.6)
004h,2026-12-25,hmt_tile,final,20.9,0.0,10.9,0,0,7373,38484,M2 rails and M5 straps every 2.7 um; ECO; sign-off partial passed (+29.3 / +10.7); drop 0.34% VDD and 0.26% VSS
005a,2026-12-25,hmt_top,placement,-54.6,-1364.2,-10.0,,,8713,,committed RTL and floorplan; placed tile's views
005b,2026-12-25,hmt_top,placement,-157.3,-6603.2,-10.0,,,,,tiles 2c and 2c+1 in column c; one core reset register drove the spine
005c,2026-12-25,hmt_top,placement,-16.2,-114.6,-9.9,,,8784,,reset copies; record output slots; pixel input held west; spine 55%
005h,2026-12-25,hmt_top,placement,2.5,0.0,-9.6,,,8821,36053,rst_n beside presetn; tile views of 12:07 (004g); spine 50%
005h,2026-12-25,hmt_top,final,21.9,0.0,7.8,81,0,9668,41305,sign-off partial passed (+15.5 / +7.7); drop 0.64% with tiles at 0 mW and 0.71% at 8.065 mW each
003b,2026-12-25,hmt_tile,function,,,,,,,,tile mutants 23 of 30 in the sign-off run; 29 of 30 with cases classes and crowded on its mutated bench; survivor 12 not seen from the top
007,2026-12-25,hmt_tile,sign-off,29.3,0.0,10.7,0,0,7330,38484,whole sign-off run 3: SIGNOFF PASS; drop 0.34%; 7.95 mW
007,2026-12-25,hmt_top,sign-off,60.3,0.0,3.1,,530,9571,41673,whole sign-off run 3: FAIL on drc (M9.W.5 pads and V1.S.3 in the spine; pending); drop 0.90%; 75.13 mW
007,2026-12-25,hmt_top+hmt_tile flat,sign-off,25.8,,8.4,,,,349545,own checks on the whole runs: insertion 602.7 ps and skew 54.5 ps; worst drop under a tile 1.02% at 1.25 times
008,2026-12-25,hmt_top,sign-off,15.1,0.0,9.7,,0,9620,41751,top synthesized again on the final tile views; whole sign-off: SIGNOFF PASS; drop 0.54%; 75.24 mW
008,2026-12-25,hmt_top+hmt_tile flat,sign-off,18.0,,9.7,,,,349623,own checks on the whole runs: insertion 613.2 ps and skew 59.5 ps; worst drop under a tile 1.04% at 1.25 times
009,2026-12-25,hmt_tile,sign-off,29.3,0.0,10.7,0,0,7330,38484,new cases and a tile bench for the survivors; whole sign-off: SIGNOFF PASS; mutants 30/30 and 20/20 (29/30 by the design's bench alone)
009,2026-12-25,hmt_top,sign-off,15.1,0.0,9.7,,0,9620,41751,same layout as run 008 with the new bench; whole sign-off: SIGNOFF PASS; mutants 29/30 and 19/20
010,2026-12-25,hmt_top,sign-off,13.0,0.0,10.8,,0,9585,42013,distribution vectors from index 0 and its retimed entry dropped; whole run: 28 checks passed; levels failed on the tile run of run 009 (older RTL)
011,2026-12-25,hmt_tile+hmt_top,make signoff,13.0,0.0,10.7,0,0,,349885,first make signoff from a clean clone of 3525655 (75 min): SIGNOFF PASS at both levels and every own script; power then averaged over the whole workload run
012,2026-12-26,hmt_tile+hmt_top,make signoff,13.0,0.0,10.7,0,0,,349885,make signoff from a clean clone of 5d3b8d4 (71 min) with power over the pixel stream: SIGNOFF PASS at both levels and every own script; tile 20.74 mW and 0.48%; block 179.50 mW; top 1.25%; worst placement 2.17% at 1.25 times
013,2026-12-26,hmt_tile,ECO stages,16.7,0.0,7.2,0,0,,,ECO stages of release 1.1 on release 1.0's databases (flow's extraction): 107 cells added to the tile; clock ECO on both levels; ECO'd netlist proved equal to the resynthesized one; abstract unchanged
013,2026-12-26,hmt_top,ECO stages,7.4,0.0,10.9,0,0,,,clock ECO on the top (flow's extraction): 3 clock buffers and a row of 22 sites beside the pclk pin; gate PASS against the ECO'd tile's views
014,2026-12-26,hmt_tile_eco1+hmt_top_eco1,make signoff,12.5,0.0,6.1,0,0,,350736,make signoff of release 1.1 from a clean clone of 0e22b8f (83 min): SIGNOFF PASS at both levels and every own script; clock slew judged (63.7 and 59.5 ps); flat setup 10.6 ps and hold 6.0 ps
015,2026-12-26,hmt_tile_g1600+hmt_top_g1600,make signoff (working tree),13.9,0.0,9.8,0,0,,349576,first layouts of the 1.6 GHz grade: pins taken from release 1.1, clock ECO stage on the top; make signoff with --record: SIGNOFF PASS at both levels and every own script; flat setup 16.1 ps and hold 9.8 ps
016,2026-12-26,hmt_tile_g1600+hmt_top_g1600,make signoff,13.9,0.0,9.8,0,0,,349576,make signoff of release 2.0 from a clean clone of 422fca7 (83 min): SIGNOFF PASS at both grade levels with lock and record judged; every own script; releases 1.0 and 1.1 DEFs unchanged; flat setup 16.1 ps and hold 9.8 ps
017,2026-12-26,hmt_tile_spare+hmt_top_spare+hmt_tile_eco2+hmt_top_eco2,whole sign-off runs (working tree),10.2,0.0,9.6,0,0,,352749,first spare-cell base and metal-only ECO: base tile and ECO tile SIGNOFF PASS; base top FAIL on levels (tile GDS rebuilt after its run); ECO top's run broken by a rebuild of its sources
018,2026-12-26,hmt_tile_spare+hmt_top_spare+hmt_tile_eco2+hmt_top_eco2,make signoff,10.2,0.0,9.6,0,0,,352749,make signoff of release 2.1 from a clean clone of 5919e7d (122 min; base top run again after the out-of-memory killer ended it): base SIGNOFF PASS at both levels; ECO tile PASS; ECO top OPEN (frozen pending as a tool limit); every own script; releases 1.0 to 2.0 unchanged; flat setup 10.3 ps and hold 9.6 ps
019,2026-12-27,hmt_tile_eco2+hmt_top_eco2,whole sign-off runs and make signoff-power-tiles (build folder of run 018's flow),10.2,0.0,9.6,0,0,,352749,ECO tile SIGNOFF PASS and top OPEN again with the same figures and the record check passing; top frozen tried again (same tool stop; .odb start stops on schema 0.139 > 0.129); each copy's power 22.037 to 22.342 mW; block 192.56 mW; worst placement 2.34% VDD and 1.99% VSS at 1.25 times
020,2026-12-27,hmt_tile_spare+hmt_top_spare+hmt_tile_eco2+hmt_top_eco2,make signoff,10.2,0.0,9.6,0,0,,352749,make signoff of release 2.1 from a clean clone of 436bfe9 (175 min) after the metal stage began timing the bound patch before routing (+77.2 ps setup; +18.8 ps hold): base SIGNOFF PASS at both levels; ECO tile PASS; ECO top OPEN (frozen pending as a tool limit); every own script; record check passed against run 018; releases 1.0 to 2.0 unchanged; make handoff passed
021,2026-12-27,hmt_tile_lowpower+hmt_top_lowpower,whole sign-off runs (working tree),10.8,0.0,9.8,0,0,,360497,first layouts of release 2.2 with the column-written line buffer: tile 17.564 mW and block 155.37 mW; every check passing but record (no recorded figures yet) and the top's levels check that follows from it
022,2026-12-27,hmt_tile_lowpower+hmt_top_lowpower,make signoff,10.8,0.0,9.8,0,0,,360497,make signoff of release 2.2 from a clean clone of 21fea86 (125 min) with --record: SIGNOFF PASS at both levels; every own script; block 155.37 mW against 173.2; flat setup 4.6 ps and hold 8.4 ps; layouts equal to run 021's
023,2026-12-27,all releases 1.0 to 2.1,make releases-unchanged,,,,,,,,final DEFs of releases 1.0 to 2.1 rebuilt from a clean clone of a6f8147 (28 min) and equal to runs 014's, 016's and 019's checksums
