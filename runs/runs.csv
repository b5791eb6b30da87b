run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,NUM_PE 32,synthesis,,,,,,16758.0,64398,first synthesis; NUM_PE 24 trial gave 51013 cells
002,NUM_PE 32,global placement,88.5,0.0,26.4,0.099,,17689,66756,utilization 49.9% with 15% placement growth
003,NUM_PE 24,global placement,80.3,0.0,26.7,0.099,,15908,53652,placement growth 0; utilization 54.1%
004,NUM_PE 24,IR at placement,,,,,,15908,53652,worst drop VDD 1.36% VSS 1.33% at 68.4 mW
005,NUM_PE 24,global placement,80.3,0.0,26.7,0.099,,15980,53816,scan_en buffer tree; no slew or capacitance violator; utilization 54.4%
006,NUM_PE 24,global placement trials,89.8,,,,,15867,,without routability mode; dropping resizer changes gave +29.0 ps
007,NUM_PE 24,clock tree,39.5,0.0,8.6,,,16718,60525,scan chains regrouped by clock leaf; 5525 hold buffers instead of 10412; cells include taps
008,NUM_PE 24,route and sign-off,31.8,0.0,-2.1,0,0,16725,56461,signoff FAIL: hold FF -0.4 func and -2.1 shift; IR VSS 3.35%; rtl names in u_xdrop; utilization 57%
009,NUM_PE 24,hold ECO and sign-off,31.8,0.0,-2.1,0,0,16725,56461,21 data cells swapped to RVT; func hold FF +3.1; signoff FAIL only on pending items after the func row was dropped (shift hold -2.1 on scan_en; IR VSS 3.35%; rtl names)
010,NUM_PE 24,crossing hold at global route and sign-off,27.7,0.0,3.2,0,0,16735,56597,inter-clock hold window +12 ps during route-stage repair; 216 hold buffers at global route; layout and timing groups: every slack item passes; IR VSS 3.35% open
011,NUM_PE 24 frozen,pdn and IR on placement,,,,,,15904,53122,M8/M9 straps 1.8 um every 6 um (were 1.6 every 10): flow IR with sign-off's strap feed VSS 3.23% -> 1.32% and VDD 2.39% -> 1.38%
012,NUM_PE 24 frozen,clock tree trials,12.4,0.0,9.3,,,16668,,hold buffers by class; gates split by location and balanced with the working-row gates 15 ps ahead: 5865 -> 4914 hold buffers; moves limited to lower-level nets within 20 um: 4870 and clock-pin slew under 58 ps at TT on gates
013,band-end RTL,make signoff (closing run),27.2,0.0,4.5,0,0,16664,56474,signoff FAIL: electrical (0.56 ns at 21 clock gate clone SE pins) open; rtl and ir pass (stale pending rows removed); IR VDD 1.04% VSS 1.33%; 0.905 cells/cycle/PE
014,band-end RTL,make signoff (release attempt),16.0,0.0,3.6,0,0,16666,56483,first pass from empty at b64a6b3: signoff FAIL on clocks (one register clock pin 67.2 ps at TT; limit 60) and a stale electrical pending row (every electrical item passed); ECO clock split pass stopped unfinished (DRT-1231 then slow reroute)
015,band-end RTL,make signoff (release run),18.4,0.0,1.7,0,0,16663,56445,"first pass from empty at debd59e: clocks pass (worst clock pin 40.6 ps at TT; 19 far clock pins split at the clock stage); signoff FAIL on electrical only (375.5 ps at SS on two SDFHx1-driven nets; limit 320); ECO slew buffer pass stopped (whole-block reroute, DRT-1231)"
016,band-end RTL,make signoff (release run 1.0),6.8,0.0,1.0,0,0,16680,56581,from empty at 9da61d5 (slew repair at global route to 65% of the limit): SIGNOFF PASS; worst data-pin slew 271.3 ps at SS (limit 320); worst clock pin 40.5 ps at TT; IR VDD 1.02% VSS 1.33% at 70.0 mW; 0.905 cells/cycle/PE
017,R24 ECO (release 1.1),ECO trials; release 1.0 rebuild in detailed route,,,,0,,,,"patched RTL: bench 12 runs, coverage 100/98.99, mutants 30/30 and 16/20, bench_r24_cycles 14413 (1.0: 353391); ECO insertion tried on place.odb and grt.odb (134 cells, 19 swept), routing step on the platform sample design; 1.0 rebuild: 102 shift hold buffers at global route (run 016: 95), detailed route 16873 after iteration 0, not finished"
018,R24 ECO (release 1.1),make signoff (release run of 1.0 and 1.1),4.0,0.0,0.8,0,23,16693,56702,"1.0 rebuilt from empty as run 016 (SIGNOFF PASS xde, record 19/19); ECO: 140 cells added, 19 removed, 393 nets rerouted, R24 example 14413 cycles (1.0: 353391); SIGNOFF FAIL xde-eco on routing (54 corner-spacing and M1 area markers) and drc (23), all else pass"
019,R24 ECO (release 1.1),make signoff (release run of 1.0 and 1.1 at 6e9fc92),6.1,0.0,0.9,0,7,16694,56716,"1.0 rebuilt from empty as run 016 (SIGNOFF PASS xde, record 19/19); ECO: 154 cells added, 19 removed, 726 nets rerouted, 4 new scan flops on chains; xde-eco FAIL routing (39 corner-spacing) and drc (7), pending"
020,R24 ECO (release 1.1),release 1.0 rebuild and ECO repair rounds; release steps at c5231e8 (1.0) and 97f740e (ECO),6.1,0.0,0.9,0,7,16694,56716,"1.0 rebuilt as run 016 after the clock stage mirrored 19437 once (8 clock-stage runs: 19436 x5, 19437 x3); SIGNOFF PASS xde (record 19/19); ECO as run 019; repair rounds stopped with DRT-1231 (3 of 4 attempts), off by default; xde-eco routing 39 and drc 7 stay pending"
021,R24 ECO (release 1.1),ECO route rounds and sign-off (make eco-build at 86372c3; signoff run at 9544e99),6.3,0.0,0.9,0,0,16694,56716,"route rounds keep the held nets named by the ECO's markers as ordinary wires and give patched-only nets release 1.0's routing back; 2 rounds, 555 nets rerouted; SIGNOFF PASS xde-eco (29 passed, routing 0 violations, drc 0 markers in 65 of 322 windows); signoff/pending empty"
022,R24 ECO (release 1.1),make signoff from empty for both releases (commit dc455ee),6.3,0.0,0.9,0,0,16694,56716,"one make signoff in a fresh clone, empty build folder, 8 threads, 3 h 59 min; 1.0 rebuilt as run 016 (placement mirrored 15955, clock stage 19436; SIGNOFF PASS xde, record 19/19); ECO as run 021 (2 route rounds, 555 nets rerouted; SIGNOFF PASS xde-eco, 29 passed; runs/signoff.csv unchanged)"
