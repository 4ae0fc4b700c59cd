# CLOCKS
create_clock -name pix_clk -period 12.5 [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The fixture's two clocks meet only behind the port 0 clock switch and the synchronizers.
set_clock_groups -asynchronous -group pix_clk -group hclk

# MODE
# Test mode and scan are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# HOST REQUEST BUS
# The request bus leaves the AHB slave's registers, about 2 ns from the clock at the top.
set host_inputs [get_ports {host_en host_write host_wmask* host_addr* host_wdata*}]
set_input_delay -clock hclk -max 2.0 $host_inputs
set_input_delay -clock hclk -min 0.0 $host_inputs
set_output_delay -clock hclk -max 2.0 [get_ports host_rdata*]
set_output_delay -clock hclk -min 0.0 [get_ports host_rdata*]

# LOADER AND BIST
set pixel_inputs [get_ports {rd_en rd_addr* bist_*}]
set_input_delay -clock pix_clk -max 2.0 $pixel_inputs
set_input_delay -clock pix_clk -min 0.0 $pixel_inputs
set pixel_outputs [get_ports {rd_data* fail fail_addr* clock_selected_b}]
set_output_delay -clock pix_clk -max 2.0 $pixel_outputs
set_output_delay -clock pix_clk -min 0.0 $pixel_outputs

# RESETS
set_input_delay -clock pix_clk -max 2.0 [get_ports pix_rst_n]
set_input_delay -clock hclk -max 2.0 [get_ports h_rst_n]
