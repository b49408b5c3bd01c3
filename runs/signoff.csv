name,figure,value
westbury,bench_pixels_per_kclock,500
westbury,cell_area_um2,3081.19
westbury,core_area_um2,28196.7
westbury,die_area_um2,76136.6
westbury,excepted_endpoints,11204
westbury,exceptions,5
westbury,hold_slack_ns,0.006353
westbury,max_delays_ns,5.888
westbury,period_ns,0.888
westbury,power_mw,137.16
westbury,setup_slack_ns,0.089077
westbury,synth_cells,12658
westbury,timed_endpoints,30858
westbury,wire_length_um,209708
westbury_1_1,bench_pixels_per_kclock,500
westbury_1_1,cell_area_um2,3094.5
westbury_1_1,core_area_um2,28196.7
westbury_1_1,die_area_um2,76136.6
westbury_1_1,excepted_endpoints,11204
westbury_1_1,exceptions,5
westbury_1_1,hold_slack_ns,0.006354
westbury_1_1,max_delays_ns,5.888
westbury_1_1,period_ns,0.888
westbury_1_1,power_mw,137.163
westbury_1_1,setup_slack_ns,0.030384
westbury_1_1,synth_cells,12700
westbury_1_1,timed_endpoints,30858
westbury_1_1,wire_length_um,212226
westbury_2_0,bench_pixels_per_kclock,500
westbury_2_0,cell_area_um2,3057.44
westbury_2_0,core_area_um2,23394.8
westbury_2_0,die_area_um2,69107
westbury_2_0,excepted_endpoints,11204
westbury_2_0,exceptions,5
westbury_2_0,hold_slack_ns,0.007808
westbury_2_0,max_delays_ns,5.888
westbury_2_0,period_ns,0.888
westbury_2_0,power_mw,136.569
westbury_2_0,setup_slack_ns,0.039377
westbury_2_0,synth_cells,12700
westbury_2_0,timed_endpoints,30858
westbury_2_0,wire_length_um,186782
westbury_3_0,bench_pixels_per_kclock,500
westbury_3_0,cell_area_um2,3097.49
westbury_3_0,core_area_um2,23394.8
westbury_3_0,die_area_um2,69107
westbury_3_0,excepted_endpoints,11204
westbury_3_0,exceptions,5
westbury_3_0,hold_slack_ns,0.007129
westbury_3_0,max_delays_ns,5.8
westbury_3_0,period_ns,0.8
westbury_3_0,power_mw,152.116
westbury_3_0,setup_slack_ns,0.029623
westbury_3_0,synth_cells,12725
westbury_3_0,timed_endpoints,30858
westbury_3_0,wire_length_um,190510
westbury_3_1,bench_pixels_per_kclock,500
westbury_3_1,cell_area_um2,3165.78
westbury_3_1,core_area_um2,23394.8
westbury_3_1,die_area_um2,69107
westbury_3_1,excepted_endpoints,11314
westbury_3_1,exceptions,5
westbury_3_1,hold_slack_ns,0.00699
westbury_3_1,max_delays_ns,5.8
westbury_3_1,period_ns,0.8
westbury_3_1,power_mw,151.672
westbury_3_1,setup_slack_ns,0.045166
westbury_3_1,synth_cells,12735
westbury_3_1,timed_endpoints,31023
westbury_3_1,wire_length_um,194999
westbury_3_2,bench_pixels_per_kclock,500
westbury_3_2,cell_area_um2,3160.87
westbury_3_2,core_area_um2,23394.8
westbury_3_2,die_area_um2,69107
westbury_3_2,excepted_endpoints,11314
westbury_3_2,exceptions,5
westbury_3_2,hold_slack_ns,0.006627
westbury_3_2,max_delays_ns,5.8
westbury_3_2,period_ns,0.8
westbury_3_2,power_mw,151.371
westbury_3_2,setup_slack_ns,0.046349
westbury_3_2,synth_cells,12748
westbury_3_2,timed_endpoints,31023
westbury_3_2,wire_length_um,190926
westbury_tile,bench_pixels_per_kclock,500
westbury_tile,cell_area_um2,3021.24
westbury_tile,core_area_um2,5044.1
westbury_tile,die_area_um2,5125.74
westbury_tile,excepted_endpoints,0
westbury_tile,exceptions,1
westbury_tile,hold_slack_ns,0.008409
westbury_tile,period_ns,0.888
westbury_tile,power_mw,10.3119
westbury_tile,setup_slack_ns,0.025782
westbury_tile,synth_cells,19776
westbury_tile,timed_endpoints,16163
westbury_tile,wire_length_um,88988.5
westbury_tile_3_0,bench_pixels_per_kclock,500
westbury_tile_3_0,cell_area_um2,3027.14
westbury_tile_3_0,core_area_um2,5044.1
westbury_tile_3_0,die_area_um2,5125.74
westbury_tile_3_0,excepted_endpoints,0
westbury_tile_3_0,exceptions,1
westbury_tile_3_0,hold_slack_ns,0.008149
westbury_tile_3_0,period_ns,0.8
westbury_tile_3_0,power_mw,11.736
westbury_tile_3_0,setup_slack_ns,0.01177
westbury_tile_3_0,synth_cells,19776
westbury_tile_3_0,timed_endpoints,16163
westbury_tile_3_0,wire_length_um,89166.5
westbury_tile_3_1,bench_pixels_per_kclock,500
westbury_tile_3_1,cell_area_um2,3040.57
westbury_tile_3_1,core_area_um2,5044.1
westbury_tile_3_1,die_area_um2,5125.74
westbury_tile_3_1,excepted_endpoints,0
westbury_tile_3_1,exceptions,1
westbury_tile_3_1,hold_slack_ns,0.008127
westbury_tile_3_1,period_ns,0.8
westbury_tile_3_1,power_mw,11.6412
westbury_tile_3_1,setup_slack_ns,0.012312
westbury_tile_3_1,synth_cells,19776
westbury_tile_3_1,timed_endpoints,16217
westbury_tile_3_1,wire_length_um,88926.8
