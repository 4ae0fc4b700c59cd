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
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# FLOORPLAN
# The utilization target holds for the final layout, with taps. The core is sized so that the
# scan netlist grows by the allowance below (tree, repair, scan_en buffers) and lands on it.
set core_utilization 54.0
set growth_allowance 0.10
set core_aspect      [expr {500.0 / 650.0}]   ;# height over width, one lane of the top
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
