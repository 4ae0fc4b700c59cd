rtl/car_pkg.sv
rtl/engine_entry.sv
rtl/engine_group.sv
rtl/engine_merge.sv
rtl/layer_engine.sv
tb/car_model_pkg.sv
tb/layer_engine_tb.sv
