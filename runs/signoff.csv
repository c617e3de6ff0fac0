name,figure,value
msr,bench_child_events_per_cycle,1
msr,bench_child_to_child_cycles,5
msr,bench_child_to_parent_cycles,9
msr,bench_lookups_lost_per_write,4
msr,bench_lookups_per_cycle,4
msr,bench_parent_to_child_cycles,9
msr,cell_area_um2,10403.8
msr,core_area_um2,31969.3
msr,die_area_um2,33772.5
msr,excepted_endpoints,32843
msr,exceptions,21
msr,hold_slack_ns,-0.008443
msr,max_delays_ns,13
msr,period_ns,1
msr,power_mw,128.132
msr,setup_slack_ns,0.045414
msr,synth_cells,49355
msr,timed_endpoints,55864
msr,wire_length_um,558849
