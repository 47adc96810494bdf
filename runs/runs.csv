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
