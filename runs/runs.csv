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
