# PINS
source flow/settings/pins/brassica_car_100mhz.tcl

# POWER GRID
set signoff_config   signoff/brassica_car_100mhz.toml   ;# its [power] sources repeat the feed points

# TIMING REPAIR
# The grade keeps 1.0 ns of setup slack at sign-off in every mode. The repair behind the clock
# tree aims past that, hold repair may not spend it, and every repair on the routes keeps
# routed_setup_margin. Without these the route stage's repairs gave the slack of paths that met
# back for area: the strobe cone's buf_6 became a bufbuf_8 (0.2 ns) and the BIST data crossing
# to the collars lost its inv_16.
set setup_margin            1.2
set hold_keeps_setup_margin 1
set routed_setup_margin     1.1

# Delay cells that the routed stage may step down, largest delay first, where a path misses the
# routed setup margin and hold keeps its margin. The last step is a plain buffer, since the
# strobe cone's dlygate4sd2_1 could go to buf_1 with 0.24 ns of hold left at ff_n40C_1v95.
# The flat run counts the strobe budgets from the mean arrival over the partitions' flops as
# well, about 0.2 ns later than the top's, so a strobe path that the top reads at +1.111 ns read
# +0.972 ns flat, behind a dlygate4sd3_1 of 1.16 ns with 0.28 ns of hold to spare at ff. The trim
# therefore aims above the routed margin.
set hold_trim_setup_margin 1.25
set hold_trim_ladders {
    {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd1_1
     sky130_fd_sc_hd__buf_1}
    {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
     sky130_fd_sc_hd__buf_1}
}

# CLOCK BALANCE
# The 100 MHz partition's flops lie 2.31 ns behind its clock pin at ss (2.08 ns at 80 MHz), and
# its scan chains end on input registers whose paths reach the top's scan_out ports. With the
# 80 MHz grade's 0.18 ns the latest of them (u_engine3, scan_out[14]) came 0.159 ns after the
# mean of the top's registers, over the 0.15 ns that port registers may lie from it; with
# 0.12 ns the mean rose to 4.162 ns, over its 4.0 ns. 0.15 ns keeps both (flat clock figures
# with sign-off's parasitics, worst over modes and corners: mean 3.963 ns, chain end +0.147 ns).
set balance_target_offsets {pix_clk 0.15}
