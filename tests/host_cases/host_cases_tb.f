--timescale 1ns/1ps
+define+FUNCTIONAL
+define+UNIT_DELAY=
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/car_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/handshake_source.sv
rtl/handshake_sink.sv
rtl/event_sender.sv
rtl/event_receiver.sv
rtl/ahb_slave.sv
rtl/reg_file.sv
rtl/host_bridge_pix.sv
rtl/tile_sequencer.sv
rtl/edge_loader.sv
rtl/engine_entry.sv
rtl/engine_group.sv
rtl/engine_merge.sv
rtl/layer_engine.sv
rtl/sram_512x32.sv
rtl/mem_collar.sv
rtl/bist_ctrl.sv
rtl/region_combiner.sv
rtl/brassica_car.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
tb/car_model_pkg.sv
tb/car_tb_pkg.sv
tests/host_cases/host_cases_tb.sv
