--timescale 1ns/1ps
+define+FUNCTIONAL
+define+UNIT_DELAY=
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sram_512x32.sv
rtl/mem_collar.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
tests/collar/collar_tb.sv
