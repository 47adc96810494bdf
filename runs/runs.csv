run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,util_pct,note
tile_place_01_grid1,b11c3ae,hvx_tile,place,66.6,0,-6.4,,,6555,66,M6 straps 5.4 um apart; ideal clocks
tile_place_01_grid2,b11c3ae,hvx_tile,place,60.6,0,-5.9,,,6492,65,M6 straps 2.7 um apart; ideal clocks
tile_place_01_regions,b11c3ae,hvx_tile,place,39.0,0,-5.9,6598,,6482,65,ring ALU and merge regions; not kept
tile_place_01,b11c3ae,hvx_tile,place,65.4,0,-6.3,49,,6510,66,flops kept LVT; ideal clocks; hold repaired after the tree
tile_ir_01_grid1,b11c3ae,hvx_tile,ir,,,,,,,,VDD 4.63 mV (0.66%) at 12.3 W/mm2 with M6 straps 5.4 um apart
tile_ir_01,b11c3ae,hvx_tile,ir,,,,,,,,VDD 3.44 mV (0.49%) and VSS 3.15 mV (0.45%) at 12.2 W/mm2 with every flop toggling
top_place_01_standin,66f2eac,bolson_hvx,place,-193.6,-18274.1,,,,82037,77,stand-in tile; router's tile views with late flag arcs; ideal clocks
top_place_01_standin_views,66f2eac,bolson_hvx,place,0,0,,,,81911,77,stand-in tile; openroad's tile views; worst setup +77.6 ps; ideal clocks
top_place_01,66f2eac,bolson_hvx,place,0,0,15.1,,,84534,78,tile 5_place views; worst setup +92.3 ps; ideal clocks; no scan at the top yet
top_ir_01_plan,66f2eac,bolson_hvx,ir,,,,,,,,2 um M8 straps a third a rail; VDD 1.07% VSS 1.37% at 0.5 W and 1.99% VDD at 121 mW a tile; sign-off resistance
top_ir_01,66f2eac,bolson_hvx,ir,,,,,,,,0.496 um M8 straps 46% a rail; VDD 0.66% VSS 0.99% at 0.5 W; 1.57% VDD at 121 mW a tile and sign-off resistance
top_scan_01,d3f32fe,bolson_hvx,scan,,,,,,,,2531 flops swapped; chains 10 11 12 of 1237 1237 57 flops; check passed and failed on two bad copies
top_views_02,d3f32fe,bolson_hvx,views,,,,,,,,hand-off views within 1.2 ps of the routed tile's clock-to-output; openroad's 45 to 75 ps early; hand-off taken
tile_cts_01_gates_moved,66f2eac,hvx_tile,cts,12.8,0,5.0,,,7266,73,clock gates moved to the middle of their registers; latency 224 to 234 ps as before; 7465 hold buffers; not kept
tile_grt_01_adj025,b6b88d5,hvx_tile,grt,20.6,0,5.0,25,,7279,73,0.25 on M2 to M6; 34 tracks over before repair on M3 and M4 at the configuration words; not kept
tile_grt_01_adj015,b6b88d5,hvx_tile,grt,19.9,0,5.4,1,,7279,73,0.25 on M2 and 0.15 on M3 to M6; one M3 edge in the crossbar; not kept
tile_grt_01_adjm3,b6b88d5,hvx_tile,grt,19.6,0,5.2,0,,7279,73,0.25 on M2 0.10 on M3 0.15 on M4 to M6; router clean on it
tile_route_01_first,b6b88d5,hvx_tile,eco,21.7,0,5.3,1,0,7279,73,first routed tile; no port buffers; 5 ps hold margin; own extraction
tile_signoff_01_run1,b6b88d5,hvx_tile,signoff,25.0,0,4.7,,0,7229,73,whole run FAIL: structure (act_in bit 79 of each slot unread) electrical (24 ports without a buffer) record (no row)
tile_cts_01_portbuf2,b6b88d5,hvx_tile,cts,4.1,0,5.4,,,7225,73,BUFx2 at every input; repair leaves port buffers; not kept
tile_signoff_01_fix1,f9679ad,hvx_tile,signoff,12.3,0,3.9,,,,,slack electrical structure pass with BUFx4 port buffers and [[allow]]; hold 1.5 ps under the router's timing
tile_eco_01_stale_spef,f9679ad,hvx_tile,eco,-0.3,-0.3,5.3,,0,7344,74,parasitics of another layout read; 466 hold buffers; not kept and guarded since
tile_route_01,51bde53,hvx_tile,eco,1.3,0,6.6,0,0,7354,74,port buffers; 6.5 ps hold margin; own extraction; router -1.7 ps before the ECO
tile_signoff_01_fix2,51bde53,hvx_tile,signoff,7.2,0,5.5,,,,,slack and electrical pass
tile_signoff_01,51bde53,hvx_tile,signoff,7.2,0,5.5,,0,7304,74,whole run PASS (27 checks); 63.1 mW on test=workload; VDD drop 0.36%
tile_signoff_01_eco2,51bde53,hvx_tile,signoff,7.2,0,6.0,,0,7304,74,whole run PASS after an ECO round on the second run's parasitics (4 hold buffers); next round changed nothing; recorded in runs/signoff.csv
top_route_01_first,d3f32fe,bolson_hvx,eco,-12.6,-9015.8,-13.6,,0,85654,78,first routed top; act inputs miss setup and hold; signed off: setup -20.0 ps hold -4.9 ps; V6 spacing in the grid
top_route_01_place,d3f32fe,bolson_hvx,place,45.8,0,23.5,,,84912,78,grid stacks at 78 nm cut pitch; hand-off tile views; ideal clocks
top_route_01_cts,d3f32fe,bolson_hvx,cts,-5.6,-345.2,1.1,,,85212,78,tile registers +8.0 and +5.1 ps from the top's at SS and FF; clocks on M6 and M7
top_route_01_grt,d3f32fe,bolson_hvx,grt,-10.8,-2402.4,0.6,53,,85472,78,overflow 53 tracks before repair and none after
top_route_01_route,d3f32fe,bolson_hvx,route,-14.1,-370.1,-8.7,,0,85472,78,extracted; ring_clk tiles up to 27.3 ps early
top_route_01,d3f32fe,bolson_hvx,eco,-3.8,-105.7,-4.8,,0,85576,78,act inputs miss by a few ps; 7232 hold buffers; tiles within 15.2 ps
top_signoff_01,4c17f00,bolson_hvx,signoff,-12.1,,0.0,,0,,,second whole run; setup misses on 1553 act inputs only; drc lvs ir routing clocks pass; ack_edge bench test fails on the RTL
tile_eco_02_window482,8f11a54,hvx_tile,eco,-14.7,,0.2,,,7361,74,routed tile of the first pass timed with act_in -8 to 498 ps; before any sizing
tile_eco_02_sized,8f11a54,hvx_tile,eco,2.2,0,0.2,,0,7361,74,north chains sized on that tile (one round); not kept since the layout had been built with the old window
tile_eco_02_wide,8f11a54,hvx_tile,eco,-1.5,,-4.1,,0,7363,74,same with act_in -13 to 500 ps; 7 ps short at both edges; window not taken
tile_route_02_first,0448b83,hvx_tile,eco,-3.9,,-5.2,,0,7352,74,"tile rebuilt with the new window; sizing only, one round; hold repair could not pad without breaking setup"
tile_route_02_delay,0448b83,hvx_tile,eco,-9.9,,2.3,,0,7352,74,delay cells added; a weak delay cell mid-chain read 15 ps slower once routed
tile_route_02,0448b83,hvx_tile,eco,0.5,0,1.9,,0,7352,74,two rounds of sizing on extracted wires; 16 and 2 delay cells
tile_signoff_02,0448b83,hvx_tile,signoff,1.6,0,2.0,,0,7302,74,whole run PASS (27 checks); 63.6 mW; VDD drop 0.40%
top_route_02_first,0448b83,bolson_hvx,eco,-2.1,-8.1,-1.0,,0,,78,new tile views; north buffers sized; sign-off slack -5.8 ps on 1413 act inputs and hold +0.48 ps
top_route_02_slvt3,c99ae47,bolson_hvx,eco,-11.3,-275.4,2.0,,0,,78,SLVT on the last three levels of the top's register branches; sign-off slack -10.8 ps on 148 act inputs; not kept
top_route_02_slvt1,c99ae47,bolson_hvx,eco,-1.7,-36.6,-2.8,,0,,78,SLVT on one level; trial outside the build; north hold -2.8 ps; not kept
top_route_02_reread,c99ae47,bolson_hvx,eco,-5.5,-161.6,-0.0,,0,,78,no SLVT; ECO reads the constraints again after each extraction; trial outside the build
top_route_02_holdfirst,83a1806,bolson_hvx,eco,-9.1,-1244.4,3.0,,0,,78,north chains under 3 ps of hold sized again for hold first
top_signoff_02,83a1806,bolson_hvx,signoff,-9.1,-1064,1.3,,0,,78,whole run OPEN: 28 pass; setup open on 357 act inputs; 526 mW; IR 1.71%
clock_tile_a0,e2ce51d,hvx_tile,cts,10.7,,-25.5,,,,,stock builder as the flow; clk 215.4 to 226.4 ps at SS; trial outside the build
clock_tile_a1,e2ce51d,hvx_tile,cts,10.5,,-24.0,,,,,clock gates sized and moved to their registers' middle; clk 216.5 to 225.9 ps; not kept
clock_tile_b1,e2ce51d,hvx_tile,cts,9.1,,-62.7,,,,,own tree in four levels; clk mean 218.8 ps at SS; leaf slew 73 ps; not kept
clock_tile_b3,e2ce51d,hvx_tile,cts,-19.0,,-94.6,,,,,own tree in four levels on BUFx24 leaves; clk mean 241.3 ps; not kept
clock_top_top1,e2ce51d,bolson_hvx,cts,-2.3,-61.8,-2.7,,,85064,78,trunk with 130 um reach and pads at the taps; tiles -6.1 to +3.7 ps at SS; not kept
clock_top_top2,e2ce51d,bolson_hvx,eco,-18.7,-12864.0,0.6,,,,78,trunk with wide wires; tiles -20.9 ps at SS and -25.0 ps at FF once routed; not kept
clock_top_top3,e2ce51d,bolson_hvx,route,-22.0,-17042.8,-4.6,,0,85391,78,trunk with double spacing; tiles +19.5 ps at SS and +20.4 ps at FF once routed; not kept
clock_top_top4,e2ce51d,bolson_hvx,eco,-12.2,-10575.8,3.8,,,,78,trunk with feeds and clock tuning on the extracted routes; tiles +8.4 and +14.7 ps after the reroute; not kept
signoff_run_01_tile,cdb075d,hvx_tile,signoff,1.6,0,2.0,,0,7302,,make signoff from a clean checkout: SIGNOFF PASS 27 checks; 63.6 mW; IR 0.40%
signoff_run_01_top,cdb075d,bolson_hvx,signoff,-9.1,-1064,1.3,,0,,78,make signoff from a clean checkout: OPEN 28 pass; setup open on 357 act inputs; IR 1.71%; flat timing -11.06 ps
top_ir_m8,69b425e,bolson_hvx,eco,-9.1,-1244.4,3.0,,,,78,M8 two VDD straps to each VSS; trial build; sign-off IR VDD 1.42% VSS 0.74%; no hot spot; taken
signoff_run_02_tile,b1f0ce1,hvx_tile,signoff,1.6,0,2.0,,0,7302,,make signoff from a clean checkout: SIGNOFF PASS 27 checks; IR 0.40%
signoff_run_02_top,b1f0ce1,bolson_hvx,signoff,-9.1,-1064,1.3,,0,,78,make signoff from a clean checkout with the new grid: OPEN 28 pass; IR 1.42%; flat timing -11.06 ps
release_1_0_tile,b1f0ce1,hvx_tile,release,1.6,0,2.0,,0,7302,,signoff run --release: SIGNOFF PASS 28 checks
release_1_0_top,b1f0ce1,bolson_hvx,release,-9.1,-1064,1.3,,0,,78,signoff run --release: FAIL on slack alone; 29 pass
clock_slvt_clocks,dcff71e,hvx_tile,signoff,0.4,0,5.2,,0,7228,,trial of dcff71e without the SLVT north chains: SLVT clock buffers and gates; SIGNOFF PASS
clock_slvt_clocks,dcff71e,bolson_hvx,signoff,-3.0,-126,1.4,,,,78,trial of dcff71e without the SLVT north chains; flat -2.0 ps; run stopped before DRC and IR
clock_slvt_chains,dcff71e,hvx_tile,signoff,4.3,0,5.0,,0,7231,,north chains SLVT; SIGNOFF PASS 28
clock_slvt_chains,dcff71e,bolson_hvx,signoff,-0.8,-1.2,4.6,,,,78,north chains SLVT; flat +1.4 ps; run stopped before DRC and IR
clock_slvt_flavours,3b851d2,bolson_hvx,signoff,-4.2,-71,0.6,,,,78,trial of 3b851d2 with the tile clock flavours of 81ace8f; chains held during repairs; IR VSS 2.35% at the north edge
clock_slvt_extraction,81ace8f,bolson_hvx,signoff,-3.7,-64,1.1,,,,78,OpenROAD extraction in the flow; slack and IR only; IR VSS 2.93% at the north edge
clock_slvt_rows,0a268a6,bolson_hvx,signoff,1.1,0,3.0,,,,78,rows stop one row under the north edge; slack and IR only; IR passes; flat -0.8 ps
signoff_run_03_tile,89827bd,hvx_tile,signoff,3.0,0,5.2,,0,7230,,make signoff from a clean checkout: SIGNOFF PASS 27 checks; IR 0.39%; recorded
signoff_run_03_top,89827bd,bolson_hvx,signoff,1.1,0,3.0,,0,,78,make signoff from a clean checkout: SIGNOFF PASS 29 checks; IR VDD 1.41% VSS 0.61%; flat timing -0.80 ps; recorded
release_1_1_tile,89827bd,hvx_tile,release,3.0,0,5.2,,0,7230,,signoff run --release: SIGNOFF PASS 28 checks
release_1_1_top,89827bd,bolson_hvx,release,1.1,0,3.0,,0,,78,signoff run --release: SIGNOFF PASS 30 checks
clock_pin_buffers_01_sizing,d132054,bolson_hvx,eco,0.4,0,4.0,,,,,trial (one-line ECO change not committed): tile clk drivers sized on routed wires in ECO round 1; flat timing -1.29 ps on act_t7[182]; not kept
clock_pin_buffers_01_tile,838e4cf,hvx_tile,eco,4.7,0,3.5,,,7281,73,trial: BUFx12 SLVT beside each tile clock pin; clk pin load 10.85 to 1.33 fF; flow timing not sign-off
clock_pin_buffers_01_top,838e4cf,bolson_hvx,eco,-4.6,-130.7,6.0,,,,,trial: top on the pin-buffered tile; flat timing -3.75 ps on act_t0[53]; views 0.85 ps stricter than flat; not kept
tile_windows_01_before_repairs,43f9913,bolson_hvx,eco,-10.6,-1613.8,2.6,,,,,trial (not committed): tile window tuning in each ECO round before the repairs with sizes in round 1; not kept
tile_windows_01_after_each_round,43f9913,bolson_hvx,eco,-4.9,-245.7,3.0,,,,,trial (not committed): tile window tuning after the repairs of each ECO round; flags padded for the early clock held tile 0; not kept
tile_windows_01,e688223,bolson_hvx,eco,1.6,0,2.9,,0,,78,tile window tuning after both ECO rounds; flat timing +1.20 ps setup and +1.69 ps hold; kept
signoff_run_04_tile,9ad9ffd,hvx_tile,signoff,3.0,0,5.2,,0,7230,,make signoff from a clean checkout: SIGNOFF PASS 27 checks; IR 0.39%; layout as 89827bd; recorded
signoff_run_04_top,9ad9ffd,bolson_hvx,signoff,3.2,0,2.9,,0,,78,make signoff from a clean checkout: SIGNOFF PASS 29 checks; IR VDD 1.41% VSS 0.61%; flat timing passes (+1.20 ps and +1.69 ps); signoff/pending empty; recorded
release_1_2_tile,9ad9ffd,hvx_tile,release,3.0,0,5.2,,0,7230,,signoff run --release: SIGNOFF PASS 28 checks
release_1_2_top,9ad9ffd,bolson_hvx,release,3.2,0,2.9,,0,,78,signoff run --release: SIGNOFF PASS 30 checks
signoff_run_05_tile,898be81,hvx_tile,signoff,3.0,0,5.2,,0,7230,,make signoff from a clean checkout on a newly started machine: SIGNOFF PASS 28 checks; figures as 9ad9ffd; not recorded
signoff_run_05_top,898be81,bolson_hvx,signoff,3.2,0,2.9,,0,,78,make signoff from a clean checkout on a newly started machine: SIGNOFF PASS 30 checks; flat timing +1.20 ps and +1.69 ps; layouts unchanged; not recorded
eco_tile_trial_01,d059c06,hvx_tile,eco,-268.8,,,,,,,functional ECO trial: carry select adder; registers' clock nets routed again; stopped
eco_tile_trial_03,d059c06,hvx_tile,eco,-36.6,,3.3,,0,,,prefix adder; repair stopped after sizing a few cells
eco_tile_trial_05,d059c06,hvx_tile,eco,-0.2,-0.2,3.5,,0,,,full adder barred in the cones; cones rebuilt by repair
eco_tile_trial_08,d059c06,hvx_tile,eco,-0.5,-0.5,3.3,,0,,,north chains held; act_r0[193] lost 9.6 ps to a sized register and the reference
eco_tile_trial_11,d059c06,hvx_tile,eco,5.0,0,3.5,,0,,,north chains tuned again each round; as committed in fef7b9a; 1373 added 169 removed 131 moved
eco_top_trial_11,d059c06,bolson_hvx,eco,1.6,0,2.1,,0,,78,window tuning on the ECO'd views: tile 0 buffer BUFx2 to BUFx4 and back; layout as signed off
signoff_run_06_tile_eco,db434c1,hvx_tile,signoff,3.5,0,5.0,,0,7363,75,make signoff from a clean checkout: hvx_tile-eco SIGNOFF PASS 28 checks; recorded; 1373 added 169 removed 131 moved
signoff_run_06_tile,db434c1,hvx_tile,signoff,3.0,0,5.2,,0,7230,,make signoff from a clean checkout: release 1.2 tile SIGNOFF PASS 28 checks; layouts as 9ad9ffd
signoff_run_06_top_eco,db434c1,bolson_hvx,signoff,,,,,,,78,make signoff: bolson_hvx-eco run killed when four runs ran out of memory; no verdict
signoff_run_06_top,db434c1,bolson_hvx,signoff,3.2,0,2.9,,0,,78,make signoff: SIGNOFF FAIL on levels and record only; run beside its tile's run it took the tiles at 0 mW
signoff_run_06_top_eco_again,db434c1,bolson_hvx,signoff,4.2,0,2.1,,0,,78,run again on the same build: bolson_hvx-eco SIGNOFF PASS 30 checks; recorded; 532.9 mW; flat timing +2.1 and +2.1 ps
release_1_3_tile,db434c1,hvx_tile,release,3.5,0,5.0,,0,7363,75,signoff run --release hvx_tile-eco: SIGNOFF PASS 29 checks
signoff_run_06_top_again,db434c1,bolson_hvx,signoff,3.2,0,2.9,,0,,78,run again on the same build after its tile's run: SIGNOFF PASS 30 checks; 521.6 mW as recorded
release_1_3_top,db434c1,bolson_hvx,release,4.2,0,2.1,,0,,78,signoff run --release bolson_hvx-eco on the build of db434c1: SIGNOFF PASS 31 checks
signoff_run_07_tile,0121806,hvx_tile,signoff,3.0,0,5.2,,0,7230,,make signoff from a clean checkout (two lanes): release 1.2 tile SIGNOFF PASS 28 checks; layouts as 9ad9ffd
signoff_run_07_top,0121806,bolson_hvx,signoff,3.2,0,2.9,,0,,78,make signoff from a clean checkout: release 1.2 top SIGNOFF PASS 30 checks; 521.6 mW
signoff_run_07_tile_eco,0121806,hvx_tile,signoff,3.5,0,5.0,,0,7363,75,make signoff from a clean checkout: hvx_tile-eco SIGNOFF PASS 28 checks; recorded figures unchanged
signoff_run_07_top_eco,0121806,bolson_hvx,signoff,4.2,0,2.1,,0,,78,make signoff from a clean checkout: bolson_hvx-eco SIGNOFF PASS 30 checks; recorded figures unchanged; all 33 steps passed in 3h06m
release_1_3_tile_07,0121806,hvx_tile,release,3.5,0,5.0,,0,7363,75,signoff run --release hvx_tile-eco on the build of make signoff of 0121806: SIGNOFF PASS 29 checks
release_1_3_top_07,0121806,bolson_hvx,release,4.2,0,2.1,,0,,78,signoff run --release bolson_hvx-eco on the build of make signoff of 0121806: SIGNOFF PASS 31 checks
eco_whitebox_mutants,39bf517,both,bench,,,,,,,,make whitebox on scratch copies with each of the five sign-off survivor mutations applied to every instance: each fails its clock gate checks
spare_tile_01,9c7551d,hvx_tile,spare,4.3,0,5.2,,0,7448,75,spare stage: 75 clusters and 849 cells in free sites with no cell moved; flow's extraction with the budgets read after it (revised stage of bb70a42 in a scratch run; same DEF)
spare_top_01,9c7551d,bolson_hvx,spare,1.6,0,2.1,,0,2220,,spare stage: 95 clusters and 1083 cells with no cell moved; window tuning on the spare tile's views changed no cell
metal_tile_01,f8d7f5c,hvx_tile,metal,4.3,0,5.2,,0,7448,75,metal-only stage: 12 spares rewired and 28 nets routed again with no cell changed; 42 endpoints lost over 0.5 ps (act_r0[133] 1.63 ps from coupling); revised stage of bb70a42 in a scratch run; same DEF
metal_top_00,f8d7f5c,bolson_hvx,metal,-19.0,,-17.5,,0,2220,,metal-only stage with the top's port budgets read before extraction: the misses were the budgets' estimate and not the layout; the stage reads the constraints again after extraction
metal_top_01,055d716,bolson_hvx,metal,1.6,0,2.0,,0,2220,,metal-only stage: 3 spares rewired and 9 nets routed again with no cell changed; 16 endpoints lost over 0.5 ps; revised stage of bb70a42 in a scratch run; same DEF
signoff_spare_tile_00,16c5002,hvx_tile,signoff,,,,,,,,uncommitted spare stage and configuration of 9c7551d: hvx_tile-spare stopped after frozen failed its clock tree item on the 24 spare flops (added registers); the configurations now list them under except
signoff_spare_tile_01,9c7551d,hvx_tile,signoff,2.4,0,5.2,,0,7448,75,hvx_tile-spare SIGNOFF PASS 28 checks; 849 cells added and none removed or moved; recorded
signoff_spare_top_01,9c7551d,bolson_hvx,signoff,4.2,0,2.1,,0,2220,,bolson_hvx-spare SIGNOFF PASS 30 checks; 1083 cells added and none removed or moved; 533.0 mW; recorded
signoff_metal_tile_00,f8d7f5c,hvx_tile,signoff,3.1,0,5.2,,0,7448,75,hvx_tile-metal SIGNOFF FAIL: frozen could not run on the implant and device layers that the configuration listed; every other check passed
signoff_metal_tile_01,bb70a42,hvx_tile,signoff,3.1,0,5.2,,0,7448,75,hvx_tile-metal SIGNOFF PASS 28 checks; no cell added removed or moved; 30 nets rerouted (at most 38); recorded
ci_release_1_4_11,2b121b6,both,ci,,,,,,,,.ci/run from a fresh clone with an empty HOME: 42 of 42 steps in 2456 s beside two sign-off runs
ci_release_1_4_12,0cb4ec4,both,ci,,,,,,,,.ci/run from a fresh clone with an empty HOME: 42 of 42 steps in 2226 s beside two sign-off runs
signoff_metal_top_01,bb70a42,bolson_hvx,signoff,4.1,0,2.0,,0,2220,,bolson_hvx-metal SIGNOFF PASS 30 checks; no cell added removed or moved; 9 nets rerouted (at most 19); 532.9 mW; recorded
metal_handoff_01,06638d4,both,handoff,,,,,,,,make metal-handoff on the development build: stages rebuilt every judged layout with its recorded hash; 12 SDC files time as the project's within 0.1 ps
release_1_4_tile_01,bb70a42,hvx_tile,release,3.1,0,5.2,,0,7448,75,signoff run --release hvx_tile-metal on the development build: SIGNOFF PASS 29 checks
ci_release_1_4_14,046fb56,both,ci,,,,,,,,.ci/run from a fresh clone with an empty HOME: 42 of 42 steps in 2142 s beside a release run
signoff_window_run_01,ea067b4,both,signoff,,,,,,,,make signoff on an empty build folder: 62 of 70 steps passed; hvx_tile and hvx_tile-eco failed only the record check (power moved with the window and only release 1.4 records); bolson_hvx-spare killed by the out-of-memory killer when a second lane started beside it; every layout unchanged
signoff_window_tile_metal_01,ea067b4,hvx_tile,signoff,3.1,0,5.2,,0,7448,75,hvx_tile-metal SIGNOFF PASS 28 checks; power over the virus window 73.33 mW (64.84 whole run); IR VDD 0.454% VSS 0.428%; recorded
signoff_window_tile_spare_01,ea067b4,hvx_tile,signoff,2.4,0,5.2,,0,7448,75,hvx_tile-spare SIGNOFF PASS 28 checks; 73.35 mW in the window; IR VDD 0.454%; recorded
signoff_window_top_metal_01,ea067b4,bolson_hvx,signoff,4.1,0,2.0,,0,2220,,bolson_hvx-metal SIGNOFF PASS 30 checks in 67 min; 610.0 mW in the window (532.9 whole run); IR VDD 1.631% VSS 0.989%; recorded
window_record_01,ea067b4,both,signoff,,,,,,,,signoff --only bench and power with --record on hvx_tile hvx_tile-eco bolson_hvx bolson_hvx-eco: 71.71 73.34 597.01 610.07 mW
signoff_window_tile_02,ea067b4,hvx_tile,signoff,3.0,0,5.2,,0,7230,,hvx_tile SIGNOFF PASS 28 checks after the record; 71.71 mW; IR VDD 0.449% VSS 0.420%
signoff_window_top_02,ea067b4,bolson_hvx,signoff,3.2,0,2.9,,0,2109,,bolson_hvx SIGNOFF PASS 30 checks; 597.0 mW; IR VDD 1.595% VSS 0.988%; make ir-rails PASS VDD 2.556% at 1.25 times
signoff_window_tile_eco_02,ea067b4,hvx_tile,signoff,3.5,0,5.0,,0,7363,,hvx_tile-eco SIGNOFF PASS 29 checks after the record; 73.34 mW; IR VDD 0.454%
metal_ir_rails_window_01,ea067b4,both,ir,,,,,,,,make metal-ir-rails PASS: VDD 2.085% and 2.607% at 1.25 times (limit 3%); VSS 1.417% and 1.771%
metal_ir_virus_01,49fc435,both,ir,,,,,,,,make metal-ir-virus on the metal sign-off runs of ea067b4: tile no hot spot (hottest square 30% of share); top 8 VDD hot spots on the tiles' outlines (10.92 to 11.42 mV against 10.08); top's own cells 7.11 mV at most
signoff_window_top_spare_02,ea067b4,bolson_hvx,signoff,4.2,0,2.1,,0,2220,,bolson_hvx-spare SIGNOFF PASS 30 checks run again alone; 610.15 mW in the window; IR VDD 1.632% VSS 0.989%; make spare-ir-rails PASS VDD 2.607% at 1.25 times; recorded
signoff_window_top_eco_02,ea067b4,bolson_hvx,signoff,4.2,0,2.1,,0,2109,,bolson_hvx-eco SIGNOFF PASS 31 checks; 610.07 mW; IR VDD 1.631% VSS 0.989%; ir-rails of release 1.3 PASS VDD 2.607% at 1.25 times
ci_window_01,752576a,both,ci,,,,,,,,.ci/run from a fresh clone with an empty HOME: 42 of 42 steps in 1783 s beside two sign-off runs
hot_spot_rule_01,55b6c06,both,check,,,,,,,,make metal-ir-hot-spots on the metal sign-off runs of ea067b4: FAIL with 8 hot spots on the top's VDD (10.92 to 11.42 mV against 10.08); none in the tile or on VSS
grid_eco_scratch_01,02a24c7,bolson_hvx,ir,,,,,,,,scratch: sign-off's IR scripts of the metal top run on variants of its database; VDD M7 straps over the tiles alone 9.65 to 10.50 mV at the tiles; with every other VSS M8 strap over the VSS M9 groups as VDD 8.86 to 9.43 mV and VSS 8.11 mV (chosen); all VSS M8 there or three to one over the die disconnect a rail
grid_eco_stage_01,e5be7db,bolson_hvx,grid,,,,,,,,grid ECO stage on the metal top: 328 M8 spans of 41 VSS straps to VDD and 629 VDD M7 straps over the tiles; cells and signal wires unchanged; scratch analysis of its DEF VDD 8.84 to 9.46 mV at the tiles and VSS 8.11 mV
signoff_grid_stopped_01,e5be7db,both,signoff,,,,,,,,make signoff SIGNOFF_RECORD=1 stopped: the kernel killed release 1.2's top run 12 minutes in (out of memory with a tile and two tops beside it); 3 tile runs had passed
signoff_grid_01,1af2876,bolson_hvx,signoff,4.1,0,2.0,,0,,,make signoff SIGNOFF_RECORD=1 PASS all 71 steps in 2h34m; bolson_hvx-metal SIGNOFF PASS 30 checks; 610.0 mW; IR VDD 1.351% (9.46 mV at u_tile2) VSS 1.158%; metal-ir-hot-spots PASS with no hot spot; metal-ir-rails VDD 2.257% VSS 1.983% at 1.25 times; 11 nets rerouted of 19
ci_grid_01,1af2876,both,ci,,,,,,,,.ci/run from a fresh clone with an empty HOME: 42 of 42 steps in 1653 s, beside the last top sign-off run and make metal-handoff
grid_eco_drc_strips_01,e5be7db,bolson_hvx,drc,,,,,,,,scratch: the flow's KLayout deck on two strips of the new top's GDS (13 and 12 um wide at u_tile3's middle and at the east end of its changed M8 spans) and the same strips of the spare top; no judged rule gained a marker; V8.W.1 at a strip's edge fell from 656 to 328
metal_handoff_grid_01,1af2876,both,handoff,,,,,,,,make metal-handoff on the layouts of make signoff of 1af2876: package built again with the new top; its 12 SDC files time as the project's within 0.1 ps
