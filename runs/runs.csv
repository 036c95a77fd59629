run,commit,level,stage_reached,instances,utilization_pct,wns_ps,tns_ps,hold_violations,overflow,drc,cell_area_um2,note
r01-tile-e12,before d681989 (uncommitted RTL),tile,detailed placement,37384,60.2,-164.9,not kept,not run,not run,not run,5513,ENTRIES_PER_BANK 12; decided the table depth
r02-tile-e8,3473108,tile,detailed placement,29496,58.1,-62.2,not kept,not run,not run,not run,not recorded,walk waits on wq_grant
r03-tile-e8,565bb90 RTL with the flow before its outline and SDC changes,tile,detailed placement,29288,57.8,-27.1,not kept,not run,not run,not run,not recorded,worst paths on scan_en (flow SDC)
r04-tile-e8,565bb90,tile,detailed placement,29236,52.3,-27.5,-735.9,not run,not run,not run,4342.1,lane select input path
e01-engine,before 565bb90 (tile at 12 entries),engine,detailed placement,not recorded,not recorded,-376.3,not kept,not run,not run,not run,not recorded,own SDC; scan_en and tile abstract dominate
e02-engine,565bb90,engine,detailed placement,40075,11.6,-238.0,-130599.8,1718,not run,not run,4752.4,tile abstract with unbuffered clock (-387 ps clock insertion)
r05-tile-cts,c36b8dd,tile,clock tree,not recorded,not recorded,-81.9,not kept,-45.1 (worst),not run,not run,not recorded,setup skew 169 ps; ICG enable of the response store; hold left for after routing
e03-engine,c36b8dd,engine,detailed placement,38062,11.0,4.4,0.0,not recorded,not run,not run,4491.0,tile view from r05; engine total 271942 instances as placed
r06-tile-grt,4266f3c,tile,global route (before its repair),29619,not recorded,not recorded,not recorded,not recorded,0,not run,not recorded,first global route: no overflow; M2 60.6% M3 48.6% M4 46.9% M5 15.9% M6 28.9%
r07-tile-route,7af21f9,tile,detailed route (two passes) and GDS,36145,60.3,-44.5,-2415.0,+5.3 (FF),0,7190 router markers,5180.9,per-tile valids and bank requests; clock-gate skew; 2738 hold buffers; sign-off run with --record
e04-engine-cts,e86512f,engine,clock tree (global route not converged),39056 (placement),11.0,-219.4,-2792.2,+14.1 (slow),not converged,not run,not recorded,tile views from r07's tree; east port registers -65.9 ps from the mean
e05-engine-cts,15a1ccc,engine,clock tree,not recorded,11.0,-146.7,-2338.0,+10.3 (slow),not run,not run,not recorded,committed balance on e04's placement; port registers within 21 ps
r08a-tile-route,e26055b without its die-edge keep-outs and second hold round,tile,detailed route (converged) and GDS,35342,59.6,-15.5,-370.6,-8.9 (FF),0,0 router markers; deck clean,5124.8,no clock-gate skew on port-path gates; setup repair of every endpoint after the tree; own global-route capacities; sign-off run without --record
e06-engine-grt,10b876e,engine,global route (stopped; not converging),40414 (placement),13.5,-186.7,-37024,+10.4 (slow),3.38 MB report after 10 iterations,not run,not recorded,denser top grid (M6 4.32 um); west region 90 x 90 um; 5863 hold buffers
e07-engine-grt,8e76394,engine,global route (result kept with overflow),40625 (placement),13.6,-246.2,-49723,+12.7 (slow),1571,not run,not recorded,M6 8.64 um; west region 120 x 110 um; clock nets without their rule; detailed routing not run
r08b-tile-route,e26055b,tile,detailed route (converged) and GDS,35399,59.7,-13.5,-530.8,+6.4 (FF),0,0 router markers; deck clean,5129.5,committed tile flow; sign-off run with --record: 25 passed; slack open
e07-engine-route,8e76394 with the route settings of b5bdb62,engine,detailed route (two passes) GDS and sign-off run,39328 (top; besides 8288 taps and the fill),69 (with the tiles),-517.9,-388900,-95.9 (FF),1571,33894 router markers; 6122 deck markers,6304,first routed engine; sign-off run with --record: 21 passed; open rtl routing drc lvs slack clocks electrical levels
r09-tile-route,e570504,tile,detailed route (converged) and GDS,35578,59.9,-15.1,-87.8,+5.9 (FF),0,0 router markers; deck clean,5151.5,global-route setup repair to a 15 ps margin; sign-off run with --record: 25 passed; slack open
e08-engine-grt,f831cef,engine,global route (result kept with overflow),43967 (placement),14.1,-129.9,-26073,+13.0 (slow),17451,not run,not recorded,hash per skid slot and column-kept response OR; M6 pair at the north spine edge; west region 120 x 110 um; 2782 hold buffers
e09-engine-grt,f831cef with RCE_WEST_REGION_HEIGHT_UM=160 RCE_WEST_REGION_SPINE_UM=170,engine,global route (result kept with overflow),not recorded,not recorded,-93.6,-27048,+10.2 (slow),6683,not run,not recorded,west region 160 x 170 um (28%); port registers -24 to +13 ps; 5332 hold buffers
e10-engine-grt,05cb911 with the core port of db550a1,engine,global route,39304 (placement),12.7,-50.0,-5293,+10.5 (slow),57,not run,not recorded,one hash a port; placement -37.0 ps; 5243 hold buffers; overflow on the AHB registers packed to 95% at the spine's south edge (region bounding box over tile 0)
e10b-engine-place,e10's netlist with the west region as one rectangle,engine,detailed placement,39554,12.8,-2.7,not recorded,not run,not run,not run,not recorded,no 10 um bin of the region above 55%
e11h-engine-grt,db550a1 with the regions of 5ccc166 and the tree of 05cb911,engine,global route,39326 (placement),12.9,-8.5,-1340,-24.9 (slow),0,not run,not recorded,response ingress mid-spine; channels without blockages; placement +1.5 ps; 1229 hold buffers
e12-engine-grt,5ccc166,engine,global route (repair after it),39354 (placement),12.9,-27.5,-2383,+10.0 (slow),0,not run,not recorded,sliced register tree and clock rule; chains restitched by clock leaf (0 lockup latches); 860 hold buffers after the tree
r10a-tile-grt,r09's placement with the tree kept as built,tile,global route,35433,not recorded,-4.4,-8.7,+7.1 (FF),0,not run,5140.8,-8.1 ps timed as sign-off picks its reference
r10b-tile-grt,764165c,tile,global route,35439,not recorded,-3.4,-5.9,+7.1 (FF),0,not run,5142.5,-7.1 ps timed as sign-off picks its reference; offer gate enable from rd_grant
r10b-tile-route,764165c (final stage again on c2f8086),tile,detailed route (converged) GDS views and sign-off,35439 (global route),not recorded,-8.4,-42.0,+6.1 (FF),0,0 router markers; deck clean,5142.5,sign-off run with --record on c2f8086: 26 passed; slack open (req_bank[4] into bank 0's address registers)
e13-engine-route,58dc888 with the tile views of r10b,engine,detailed route (64 passes) and GDS,39354 (placement),12.9,-26.6 (global route),-1735 (global route),+10.0 (global route),0,19 router markers (18 Rect Only on the clock rule's wires),not recorded,north M6 pair 1 um below the tiles; 605 dont-touch cells released before the final report; sign-off running at this commit
e14-engine-route,e13's placement (58dc888) with the tree of 18283ea and the tile views of r10b,engine,detailed route (0 markers in 34 min),39354 (placement),not recorded,-52.1 (extracted; -6.8 at global route),-1052,+3.5 (flow),0,0 router markers,not recorded,clock rule double spacing only; repair after global routing at a 25 ps margin; 89 slew pins extracted
e14-engine-eco,e14 with route_eco.tcl as in 2e97733 less its dont-use line (set by the environment),engine,repair on the routed database and a second detailed route (0 markers) to GDS,39354 (placement),not recorded,-71.6 (extracted),-1620,+9.2 (flow),0,0 router markers,not recorded,366 cells new or changed; every signal net routed again; 15 slew pins extracted; setup worse than before the repair
e15-engine-route,2e97733's capacitance scale on e14's tree (tile views r10b),engine,detailed route (0 markers),39354 (placement),not recorded,-29.4 (extracted; -27.8 in the repair's view at global route),-555,+2.7 (flow),0,0 router markers,not recorded,repair after global routing with the layers' capacitance scaled 1.2 times; 46 slew pins extracted
e16-engine-route,2e97733 on e14's tree (tile views r10b),engine,detailed route (0 markers) GDS and sign-off,39354 (placement),68.3 (sign-off),-21.2 (sign-off; -25.5 in the repair's view at global route),-186 (sign-off),+3.2 (FF sign-off),0,0 router markers; deck passes,5769.7 (top),sign-off --record on 2e97733: routing clocks LVS DRC pass; slack and electrical (16 slew pins on one reset net) open
r11-tile-eco,r10b with route_eco.tcl of 2e97733 and a useful-skew step (set by the environment),tile,repair on the routed database and a second detailed route (0 markers) GDS and views,35439 (global route),not recorded,-58.8 (extracted; -7.5 before),-2504,+5.2 (flow),0,0 router markers,not recorded,dropped: the second route from scratch lost 51 ps
e17-engine-eco,e16 with route_eco.tcl of f566d0d (set by the environment; every signal net routed again; eight threads),engine,repair on the routed database and a second detailed route (0 markers) to GDS,39354 (placement),not recorded,-23.4 (flow extraction; -21.3 before),-663,+2.8 (flow),0,0 router markers,not recorded,93 cells new or changed; 22 slew pins extracted; dropped: worse than e16
r12-tile-route,r10b's tree with the engine's settings after global routing (uncommitted trial),tile,detailed route (0 markers in 1 h 58 at seven threads),35439 (global route),not recorded,-3.4 (global route; not extracted),not recorded,not recorded,0,0 router markers,not recorded,not taken further: r13 closed without new wires
r13-tile-vt-eco,r10b's routed database with vt_eco.tcl of aff2d35,tile,threshold-voltage ECO GDS views and sign-off,35439 (global route),not recorded,+4.3 (sign-off; -8.4 on r10b),0,+4.7 (FF sign-off),0,0 router markers; deck passes,5142.5,SIGNOFF PASS on aff2d35; 19 swaps (13 to SLVT and 6 clock buffers to RVT); wires identical to r10b
e18-engine-route,f566d0d on e14's tree (tile views r13),engine,detailed route (0 markers in 44 min at nine threads) GDS and sign-off (not recorded),39354 (placement),not recorded,-9.9 (flow extraction after the ECO of aff2d35; -24.2 routed),-15,+0.2 (flow),0,0 router markers; deck passes,not recorded,second slew repair after the setup repair (3 nets); 0 slew pins; sign-off: routing DRC LVS clocks IR pass; macros (tile RVT obstructions) and setup fail
e18c-engine-vt-eco,e18's routed database with vt_eco.tcl of 7c9936c,engine,threshold-voltage ECO GDS and sign-off,39354 (placement),not recorded,-5.3 (flow extraction),-5.3,+0.2 (flow),0,0 router markers,not recorded,47 swaps (29 to SLVT and 18 clock buffers to RVT); last miss core_req1_valid into port 1's skid word gate enable
e20-engine-route,1e12d86 (clock gates cloned) on e14's placement (tile views r13),engine,tree global and detailed route (0 markers in 45 min at nine threads) threshold-voltage ECO GDS and sign-off (3a311ff not recorded),33323 (sign-off),68.3 (sign-off),+3.4 (sign-off; -11.9 at global route; -13.1 routed),0,+2.3 (FF sign-off),0,0 router markers; deck passes,5740 (top),38 gates cloned into 283; sign-off failed electrical (tiles 0 and 4 dsp_tag[0] at 370 and 342 ps) structure (two lockup latches not listed) and the stale pending row; flat timing -52.8 ps into tile 4
e21-engine-route,a82cc83 (block-input slew split) on e20's tree (tile views r13),engine,global and detailed route (0 markers in 61 min at nine threads on a loaded machine) threshold-voltage ECO GDS and sign-off,33323 (sign-off),68.3 (sign-off),+3.3 (sign-off; -9.3 routed before the ECO),0,+3.4 (FF sign-off),0,0 router markers; deck passes,5740 (top),SIGNOFF PASS on 5e8b0ec (29 checks); one net split at global routing; 21 swaps; port skew 38.1 ps; clock slew 55.0 ps at TT; flat timing setup -10.9 ps into tiles 0 and 4
r14-tile-route,r10b's tree with the clock rule taken off before global routing,tile,global and detailed route (0 markers in 24 min at six threads) and the threshold-voltage ECO's report,35439 (global route),not recorded,+1.1 (flow extraction after the ECO; -5.6 routed),0,+4.8 (flow),0,0 router markers,not recorded,iteration 0 15255 markers in 6 min (r10b 18300 in 22 min); not finished or signed off
b01-clean-build,0e17357 (make signoff on a clean checkout),tile and engine,tile synthesis to GDS views and sign-off; engine stopped at its floorplan (bumps moved),30770 (tile global placement),51.9 (tile global placement),-25.1 (tile sign-off SS),-490.5 (tile sign-off),-4.4 (FF sign-off; 2 scan inputs),0,0 router markers; deck passes,5138.9 (tile),3 passed 10 failed in 2 h 22 min; tile SIGNOFF FAIL on ir (1.08%) slack and record; the new synthesis gives an 8806.8 um2 tile; req_valid into the bank address registers at -25.1 ps
t1-tile-pins,b01 synthesis with the request controls beside the clock pin (uncommitted trial),tile,global route,30680 (global placement),51.8 (global placement),-29.3 (global route; sign-off reference),-238 (global route),not recorded,0,not run,not recorded,req_valid paths gone from the misses; dsp_valid into the drain gate enables now worst (47 um from its pin); stopped
t2-tile-pins-grid,bdcd90d (request controls and dsp_valid beside the clock pin; M5 straps 0.216 um) on b01 synthesis,tile,floorplan to views and sign-off,30783 (global placement),51.9 (global placement),+7.4 (sign-off SS; -6.2 at global route; -4.7 routed before the ECO),0 (sign-off),-0.6 (FF sign-off; one scan input),0,0 router markers in 33 min; deck passes,5090.4,SIGNOFF FAIL on slack (hold) only; static drop 0.72% (b01 1.08%); 5 of 61 swaps kept
t3-tile-hold-eco,1d166f7 (hold swaps in the threshold-voltage ECO) on t2 routed database,tile,fill stage again GDS views and sign-off,35009 (routed without fill and tap),51.9 (global placement),+7.4 (sign-off SS),0,+3.7 (FF sign-off),0,0 router markers; deck passes,5090.4,SIGNOFF PASS on 1d166f7 (27 checks) recorded; one hold swap (LVT to RVT) -0.6 to +7.2 ps; port skew 20.3 ps; clock slew 36.3 ps at TT; static drop 0.72%
e23-engine-views,6031d36 (tile views as input-transition tables; die 536.544 x 210.06 um) with b01 tile,engine,global route; detailed route stopped in its third pass when t3 superseded b01 tile,not recorded,not recorded,-18.1 (repair at global routing; margin 25 ps; e20 -11.9),-1476.6 (repair),+10.0 (repair),0,not finished,not recorded,worst at g_port[3] skid tile_q (core port hash into the skid); 1777 resized 203 buffers; slew misses 0 after the split of one tile-input net
e24-engine-t3,c7ae276 flow (views as input-transition tables; engine SDC without input drivers under ::writing_views) with t3 tile,engine,synthesis to global route,31377 (top at global placement),9.1 (top at global placement),-18.1 (repair at global routing; margin 25 ps; -9.2 after the tree),-1420.3 (repair),+10.0 (repair),0,not run,not recorded,bumps match the committed table; worst at the core ports word-gate enables (g_port[1] fifo word gate); 1750 resized 193 buffers; port registers within 17.4 ps of the mean after the tree (estimate)
e24-engine-route,f174ae9 (flow equal to c7ae276) e24 global route,engine,detailed route stopped in its 16th pass after 1 h 31 min (e26 replaced the placement),not recorded,not recorded,-18.1 (repair at global routing),not recorded,not recorded,0,3 shorts on M2 from the 9th pass on (4979 markers after the first),not recorded,not finished; record runs/e25-e26-core-port-region.rst
e25-engine-slvt-gates,e24 placement with the clock gates and clones ICGx4_ASAP7_75t_SL (four threads),engine,tree and global route,not recorded,not recorded,-15.4 (repair at global routing; margin 25 ps; -21.7 after the tree),-1681.1 (repair),+10.0 (repair),0,not run,not recorded,worst moved from the word gates to the core port hash (g_port[3] skid bank_q); record runs/e25-e26-core-port-region.rst
e26-engine-port-region,e25 from global placement with regions core_ports (72 um) fabric_west and west_strip (commit bd4edf1; four threads),engine,placement tree and global route,39789 (detailed placement),12.9 (detailed placement),-0.3 (repair at global routing; margin 25 ps; +0.1 after the tree's repair),-1221.4 (repair),+10.0 (repair),0,not run,not recorded,389 endpoints below the 25 ps margin; 1398 hold buffers after the tree; wire 938862 um; record runs/e25-e26-core-port-region.rst
e26-engine-routed,e538e57 worktree with bd4edf1's three changes (eight threads from detailed routing) with t3 tile,engine,detailed route (0 markers in 7 passes 1 h 31 min) ECO GDS and sign-off,not recorded,not recorded,+5.0 (flow extraction after the ECO; -8.5 at 6 endpoints before it),0,-4.8 (SS sign-off; rtr_rsp_data[23] into the response ingress),0,0 router markers,not recorded,SIGNOFF FAIL: equiv structure crossings constrained gatesim (two clock gate clones left unconnected by clock_tree_synthesis: 23 registers unclocked) and slack (hold); flat timing setup +1.9 hold -3.2 at FF inside the tile copies; record runs/e25-e26-core-port-region.rst
e26b-engine-eco,e26 routed database with the ECO of 4368a9d (SDC read again on the routed tree; hold on the data path),engine,ECO fill and finish; sign-off parasitics slack and electrical only,not recorded,not recorded,+3.8 (sign-off SS; +5.0 flow),0,+3.1 (sign-off),0,0 router markers,not recorded,one hold swap on the data path (wire26783 LVT to RVT: -4.7 to +4.4 ps); the unconnected clock gates of e26 remain in this database
t3b-tile-hold-floor,4368a9d flow with the tile ECO at a 10 ps hold floor SDC read again and data-path hold (worktree change not committed) on t3's routed database,tile,ECO fill and finish; sign-off slack check; flat timing with e26b,not recorded,not recorded,+5.2 (sign-off SS),0,+8.9 (sign-off FF),0,0 router markers,not recorded,not adopted: flat hold at FF -0.4 ps (e26: -3.2) but flat setup -19.2 ps out of tile 7 (RVT output registers against t3's views); alone-to-flat hold gap follows each tile pin's clock slew (66 to 186 ps at SS); record runs/e25-e26-core-port-region.rst
b02-clean-build,bd4edf1 clean clone and empty build folder; checkout moved to 1c99595 before the engine's tree and to 4368a9d before its ECO (eight threads),both,tile to sign-off; engine to GDS then sign-off and own checks by hand (make views stopped: it rebuilt the engine from its tree),not recorded,16.2 SLVT (engine),tile +7.4 (sign-off SS); engine +5.6 after the ECO (flow; -16.5 before) and sign-off slack passes,0,tile +3.7 (FF sign-off); engine sign-off slack passes; flat -5.1 at FF inside the tile copies,0,0 router markers at both levels; deck passes at both,not recorded,tile SIGNOFF PASS (28 checks) from the clean build; engine SIGNOFF FAIL 29 passed failed structure only (stale lockup-latch allow row) setup +2.9 hold +4.7; own checks: flat-timing fails (tile-copy hold) the rest pass; record runs/b02-clean-build.rst
c27-engine-tile-pin-buffers,caf300c tree stage (df2bc90 pin buffers; eight threads) on b02's engine placement and routed tile,engine,clock tree; flat timing with placement parasitics (func FF only),not recorded,not recorded,flat setup +157.1 at FF (SS not run),not run,flat +3.7 at FF (b02's tree: -9.8 at 842 endpoints),not run,not run,not recorded,adopted: worst clock slew 55.8 ps (b02 tree 265.4 ps at a tile pin); tile pins at SS 230.7 to 231.4 ps; hold inside the copies equals the tile alone; 0 lockup latches; record runs/c27-tile-pin-buffers.rst
d14-tile-route-threads,caf300c flow; b02's tile global route routed again at 14 threads (b02: 8),tile,detailed route only,not recorded,not recorded,not timed,not run,not timed,0,0 router markers (same eight passes as b02: 15936 3437 3153 109 8 4 4 0),not recorded,5_2_route.odb byte-identical to b02's (sha1 aee3e4b3); 25 min 20 s against 39 min 44 s; adopted: detailed routes take 14 threads in the sign-off build
v02-views-b02,80950ff views and model scripts on copies of b02's routed tile and engine (make -o on the final databases; two threads),both,views and engine model check,not recorded,not recorded,not timed,not run,not timed,not run,not run,not recorded,make views: 9 files a level; engine abstract with both M6 bands open edge to edge; engine-model-check PASS 3732 figures largest -2.3 ps (fab_rst_n setup FF) against 5 ps; with the SDC's drivers +21.9 ps at scan_in[14] (not judged); record runs/v02-views-b02.rst
full5-release-build,caf300c clean clone and empty build folder; make signoff untouched (eight threads and fourteen for detailed routes),both,make signoff to the end (4 h 38 min: layout 2 h 43 min),tile 35009; top 34124; engine 314196 (fill and taps aside),tile 59.5; top 68.3 (sign-off); SLVT engine 16.2,tile +7.4; engine +5.6 (sign-off SS; engine ECO from -24.5); flat -5.3 at SS at 3 endpoints into tile 7,0,tile +3.7; engine +3.3 (FF sign-off); flat +3.3,0 at both levels,0 router markers at both; deck passes at both,tile 5090.4; top 5736.1,both SIGNOFF PASS (tile 28 engine 30) and both PASS with --release; make signoff 14 passed 1 failed: flat-timing (setup -5.3 ps at SS from u_rsp_ingress/select_q[0] into tile 7: tile views lack on-chip variation in their checks); record runs/full5-clean-build.rst
o01-tile-model-views,3c1ffcc with the tile's abstract step writing the corrected timing models as the views (flow.mk change not committed); full5's tile; engine rebuilt from synthesis,engine,GDS; sign-off parasitics slack clocks electrical; flat timing func only,not recorded,not recorded,sign-off +5.0 (SS); flat -4.5 at SS at 3 endpoints (into tiles +7.5; out of tile 7 -4.5),0,+3.4 (sign-off FF),0,0 router markers,not recorded,not adopted: the corrected input checks closed the paths into the tiles but the models read the tile outputs 9.5 ps optimistic against flat (full5's views 14.5 ps pessimistic); record runs/o01-tile-model-views.rst
v03-measured-tile-views,6fd6caf timing_model.tcl as the tile view writer on full5 routed tile and engine (sta sessions; no layout),both,views judged pin by pin against flat timing,not recorded,not recorded,SS into tiles: full5 views +14.3 to +18.3 optimistic; v03 +1.1 to +1.8; out of tiles full5 -23.6 to +0.9; v03 -5.9 to +2.9,not run,FF: out of tiles full5 +14.0 to +19.2 optimistic; v03 +1.1 to +1.6,not run,not run,not recorded,adopted: writer arcs leave out the output wire and OpenSTA does not retime a port after set_load once its net has parasitics; views take measured clock-to-output arcs at 16.4/10.1/12.1 ps clock transition; record runs/v03-measured-tile-views.rst
t01-scan-enable-and-reset-reach,14bd018 checks/flat_timing.tcl on full5's routed layouts (make flat-timing REPORT_MODES=shift; top func slow session alone),engine and tile,own check sessions only,not recorded,not recorded,scan_en at the 10 ns shift clock: engine alone setup +7262.7 (SS) and tile +7342.6; with the clock-crossing bounds left in -234.1 into the fabric domain; test_mode freed as well -330.4,not run,scan_en hold engine alone +17.8 (FF) and tile +18.1,not run,not run,not recorded,adopted into the flat-timing check: scan_en timed at the shift clock with the crossing bounds taken away; raw resets each reach only their synchronizer's two clear pins (seen failing on core_req0_valid); test_mode stays untimed (listed open); doc/constraints.rst Test pins
full6-clean-build,6fd6caf clean clone and empty build folder; make signoff; the engine finished by the views step at the lowest priority beside full7,both,make signoff to the end (3 h 13 min; engine_layout stopped at the tree stage by the lockup check),tile 35009; top 34421; engine 314493 (fill and taps aside),tile 59.5; SLVT engine 16.2,tile +7.4 (sign-off); engine flow +5.4 after the ECO from -21.1; flat +4.7 at SS (into tiles +14.8; out of tiles +7.8),0,tile +3.7 (sign-off); flat +3.7 at FF,0 at both levels,not run at the engine (no sign-off),not recorded,12 passed 3 failed: engine_layout (one scan lockup latch not in signoff/rce_engine.lockups.toml) and signoff_engine (no database) and clock-report (9 core_clk port registers up to +40.6 ps from the mean at FF against 30); flat-timing PASS; engine 6_final.odb byte-identical to full7's; record runs/full6-clean-build.rst
full7-clean-build,8e9c5a3 clean clone and empty build folder; make signoff untouched (eight threads and fourteen for detailed routes) beside full6's last stages at the lowest priority,both,make signoff to the end (3 h 11 min; layout of both levels 1 h 42 min),tile 35009; top 34421; engine 314493 (fill and taps aside),tile 59.5; SLVT engine 16.2,tile +7.4; engine +3.3 (sign-off SS; engine ECO from -21.1); flat +4.7 at SS (into tiles +14.8; out of tiles +7.8),0,tile +3.7; engine +4.0 (FF sign-off); flat +3.7,0 at both levels,0 router markers at both; deck passes at both,tile 5090.4; top 5762.6,both SIGNOFF PASS (tile 28 engine 30); make signoff 14 passed 1 failed: clock-report (9 engine core_clk port registers up to +40.6 ps from the mean at FF against 30; sign-off port skew 40.6 against 44.4); flat-timing PASS including scan_en at the shift clock and the raw resets' reach; record runs/full7-clean-build.rst
k01-clock-inner-nets,7cd6794's engine_cts_balance.tcl code on a copy of full7's build folder (tree onward again; ORFS steps at 8 threads and 14 for the detailed route),engine,final database; own clock report and flat timing (func) only,not recorded,not recorded,flow +5.4 after the ECO from -19.1; flat +5.1 at SS (into tiles +18.2; out of tiles +7.6),0,flat +3.6 at FF,0,0 router markers (7 passes),not recorded,adopted: the slew split takes inner nets of the register trees too (7 nets split; full7 5); port registers within 23.9 ps (SS) and 20.1 ps (FF) of the mean routed against full7's +40.6 ps with 9 beyond 30; same one lockup latch; record runs/k01-clock-inner-nets.rst
full12-clean-build,479cf1c clean clone; restarted at the engine on 999b35f and ec9b51b (bumps and lockup list),both,make signoff: layouts and both sign-offs; views failed (engine model FLW-1240); own checks partly run,tile 36058 placed,tile 59 (flow),tile -15.0 (sign-off SS; ECO from -32.6); engine -10.9 (sign-off; reset gate to rtr_req_valid); flat -10.4 at SS,0,tile +1.8 (TT); flat +3.3 at FF,0 at both levels,0 router markers at both; deck and LVS pass,tile 5225.3,both SIGNOFF FAIL; record runs/full12-clean-build.rst
t03-store-gate-enable,999b35f worktree with the drain change (107a63e),tile,global route,not recorded,not recorded,+5.0 (global route; full12 -21.5),not recorded,not run,0,not run,4645.9 synthesized,adopted on main; record runs/t03-store-gate-enable.rst
full13-clean-build,b508065 clean clone; restarted at the engine on 7785556 and 0d8c761 (bumps and lockup list),both,make signoff: layouts; both sign-offs; views; own checks beside it,tile 35837 placed; top 34929; engine 321625,tile 58.9; top 14.5 (cells and taps),tile +0.7 (sign-off SS); engine +5.5 (sign-off SS); flat +5.7 at SS,0,tile -0.54 at FF (2 scan inputs); engine +5.5 (FF); flat -0.1 at FF,0 at both levels,0 router markers at both; deck and LVS pass,tile 5231.8; top 5868.0,both SIGNOFF FAIL (tile: hold; engine: levels); record runs/full13-clean-build.rst
t04-scan-input-hold,full13's tile from global routing with 0893799's tile_hold.tcl (worktree; four threads),tile,final database; sign-off slack and electrical only,not recorded,not recorded,+5.2 (flow after the threshold-voltage ECO),not recorded,hold +3.2 (flow); global route +9.6 from -12.7,0,not run,not recorded,on main; sign-off slack passes (setup +0.16; hold +3.2); electrical fails (11 slew pins up to 329.5 ps at SS); record runs/full13-clean-build.rst
m01-engine-model-input-arcs,ddbc545 scripts on full13's routed engine and tile models (clone with full13's build; four threads),engine,timing model at SS and FF; model sessions of the model check against full13's flat results,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,not applicable,model check 0 of 3732 figures beyond 5 ps (full13's models 25); largest +0.9 ps; record runs/m01-engine-model-input-arcs.rst
full14-clean-build,ddbc545 clean clone; restarted at the engine on 64d1d16 (lockup list),both,make signoff: layouts; both sign-offs; views; own checks beside it,tile 35847 placed; top 35105; engine 321881,tile 58.9; top 14.6 (cells and taps),tile +0.9 (sign-off SS); engine +6.0 (sign-off SS); flat +5.5 at SS,0,tile +3.3 (FF); engine +4.0 (FF); flat +3.3 at FF,0 at both levels,0 router markers at both; deck and LVS pass,tile 5233.2; top 5904.1,tile SIGNOFF PASS; engine SIGNOFF OPEN (three throughput goals at latency 26); record runs/full14-clean-build.rst
