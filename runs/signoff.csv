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
hbu_1200,bench_interval,2
hbu_1200,bench_list_cycles,1075
hbu_1200,bench_pass_cycles,3
hbu_1200,bench_short_list_cycles,563
hbu_1200,cell_area_um2,9208.89
hbu_1200,core_area_um2,29077.2
hbu_1200,die_area_um2,29872.3
hbu_1200,excepted_endpoints,0
hbu_1200,exceptions,2
hbu_1200,hold_slack_ns,0.00951
hbu_1200,list_intervals,537.5
hbu_1200,period_ns,0.833
hbu_1200,power_mw,64.6906
hbu_1200,setup_slack_ns,0.027122
hbu_1200,sustained_ratio,1
hbu_1200,synth_cells,52421
hbu_1200,timed_endpoints,40356
hbu_1200,wire_length_um,311445
hbu_compact,bench_interval,2
hbu_compact,bench_list_cycles,1075
hbu_compact,bench_pass_cycles,3
hbu_compact,bench_short_list_cycles,563
hbu_compact,cell_area_um2,8028.48
hbu_compact,core_area_um2,23599.9
hbu_compact,die_area_um2,24306.4
hbu_compact,excepted_endpoints,0
hbu_compact,exceptions,2
hbu_compact,hold_slack_ns,0.007391
hbu_compact,list_intervals,537.5
hbu_compact,period_ns,0.941
hbu_compact,power_mw,55.8835
hbu_compact,setup_slack_ns,0.019853
hbu_compact,sustained_ratio,1
hbu_compact,synth_cells,43806
hbu_compact,timed_endpoints,40356
hbu_compact,wire_length_um,291819
hbu_compact_lp,bench_interval,2
hbu_compact_lp,bench_list_cycles,1075
hbu_compact_lp,bench_pass_cycles,3
hbu_compact_lp,bench_short_list_cycles,563
hbu_compact_lp,cell_area_um2,8177.88
hbu_compact_lp,cell_power_mw,10.7981
hbu_compact_lp,core_area_um2,23599.9
hbu_compact_lp,die_area_um2,24306.4
hbu_compact_lp,excepted_endpoints,0
hbu_compact_lp,exceptions,2
hbu_compact_lp,hold_slack_ns,0.002869
hbu_compact_lp,list_intervals,537.5
hbu_compact_lp,period_ns,0.941
hbu_compact_lp,power_mw,38.4913
hbu_compact_lp,setup_slack_ns,0.028286
hbu_compact_lp,sustained_ratio,1
hbu_compact_lp,synth_cells,44596
hbu_compact_lp,timed_endpoints,40152
hbu_compact_lp,wire_length_um,281670
hbu_deep,bench_deep_list_cycles,4147
hbu_deep,bench_deep_short_list_cycles,563
hbu_deep,bench_interval,2
hbu_deep,bench_list_cycles,1075
hbu_deep,bench_pass_cycles,3
hbu_deep,bench_short_list_cycles,563
hbu_deep,cell_area_um2,8349.59
hbu_deep,cell_power_mw,11.2764
hbu_deep,core_area_um2,29077.2
hbu_deep,deep_list_intervals,2073.5
hbu_deep,deep_sustained_ratio,1
hbu_deep,die_area_um2,29872.3
hbu_deep,excepted_endpoints,0
hbu_deep,exceptions,2
hbu_deep,hold_slack_ns,0.009084
hbu_deep,list_intervals,537.5
hbu_deep,period_ns,0.941
hbu_deep,power_mw,45.6614
hbu_deep,setup_slack_ns,0.034375
hbu_deep,sustained_ratio,1
hbu_deep,synth_cells,45209
hbu_deep,timed_endpoints,40848
hbu_deep,wire_length_um,315271
hbu_eco1,bench_interval,2
hbu_eco1,bench_list_cycles,1075
hbu_eco1,bench_pass_cycles,3
hbu_eco1,bench_short_list_cycles,563
hbu_eco1,cell_area_um2,8080.25
hbu_eco1,core_area_um2,29077.2
hbu_eco1,die_area_um2,29872.3
hbu_eco1,excepted_endpoints,0
hbu_eco1,exceptions,2
hbu_eco1,hold_slack_ns,0.006287
hbu_eco1,list_intervals,537.5
hbu_eco1,period_ns,0.941
hbu_eco1,power_mw,56.1683
hbu_eco1,setup_slack_ns,0.020112
hbu_eco1,sustained_ratio,1
hbu_eco1,synth_cells,43806
hbu_eco1,timed_endpoints,40354
hbu_eco1,wire_length_um,296455
hbu_eco2,bench_interval,2
hbu_eco2,bench_list_cycles,1075
hbu_eco2,bench_pass_cycles,3
hbu_eco2,bench_short_list_cycles,563
hbu_eco2,cell_area_um2,8080.25
hbu_eco2,core_area_um2,29077.2
hbu_eco2,die_area_um2,29872.3
hbu_eco2,excepted_endpoints,0
hbu_eco2,exceptions,2
hbu_eco2,hold_slack_ns,0.006788
hbu_eco2,list_intervals,537.5
hbu_eco2,period_ns,0.941
hbu_eco2,power_mw,56.1693
hbu_eco2,setup_slack_ns,0.020116
hbu_eco2,sustained_ratio,1
hbu_eco2,synth_cells,43806
hbu_eco2,timed_endpoints,40354
hbu_eco2,wire_length_um,296609
hbu_eco3,bench_interval,2
hbu_eco3,bench_list_cycles,1075
hbu_eco3,bench_pass_cycles,3
hbu_eco3,bench_short_list_cycles,563
hbu_eco3,cell_area_um2,8080.25
hbu_eco3,core_area_um2,29077.2
hbu_eco3,die_area_um2,29872.3
hbu_eco3,excepted_endpoints,0
hbu_eco3,exceptions,2
hbu_eco3,hold_slack_ns,0.006788
hbu_eco3,list_intervals,537.5
hbu_eco3,period_ns,0.941
hbu_eco3,power_mw,56.1693
hbu_eco3,setup_slack_ns,0.020116
hbu_eco3,sustained_ratio,1
hbu_eco3,synth_cells,43806
hbu_eco3,timed_endpoints,40354
hbu_eco3,wire_length_um,296648
