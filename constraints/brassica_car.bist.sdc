# SPEED GRADE
source constraints/speed_grade.sdc

# CLOCKS
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks {pix_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {pix_clk hclk}]

# MODE
# BIST runs in functional operation, with scan and test mode off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs reach only the scan data pins of scan cells, which take them while scan_en is
# 1. They are held so that no path starts from them.
set_case_analysis 0 [get_ports {scan_in[*]}]

# During the march every port 0 clock mux has its hclk gate closed, so port 0 of each SRAM and
# its collar registers run on pix_clk. The gate's enable comes through a latch, which the
# timer cannot follow, so the gate's output is held.
set_case_analysis 0 [get_pins {u_collar_*.u_port0_clock_mux.u_gate_a.u_cell/GCLK}]

# During the march the collars' port multiplexers take the BIST controller.
set_case_analysis 1 [get_pins {u_bist_ctrl.active_q*/Q}]

source constraints/brassica_car.common.sdc

# PORT BUDGETS
# The host keeps polling over AHB-Lite and the strobes are still sampled (and ignored).
source /opt/signoff/sdc.tcl
set host_side [at_mean_arrival hclk]
set pixel_side [at_mean_arrival pix_clk]

# HCLK: AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$host_side -max 9.0 $ahb_inputs
set_input_delay {*}$host_side -min 0.0 $ahb_inputs
set_output_delay {*}$host_side -max 8.0 $ahb_outputs
set_output_delay {*}$host_side -min 0.0 $ahb_outputs

# PIX_CLK: STROBES AND REGION CODES
set strobes [get_ports {strobe_tile strobe_line}]
set region_outputs [get_ports {region_code[*] region_valid}]
set_input_delay {*}$pixel_side -max 6.0 $strobes
set_input_delay {*}$pixel_side -min 0.0 $strobes
set_output_delay {*}$pixel_side -max 5.0 $region_outputs
set_output_delay {*}$pixel_side -min 0.0 $region_outputs

# SCAN OUTPUTS
# Scan outputs carry no data in this mode. The tester reads them only while shifting (test
# protocol, section Shift). They keep an output delay from the mean arrival of the chain's own
# clock of 30% of its period, the share that the shift budget takes of the shift period (12.0 of
# 40.0 ns), so they stay timed without counting the clock's insertion delay against them.
set_output_delay {*}$pixel_side -max [expr {0.3 * $pix_period}] $pixel_scan_out
set_output_delay {*}$pixel_side -min 0.0 $pixel_scan_out
set_output_delay {*}$host_side -max 6.0 [get_ports {scan_out[19]}]
set_output_delay {*}$host_side -min 0.0 [get_ports {scan_out[19]}]

# RESETS
# Both resets assert asynchronously and reach only their own two-flop synchronizers here.
# The bound keeps the assertion within one pixel period, and removal is not timed.
set_max_delay $pix_period -ignore_clock_latency -from [get_ports {pix_rst_n hresetn}]
set_false_path -hold -from [get_ports {pix_rst_n hresetn}]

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
    # During the march the port 0 side of every collar runs on pix_clk. A path from hclk to pix_clk
    # is bounded to one pixel period, with hold not timed, where it ends at the first stage of a
    # two-flop synchronizer, at the commit and region table registers, which are loaded once on a
    # synchronized request while the host side holds their inputs, or at an SRAM's port 0 input
    # pins. The host request bus reaches those only through the collars' port 0 multiplexers, which
    # bist_active holds on the BIST controller. Where synthesis built a multiplexer bit from gates
    # that need the select on two inputs at once, the path stays in the structure. The same holds
    # for the port 0 clock gate's enable and the port 0 access flag, which take the host select
    # through those multiplexers. The host side's first-edge flag reaches the port 0 clock gate's
    # enable only through an AND with the mux's hclk side enable, which is low during the march.
    set host_to_pixel_ends [concat $pixel_synchronizer_inputs $held_crossing_data \
        [get_pins {u_sram_*.u_macro/din0* u_sram_*.u_macro/addr0* u_sram_*.u_macro/wmask0* u_sram_*.u_macro/web0 u_sram_*.u_macro/csb0}] \
        [get_pins {u_collar_*.u_port0_gate.u_cell/GATE u_collar_*.port0_accessed_q*/D}]]
    set_max_delay $pix_period -ignore_clock_latency -from [get_clocks hclk] -to $host_to_pixel_ends
    set_false_path -hold -from [get_clocks hclk] -to $host_to_pixel_ends

    # A path from pix_clk to hclk is bounded in the same way where it ends at the first stage of a
    # synchronizer or at the AHB read data register. That register takes the BIST results while
    # they are held (synchronized busy low, done set, pixel side seen running) or once a pixel
    # reset has cleared all of them to zero, and never takes a port 0 capture
    # register while BIST runs, because window reads get ERROR then.
    set pixel_to_host_ends [concat $host_synchronizer_inputs $host_read_data]
    set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to $pixel_to_host_ends
    set_false_path -hold -from [get_clocks pix_clk] -to $pixel_to_host_ends
}
