# DESIGN
set design_top      layer_engine
set design_modes    {func shift capture}
set main_mode       func
set power_net       vccd1
set ground_net      vssd1

# LIBRARY
set site_name       unithd
set tap_cell        sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance    14.0
# The clock gates stay at the RTL's strength: repair had cut 63 of the 72 to sdlclkp_1 and _2,
# whose slower edges added to the partition's insertion delay.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__dlclkp_*
}

# FLOORPLAN
# The utilization target holds for the final layout, with taps. The outline is frozen at the
# size that the sign-off pass reached: the scan netlist grown by the allowance below (tree,
# repair, scan_en buffers) lands on the target in it. The floorplan prints the size that the
# cell area would give, for comparison.
set core_width       552.00                   ;# um, 1,200 sites
set core_height      476.00                   ;# um, 175 rows
set core_utilization 54.0
set growth_allowance 0.04                    ;# measured on the first routed pass: 51.2% final with 0.10
set core_margin      2.72                     ;# die edge to rows, at least one row height
set utilization_tolerance 2.0                 ;# points, for the floorplan check
set macro_orientations {}                     ;# no macros in the partition

# PINS
# Inputs and control face the sequencer and loaders in the west strip of the top. Status pulses
# go to the sequencer's event flags in the same strip, so they leave west too. Coverage runs east
# toward the region combiner.
set pin_layer_horizontal met3
set pin_layer_vertical   met2
set clock_port           pix_clk
set west_ports {
    pix_clk pix_rst_n seq_tile_start seq_line_start edge_valid edge_record*
    status_overflow status_odd_line status_busy test_mode scan_en scan_in* scan_out*
}
set east_ports       {cov_valid cov_bits*}
set ordered_buses    {edge_record cov_bits}
set pin_corner_keepout 10.0

# POWER GRID
# Partition straps on met4 are the block's power pins. The top lands met5 straps on them.
set power_pin_layer  met4
set rail_width       0.48
set strap_width      1.6
set strap_pitch      55.2    ;# 60 met4 tracks per pair of straps
set strap_offset     13.8

# ROUTING
set min_routing_layer met1
set max_routing_layer met4
set route_adjustment  0.2
set clock_routing_layers met3-met4   ;# clock trunks on the thicker layers

# PARITY GROUP CLUSTERS
# Each parity group holds its eight entries and their F1 word. The groups sit in a grid, group 0
# at the south-west corner and the south row first, in the order of the lowest-free-entry chain.
# The floorplan picks the column count that gives the squarest boxes (three columns for six
# groups, four for eight). A west strip holds the input registers and line control, an east
# strip the F2 merge and output registers. The boxes hold only the first global placement: they
# seed compact clusters and leave repair and the clock tree free later. Against a free placement
# the grid cost 1.6% of wire at eight groups, where full-width bands had cost 9% at six.
set group_cell_pattern {^u_group\\?\[([0-9]+)\\?\]\.u_slice[./]}   ;# escaped or plain brackets
set east_cell_patterns {{^u_merge[./]} {^cov_}}
set strip_min_width    10.0

# PLACEMENT
set place_density     0.62
set place_seed        1

# SCAN
set scan_chain_count   4
set scan_max_length    800
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_cell_map {
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
}
set scan_out_buffer      sky130_fd_sc_hd__buf_2
set scan_enable_buffer   sky130_fd_sc_hd__buf_4
set scan_enable_fanout   24
set sync_first_stages    {}   ;# no synchronizer in the partition

# CORNERS
# Corner name and the environment variable with its cell Liberty file.
set repair_corners {
    ss_100C_1v60 LIB_SLOW
    ff_n40C_1v95 LIB_FAST
}

# CLOCK TREE
# Sign-off holds the registers on port paths to 250 ps of the mean arrival (2% of 12.5 ns), so
# the tree is bounded well inside that and the builder spends no skew on timing.
set cts_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_skew     0.15
set cts_max_sink_slew 0.30   ;# ns at the slow corner, where sign-off allows 0.15 ns at typical
set clock_gate_pattern {sky130_fd_sc_hd__*lclkp_*}
set gated_tree_options {-sink_clustering_size 64 -sink_clustering_max_diameter 250}
set tie_cell         sky130_fd_sc_hd__conb_1
set port_buffer      sky130_fd_sc_hd__buf_2   ;# the driver that the port budgets assume

# TIMING REPAIR
# The hold margin on estimated wires covers the gap to the min-RC extraction of sign-off at the
# fast corner. The setup margin keeps room for the routed wires.
set setup_margin           0.3
set estimated_hold_margin  0.15
set routed_hold_margin     0.05
set repair_free_ports      {scan_en test_mode}

# ROUTE
# Crowded met1 and met2 near the pins make detailed routing slow, so global routing takes more
# capacity off those layers than off the upper two.
set route_layer_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set antenna_diode           sky130_fd_sc_hd__diode_2
set antenna_ratio_margin    30
set metal_hole_min_area    0.2   ;# um2, the kit's m4.7

# EXTRACTION
# Routed timing uses the kit's rule files as sign-off does: max RC at the slow corner, min RC at
# the fast one, nominal at typical.
set extraction_corners {
    ss_100C_1v60 rules.openrcx.sky130A.max.calibre
    tt_025C_1v80 rules.openrcx.sky130A.nom.calibre
    ff_n40C_1v95 rules.openrcx.sky130A.min.calibre
}

# The timing views are extracted with the kit's cut resistances (those of its nominal technology
# LEF) and the rule file scaled per metal by the ratio of sign-off's capacitance to this flow's,
# fitted over every net of both grades' partitions (runs/clock_trunk.rst, section Extraction
# against sign-off). The views' clock insertion delay then lies within 0.003 ns of sign-off's,
# where the platform's extraction left it up to 0.031 ns early. The partition's own layout keeps
# the platform's extraction, so its layout stays as released.
set view_extraction_cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set view_extraction_scales {
    ss_100C_1v60 {met1 0.872 met2 0.954 met3 1.035 met4 1.137}
    tt_025C_1v80 {met1 0.909 met2 0.967 met3 1.074 met4 1.193}
    ff_n40C_1v95 {met1 0.922 met2 0.976 met3 1.083 met4 1.201}
}

# FINISH
# Plain fill cells only. They carry no metal but the rails, so they go in after detailed routing
# without touching any wire.
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set netlist_skip_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
    sky130_fd_sc_hd__tapvpwrvgnd_1
}

# VIEWS
# Corner name and the environment variable with its cell Liberty file. Each view is written in a
# session with its own corner alone, because with several corners loaded every view takes the
# slow corner's clock-to-output.
set view_corners {
    ss_100C_1v60 LIB_SLOW
    tt_025C_1v80 LIB_TYPICAL
    ff_n40C_1v95 LIB_FAST
}
