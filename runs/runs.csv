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
eco-a,2026-12-21,8dd386c,sign-off,31.8,0.0,9.4,0,3,10266.8,64322,"new grid with cuts across the strap's width, timed hresetn release, hold ECO in shift (72 buffers); ir 1.43% and 0.95%, every slack item passed; drc M7.W.2 at 3 parent-buffer stacks; scripts uncommitted on top of 8dd386c"
grt-shift,2026-12-21,8dd386c,final,-51.4,,10.2,0,,,,"shift-mode hold repair after global routing: 470 buffers on a -32 ps estimate broke the request synchronizer's crossing bound in func; dropped"
bus-layers-whole,2026-12-21,8695dcb,bus layer check,,,,,,,,"whole-route measure on route-final: lane_result 32.9%, parent_dispatch 61.1%, up 38.6%, table_write 36.3% under 80%; route-tree 87.9% to 99.8%"
hold-tree,2026-12-21,4ef096d,global route,23.3,0.0,14.9,0,,,63664,"trial: hclk delayed 17 stages, SRAM taps one level up; hold buffers 7873 to 6763 on route-final's placement"
chains-tree,2026-12-21,4ef096d,global route,24.5,0.0,15.0,0,,,,"trial: chains re-ordered along the tree; hold buffers 6761 to 2905, scan hop class 4576 to 311, scan_sim passes"
route-tree,2026-12-21,4ef096d,final,41.5,0.0,12.2,0,0,9867.1,59349,"all closure changes through the ECO (56 buffers); 2914 hold buffers; global route 5864 tracks over derated capacity, all with free tracks; buses 87.9 to 99.8%"
signoff-3,2026-12-21,4ef096d,sign-off,37.1,0.0,12.4,0,0,9867.1,59349,"route-tree: 26 passed, only the pending rows of ir and slack failed with nothing under them; ir 1.63% and 1.06%"
mutants-seed2,2026-12-21,3b37c9a,bench and mutants,,,,,,,,"second draw 28 of 30 (was 26) and 20 of 20, first draw 30 of 30 and 20 of 20; coverage 99.8% lines, 99.4% branches; survivors 24 (counter clock gate, caught by make clock_gates) and 25 (child 15 data while valid is low in reset)"
views-route-final,2026-12-21,bbe4d48,views,,,,,,,,"abstract equal to the DEF (1359 pins); Liberty within 0.64 ps of the router's timing at 13 ports, SS, TT and FF; byte-identical in four builds"
release,2026-12-21,e1baab5,sign-off,37.1,0.0,12.4,0,0,9867.1,59349,"make signoff from a clean checkout: SIGNOFF PASS, 28 passed, and every own check passed; final DEF identical to route-tree; 43 minutes at eight threads"
release-bars,2026-12-21,e1baab5,sign-off,37.1,0.0,12.4,0,0,9867.1,59349,"signoff run --release on the release build: SIGNOFF PASS, 29 passed, record 21 of 21"
eco-parity-1,2026-12-21,b6ae026,eco (1.1),-320.1,,-3.0,,0,,,"flow view; full-adder parity trees behind the hold and input buffers; data reach the tree 180 ps late (working tree after b6ae026)"
eco-parity-2,2026-12-21,b6ae026,eco (1.1),-67.9,,6.2,,0,,,"flow view; SLVT gate trees straight from the child data pins; parent ready register misses through its adder trees (working tree)"
eco-parity-3,2026-12-21,b6ae026,eco (1.1),12.4,0.0,6.3,,0,,,"flow view; parent trees as gates, hold repair at 3 ps (11 buffers); sign-off failed electrical (ports drive logic), parasitics (shared names) and hold -14.1 ps at FF (working tree)"
eco-parity-4,2026-12-21,b6ae026,eco (1.1),-45.1,-378.8,10.8,,0,,,"flow view; taps behind the first buffer, last level folded into the valid gate; general hold repair at 10 ps padded 202 endpoints with 210 buffers: rejected (working tree)"
eco-parity-5,2026-12-21,c02e782,eco (1.1),7.7,0.0,12.3,,0,,59554,"flow view; threshold swaps on 22+1 released cells, 13 sized delay cells at the new counter inputs; 373 cells added, 168 removed, 0 moved"
signoff-parity-a,2026-12-21,c02e782,sign-off (1.1),14.8,0.0,12.5,0,0,9892.3,59554,"every layout check passes (slack 42 of 42, electrical, parasitics, drc, lvs, routing, equiv, rtl); frozen fails on the 168 swept gates (listed after); bench did not build in the sign-off simulator (increment inside a condition)"
signoff-parity-b,2026-12-21,d9a3c2e,sign-off (1.1),,,,,,,,"--only function, frozen, goals: bench 16 of 16, coverage 99.8/99.4%, gatesim 24 of 24, mutants 100% and 100%, power 127.9 mW, ir, frozen with the exceptions, goals of the ECO pass"
release-1-1,2026-12-21,e263b70,sign-off (1.0 and 1.1),14.8,0.0,12.5,0,0,9892.3,59554,"make signoff from a clean checkout: SIGNOFF PASS msr (28 passed) and msr_parity (29 passed), every own check of both passed; 1.0 record unchanged; 65 minutes at eight threads; figures of 1.1"
release-1-1-bars,2026-12-21,e263b70,sign-off (1.1),14.8,0.0,12.5,0,0,9892.3,59554,"signoff run signoff/msr_parity.toml --release on the release build: SIGNOFF PASS, 30 passed, record 21 of 21"
ci-e263b70,2026-12-21,e263b70,continuous integration,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 16m44s, beside the release run"
parent-ready-1-2,2026-12-22,7d6707b,simulation,,,,,,,,"test=parity_drop on the 1.2 RTL passes; with the 1.1 ready rule put back it fails with 93 mismatches"
stations-base-a,2026-12-22,7d6707b,detailed placement,0.03,0.0,-11.3,0.096,,9576.2,59486,"no station fences, netlist MD5 61abb34c: 15 of 114 stations outside their planned parts at global placement"
stations-fenced-a,2026-12-22,7d6707b,detailed placement,-49.2,-235.6,-11.3,0.096,,9649.9,60382,"station fences, netlist MD5 61abb34c: every station in its part; counter select to counters 3 read register -49.2 ps"
stations-north-counters,2026-12-22,575bbb1,detailed placement,-158.5,-9576.2,-11.6,0.097,,9663.4,60809,"counters in one north strip beside the banks: lane results into the north queues fail, rejected"
stations-base-b,2026-12-22,575bbb1,detailed placement,-22.7,-22.7,-11.6,0.097,,9604.1,59936,"no station fences, netlist MD5 f7bc336c: 14 of 114 stations outside their planned parts at global placement"
stations,2026-12-22,575bbb1,detailed placement,-87.7,-2400.5,-9.7,0.096,,9663.6,60735,"station fences, netlist MD5 f7bc336c: every station in its part; counter read -87.7 ps, lane bank address -84.7 ps, wire estimate +47%"
clock-builder,2026-12-22,575bbb1,clock tree,6.6,0.0,15.0,,,,,"1.2 placement of 01:18, tree builder's own tree of clk: SS 310.3 ps max, 42.6 ps skew (placement wire estimate, SRAM pins included); 2406 hold buffers after the tree"
clock-trunk,2026-12-22,575bbb1,clock tree,3.6,0.0,15.0,,,,,"same placement, flow/clock_trunk.tcl (MSR_CLOCK_STRUCTURE=trunk): SS 336.7 ps max, 49.3 ps skew; 2879 hold buffers after the tree; builder kept as default"
grt-1-0-release,2026-12-21,e1baab5,global route,,,,5585,,,,"release layout of 1.0, stock derating of a quarter on M2 to M7: 6285 tracks over on 5585 gcell edges after the repairs, nearly all M6 in the egress bands"
grt-m6-one-track,2026-12-22,aa36cfe,global route,,,,1876,,,,"trial global route on the 1.2 placement without station regions, M6 derated 0.10 (one track of eight or nine)"
grt-stations,2026-12-22,fc84f3f,global route,,,,1754,,,,"station regions (west column, slice counters), M6 at 0.10, after the repairs"
grt-west-stations,2026-12-22,fc84f3f,global route,,,,1540,,,,"west column stations at the height of the banks"
grt-signals-m5,2026-12-22,fc84f3f,global route,,,,872,,,,"other signals kept to M2 to M5"
grt-m6-open,2026-12-22,fc84f3f,global route,,,,2,,,,"M6 not derated, every signal on M2 to M7"
grt-m6-m7-open,2026-12-22,fc84f3f,detailed route,44.8,0.0,10.1,0,0,,,"parent link logic beside the banks, M6 and M7 not derated: no congestion after any route; detailed route clean at its fifth pass; sign-off slack run setup +44.8 ps SS, hold +10.1 ps"
mutants-1-2,2026-12-22,fc84f3f,mutants and coverage,,,,,,,,"signoff --only mutants,coverage on the 1.2 RTL: draw 1 30/30 and 20/20, draw 2 (--seed 2) 28/30 and 20/20 (survivors 24 and 25 as on 1.0, reasoned invisible at the ports), lines 99.8%, branches 99.4%"
release-1-2,2026-12-22,63810b4,sign-off (1.2),44.8,0.0,10.1,0,0,10087.3,60767,"make signoff from a clean checkout: SIGNOFF PASS msr (28 passed), every own check passed; 40 minutes at eight threads; routed DEF MD5 6f0e5959"
release-1-2-bars,2026-12-22,63810b4,sign-off (1.2),44.8,0.0,10.1,0,0,10087.3,60767,"signoff run signoff/msr.toml --release on the release build: SIGNOFF PASS, 29 passed, record 21 of 21"
ci-63810b4,2026-12-22,63810b4,continuous integration,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 24m33s, beside two release runs"
ci-f15969b,2026-12-22,f15969b,continuous integration,,,,,,,,".ci/run on a clean clone with an empty HOME: passed in 22m57s, sign-off bench check 770 s of it"
grade-baseline,2026-12-22,63810b4,sign-off timing at 909 ps (layout of 1.2),-46.2,-5612,12.8,,,,60767,"routed layout of 1.2 timed at the grade's limits: 348 setup ends and one output miss at SS; TT +62.4, FF +114.9"
grade-1-2-rtl,2026-12-22,7a4b383,sign-off timing at 909 ps,30.8,0.0,-20.1,0,,,,"1.2 RTL synthesized and laid out at 909 ps (working tree of 7a4b383 with the period in the constraints); hold misses at ready_q from parent_in_valid[1]"
grade-e3,2026-12-22,7a4b383,sign-off timing at 909 ps,-0.5,-0.5,-49.9,,,,,"late port inputs select last; ECO functional hold round (working tree); 5 child data ports lost their buffers"
grade-e3b,2026-12-22,7a4b383,sign-off timing at 909 ps,11.7,0.0,-9.2,,,,,"ECO hold repair with 20 ps setup margin and pad_hold_ends (18 buffers); buffer read enable and ready_q left (working tree)"
grade-e4,2026-12-22,7a4b383,sign-off timing at 909 ps,-67.0,-10210,-5.2,,,,,"buffer read enable off parent_out_ready; all port nets dont_touch; exclusive egress regions; shift hold -78.6 at scan_in (working tree)"
egress-x2,2026-12-22,7a4b383,sign-off timing at 909 ps,16.0,0.0,-50.1,,,,,"1.2 RTL and flow, exclusive egress regions (working tree); stations 119 of 119 at placement"
egress-v2,2026-12-22,88f3e03,sign-off timing at 909 ps,-19.1,-434,-6.7,,,,,"1.3 RTL and flow, MSR_EGRESS_REGIONS=EXCLUSIVE; tree skew 76.6 ps by the builder"
egress-v3,2026-12-22,88f3e03,sign-off timing at 909 ps,25.4,0.0,5.5,,,,,"1.3 RTL and flow, MSR_EGRESS_REGIONS=none; stations 119 of 119 by the placer's choice"
egress-v1,2026-12-22,88f3e03,sign-off timing at 909 ps,23.1,0.0,8.5,,,,,"1.3 RTL and flow, MSR_EGRESS_REGIONS=INCLUSIVE; stations 119 of 119; routed DEF MD5 2c04dc31 at five and eight threads"
release-1-3,2026-12-22,ead7d13,release run,23.1,0.0,8.5,none,,,61454,"make signoff SIGNOFF_BARS=--release on a clean clone, empty HOME, eight threads, 69m07s: msr SIGNOFF PASS (28 passed), msr_fast SIGNOFF OPEN (25 passed; open: power, ir), every own check passed; setup at 1.0 GHz +114.1 ps; routed DEF MD5 2c04dc31"
workload-record,2026-12-22,67cf350,sign-off --only constrained power ir slack exceptions --record,23.1,0.0,8.5,,,,,"msr_fast with the workload mode (hclk 1.818 ns) on the release layout, routed DEF MD5 2c04dc31: power 140.99 mW, drop VDD 1.79% VSS 1.16%, period/clk and period/hclk pass; record of msr_fast written again"
release-1-3-b,2026-12-22,5377110,release run,23.1,0.0,8.5,none,,,61454,"make signoff SIGNOFF_BARS=--release on a clean clone, empty HOME, eight threads, 2 h 4 min: msr SIGNOFF PASS (29 passed), msr_fast SIGNOFF PASS (29 passed), every own check passed; power 141.0 mW at 1.1 GHz; routed DEF MD5 2c04dc31"
spares-1-4,2026-12-23,1cf4df5,route,35.8,0.0,13.2,none,0,10148,61682,"607 spare cells and 96 tie cells in 48 clusters (not in the cell count), four threads; flow figures at 909 ps; sign-off constrained design drc lvs structure placement routing pass, early pass; clock skew at SS 85.3 ps over 80; routed DEF MD5 522aaa09"
layout-1-4-d,2026-12-23,cacf1ce,hold ECO (flow report),25.4,0.0,12.4,none,,,,"macro clock gates, gate one level above the leaf with a buffer to the pin; skew 71.0 ps at SS; 4,370 hold buffers; power 88.10 mW (msr) and 96.61 mW (msr_fast) by sign-off's power check alone"
layout-1-4-e,2026-12-23,88a77f4,global route,,,,2 (M4),,,,"with the spare cells: two gcell edges over capacity on M4 at the top corner of lane 0 bank 1, where gate and buffer stood side by side"
layout-1-4-f,2026-12-23,8ec15ab,hold ECO (flow report),14.5,0.0,3.6,none,,,,"gate four rows below its buffer; skew 61.2 ps at SS; sign-off --only slack: hold -14.1 ps at FF (parent_in_data[9] to u_parent_rx.ready_q), 3 ends"
record-1-4,2026-12-23,e4a9ada,sign-off record run,25.9,0.0,2.1,none,,10258.1,63192,"make signoff (record bars) on the working checkout, eight threads, both levels side by side: msr SIGNOFF PASS (28 passed), msr_fast SIGNOFF PASS (28 passed), power 87.65 and 96.12 mW (goals 115.6 and 126.9); setup at 1.0 GHz +116.9 ps; 607 spare cells apart; routed DEF MD5 b7c7e6b4; own checks passed on the same layout"
release-1-4,2026-12-23,46a728c,sign-off release run,25.9,0.0,2.1,none,0,10258.1,63192,"make signoff SIGNOFF_BARS=--release from a clean checkout, empty HOME, eight threads, 2 h 32 min: msr SIGNOFF PASS (29 passed), msr_fast SIGNOFF PASS (29 passed), record 21 of 21 at both, power 87.65 and 96.12 mW; every own check passed; routed DEF MD5 b7c7e6b4, the record run's"
eco-view,2026-12-23,46a728c,hold ECO and sign-off --only timing,27.4,0.0,8.8,none,,,,"working tree of 46a728c with the ECO change of the run record; 1.4 stages to the routed layout (eight threads), hold ECO at four threads with the wires read before the constraints and ports padded to 5 ps; sign-off timing PASS at both levels: setup +118.4 ps at 1.0 GHz, +27.4 at 1.1 GHz, hold +8.8 ps at FF; 4,811 hold buffers (1.4: 5,037); DRC, LVS, IR, power and own checks not run"
record-eco-view,2026-12-23,a3175b0,sign-off record run,27.4,0.0,8.8,none,,10251.3,,"make signoff (record bars) on a clean clone of the hold ECO change (wires before the functional constraints, port margin 5 ps), empty HOME, eight threads: msr and msr_fast SIGNOFF PASS (28 passed each), power 87.67 and 96.15 mW, setup +118.4 ps at 1.0 GHz; every own check passed, 4,811 hold buffers; routed DEF MD5 63cb4d03; runs/signoff.csv written by this run; no release run"
gate-enables-1-4,2026-12-23,fad937b,macro clock gate enable listing,,,,,,,,"make gate_enables and gate_enables_negative on the working tree of fad937b, four threads, on the layout of record-eco-view (routed DEF MD5 63cb4d03): 20 gates, worst enable setup at SS +77.4 ps at 909 ps and +168.4 ps at 1000 ps (u_lane[1].u_bank[0]), worst hold at FF +92.6 ps (u_lane[1].u_bank[2]); the layout of 1.4 (b7c7e6b4) within 0.3 ps; every negative case failed for its own reason"
eco-read-zero-fit,2026-12-23,826a90a,fit of release 1.5 on the spares,185.7,,,,,,,"patched RTL synthesized (50,614 cells); fan-in cones of state, ready_q and response_q: 50 cells in the base synthesis, 56 patched, 73 routed with 23 buffers; patch of 8 spares of the AHB-Lite cluster (4 NOR2, 2 NAND2, AOI22, AO22) on the base's decode nets, 20 nets to reroute; worst path through the new gates +185.7 ps at SS with hclk 1.818 ns (workload mode), +367.7 ps at 2.0 ns"
eco-read-zero-incremental,2026-12-23,826a90a,release 1.5 ECO (plain incremental route),,,,none,0,,,"first trial on a copy of the base build, eight threads: spares connected, 20 nets rerouted in the ECO session; router 0 violations; sign-off frozen 5 of 5 but nets_rerouted 66 (46 nets never touched); the same route with no edit rewired 40 nets; discarded"
eco-read-zero-held,2026-12-23,826a90a,release 1.5 ECO (held wiring),,,,none,0,,,"second trial: every other net held as special wiring on a scratch copy, the 20 changed nets routed (388 um, 0 violations) and spliced back; sign-off frozen 5 of 5, nets_rerouted 20, cells added, removed, resized and moved 0; ECO netlist equivalent to the patched RTL, base netlist not; routed DEF MD5 525e6915, the same on a clean clone"
record-eco-levels,2026-12-23,8b0b026,sign-off record of msr_eco and msr_fast_eco,27.4,0.0,8.8,none,,10251.3,,"signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions on the ECO layout 525e6915 (copy of the base build), three threads each: every check run passed at both levels; power 87.67 and 96.15 mW, setup +118.4 ps (1.0 GHz) and +27.4 ps (1.1 GHz), hold +8.8 ps; mutants of msr_eco passed (2 of 2) in a run of their own; rows of runs/signoff.csv"
ci-7a667a6,2026-12-23,7a667a6,continuous integration,,,,,,,,".ci/run on a clean clone with an empty HOME, beside two one-thread sign-off audits: 1,912 s; every step passed but read_zero_synth (a race on the patched copy's stamp, fixed in 8052615, whose four steps then passed in 26 s)"
release-1-5,2026-12-23,8b0b026,sign-off release run,27.4,0.0,8.8,none,0,10251.3,63669,"make signoff SIGNOFF_BARS=--release THREADS=8 SIGNOFF_LEVEL_THREADS=4 on a clean clone, empty HOME: base 63cb4d03 and ECO 525e6915 rebuilt byte for byte; SIGNOFF PASS msr (29 passed), msr_fast (29), msr_eco (30), msr_fast_eco (30), record 21 of 21 at each, frozen 5 of 5 with 20 nets rerouted and no cell added, removed, resized or moved; power 87.67 and 96.14 mW at base and ECO; setup +118.4 and +27.4 ps, hold +8.8 ps; sign-off of the four levels 1 h 33 to 1 h 54 min side by side, up to 47.3 GB and 8.7 GB of swap"
ci-72b255d,2026-12-23,72b255d,continuous integration,,,,,,,,".ci/run on a clean clone with an empty HOME and nothing else running: 1,310 s, every step passed; longest chain placement 126 s then the early check of msr_fast_eco 1,137 s; coverage 1,197 s and mutants 1,159 s; memory in use up to 19.3 GB, build folder up to 3.9 GB"
ndr-spacing-1-5,2026-12-23,72b255d,clock rule spacing of the release 1.5 nets,,,,,,,,"make ndr_spacing on the ECO layout 525e6915: 1 violation of CTS_NDR_0 on the 20 rerouted nets (net206 on M4 24 nm from the clock net u_ahb_slave._0064_, rule 48 nm); none on the 12 of them that the base 63cb4d03 has, and none over its 63,081 signal nets; 17 s and 40 s on one thread"
ci-threads-trial,2026-12-23,d8f1f7a,continuous integration (trial),,,,,,,,".ci/run on a clean clone with coverage and mutants at three sign-off threads and the early checks at three, against two each: 1,525 s, every step passed, against 1,310 s at two threads; the trial was dropped"
release-1-5-b,2026-12-23,bc05655,sign-off release run,27.4,0.0,8.8,none,0,10251.3,63669,"make signoff SIGNOFF_BARS=--release THREADS=8 SIGNOFF_LEVEL_THREADS=4 on a clean clone, empty HOME, new machine with a 24 GB swap file: base 63cb4d03 and ECO c4714223 (clock rule margins held) rebuilt byte for byte; SIGNOFF PASS msr (29 passed), msr_fast (29), msr_eco (30), msr_fast_eco (30), record 21 of 21 at each, frozen 5 of 5 with 20 nets rerouted and no cell added, removed, resized or moved; every own check passed, ndr_spacing among them; power 87.67 and 96.14 mW, setup +118.4 and +27.4 ps, hold +8.8 ps; 6,513 s in all, sign-off of the four levels 1 h 05 to 1 h 29 min side by side; supersedes release-1-5"
ci-29dbff9,2026-12-23,29dbff9,continuous integration,,,,,,,,".ci/run on a clean clone with an empty HOME and nothing else running, on the machine of release run release-1-5-b: 977 s, every step passed; placement 99 s, detailed placement 137 s, early checks of msr_fast and msr_fast_eco 843 s each, coverage 975 s, mutants 922 s"
eco-reset-launch-a,2026-12-24,b2b6fa5,release 1.6 ECO (requests from state 7),,,,none,0,,,"12 more spares (6 of the AHB-Lite cluster, 6 of the parent receiver's) override the next state of state[2:0] and response_q and set both requests from state 7 without main reset; 45 nets routed with the 20 of 1.5, 3004 router markers on the scratch copy, none on them; routed DEF MD5 67ff44ee; equivalence checker NOT-EQUIVALENT (u_lane[3].u_bank[3].u_ram.we_in, frame 627): the base's write request gate ANDs the inverse acknowledge into its whole D input; discarded"
eco-reset-launch,2026-12-24,b2b6fa5,release 1.6 ECO,65.5,,32.4,none,0,,,"the launch takes the other terms of start (2 more spares, 14 in all); 48 nets routed, none with a router marker; routed DEF MD5 6831cd78, the same on a clean clone; ECO netlist EQUIVALENT to the patched RTL; next-state cones equal to the RTL over 200,000 random draws; patched bench passes on RTL and ECO netlist; ndr_spacing PASS; check_spares 84 passed; worst setup through the new gates +247.5 ps (hclk 2.0 ns) and +65.5 ps (1.818 ns), hold +32.4 ps, flow parasitics"
mutants-1-6,2026-12-24,b2b6fa5,mutants and coverage of msr_eco,,,,,,,,"signoff --only mutants,coverage -j 2: PASS, all 96.7% (survivor 13, a ring place bit of egress queue 14 stuck at 1), control 95.0% (survivor 93), lines 98.7%, branches 98.4%, 2803 s; test_egress_ring fails on all 12 variants of survivor 13 (the other runs miss the 3 of rank 3) and passes on the RTL"
ci-8b6cc1a,2026-12-24,8b6cc1a,continuous integration,,,,,,,,".ci/run on a clean clone with an empty HOME, beside three sign-off record runs of three threads each: 966 s, every step passed; detailed placement 183 s, early checks of msr_fast and msr_fast_eco 773 s and 786 s, coverage 965 s, mutants 885 s"
release-1-6,2026-12-24,8b6cc1a,sign-off release run,26.3,0.0,8.2,none,0,10251.3,63669,"make signoff SIGNOFF_BARS=--release THREADS=8 SIGNOFF_LEVEL_THREADS=4 on a clean clone, empty HOME: base 63cb4d03 and ECO 6831cd78 rebuilt byte for byte; SIGNOFF PASS msr (29 passed); msr_fast (28 passed), msr_eco and msr_fast_eco (29 passed each) FAIL on the record alone (max_delays_ns 20.545 against 17.727 after the hresetn bound change; two new bench figures not in the record); frozen 5 of 5, nets_rerouted 48, no cell added, removed, resized or moved; every own check of both layouts passed; ECO power 86.03 and 94.35 mW, setup +117.3 and +26.3 ps, hold +8.2 ps, drop VDD 1.24% and 1.36%, mutants 100% and 95%, coverage 98.7% and 98.4%; 6,920 s"
release-1-6-bars,2026-12-24,cfe412b,sign-off release bars again,27.4,0.0,8.8,none,0,10251.3,63669,"after the record was renewed: signoff run --release -j 6 at msr_fast and msr_eco on the release run's clone moved to cfe412b (layouts 63cb4d03 and 6831cd78 kept): SIGNOFF PASS msr_fast (29 passed, 3,410 s) and msr_eco (30 passed, 3,231 s); msr_fast_eco not run again"
run-length-1-6,2026-12-24,87260e5,workload run length of base and ECO bench,,,,,,,,"tools/bench.py --add tests/cases/end_time_probe.sv --only +test=workload on design.json and on the patched copy's design file, at 1.0 ns and 0.909 ns: runs end at 3,730.627 / 4,003.443 ns and 3,395.803 / 3,643.867 ns (the ECO ends equal sign-off's activity run); energy from the record's power 327.05 / 344.40 nJ and 326.49 / 343.82 nJ; the extra time costs 63.6 and 69.8 mW, so the ECO levels' lower power is the longer run"
release-1-6-final,2026-12-24,44988e7,sign-off release run,26.3,0.0,8.2,none,0,10251.3,63669,"make signoff SIGNOFF_BARS=--release THREADS=8 SIGNOFF_LEVEL_THREADS=4 on a clean clone, empty HOME, empty build folder: base 63cb4d03 and ECO 6831cd78 rebuilt byte for byte; SIGNOFF PASS msr (29 passed), msr_fast (29), msr_eco (30), msr_fast_eco (30); record 21/21/23/23; frozen 5 of 5 at both ECO levels; every own check of both layouts passed; figures as in release-1-6 to the last digit; 7,744 s"
ci-0e03032,2026-12-24,0e03032,continuous integration,,,,,,,,".ci/run on a clean clone with an empty HOME, nothing else running: 902 s, every step passed; placement 91 s, detailed placement 132 s, early checks of msr_fast and msr_fast_eco 730 s and 735 s, coverage 900 s, mutants 830 s"
