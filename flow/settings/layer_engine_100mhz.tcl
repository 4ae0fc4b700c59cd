# FLOORPLAN
# The 100 MHz grade starts from the release outline. Spare cells and the larger repeaters of the
# shorter period may grow it, in height first (specification, section Speed grades).
set core_width       552.00                   ;# um, 1,200 sites
set core_height      476.00                   ;# um, 175 rows

# SPARE CELLS
# One cluster at the centre of each parity group's box and one in each strip. Points are die
# coordinates in um, and every spare must end within spare_radius of its point.
set spare_prefix  spare_
set spare_kinds {
    sky130_fd_sc_hd__inv_2   sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__xor2_2
    sky130_fd_sc_hd__mux2_2  sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__dfrtp_1
}
set spare_radius  30.0
set spare_clusters {
    group0 {79.35 121.04}    group1 {212.29 121.04}   group2 {345.23 121.04}   group3 {478.17 121.04}
    group4 {79.35 359.04}    group5 {212.29 359.04}   group6 {345.23 359.04}   group7 {478.17 359.04}
    west   {16.00 240.72}    east   {541.68 240.72}
}
