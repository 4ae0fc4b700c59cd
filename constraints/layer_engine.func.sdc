# SPEED GRADE
source constraints/speed_grade.sdc

# PIX_CLK
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
set_clock_uncertainty -setup 0.4 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# MODE
# Scan cells take their functional data in this mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Each side gets half the period less the setup uncertainty, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pix_clk]

# SEQUENCER AND LOADER INPUTS
set sequencer_inputs [get_ports {seq_tile_start seq_line_start edge_valid edge_record[*]}]
set_input_delay {*}$outside -max $engine_budget $sequencer_inputs
set_input_delay {*}$outside -min 0.0 $sequencer_inputs

# RESET
# pix_rst_n comes from the top's reset synchronizer on pix_clk, so recovery and removal are timed against the same budget.
set_input_delay {*}$outside -max $engine_budget [get_ports pix_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports pix_rst_n]

# COVERAGE AND STATUS OUTPUTS
set engine_outputs [get_ports {cov_valid cov_bits[*] status_overflow status_odd_line status_busy}]
set_output_delay {*}$outside -max $engine_budget $engine_outputs
set_output_delay {*}$outside -min 0.0 $engine_outputs

# SCAN PORTS
# Scan ports carry no test data in this mode. They keep the partition budgets, so every path
# stays timed.
set scan_ports_in  [get_ports {scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $engine_budget $scan_ports_in
set_input_delay {*}$outside -min 0.0 $scan_ports_in
set_output_delay {*}$outside -max $engine_budget $scan_ports_out
set_output_delay {*}$outside -min 0.0 $scan_ports_out
