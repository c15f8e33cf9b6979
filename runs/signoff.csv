name,figure,value
urson_bru,bench_banks,8
urson_bru,bench_cycles,816
urson_bru,bench_level_cycles,103
urson_bru,bench_level_parents,96
urson_bru,cell_area_um2,12139.2
urson_bru,core_area_um2,50718
urson_bru,die_area_um2,52694.5
urson_bru,excepted_endpoints,36628
urson_bru,exceptions,25
urson_bru,hold_slack_ns,0.010249
urson_bru,level_drain_cycles,7
urson_bru,max_delays_ns,5.94118
urson_bru,period_ns,0.941176
urson_bru,power_mw,80.4512
urson_bru,setup_slack_ns,0.020031
urson_bru,synth_cells,64187
urson_bru,timed_endpoints,93378
urson_bru,wire_length_um,824404
