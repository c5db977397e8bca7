name,figure,value
cutter_sce,bench_first_output_cycles,143
cutter_sce,bench_idle_end_ns,36885
cutter_sce,bench_idle_start_ns,33333
cutter_sce,bench_load_end_ns,33156
cutter_sce,bench_load_start_ns,2063
cutter_sce,bench_small_tile_cycles,44039
cutter_sce,bench_sustained_cycles,35014
cutter_sce,cell_area_um2,10945
cutter_sce,core_area_um2,40415.8
cutter_sce,die_area_um2,42196.2
cutter_sce,excepted_endpoints,100
cutter_sce,exceptions,10
cutter_sce,hold_slack_ns,0.000412
cutter_sce,max_delays_ns,0.8889
cutter_sce,period_ns,0.8889
cutter_sce,power_mw,77.0274
cutter_sce,setup_slack_ns,0.008105
cutter_sce,synth_cells,61847
cutter_sce,timed_endpoints,54011
cutter_sce,wire_length_um,663977
