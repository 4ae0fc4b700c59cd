# SPEED GRADE
source constraints/speed_grade.sdc

# CLOCKS
# The tester shifts both clock ports together at 25 MHz.
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks {pix_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {pix_clk hclk}]

# MODE
# Every scan cell takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode stays on from the first shift to the last capture.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while shifting, so no register clears in mid-chain.
set_case_analysis 1 [get_ports {pix_rst_n hresetn}]

# Test mode holds every port 0 clock mux on pix_clk. The hclk gate's enable is forced low
# ahead of its latch, which the timer cannot follow, so its output is held here.
set_case_analysis 0 [get_pins {u_collar_*.u_port0_clock_mux.u_gate_a.u_cell/GCLK}]

source constraints/brassica_car.common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set host_side [at_mean_arrival hclk]
set pixel_side [at_mean_arrival pix_clk]

# SCAN PORTS
set_input_delay {*}$pixel_side -max 12.0 $pixel_scan_in
set_input_delay {*}$pixel_side -min 0.0 $pixel_scan_in
set_output_delay {*}$pixel_side -max 12.0 $pixel_scan_out
set_output_delay {*}$pixel_side -min 0.0 $pixel_scan_out
set_input_delay {*}$host_side -max 12.0 [get_ports {scan_in[19]}]
set_input_delay {*}$host_side -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$host_side -max 12.0 [get_ports {scan_out[19]}]
set_output_delay {*}$host_side -min 0.0 [get_ports {scan_out[19]}]

# FUNCTIONAL PORTS
# The functional inputs and outputs carry no data while shifting (test protocol, section Shift),
# but the registers behind them still time their data inputs. Each keeps its functional budget
# from the mean arrival of its own clock, so its paths stay timed and the clock's insertion
# delay is not counted against them.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$host_side -max 9.0 $ahb_inputs
set_input_delay {*}$host_side -min 0.0 $ahb_inputs
set_output_delay {*}$host_side -max 8.0 $ahb_outputs
set_output_delay {*}$host_side -min 0.0 $ahb_outputs

set strobes [get_ports {strobe_tile strobe_line}]
set region_outputs [get_ports {region_code[*] region_valid}]
set_input_delay {*}$pixel_side -max 6.0 $strobes
set_input_delay {*}$pixel_side -min 0.0 $strobes
set_output_delay {*}$pixel_side -max 5.0 $region_outputs
set_output_delay {*}$pixel_side -min 0.0 $region_outputs

# CROSSINGS
# Synthesis and the layout flow bound every path between the two clocks instead of the endpoint
# lists below: synthesis keeps the collars and host units as modules, where the flat names match
# nothing, and the layout replaces cells, which drops an exception to a replaced pin. Sign-off
# and the hand-off read the endpoint lists.
if {[info exists ::crossing_bounds] && $::crossing_bounds eq "clocks"} {
    set_max_delay $pix_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks pix_clk]
    set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
    set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
} else {
    # In test mode the port 0 side of every collar runs on pix_clk, so a path from hclk to pix_clk
    # ends at the first stage of a two-flop synchronizer, at the commit and region table registers
    # (loaded once on a synchronized request), or where the host request bus reaches the collar's
    # bypass and observation registers and the SRAM port 0 pins, whose chip selects test mode holds
    # off. No scan chain changes clock, so none of these paths carries shift data. Each is bounded to
    # one pixel period, and hold is not timed.
    set host_to_pixel_ends [concat $pixel_synchronizer_inputs $held_crossing_data \
        [get_pins {u_collar_*.dout0_q*/D u_collar_*.dout1_q*/D u_collar_*.obs0_q*/D}] \
        [get_pins {u_sram_*.u_macro/addr0* u_sram_*.u_macro/din0* u_sram_*.u_macro/web0 u_sram_*.u_macro/wmask0*}]]
    set_max_delay $pix_period -ignore_clock_latency -from [get_clocks hclk] -to $host_to_pixel_ends
    set_false_path -hold -from [get_clocks hclk] -to $host_to_pixel_ends

    # A path from pix_clk to hclk ends at the first stage of a synchronizer or at the AHB read data
    # register, which reads the port 0 capture registers and the BIST results. It is bounded in the
    # same way.
    set pixel_to_host_ends [concat $host_synchronizer_inputs $host_read_data]
    set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to $pixel_to_host_ends
    set_false_path -hold -from [get_clocks pix_clk] -to $pixel_to_host_ends
}
