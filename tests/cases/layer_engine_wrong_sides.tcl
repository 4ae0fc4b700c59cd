# Status ports planned on the east edge, where the layout does not put them.
set west_ports {
    pix_clk pix_rst_n seq_tile_start seq_line_start edge_valid edge_record*
    test_mode scan_en scan_in* scan_out*
}
set east_ports {cov_valid cov_bits* status_*}
