# PORT DRIVERS AND LOADS
# No clock is defined, as in sign-off's power run.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
