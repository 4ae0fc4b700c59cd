# PINS
source flow/settings/pins/brassica_car_100mhz.tcl

# POWER GRID
set signoff_config   signoff/brassica_car_100mhz.toml   ;# its [power] sources repeat the feed points

# CLOCK TRUNK
# The engines' clock pins set the grade's mean arrival, and on the relaid top the loader
# channel's met4 trunk wires carried twice release 1.3's coupling at double spacing (0.07 pF on
# pix_trunk_loader and pix_trunk_loader_n), from signal wires on the next tracks. At six times
# the spacing on met4 the coupling fell to 0.03 to 0.04 pF and the engines' flops came about
# 0.05 ns earlier.
set trunk_rule_spacing {met1:met3 *2 met4 *6 met5 *2}

# TIMING REPAIR
# The grade keeps 1.0 ns of setup slack at sign-off in every mode. The repair behind the clock
# tree aims past that, hold repair may not spend it, and every repair on the routes keeps
# routed_setup_margin. Without these the route stage's repairs gave the slack of paths that met
# back for area: the strobe cone's buf_6 became a bufbuf_8 (0.2 ns) and the BIST data crossing
# to the collars lost its inv_16. The routed margin is the hold trim's, since the flat run
# reads the strobe paths about 0.13 ns below the top.
set setup_margin            1.2
set hold_keeps_setup_margin 1
set routed_setup_margin     1.25

# Delay cells that the routed stage may step down, largest delay first, where a path misses the
# trim's setup margin and hold keeps the routed hold margin. The flat run counts the strobe
# budgets from the mean arrival over the partitions' flops as well, and reads the strobe paths
# about 0.1 ns below the top, so the trim aims above the routed margin. clkdlybuf4s50_1 (about
# 0.7 ns at ss) stands between dlygate4sd3_1 (1.15 ns) and dlygate4sd2_1 (0.46 ns): at the
# strobe_tile input register a dlygate4sd3_1 leaves about 0.29 ns of hold at ff_n40C_1v95, a
# clkdlybuf4s50_1 about 0.23 ns and a dlygate4sd2_1 about 0.06 ns, which the routed stage's own
# timing reads under the hold margin. The last step is a plain buffer. A cell in two ladders
# steps down the last one that names it.
set hold_trim_setup_margin 1.25
set hold_trim_ladders {
    {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd2_1
     sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__buf_1}
    {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
     sky130_fd_sc_hd__buf_1}
}

# CLOCK BALANCE
# The 100 MHz partition's flops lie 2.31 ns behind its clock pin at ss (2.08 ns at 80 MHz), and
# its scan chains end on input registers whose paths reach the top's scan_out ports. The offset
# sets both the mean of the top's registers (at most 4.0 ns) and how far such a register lies
# after it (at most 0.15 ns). With the wider trunk spacing, 0.15 ns left the mean at 4.019 ns
# and 0.175 ns gave 3.977 ns with a chain end at +0.151 ns; relaid with 0.165 ns, the engines'
# arrival moved by 0.04 ns and both missed. The window between the two limits is narrower than
# the engines' arrival varies from one layout to the next.
set balance_target_offsets {pix_clk 0.175}
