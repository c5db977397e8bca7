name,figure,value
cutter_sce,bench_column_groups,11
cutter_sce,bench_first_output_cycles,142
cutter_sce,bench_idle_end_ns,48063
cutter_sce,bench_idle_start_ns,44511
cutter_sce,bench_load_end_ns,44334
cutter_sce,bench_load_start_ns,2014
cutter_sce,bench_small_tile_cycles,60488
cutter_sce,bench_sustained_cycles,47658
cutter_sce,cell_area_um2,9331.35
cutter_sce,core_area_um2,37763.4
cutter_sce,core_aspect,1.40132
cutter_sce,die_area_um2,39485
cutter_sce,excepted_endpoints,100
cutter_sce,exceptions,10
cutter_sce,hold_slack_ns,0.005036
cutter_sce,max_delays_ns,0.8889
cutter_sce,period_ns,0.8889
cutter_sce,power_mw,71.4913
cutter_sce,setup_slack_ns,0.010003
cutter_sce,sustained_cycles_over_target,0.825247
cutter_sce,synth_cells,53396
cutter_sce,timed_endpoints,46301
cutter_sce,wire_length_um,549767
