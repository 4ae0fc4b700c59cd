# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM MACROS
# The macros have a typical view only. Each sign-off corner scales it by its own factors, late
# and early delay, setup and hold, from the record "SRAM timing derate" (section Factors). They
# keep sign-off's 10% around the scaled delay, so no factor is nearer 1.0 than 10%. The hold
# factor stays at 1.10 at every corner, because the sibling's views give the same hold times at
# all of them. The view's hold times are negative, and the timer takes the 10% off their size.
set sram_derates {
    ss_100C_1v60 {1.48 0.90 1.48 1.10}
    tt_025C_1v80 {1.10 0.90 1.10 1.10}
    ff_n40C_1v95 {1.10 0.73 1.10 1.10}
}

# Sign-off times one corner per session and names it. Synthesis and the layout's repairs load
# several corners in one session, and take the widest factor of each kind over all corners.
if {[info exists ::env(SIGNOFF_CORNER)]} {
    if {![dict exists $sram_derates $::env(SIGNOFF_CORNER)]} {
        error "no SRAM derate for corner $::env(SIGNOFF_CORNER)"
    }
    lassign [dict get $sram_derates $::env(SIGNOFF_CORNER)] sram_late sram_early sram_setup sram_hold
} else {
    # Loop names are kept apart from the sourcing scripts' own, such as corner.
    lassign {0 2 0 0} sram_late sram_early sram_setup sram_hold
    foreach sram_factors [dict values $sram_derates] {
        set sram_late  [expr {max($sram_late, [lindex $sram_factors 0])}]
        set sram_early [expr {min($sram_early, [lindex $sram_factors 1])}]
        set sram_setup [expr {max($sram_setup, [lindex $sram_factors 2])}]
        set sram_hold  [expr {max($sram_hold, [lindex $sram_factors 3])}]
    }
}

set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay $sram_early $sram_cell
set_timing_derate -late -cell_delay $sram_late $sram_cell
set_timing_derate -early -cell_check $sram_hold $sram_cell
set_timing_derate -late -cell_check $sram_setup $sram_cell

# SLEW
# The SRAM address and mask pins carry a 0.04 ns limit that no kit cell meets, and are held to
# this one instead. It is a third of the kit's own default, so that the SRAM's setup tables
# are not stretched far, and the collar's drivers beside the pins reach it.
set_max_transition 0.5 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SCAN PORTS
# Chain 19 shifts on hclk, the other chains on pix_clk.
set pixel_scan_in [get_ports {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
    scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]
}]
set pixel_scan_out [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
    scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]
}]

# CROSSING ENDPOINTS
# hclk and pix_clk are asynchronous. Each mode bounds a path between them only where it ends at
# a pin of a kind that its reason names, so that a crossing of any other kind stays timed.
# Each list holds pins of one clock only, so that an exception from the other clock to it takes
# no path inside one clock.
set pixel_synchronizer_inputs [get_pins {u_host_bridge_pix.*sync*.stage1*/D u_collar_*.u_port0_clock_mux.u_enable_a_sync_b.stage1*/D}]
set host_synchronizer_inputs  [get_pins {u_reg_file.*sync*.stage1*/D u_collar_*.u_port0_clock_mux.u_*_sync_a.stage1*/D}]
set held_crossing_data  [get_pins {u_host_bridge_pix.commit_bank*/D u_host_bridge_pix.commit_count*/D u_host_bridge_pix.table_pending*/D}]
set host_read_data      [get_pins {u_ahb_slave.ahb_hrdata*/D}]
