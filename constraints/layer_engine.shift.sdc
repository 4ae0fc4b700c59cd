# SPEED GRADE
source constraints/speed_grade.sdc

# PIX_CLK
# The tester shifts at 25 MHz on the same clock port.
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.4 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# MODE
# Every scan cell takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on for the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the reset inactive while shifting, so no register clears in mid-chain.
set_case_analysis 1 [get_ports pix_rst_n]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pix_clk]

# SCAN PORTS
set_input_delay {*}$outside -max 12.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# SEQUENCER AND LOADER INPUTS
set sequencer_inputs [get_ports {seq_tile_start seq_line_start edge_valid edge_record[*]}]
set_input_delay {*}$outside -max $engine_budget $sequencer_inputs
set_input_delay {*}$outside -min 0.0 $sequencer_inputs

# COVERAGE AND STATUS OUTPUTS
set engine_outputs [get_ports {cov_valid cov_bits[*] status_overflow status_odd_line status_busy}]
set_output_delay {*}$outside -max $engine_budget $engine_outputs
set_output_delay {*}$outside -min 0.0 $engine_outputs
