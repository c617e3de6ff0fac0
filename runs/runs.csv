run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth-depth8,2026-12-21,3bfd986,synthesis,5,,,,,6824.7,42502,"planned depth, slack by the synthesis estimate"
synth-depth11,2026-12-21,3bfd986,synthesis,9,,,,,7992.0,49087,"chosen depth, nearest 50000 cells, slack by the synthesis estimate"
