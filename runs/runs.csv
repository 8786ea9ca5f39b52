run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
tile-01-synth,tcu_tile,synth,a1160a3,,,,,,7408,57251,first synthesis; tcu_leading_zeros read as a plain loop; cells twice the plan; outline 156.3 x 104.8 um
tile-02-place,tcu_tile,global place,a1160a3,,,,,,,,flow check failed: 3440 supply pins of port and placement buffers not connected
tile-03-place,tcu_tile,global place,a1160a3,0.0499,0,,,,8013,,functional paths at SS; scan_en paths -0.053 ns before any tree
tile-04-cts,tcu_tile,cts,a1160a3,-0.079,-47.794,,,,,,scan_en given 600 ps in the flow; every failing endpoint an SE pin; 4016 hold buffers
tile-05-cts,tcu_tile,cts,a1160a3,0.001,0,0.0148,,,,,chains kept by clock net; hold buffers 8939 to 3707; 0.0196 ns short at global place
tile-06-cts,tcu_tile,cts,a1160a3,0.001,0,0.008,,,8619,59633,hold margin 8 ps; 1916 hold buffers; tile tree mean arrival 349 ps at SS
top-01-place,dabke_tcu,global place,a1160a3,-0.338,-967.5,-0.012,0,,8523,42422,stand-in tile view; scan_en 400 ps into 16464 SE pins; with scan_en at 0 WNS -0.338 TNS -4.94 (scan ports and core reset fanout)
tile-07-cts,tcu_tile,cts,a1160a3,0.0002,0,0.008,,,8392,59508,BUFx12 tree; mean arrival 351 ps at SS unchanged; 1652 hold buffers
mutants-01,both,function,1e125c1,,,,,,,,mutants pass at both levels; 6 top and 5 tile survivors need better tests
top-02-place,dabke_tcu,global place,a1160a3,-0.645,-6.43,-0.014,0,,6913,35832,tile Liberty views with a generated LEF (tile LEF pins span the whole edge); SDC crossings on get_clocks; with scan_en at 0 TNS -1.57 and worst functional -0.044 from the core reset
tile-08-cts,tcu_tile,cts,40227a3,0.0319,0,0.008,,,8868,,72 um pin window; BUFx12 SLVT tree; clock tree paths 148 to 219 ps at SS; 1616 hold buffers
top-03-place,dabke_tcu,place,9d15771,-0.0172,-0.0172,-0.0139,0,,7254,46380,tile-08-cts views; unit reset registers; scan ports 10% in func; empty rows against the tiles (PDN-0179); func mode at SS
top-04-cts,dabke_tcu,cts,46bb403,-0.193,-31.5,-0.155,,,,,failed: RSZ-0060 at 9979 hold buffers; root gate enables -193 ps; scan hops between gated branches -155 ps hold; SRAM hook tried twice and removed
top-05-cts,dabke_tcu,cts,46bb403,-0.193,-6.17,0.008,,,,,flow view; hold margin 8 ps; 9917 hold buffers; flat (estimate) setup -317.5 ps hold -101.2 ps; insertion 755-1075 ps, skew 319 ps
top-06-route,dabke_tcu,global route,e41d4d1,-0.309,-37.2,,0,,,,stopped in repair_timing after global route; 0 overflow; repair_design inserted 2784 buffers for 1559 slew violations
tile-09-eco,tcu_tile,eco,9365223,,,,,757,,,failed: incremental detailed route of four port buffers stopped on DRT-1231 on an untouched pin; 757 then 719 violations
signoff-tile-01,tcu_tile,signoff,46bb403,0.0229,0,0.0058,0,0,8817,58868,23 pass; gatesim (bench before reset) electrical (scan_out port buffers) routing (stale pending row) record failed; IR 0.38%; 34.3 mW at TT
signoff-tile-02,tcu_tile,signoff,575c826,0.0229,0,0.0058,0,0,8817,58868,--record; 24 pass; gatesim fails from random start 3 on the capture buffer assertion
signoff-tile-03,tcu_tile,signoff,b3c2b3b,0.0229,0,0.0058,0,0,8817,58868,SIGNOFF OPEN: 25 pass; open gatesim and electrical
top-07-trunk,dabke_tcu,cts,b107f40,-0.2257,-30.87,0.008,,,,,tiles on an H-tree of their own (pins within 1.6 ps); stock spine tree 750-1000 ps deep behind nested gates; tiles aligned to spine mean 837 ps with 6 buffers; 14292 hold buffers; not routed
tile-10-rebuild,tcu_tile,route,e955413,-0.0014,,0.0041,0,0,8804,,rebuilt with scan_out buffers from the stitch; 1413 hold buffers; detailed route 87 min at 6 threads; 0 violations
signoff-tile-04,tcu_tile,signoff,e955413,-0.0014,-0.0014,0.0041,0,0,8804,,--record; 22 pass; fail slack (1 endpoint) and clock slew (5 pins 68.8 ps TT); port buffers and gatesim pass
top-08-route,dabke_tcu,detailed route,e41d4d1,,,,0,29638,,,stopped: tree of top-05-cts; first run killed for memory beside the tile route; second run 29638 violations after iteration 0 (55 min at 8 threads)
tile-11-eco,tcu_tile,eco,caf7da8,0.0244,0,,,,,,SLVT swap of 10 cells on the one setup path (-1.45 to +24.39 ps flow view); clock leaf split stopped: 753 violations after 40 min
top-09-cts,dabke_tcu,cts,e955413,-0.0875,-30.03,0.008,0,,,,one gate level (RTL 238a0ac); tiles branch aligned +3 spine buffers; 6453 hold buffers; flat (estimate) setup -145.9 hold -31.3 FF insertion 680-886 skew 206; GRT 0 overflow repair -307.5 to -207.5
signoff-tile-05,tcu_tile,signoff,caf7da8,0.0244,0,0.0041,0,0,8804,,SIGNOFF OPEN: 25 pass; open clocks (one leaf 68.8 ps slew at TT); insertion 273 ps skew 62 ps; IR 0.43%
top-09-grt,dabke_tcu,global route,e955413,-0.2387,-10.57,-0.0764,0,,,,0 overflow; repair_design 2979 buffers; setup repair -307.5 to -207.5 ps at the skid gate; hold repair -119.9 to -76.4 ps in 100 min; 3 h in all; detailed route started and stopped with the session
top-10-cts,dabke_tcu,cts,74def5a,-0.0787,-30.04,-0.1256,,,,,RTL 29e879a; stopped at the tree; hold repair stalled on scan_en to the reset synchronizer (226 buffers); flat (estimate) setup -80.7 SS hold -27.9 SS -59.9 FF insertion 676-900 spread 225
top-11-route,dabke_tcu,detailed route,e955413,-0.2096,-3.206,,0,57,,,route of top-09-grt; first run (11 threads) killed for memory at 49 GB in the stubborn-tiles iteration after 2 h 05; second run DETAILED_ROUTE_END_ITERATION=7 at 14 threads: 57 violations; finish and GDS written
signoff-top-01,dabke_tcu,signoff,3e315ae,-0.2096,,-0.1927,0,57,,53322,SIGNOFF FAIL in three parts on RTL 238a0ac layout; fail electrical gatesim ir lvs (structure and crossings fixed since); open slack clocks routing levels; drc PASS; IR 9.88%; clock slew 290.8 ps TT; power 397.5 mW
signoff-top-02,dabke_tcu,signoff,a816303,,,,,,,,gatesim alone on the top-11 layout with the tile's assertions waiting for reset: 20 of 20 pass (was 0 of 20); pending row removed
top-12-cts,dabke_tcu,cts,cc12f1e,-0.0140,-29.62,0.008,,,,,project's spine tree (top4): flat (estimate) setup -14.0 hold +13.5 SS; every flop 639-709 ps spread 70.2; 5399 hold buffers; gates ICGx4; 11 trials on top3's placement recorded
top-12-grt,dabke_tcu,global route,cc12f1e,,,,11,,,,failed: 11 overflows in the strip under the SRAMs (grid vias without halo and two rows of cells); halo kept below the macros and the strip's rows removed
tile-12-rebuild,tcu_tile,route,a816303,0.0457,,0.0031,0,0,8804,,rebuilt from the tree with clock leaves moved to their registers (9 moved 3 split); detailed route 72 min at 8 threads 0 violations; SLVT ECO
signoff-tile-06,tcu_tile,signoff,2ea45bd,0.0457,0,0.0056,0,0,8804,,SIGNOFF PASS: 26 pass; worst clock slew 34.8 ps TT; first run failed only on the stale pending row of the old leaf
top-13-cts,dabke_tcu,cts,5005667,0.0009,-29.61,0.008,,,,,grid halo below SRAMs and strip rows removed; signed-off tile views; flat (estimate) setup -13.6 SS hold -1.0 FF shift hold -74.3; every flop 640-743 ps spread 103.6; scan shift pass 88331 flops
top-13-grt,dabke_tcu,global route,4695a6c,-0.1069,-28.11,-0.2069,0,,,,0 overflow (21 min) but repair stalled and stopped by hand: setup -302 to -107 ps (385 ends); 2435 hold ends; hold WNS -206.9 after 2270 passes; clock arrivals +17 to +399 ps over the placement estimate; M7 top layer; wire 1.668 m for 1.135 m HPWL
top-14-grt,dabke_tcu,global route,b9535dc,-0.0633,-0.2466,0.0059,0,,,,M8 open to signals and clock on M6-M8: 0 overflow in 5 min; wire 1.382 m (was 1.678); 412 slew buffers and 370+74 hold buffers; setup -63.3 ps on 2 ends (config gate enable); reset ports' shift hold met; flow view estimates; signals and clock on M8 break the top's locked layer limit (M7): not routed in detail
top-15-grt,dabke_tcu,global route,cdb536b,-0.0159,,0.0080,0,,,,M7 top layer again with no track reduction on M4-M7 and the clock on M6-M7: 0 overflow in 9 min; wire 1.427 m (1.668 with 0.25); 823 slew buffers; setup -15.9 ps and hold +8.0 ps after repair (flow view estimates); reset ports' shift hold met
top-15-route,dabke_tcu,route,42e2ea2,-0.0255,-0.0320,,0,56,160923,,detailed route to iteration 7 in 1 h 44 min (26 GB): 56 violations (37 M3 against supply via stacks); 1.336 m wire with none above M7; flow's final report setup -25.5 ps; route_eco.tcl stopped on DRT-1231 before and after fill
signoff-top-03,dabke_tcu,signoff,42e2ea2,-0.0255,-0.0348,-0.0187,0,56,,,SIGNOFF FAIL (whole run with --record): drc fails with 8 markers at router violations; slack clocks electrical routing lvs open; ir passes (1.67% VDD 1.75% VSS); port skew gatesim logic checks pass; 353 slow data pins 16 slow clock pins 4 shorts
clock-study-01,dabke_tcu,cts,0f6d7c6,0.0007,0,0.0082,,,,,tree-stage estimates at SS with slow views only on trial scripts outside the flow; tile pins 393.5 to 395.4 ps; every flop 586.4 to 660.6 ps (spread 74.2 ps); insertion limit missed by 61 ps
top-16-eco,dabke_tcu,route eco,40dead4,0.0030,0,0.0080,,,,,repair on top-15-route's database: extraction in its own session (in-session extraction gave the router 2.3 M violations); 37 supply via stacks removed at the M3 violations; 10 clock buffers; 161 slew buffers; hold buffers for 794 endpoints; setup +3.0 ps hold +8.0 ps in the repair's view (estimates); route of 2997 nets stopped three times on DRT-1231 at scan pins (iteration 0 and twice in iteration 2) and was stopped by hand
handoff-01,tcu_tile dabke_tcu,hand-off,9e446b8,,,,,,,,views of tile-12 and top-15-route written and read back: 16 of 16 pass in 568 s on two threads; one SPEF a level since the platform's rules hold one corner (RCX-0222 for three); a truncated LEF fails with ODB-0292
tile-13-rebuild,tcu_tile,route,361e2b2,0.0316,,0.0030,0,0,8747,57985,outline 153.90 x 102.60 um from the measured area; own clock tree (511 gate clones of at most 16 registers and BUFx24 fanouts 4 and 16): view's clock paths 146.8 to 196.4 ps SS routed (was 192.9 to 265.2); detailed route 20 min at 8 threads with 0 violations
signoff-tile-07,tcu_tile,signoff,361e2b2,0.0335,0,0.0031,0,0,8693,,SIGNOFF PASS: 27 pass including the die-area goal (15790 um2); IR 0.48% VDD 0.45% VSS; clock slew 56.8 ps TT; power 30.8 mW
mutants-03,both,function,43ae10b,,,,,,,,gate edge counts and reset sweeps in the bench: top 30 of 30 and 20 of 20 (was 29 and 18); tile 29 of 30 and 18 of 20 (was 29 and 16); bench 20.5 s (was 7.8)
tile-lanes3-synth,tcu_tile,synth,dc0412d,,,,,,5847,42865,trial synthesis with LANES = 3 in a copy of rtl/tcu_tile.sv; 768 MACs per cycle at peak; not taken (specification, Lanes per tile)
tile-lanes4-synth,tcu_tile,synth,dc0412d,,,,,,7746,56930,the same command with LANES = 4 as committed; 1024 MACs per cycle at peak
ci-01,both,ci,2f6b230,,,,,,,,make ci at two threads passed in 2614 s serially; flow chain stages without metrics reports and stage report; top function run 6 jobs and tile 2; CI about 14 min (estimate)
top-17-pdn,dabke_tcu,power grid,212e0c6,,,,,,,,rail stacks land on M3 as four single cuts on every other track in place of 7-cut bars: 11 of 15 M3 tracks free under each M7 strap; IR 1.69% VDD 1.75% VSS in a scratch run with sign-off's inputs (1.67% and 1.75% before); five windows with 17 of the 37 sites routed afresh to iteration 5: 0 violations against 13 (all at the stacks) with the old grid; DRT-1231 traced to wires the router cut on pins at gcell edges and reproduced on a cut-down copy; the repair now routes those 89 nets again; no full route run
top-18-route,dabke_tcu,route,361e2b2,,,,0,47,,,new tile (tile-13-rebuild) and BIST RTL; old grid; GRT 0 overflow after 23 extra iterations; detailed route 2 h 11 min at 8 threads: 47 violations (45 M3 at rail stacks); not repaired; flat SS routed: unit 514.4 to 668.1 ps spread 153.7 (tiles 526.1 to 591.6; broadcast root 656 to 668); flat at GRT 527.7 to 583.0 spread 55.3 (estimate)
bist-gate-01,dabke_tcu,function,92e6595,,,,,,,,BIST from the register port on the routed netlist of top-18-route (not final): PASS with BIST_FAIL 0 and BIST_DONE read 5145 cycles after the start was acknowledged (5125 specified); a stuck read bit in macro 7 gave BIST_FAIL 0x080 alone and each of the 12 macros failed alone in turn; tiles an idle stand-in; no delays; 57 s at 4 threads
top-19-route,dabke_tcu,route,91c4217,-0.0890,-6.4726,-0.0095,0,1,224906,,tile views with an 80 ps input slew limit; gates cloned above 100 um; late gates hoisted before padding; GRT 0 overflow in 46 min with repair; detailed route 2 h 7 min at 8 threads: 65 violations none at the supply (50 at 180-182 x 188 um; 15 beside bank 1's scale macro); flat SS routed before repair: unit 484.4 to 659.1 ps spread 174.6 (tiles 530.6 to 583.4; broadcast root clone 659); func setup -101.1 hold -13.4; route repair aligned the clock (19 pads removed 117 added 3 hoisted) and reached +3.2/+8.0 in its view; its route of 3875 nets left 1 violation (M4 between the stacked scale macros); finished: flat SS unit 508.9 to 678.6 spread 169.8 (tiles 538.4 to 585.5); flat func SS setup -89.0 hold -9.5; scan shift 88353 of 88353; bist-gate pass on 6_final.v
power-01,both,power,91c4217,,,,,,,,make power-ratios at TT with tile-13-rebuild: top-18-route (not repaired) full 334.86 mW idle 8.2% two tiles 35.1%; top-19-route finished full 336.20 mW unit standard cells idle 27.38 mW (8.1%) two tiles 117.61 mW (35.0%); SRAMs 34.30 mW full (estimate)
signoff-top-04,dabke_tcu,signoff,50bd39e,-0.0859,-6.165,-0.0373,,1,224906,53389,finished top-19-route against signoff-tile-07: SIGNOFF FAIL; drc 0 markers and lvs 0 shorts 0 opens and clocks (pin slew 42.4 ps; port skew 49.1 ps) pass and only their stale pending rows failed; gatesim power and ir stopped on the bench's clock gate lookup by RTL name (fixed fe33cde; gatesim 20 of 20 in gs-top19); open: setup -85.9 on m_res_axis_tready; hold -37.3 at FF (450); 205 slew pins (570 ps); scan_in[39] without port buffer; 1 M4 spacing
handoff-02,both,handoff,50bd39e,,,,,,,,make -j 2 handoff from tile-13-rebuild and the finished top-19-route: 16 of 16 read-backs pass in about 10 min; tile 511 pins 888 arc sets 57985 cells; top 948 pins 1572 arc sets 53409 cells 8 tiles equal to the tile GDS
top-19-eco2,dabke_tcu,route repair,e02d7f8,0.0041,0,0.0080,15262,,,,second route repair on top-19-route's own extraction in build/top8: attempt 1 killed for memory in its detailed route; with the hoist climbing through slow-pin and max-length buffers 11 gates hoisted (1 before) but 736 hold buffers (328 before) and the guides overflowed 15262 (GRT-0116); 83% of it at x 175-200 y 125-200 um over the weight buffer's west SRAMs; a hand move of one hoisted buffer read 368.3 ps with stale and 366.1 ps with estimated parasitics; not routed
top-20-route,dabke_tcu,route,2301959,-0.0186,-0.157,-0.0127,0,0,224906,,collector result slots (ready to 4 registers) and 4 rows between the stacked scale macros; tree 26 clones 5 hoists 427 pads; GRT 0 overflow in 41 min: flat SS 512.8 to 660.7 spread 148.0 (FF 123.1) setup -12.5 hold -8.1 (estimates; bank 1's read gate 101 um from its tap behind a 116 um max-length wire); detailed route 0 violations in 1 h 44 min 23.2 GB at 8 threads; flat on its own extraction before repair SS 507.1 to 643.0 spread 135.8 (FF 119.5) setup -18.6 hold -12.7 (FF hold -15.6); first route repair: 7 hoists 28 pads removed 80 added 415 hold buffers +9.8/+8.0 in its view 3018 nets to route; guides 0 overflow
tile-14-rebuild,tcu_tile,route,1546fed,0.0307,,,0,0,15790,,the tile built again from synthesis on a new machine (make NUM_CORES=8 tile-views 72 min); detailed route 25 min 0 violations; flow setup +30.7 ps
signoff-tile-08,tcu_tile,signoff,1546fed,0.0375,,0.0028,,0,15790,,tile-14: SIGNOFF FAIL 23 passed; electrical 24 pins over 320 ps at SS (327.6) 4 at TT 36 at FF (335.0) on two nets of about 100 loads behind BUFx10 placement buffers; gatesim 0 of 20 and power and ir on the bench's lane gate lookup (tile netlists carry no gate models); gs-tile14 with the bench fixed: gatesim 20 of 20
tile-15-slew,tcu_tile,route,4808f65,0.0433,,0.0020,0,0,15790,,tile-14's placement and tree routed again with a 10% slew margin in the repair after global routing (13 nets 23 buffers) and SLVT drivers for slow loads in the ECO (none needed); detailed route 18 min 43 s 0 violations
signoff-tile-09,tcu_tile,signoff,4808f65,0.0433,0,0.0020,,0,15790,,tile-15: SIGNOFF PASS 27 passed; clock-pin slew 53.4 ps TT; port skew 18.4 ps; IR 0.47% VDD 0.45% VSS; power 30.8 mW; registers 181.2 ps after the clock pin at SS
top-21-route,dabke_tcu,route,c9053ad,-0.0379,-0.283,0.0104,0,2,224906,,the top built again on a new machine with the row-end straps (1546fed) and the gates at their loads' clock pins (c9053ad) on tile-14's views; tree 28 clones 5 hoists 323 pads 3372 hold buffers; GRT 53 min no overflow (flow -0.1/+8.0); flat at GRT SS 506.3 to 643.0 spread 136.7 (FF 112.0) setup -19.6 hold +11.7 (estimates; weight buffer macro 2's read gate legalised east of its SRAM and its western leaves across it); detailed route 2 h 12 min 24.0 GB: 2 M6 violations; flat on its own extraction with tile-15 SS 517.0 to 652.3 spread 135.3 (FF 123.3) func SS setup -37.9 hold +10.4; FF hold -24.0; shift SS +158.8/+3.0
top-22-grt,dabke_tcu,global route,5ba6106,,,,0,,224906,,top-21's synthesis on tile-15's views with gate groups split at macros (6 groups); tree means 516.0 to 539.1 ps; flat at GRT SS 511.4 to 671.1 spread 159.7 (FF 139.9) setup -9.0 hold -3.4 FF hold -6.7 (estimates): the broadcast root gate's west clone 65 to 81 um from its leaves; reverted in 14de2aa; not routed
signoff-top-06,dabke_tcu,signoff,14de2aa,-0.0267,-0.1385,-0.0200,,2,224906,,"top-21-route as routed before repair, filled and finished with tile-15 merged; signoff run --only with 19 checks (no drc, bench, coverage, mutants, rtl, equiv, crossings, gatesim): SIGNOFF FAIL 13 passed; IR VDD 1.70% VSS 1.46% (passes, failed only on its stale pending row; top-19 2.60%); lvs, power (365.4 mW), grid, structure, placement, macros, sdc, constrained, exceptions, corners, parasitics pass; clocks fail 10 pins over 60 ps (199.1 ps at macro 2 read registers); slack setup -26.7 SS, hold -20.0 FF, -12.1 TT; electrical 239 pins at SS (446.9 ps); routing open on the router's 2 M6 spacings; goals errored on the throughput goal for want of the bench"
pir-top19,dabke_tcu,signoff,fe33cde,,,,,,224906,,"signoff run --only power,ir on the finished top-19-route with the bench of fe33cde: power 366.5 mW at TT; IR VDD 2.603% (over the 1.9% share) and VSS 1.626%; the 19 nodes over 1.9% lie at two row ends beside macros (15 at y = 174.69 um west of bank 0's low data macro and 4 at y = 140.67 um east of the weight buffer's macro 1)"
handoff-03,tcu_tile,handoff,af523ee,,,,,,15790,57854,the tile's eight hand-off read-backs on tile-15-slew (GDS; LEF with each of three Liberty views; netlist; SPEF; func and shift SDC): all pass; the top's views not written (no final top)
top-21-eco-1b,dabke_tcu,route repair,ec58852,-0.0207,-0.0306,-0.0493,,24,224906,,"first route repair pass on top-21-route with the low clock trunks routed again (af523ee) and drivers left without loads removed (ec58852); router 1 h 39 min, 24 violations between the weight buffer's macros 1 and 2; the western branch came back 162.0 um on M4; a slow-pin buffer beside bank 1's read gate added 168.3 ps; flat on its own extraction SS 506.6 to 725.1 spread 218.5, FF hold -68.3; not finished"
top-21-eco-1c,dabke_tcu,route repair,258b4c9,,,,73,,224906,,"the same pass with low trunks only reported, a lone slow clock pin's buffer halfway along its wire and the tile padding (274 pads): the repair's global route stopped on 73 overflows in the channel between the weight buffer's macros 1 and 2 (GRT-0116)"
top-23-grt,dabke_tcu,global route,ffe3799,-0.0697,,0.0080,0,,224906,,"top-21's placement with the tiles' branch rows 2 um above the SRAMs; tree and GRT 71 min at 6 threads; flat at GRT SS 511.9 to 679.1 spread 167.2 (FF 159.4): tiles 511.9 to 576.1 (west within 19 ps of east, was 36 to 40), the top's own 557.9 to 679.1; func SS setup -56.2 (scan_in[24]) hold -3.7; FF hold -11.9 (estimates); not routed"
scan-tile-15,tcu_tile,own check,a9a729f,,,,,,15790,,make scan-shift-tile on tile-15-slew's final database: 4 chains of 2341/2342 flops shifted through with their inversions; 9366 of 9366 scan flops; SCAN SHIFT PASS
top-21-eco-1d,dabke_tcu,route repair,258b4c9,-0.2964,-1.0091,-0.1543,73,253,224906,,"pass 1c run with ECO_ALLOW_CONGESTION=1 on the command line (diagnosis): router about 1 h 50 min, 253 violations all in the channel between the weight buffer macros 1 and 2; flat on its own extraction: tiles 563.2 to 622.0, the top 556.6 to 797.8 (bank 1 read registers behind a slow-pin buffer legalised off bank 1 scale macro), spread 241.2 SS / 224.0 FF; func SS setup -296.4, FF hold -154.3; not kept"
top-23-route,dabke_tcu,route,ffe3799,0.0012,0,-0.0120,0,0,224906,,"top-23's global route routed in detail at 8 threads: 2 h 41 min 29.3 GB, 0 violations at iteration 6; flat on its own extraction SS 513.1 to 704.6 spread 191.5 (FF 180.2): west tiles 534.2 to 592.0, east 513.1 to 565.3 (clk_tiles_left_net still 142 um on M2 to M4), the top 534.5 to 704.6 (bank 1's read registers); func SS setup +1.2 hold -12.0; FF hold -33.3; not taken further"
top-24-grt,dabke_tcu,global route,a3c86a4,-0.0410,-0.0723,-0.0028,0,,224906,,"top rebuilt from synthesis with 20 um weight channels and gates split at their SRAMs (35 clones); GRT 50 min no overflow, flow -20.4/+8.0; flat at GRT SS 511.0 to 665.9 spread 154.9 (FF 131.2): tiles 511.0 to 560.9 (within 5 ps), bank 1 read 556 to 561 (was 623 to 681), weight buffer 2 read 575.2 to 669.5 (gate legalised across its macro); func FF hold -3.2 (estimates); not routed"
top-25-grt,dabke_tcu,global route,56f495c,-0.0270,-0.0670,-0.0008,0,,224906,,"top-24's placement with spine gates seated at a register and held FIRM; tree and GRT 58 min at 7 threads no overflow, flow -22.8/+8.0; flat at GRT SS 509.5 to 648.6 spread 139.1: tiles 509.5 to 559.2, the top 525.9 to 648.6 (collector slot 0 last_q; weight buffer 2 read up to 622.3) (estimates)"
top-25-route,dabke_tcu,route,56f495c,-0.0483,-0.2770,-0.0003,0,0,224906,,"top-25's global route routed in detail at 12 threads: 1 h 34 min 27.4 GB, 0 violations at iteration 6; the tiles' branch on M6 and M7 throughout; flat on its own extraction SS 522.2 to 661.9 spread 139.7: west tiles 542.2 to 592.9, east 522.2 to 575.6, the top 526.6 to 661.9 (slot 0 last_q); func SS setup -48.3 (u_act_loader gate enable) hold -0.3; finished raw for signoff-top-07"
top-26-grt,dabke_tcu,global route,4c1f987,-0.0078,-0.1429,0.0075,0,,224906,,"top-25's placement with every SRAM side a clone, clones within 50 um and at most 160 loads (53 clones); tree 7 min GRT 52 min at 3 threads no overflow, flow -10.0/+8.0; flat at GRT SS 515.7 to 598.2 spread 82.5, FF 368.7 to 427.6 spread 58.9; func SS setup -7.8 hold +7.5, FF hold -1.4 (estimates); not routed"
signoff-top-07,dabke_tcu,signoff,4c1f987,-0.0517,-0.298,-0.0142,,0,224906,,"top-25-route as routed before repair, filled and finished with tile-15 merged; signoff run --only with 19 checks (no drc, bench, coverage, mutants, rtl, equiv, crossings, gatesim): SIGNOFF FAIL 14 passed; routing failed only on its stale pending row (0 violations, row removed); IR VDD 1.69% VSS 1.46%; lvs, power (365.4 mW) pass; slack setup -51.7 SS, hold -14.2 FF (195), TT passes; electrical 227 pins at SS (439.8 ps); clocks 37 pins over 60 ps at TT (186.7 ps, weight buffer 2 read registers east of the macro), port skew 95.6 ps (slot 0 last_q); goals errored on the throughput goal for want of the bench"
top-26-route,dabke_tcu,route,4c1f987,-0.0292,-0.1492,0.0165,0,0,224906,,"top-26's global route routed in detail at 12 threads: 1 h 43 min 22.8 GB, 0 violations at iteration 6; flat on its own extraction SS 514.9 to 610.7 spread 95.8 (FF 363.8 to 457.0, 93.1): the top's own flops 514.9 to 594.8, tiles 2 and 3 up to 610.7 (west branch coupling); func SS setup -29.2 (s_act_axis_tvalid into act loader index) hold +16.5, FF hold -19.1 (3.182 ns); shift SS +154.9/+8.0; route repair session run (97 pads, 969 hold buffers), not routed"
top-27-grt,dabke_tcu,global route,2ad81e6,-0.0363,-0.1320,0.0056,0,,224906,,"top-26's placement with the project's clock nets at twice the spacing (445 nets); tree 8 min GRT 59 min at 3 threads no overflow, flow -27.5/+8.0; flat at GRT SS 513.1 to 588.7 spread 75.5, FF 365.6 to 418.9 spread 53.3; func SS setup -36.3 (s_wgt_axis_tready, scan_in[24]) hold +5.6, FF hold -4.6 (estimates)"
top-27-route,dabke_tcu,route,2ad81e6,0.0092,0.0,0.0042,0,0,224906,,"top-27's global route routed in detail at 12 threads: 0 violations after an eighth iteration, 3 h 42 min 29.9 GB; violations by iteration 24702 2562 1507 76 17 16 16 0, iterations 4 to 6 took 1 h 23 min (top-26 10 min), half of them beside clk_tiles_left against supply via stacks; the spacing rule then limited to M5 to M7 (a31af82); flat on its own extraction SS 488.7 to 565.5 spread 76.7 (inside 600/100), tiles within 15.5 ps; FF 351.8 to 405.7 spread 53.9; func SS setup +9.2 hold +4.2, FF hold -5.8 (4 SRAM ce_in of bank 0)"
tile-16-rebuild,tcu_tile,route,cd1b2b3,0.0303,,0.0021,0,0,15790,,the tile built again from synthesis into an empty build folder (make NUM_CORES=8 tile-views 65 min); detailed route 18 min 17 s 0 violations; flow setup +30.3 ps after the ECO (2 SLVT swaps)
signoff-tile-10,tcu_tile,signoff,cd1b2b3,0.0433,0,0.0020,,0,15790,,tile-16-rebuild: SIGNOFF PASS 28 passed; the same figures as signoff-tile-09: clock-pin slew 53.4 ps TT; port skew 18.4 ps; IR 0.47% VDD; power 30.8 mW; 43 min at -j 4
top-28-grt,dabke_tcu,global route,cd1b2b3,0.0003,,0.0080,0,,224906,,"top built from synthesis on the mended reset RTL (tile root gates, eleven unit reset flops) with signoff-tile-10 and a 20% slew margin after global routing; 12 threads: place 12 min tree 5 min (49 clones 2899 hold buffers) GRT 59 min no overflow, flow +0.3/+8.0; flat at GRT SS 503.4 to 589.4 spread 86.0, FF 357.8 to 429.5 spread 71.7; func SS setup -22.8 (m_res_axis_tvalid) hold -18.4 (weight loader inputs), FF hold -9.6 (estimates)"
top-28-route,dabke_tcu,route,cd1b2b3,-0.0041,-0.0079,-0.0165,0,0,224906,,"top-28's global route routed in detail at 12 threads: 0 violations after iteration 6 (24313 2399 1379 32 15 15 0), 1 h 54 min 22.4 GB; flat on its own extraction SS 486.1 to 556.7 spread 70.6, FF 348.2 to 411.8 spread 63.7, func and shift; func SS setup -4.1 (collector result slots) hold -16.5, FF hold -12.5, shift hold -3.0 SS -6.6 FF (weight loader inputs); route repair session: 31 slew misses before, 161 pads removed 32 added 54 hoists 344 slew and 3488 hold buffers, +1.7/+8.0 in its view, 11365 nets, not routed"
signoff-top-08,dabke_tcu,signoff,cd1b2b3,-0.0041,-0.0095,-0.0114,,0,224906,48751,"top-28-route as routed before repair, filled and finished with tile-16 merged; signoff run --only with 20 checks (no drc, coverage, mutants, rtl, equiv, crossings, gatesim): SIGNOFF FAIL 17 passed; clocks failed only on its stale pending row (clock-pin slew 24.9 ps TT, port skew 26.9 ps; row removed); slack setup -4.1 SS (3), hold -4.5 SS -5.8 TT -11.4 FF (26); electrical 31 pins at SS (351.7 ps); IR VDD 1.69% VSS 1.46%; power 365.0 mW; bench and goals pass"
