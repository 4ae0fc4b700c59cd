name,figure,value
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
