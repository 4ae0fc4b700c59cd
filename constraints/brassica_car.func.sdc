# SPEED GRADE
source constraints/speed_grade.sdc

# CLOCKS
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks {pix_clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {pix_clk hclk}]

# MODE
# Functional operation keeps scan and test mode off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs reach only the scan data pins of scan cells, which take them while scan_en is
# 1. They are held so that no path starts from them.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Outside BIST every port 0 clock mux has its pix_clk gate closed, so port 0 of each SRAM and
# its collar registers run on hclk. The gate's enable comes through a latch, which the timer
# cannot follow, so the gate's output is held.
set_case_analysis 0 [get_pins {u_collar_*.u_port0_clock_mux.u_gate_b.u_cell/GCLK}]

# Outside BIST the collars' port multiplexers take the host request bus and the loaders.
set_case_analysis 0 [get_pins {u_bist_ctrl.active_q*/Q}]

source constraints/brassica_car.common.sdc

# PORT BUDGETS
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
    # The collars' port 0 registers run on hclk in this mode. The synthesized netlist has no scan
    # cells yet, and the scan data lists are empty there.
    set host_collar_registers [get_cells {
        u_collar_*.dout0_q* u_collar_*.mismatch0_q* u_collar_*.obs0_q* u_collar_*.port0_accessed_q* u_collar_*.port0_first_a_q*
        u_collar_*.u_port0_clock_mux.enable_a* u_collar_*.u_port0_clock_mux.u_*_sync_a.*
    }]
    set host_collar_scan_data [get_pins -of_objects $host_collar_registers -filter "name == SCD"]

    # Scan data pins of every register on pix_clk in this mode: all but the host units' and the
    # collars' port 0 side. Chains are stitched by location, so a chain can also pass from a port 0
    # register (on hclk here) to a loader's register.
    set host_register_names {}
    foreach cell [concat [get_cells {u_ahb_slave.* u_reg_file.* u_host_reset_sync.*}] $host_collar_registers] {
        dict set host_register_names [get_full_name $cell] 1
    }
    set pixel_scan_data {}
    foreach pin [get_pins -of_objects [all_registers] -filter "name == SCD"] {
        if {![dict exists $host_register_names [get_full_name [get_cells -of_objects $pin]]]} {
            lappend pixel_scan_data $pin
        }
    }

    # A path from hclk to pix_clk is bounded to one pixel period, with hold not timed, where it ends
    # at one of these:
    # - the first stage of a two-flop synchronizer
    # - the commit and region table registers, loaded once on a synchronized request while the host
    #   side holds their inputs
    # - the collar's fail flag and first failing address, whose port 0 compare register runs on hclk
    #   outside BIST and holds 0 there
    # - the port 1 capture registers, which the port 0 mask pins reach only through the scan bypass
    #   that test_mode holds off
    # - the scan data pins of registers on pix_clk, where a chain passes from the port 0 side (on
    #   hclk here) to the pixel side, and scan_en holds them off
    set host_to_pixel_ends [concat $pixel_synchronizer_inputs $held_crossing_data \
        [get_pins {u_collar_*.fail_q*/D u_collar_*.fail_addr_q*/D u_collar_*.dout1_q*/D}] \
        $pixel_scan_data]
    set_max_delay $pix_period -ignore_clock_latency -from [get_clocks hclk] -to $host_to_pixel_ends
    set_false_path -hold -from [get_clocks hclk] -to $host_to_pixel_ends

    # A path from pix_clk to hclk is bounded in the same way where it ends at one of these:
    # - the first stage of a two-flop synchronizer
    # - the AHB read data register, which takes the BIST results while the synchronized BIST busy
    #   is low, done is set and the pixel side is seen running, so while they are held, or in the
    #   first hclk cycles of a pixel reset, which has cleared all of them to zero by then
    # - the collar's port 0 compare register (data and reset), which holds 0 outside BIST
    # - the SRAM port 0 chip selects, the port 0 clock gate's enable and the port 0 access flag,
    #   which the BIST enable reaches only through gates that bist_active holds off
    # - the port 0 clock gate's enable, which the pixel side's first-edge flag reaches only through
    #   an AND with the mux's pixel side enable, low in this mode
    # - the scan data pins of the collars' port 0 registers, where a chain passes from the pixel
    #   side to the port 0 side, and scan_en holds them off
    set pixel_to_host_ends [concat $host_synchronizer_inputs $host_read_data \
        [get_pins {u_collar_*.mismatch0_q*/D u_collar_*.mismatch0_q*/RESET_B u_sram_*.u_macro/csb0}] \
        [get_pins {u_collar_*.u_port0_gate.u_cell/GATE u_collar_*.port0_accessed_q*/D}] \
        $host_collar_scan_data]
    set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to $pixel_to_host_ends
    set_false_path -hold -from [get_clocks pix_clk] -to $pixel_to_host_ends
}
