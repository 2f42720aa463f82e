name,figure,value
hbu,bench_interval,2
hbu,bench_list_cycles,1075
hbu,bench_pass_cycles,3
hbu,bench_short_list_cycles,563
hbu,cell_area_um2,8080.25
hbu,core_area_um2,29077.2
hbu,die_area_um2,29872.3
hbu,excepted_endpoints,0
hbu,exceptions,2
hbu,hold_slack_ns,0.006291
hbu,list_intervals,537.5
hbu,period_ns,0.941
hbu,power_mw,56.1654
hbu,setup_slack_ns,0.020112
hbu,sustained_ratio,1
hbu,synth_cells,43770
hbu,timed_endpoints,40352
hbu,wire_length_um,295963
