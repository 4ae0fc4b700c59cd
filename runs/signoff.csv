name,figure,value
brassica_car,bench_bist_cycles,5167
brassica_car,bench_gpixels_per_s,1.28
brassica_car,bench_line_latency_cycles,10
brassica_car,cell_area_um2,201707
brassica_car,core_area_um2,4.80845e+06
brassica_car,die_area_um2,4.90124e+06
brassica_car,excepted_endpoints,7396
brassica_car,exceptions,40
brassica_car,hold_slack_ns,0.119064
brassica_car,max_delays_ns,12.5
brassica_car,period_ns,12.5
brassica_car,power_mw,73.9385
brassica_car,setup_slack_ns,1.46706
brassica_car,synth_cells,9716
brassica_car,timed_endpoints,23936
brassica_car,wire_length_um,2.43333e+06
brassica_car_100mhz,bench_bist_cycles,5162
brassica_car_100mhz,bench_gpixels_per_s,1.6
brassica_car_100mhz,bench_line_latency_cycles,10
brassica_car_100mhz,cell_area_um2,211280
brassica_car_100mhz,core_area_um2,4.80845e+06
brassica_car_100mhz,die_area_um2,4.90124e+06
brassica_car_100mhz,excepted_endpoints,7398
brassica_car_100mhz,exceptions,40
brassica_car_100mhz,hold_slack_ns,0.13799
brassica_car_100mhz,max_delays_ns,10
brassica_car_100mhz,period_ns,10
brassica_car_100mhz,power_mw,92.3623
brassica_car_100mhz,setup_slack_ns,1.1944
brassica_car_100mhz,synth_cells,9649
brassica_car_100mhz,timed_endpoints,23937
brassica_car_100mhz,wire_length_um,2.50204e+06
layer_engine,bench_cycles,131271
layer_engine,cell_area_um2,138622
layer_engine,core_area_um2,262752
layer_engine,die_area_um2,268412
layer_engine,excepted_endpoints,0
layer_engine,exceptions,7
layer_engine,hold_slack_ns,0.140863
layer_engine,period_ns,12.5
layer_engine,power_mw,4.8115
layer_engine,setup_slack_ns,3.85132
layer_engine,synth_cells,12685
layer_engine,timed_endpoints,16516
layer_engine,wire_length_um,410046
layer_engine_100mhz,bench_cycles,131271
layer_engine_100mhz,cell_area_um2,139545
layer_engine_100mhz,core_area_um2,262752
layer_engine_100mhz,die_area_um2,268412
layer_engine_100mhz,excepted_endpoints,0
layer_engine_100mhz,exceptions,7
layer_engine_100mhz,hold_slack_ns,0.13776
layer_engine_100mhz,period_ns,10
layer_engine_100mhz,power_mw,6.2848
layer_engine_100mhz,setup_slack_ns,2.15963
layer_engine_100mhz,synth_cells,12623
layer_engine_100mhz,timed_endpoints,16516
layer_engine_100mhz,wire_length_um,400443
