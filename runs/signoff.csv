name,figure,value
msr,bench_child_events_per_cycle,1
msr,bench_child_to_child_cycles,5
msr,bench_child_to_parent_cycles,9
msr,bench_lookups_lost_per_write,4
msr,bench_lookups_per_cycle,4
msr,bench_parent_to_child_cycles,9
msr,cell_area_um2,10251.3
msr,core_area_um2,31969.3
msr,die_area_um2,33772.5
msr,excepted_endpoints,32767
msr,exceptions,19
msr,hold_slack_ns,0.008832
msr,max_delays_ns,16
msr,period_ns,1
msr,power_mw,87.6675
msr,setup_slack_ns,0.118386
msr,synth_cells,50584
msr,timed_endpoints,55980
msr,wire_length_um,636314
msr_eco,bench_child_events_per_cycle,1
msr_eco,bench_child_to_child_cycles,5
msr_eco,bench_child_to_parent_cycles,9
msr_eco,bench_lookups_lost_per_write,4
msr_eco,bench_lookups_per_cycle,4
msr_eco,bench_parent_to_child_cycles,9
msr_eco,bench_reset_write_new_points,579
msr_eco,bench_reset_write_old_points,240
msr_eco,cell_area_um2,10251.3
msr_eco,core_area_um2,31969.3
msr_eco,die_area_um2,33772.5
msr_eco,excepted_endpoints,32767
msr_eco,exceptions,19
msr_eco,hold_slack_ns,0.008824
msr_eco,max_delays_ns,16
msr_eco,period_ns,1
msr_eco,power_mw,86.0271
msr_eco,setup_slack_ns,0.118395
msr_eco,synth_cells,50596
msr_eco,timed_endpoints,55980
msr_eco,wire_length_um,636620
msr_fast,bench_child_events_per_cycle,1
msr_fast,bench_child_to_child_cycles,5
msr_fast,bench_child_to_parent_cycles,9
msr_fast,bench_lookups_lost_per_write,4
msr_fast,bench_lookups_per_cycle,4
msr_fast,bench_parent_to_child_cycles,9
msr_fast,cell_area_um2,10251.3
msr_fast,core_area_um2,31969.3
msr_fast,die_area_um2,33772.5
msr_fast,excepted_endpoints,46508
msr_fast,exceptions,19
msr_fast,hold_slack_ns,0.008832
msr_fast,max_delays_ns,20.545
msr_fast,period_ns,0.909
msr_fast,power_mw,96.1447
msr_fast,setup_slack_ns,0.027386
msr_fast,synth_cells,50584
msr_fast,timed_endpoints,83972
msr_fast,wire_length_um,636314
msr_fast_eco,bench_child_events_per_cycle,1
msr_fast_eco,bench_child_to_child_cycles,5
msr_fast_eco,bench_child_to_parent_cycles,9
msr_fast_eco,bench_lookups_lost_per_write,4
msr_fast_eco,bench_lookups_per_cycle,4
msr_fast_eco,bench_parent_to_child_cycles,9
msr_fast_eco,bench_reset_write_new_points,579
msr_fast_eco,bench_reset_write_old_points,240
msr_fast_eco,cell_area_um2,10251.3
msr_fast_eco,core_area_um2,31969.3
msr_fast_eco,die_area_um2,33772.5
msr_fast_eco,excepted_endpoints,46508
msr_fast_eco,exceptions,19
msr_fast_eco,hold_slack_ns,0.008824
msr_fast_eco,max_delays_ns,20.545
msr_fast_eco,period_ns,0.909
msr_fast_eco,power_mw,94.3546
msr_fast_eco,setup_slack_ns,0.027395
msr_fast_eco,synth_cells,50596
msr_fast_eco,timed_endpoints,83972
msr_fast_eco,wire_length_um,636620
msr_parity,bench_child_events_per_cycle,1
msr_parity,bench_child_to_child_cycles,5
msr_parity,bench_child_to_parent_cycles,9
msr_parity,bench_lookups_lost_per_write,4
msr_parity,bench_lookups_per_cycle,4
msr_parity,bench_parent_to_child_cycles,9
msr_parity,cell_area_um2,9892.31
msr_parity,core_area_um2,31969.3
msr_parity,die_area_um2,33772.5
msr_parity,excepted_endpoints,32767
msr_parity,exceptions,19
msr_parity,hold_slack_ns,0.01253
msr_parity,max_delays_ns,16
msr_parity,period_ns,1
msr_parity,power_mw,127.902
msr_parity,setup_slack_ns,0.014842
msr_parity,synth_cells,49545
msr_parity,timed_endpoints,55864
msr_parity,wire_length_um,550596
