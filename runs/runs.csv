run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth-depth8,2026-12-21,3bfd986,synthesis,5,,,,,6824.7,42502,"planned depth, slack by the synthesis estimate"
synth-depth11,2026-12-21,3bfd986,synthesis,9,,,,,7992.0,49087,"chosen depth, nearest 50000 cells, slack by the synthesis estimate"
place-grid-m8,2026-12-21,f63624a,floorplan,,,,,,,,"M8 straps along the rails with M2-to-M9 stacks: the grid generator stops (PDN-0179), so the grid is M9 straps alone"
place-d8-anonymous,2026-12-21,3bfd986,detailed placement,38.3,0.0,-15.2,0.099,0,8151,49089,"depth 8, logic cells without module path: the lane fences hold 834 of about 1665 lane cells"
place-d8,2026-12-21,3bfd986,detailed placement,52.6,0.0,-10.4,0.096,0,8034,47547,"depth 8, every cell named by its module, density 0.60"
place-d8-density45,2026-12-21,3bfd986,detailed placement,8.3,0.0,-10.0,0.097,0,8081,47862,"density 0.45 stretches the bank read paths, 0.60 kept"
place-d11,2026-12-21,f63624a,detailed placement,-15.8,-15.8,-9.9,0.097,0,9462,55266,"chosen depth 11; rst_n through port_enable to child_in_ready[7] 15.8 ps short, entry check path 2.9 ps to spare"
check-negative,2026-12-21,3bfd986,floorplan check,,,,,,,,"rotated bank, overlapping banks, unconnected VDD, unmatched SDC name and missing output delays each fail the check"
place-d11-buses,2026-12-21,f63624a,detailed placement,69.8,0.0,-9.6,0.098,0,9475,55502,"depth 11 with the planned buses on their layer pairs from global placement on"
scan-stitch,2026-12-21,7865ad9,detailed placement,70.2,0.0,-6.2,0.098,0,9476,55506,"16 chains of 815 and 816 flops and 1 lockup latch, 69.8 ps without them; the floorplan check now traces the chains and accepts the scan ports under set_max_delay"
cts-d11-stock,2026-12-21,7865ad9,clock tree,1.2,0.0,5.3,,,,,"tree builder's own cells: RVT buffers, leaves at 37.5 ps, 8 to 9 levels, 396 to 438 ps of insertion at the slow corner by its estimate; 8362 hold buffers"
cts-d11,2026-12-21,7865ad9,clock tree,16.0,0.0,14.2,,,,61040,"SLVT tree buffers, leaves at 55 ps, skew bound 60 ps: 283 to 325 ps and 42 ps of skew by the builder's estimate; 5053 hold buffers"
route-d11-global,2026-12-21,7865ad9,global route,35.2,0.0,15.0,0,,,68345,"no overflow; 26 gcell edges 26 tracks over the derated capacity on M6 at the top of the bank row, all with free tracks; 1850 more hold buffers"
route-d11,2026-12-21,7865ad9,final,48.0,0.0,10.5,0,28,10209,68345,"extracted; 28 spacing markers where back-to-back banks stand 10 nm apart; main clock at SS mean 275 ps, max 292 ps, skew 44.5 ps, SRAMs 258 to 285 ps"
route-d11-abutted,2026-12-21,7865ad9,detailed routing,30.7,0.0,15.0,0,0,,,"trial with B1 and B3 abutting their neighbours: no router marker left; slacks at global route"
clock-check-negative,2026-12-21,7865ad9,clock check,,,,,,,,"every tree buffer at BUFx2 fails the clock check at all three corners (575 ps, 158 ps of skew at SS), as does a skew limit of 40 ps; one buffer at BUFx2 still passes"
route-d11-shift,2026-12-21,7865ad9,final,19.1,0.0,2.6,0,28,10292,69076,"hold also repaired in mode shift after the tree (632 buffers for the hclk-to-clk crossings); main clock at SS mean 277 ps, max 295 ps, skew 48.2 ps; layout in build/route"
check-bus-layers,2026-12-21,4c984a8,bus layer check,,,,,,,,"every planned bus 92.7% (table_write) to 99.6% (child_link) of its routed length on its pair; lane_result planned on M4/M5 fails at 0.8%"
shift-hold-40,2026-12-21,de71337,clock tree,,,-9.6,,,,,"shift-mode hold repair at 40 ps of margin: 13374 buffers and still -9.6 ps; back to 15 ps"
route-final,2026-12-21,4c984a8,final,39.9,0.0,,0,0,10404,64732,"flow report after routing with the banks abutted: 0 router violations; clock at SS 289.6 ps mean, 315.3 ps max, 42.7 ps skew"
signoff-1,2026-12-21,4c984a8,sign-off,45.4,0.0,-8.4,0,0,10404,64732,"whole run: 25 passed; crossings unlisted, IR drop 5.29% on VDD, shift hold -8.4 ps at FF on 3 scan input paths"
signoff-2,2026-12-21,2b1b5ac,sign-off,45.4,0.0,-8.4,0,0,10404,64732,"whole run: SIGNOFF OPEN, 26 passed, ir and slack open"
