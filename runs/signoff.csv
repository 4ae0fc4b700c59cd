name,figure,value
brassica_car,bench_bist_cycles,5167
brassica_car,bench_gpixels_per_s,1.28
brassica_car,bench_line_latency_cycles,10
brassica_car,cell_area_um2,200049
brassica_car,core_area_um2,4.94526e+06
brassica_car,die_area_um2,5.03947e+06
brassica_car,excepted_endpoints,7248
brassica_car,exceptions,40
brassica_car,hold_slack_ns,0.125002
brassica_car,max_delays_ns,12.5
brassica_car,period_ns,12.5
brassica_car,power_mw,142.202
brassica_car,setup_slack_ns,1.30063
brassica_car,synth_cells,9533
brassica_car,timed_endpoints,23390
brassica_car,wire_length_um,2.48812e+06
brassica_car_100mhz,bench_bist_cycles,5162
brassica_car_100mhz,bench_gpixels_per_s,1.6
brassica_car_100mhz,bench_line_latency_cycles,10
brassica_car_100mhz,cell_area_um2,206788
brassica_car_100mhz,core_area_um2,4.94526e+06
brassica_car_100mhz,die_area_um2,5.03947e+06
brassica_car_100mhz,excepted_endpoints,7234
brassica_car_100mhz,exceptions,40
brassica_car_100mhz,hold_slack_ns,0.072012
brassica_car_100mhz,max_delays_ns,10
brassica_car_100mhz,period_ns,10
brassica_car_100mhz,power_mw,173.862
brassica_car_100mhz,setup_slack_ns,1.15647
brassica_car_100mhz,synth_cells,9496
brassica_car_100mhz,timed_endpoints,23390
brassica_car_100mhz,wire_length_um,2.47541e+06
layer_engine,bench_cycles,131271
layer_engine,cell_area_um2,154543
layer_engine,core_area_um2,293844
layer_engine,die_area_um2,299860
layer_engine,excepted_endpoints,0
layer_engine,exceptions,7
layer_engine,hold_slack_ns,0.144715
layer_engine,period_ns,12.5
layer_engine,power_mw,14.8239
layer_engine,setup_slack_ns,3.5701
layer_engine,synth_cells,15810
layer_engine,timed_endpoints,16300
layer_engine,wire_length_um,480260
layer_engine_100mhz,bench_cycles,131271
layer_engine_100mhz,cell_area_um2,155356
layer_engine_100mhz,core_area_um2,293844
layer_engine_100mhz,die_area_um2,299860
layer_engine_100mhz,excepted_endpoints,0
layer_engine_100mhz,exceptions,7
layer_engine_100mhz,hold_slack_ns,0.15679
layer_engine_100mhz,period_ns,10
layer_engine_100mhz,power_mw,18.5178
layer_engine_100mhz,setup_slack_ns,2.12743
layer_engine_100mhz,synth_cells,15731
layer_engine_100mhz,timed_endpoints,16300
layer_engine_100mhz,wire_length_um,481440
