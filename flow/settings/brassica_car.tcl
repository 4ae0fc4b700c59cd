# DESIGN
set design_top      brassica_car
set design_modes    {func bist shift capture}
set main_mode       func
set power_net       vccd1
set ground_net      vssd1

# LIBRARY
set site_name       unithd
set tap_cell        sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance    14.0
# Repair may not add the smallest repeaters. One of them (inv_1) drove 130 um of the scan enable
# tree, where sign-off read 0.69 ns of slew against 0.5 and this flow's timer less. The clock
# gates keep the RTL's strength.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__buf_1
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__dlclkp_*
}

# STAGE SCRIPTS
# The top's outline follows from its macros, so the floorplan stage takes these in place of the
# partition's area-driven outline, pin and grid steps.
set outline_script  flow/top_macros.tcl
set pin_script      flow/top_pins.tcl
set pdn_script      flow/top_pdn.tcl

# MACROS
set sram_master     sky130_sram_2kbyte_1rw1r_32x512_8
set engine_master   layer_engine
set sram_pattern    {u_sram_l([0-9])_b([0-9])}     ;# layer, bank
set engine_pattern  {u_engine([0-9])}              ;# layer
set sram_row_orientations {R0 MX R0 MX}            ;# row r holds layer r, row 0 at the south
set macro_orientations {
    u_sram_l0_* R0  u_sram_l1_* MX  u_sram_l2_* R0  u_sram_l3_* MX  u_engine* R0
}

# OUTLINE
# Widths run west to east, heights south to north. Channel figures are minimums: each SRAM is
# then moved north until its top edge sits just above a global-route gcell edge, a position
# known to route on sky130 where edges 2.5 um and 3.6 um above the line overflowed. The inner
# gap and the channel between rows 1 and 2 are wider than first planned, because global routes
# of the top overflowed there.
set core_margin            10.0
set west_strip_width       130.0
set inner_gap_width        80.0   ;# host and BIST buses run north and south here
set loader_channel_width   90.0
set east_strip_width       70.0
set port0_channel_height   60.0   ;# below row 0 and above row 3
set port0_middle_height    150.0  ;# between rows 1 and 2, the port 0 side of four collars
set port1_channel_height   70.0   ;# between rows 0 and 1, and between rows 2 and 3
set engine_channel_height  24.0   ;# nine rows, the region table crosses the middle one
set engine_channel_max     25.0
set gcell_pitch            6.9    ;# 15 met2 tracks
set sram_top_above_gcell   {0.8 1.5}

# KEEP-OUTS
# Rows end one halo from every macro. Row pieces narrower than a tap spacing get no tap, so
# every macro edge lies on the core edge or leaves at least tap_row_min of rows.
set macro_halo             {2.76 2.72}
set tap_row_min            14.0
set channel_mouth_depth    40.0   ;# soft blockage at each open end of an SRAM channel
set collar_side_width      20.0   ;# collar rows beside the west and east edges of the SRAM block
set west_strip_cells {
    u_ahb_slave.* u_reg_file.* u_host_bridge_pix.* u_tile_sequencer.* u_bist_ctrl.*
    u_pix_reset_sync.* u_host_reset_sync.*
}

# PINS
# Horizontal pins on met3, as on the partitions, since all top ports sit on the west and east
# edges. Each grade keeps the pins of its release 1.1 layout, whose table places every signal pin
# at the floorplan (flow/top_pins.tcl). The floorplan note's section Pins gives the plan that
# release followed: clocks at mid-height, the host, strobe, reset and test ports in a band in
# front of the port 0 channel between rows 1 and 2, each lane's scan ports at that lane, and the
# region codes centred on the engine column.
set pin_layer_horizontal met3
set clock_ports          {pix_clk hclk}
set west_ports {
    pix_clk pix_rst_n hclk hresetn ahb_* strobe_* test_mode scan_en scan_in* scan_out*
}
set east_ports           {region_code* region_valid}
source flow/settings/pins/brassica_car.tcl

# POWER GRID
# met1 rails and met4 straps feed the top's rows. met5 straps cross the whole die, land on the
# SRAM rings' met4 sides and on the partitions' met4 straps, and are fed at both ends. A met5
# pair fits inside every SRAM channel (pitch plus width under the 54.5 um of rows in a 60 um
# channel), and a met4 pair inside every row piece of 29 um or more. Both pitches are an even
# number of tracks, so the straps of both nets land on tracks.
set power_pin_layer        met5
set rail_width             0.48
set strap_width            1.6
set strap_pitch            27.6    ;# 30 met4 tracks
set strap_offset           13.8
set top_strap_width        3.2
set top_strap_pitch        47.6    ;# 14 met5 tracks
set top_strap_offset       11.9
set signoff_config         signoff/brassica_car.toml   ;# its [power] sources repeat the feed points

# ROUTING
set min_routing_layer met1
set max_routing_layer met5
set route_adjustment  0.2   ;# the placement report's quick global route

# PLACEMENT
set place_density     0.60
set place_seed        1

# SCAN
# Four of the twenty chains are the top's own, on scan_in[19:16] and scan_out[19:16]. The
# partitions' chains pass through the top from scan_in[15:0] to scan_out[15:0].
set scan_chain_count   4
set scan_first_chain   16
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
set sync_first_stages    {*.stage1$*}   ;# first flop of every sync_cell
set scan_chain_clocks    {pix_clk pix_clk pix_clk hclk}   ;# ports 16 to 19
set scan_test_clock_order {pix_clk hclk}   ;# test mode holds every port 0 clock mux on pix_clk
set clock_gate_pattern   {sky130_fd_sc_hd__*lclkp_*}

# SPARE CELLS
# Clusters along the west strip (host, register file, sequencer, BIST), one beside each lane's
# loader, one in the port 0 channel of each collar, and one by the region combiner. Points are
# written against the placed macros (flow/anchors.tcl), and every spare must end within
# spare_radius of its point. Both grades carry the same set.
set spare_prefix  spare_
set spare_kinds {
    sky130_fd_sc_hd__inv_2   sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__xor2_2
    sky130_fd_sc_hd__mux2_2  sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__dfrtp_1
}
set spare_radius  30.0
set spare_clusters {
    host         {{$core_x0 + 54.9} {$middle_y - 18.7}}
    register     {{$core_x0 + 54.9} {$middle_y + 101.3}}
    sequencer    {{$core_x0 + 54.9} {$middle_y - 118.7}}
    bist         {{$core_x0 + 54.9} {$middle_y - 228.7}}
    loader0      {{$loader_x + 7.2} {$lane0_y + 161.2}}
    loader1      {{$loader_x + 7.2} {$lane1_y + 159.2}}
    loader2      {{$loader_x + 7.2} {$lane2_y - 148.7}}
    loader3      {{$loader_x + 7.2} {$lane3_y - 168.6}}
    collar_l0_b0 {{$column0_x0 + 389.2} {$row0_y0 - 33.2}}
    collar_l0_b1 {{$column1_x0 + 165.6} {$row0_y0 - 33.2}}
    collar_l1_b0 {{$column0_x0 + 389.2} {$middle_y - 48.7}}
    collar_l1_b1 {{$column1_x0 + 165.6} {$middle_y - 48.7}}
    collar_l2_b0 {{$column0_x0 + 389.2} {$middle_y + 48.3}}
    collar_l2_b1 {{$column1_x0 + 165.6} {$middle_y + 48.3}}
    collar_l3_b0 {{$column0_x0 + 389.2} {$row3_y1 + 31.8}}
    collar_l3_b1 {{$column1_x0 + 165.6} {$row3_y1 + 31.8}}
    region       {{$east_x + 0.9} {$middle_y + 1.3}}
}

# CLOCK TRUNK
# Each clock runs from its west pin on a trunk of the largest clock buffers, laid by the
# floorplan before placement. Nodes are points written against the placed macros
# (flow/anchors.tcl) with their parent, in the order they are laid. The pixel trunk runs east along the channel between rows 1 and 2 to the inner gap
# and the loader channel, and splits there north and south. Taps end it, one for the west strip,
# each SRAM row, each loader lane and the east strip, and the tree builder builds only the leaves
# below them. The engines' clock pins and the port 0 clock muxes hang on nodes directly, so that
# the muxes can be timed early by the mux and its own leaves. The floorplan note's section Clock
# structure gives the delay budget.
set trunk_node_cells   {inv sky130_fd_sc_hd__clkinv_16 inv8 sky130_fd_sc_hd__clkinv_8 buf sky130_fd_sc_hd__clkbuf_16}
set trunk_tap_cells    {inv sky130_fd_sc_hd__clkinv_4 buf sky130_fd_sc_hd__clkbuf_4}   ;# each drives the first cell of its leaf tree
set trunk_rule_name    clock_trunk
set trunk_rule_width   {met1:met4 *2}
set trunk_rule_spacing {met1:met5 *2}
set trunk_layers       met4-met5
# Most nodes are inverters, which take about half the delay of a buffer over the same wire
# (0.21 against 0.39 ns at the slow corner for 650 um of met5). Routed trunk wires carry about
# 0.25 fF/um with their rule, half again the placement estimate, so each node drives at most
# about 1,000 um: a root wire of 2.3 mm read 0.75 pF and 1.1 ns of slew at its far end. The
# engines' clock pins, which set the arrival that every other group is delayed to, lie behind
# four inverters (root, east, loader and the loader channel's halves). A buffer at each clock
# pin drives the roots, since the port's own driver took 0.48 ns and gave 0.68 ns of slew into
# two clkinv_16 inputs. The port 0 clock muxes take each clock from a driver of their own on a
# second root, because the mux and its leaves add about 1.9 ns. A buffer also stands where a
# branch must keep the clock's polarity. Every sink lies behind an even number of inverters,
# which the floorplan checks.
set clock_trunk {
    pix_trunk_port        port:pix_clk         {$core_x0 + 3.9}      {$middle_y + 16.3}  buf
    pix_trunk_root        pix_trunk_port       {$core_x0 + 19.9}     {$middle_y + 5.3}   inv
    pix_trunk_east        pix_trunk_root       {$column0_x1 - 23.9}  {$middle_y + 12.3}  inv
    pix_trunk_loader      pix_trunk_east       {$loader_x - 0.8}     {$middle_y + 12.3}  inv
    pix_trunk_loader_s    pix_trunk_loader     {$loader_x - 0.8}     {$lane1_y + 6.2}    inv
    pix_trunk_loader_n    pix_trunk_loader     {$loader_x - 0.8}     {$lane2_y + 10.3}   inv
    pix_trunk_east_strip  pix_trunk_loader     {$engine_x + 0.5}     {$middle_y - 2.7}   inv
    pix_trunk_gap         pix_trunk_root       {$gap_x - 6.1}        {$middle_y + 51.3}  inv
    pix_trunk_channel_s   pix_trunk_gap        {$gap_x - 6.1}        {$south_y - 0.4}    inv
    pix_trunk_channel_n   pix_trunk_gap        {$gap_x - 6.1}        {$north_y}          inv
    pix_trunk_root_west   pix_trunk_port       {$core_x0 + 19.9}     {$middle_y + 26.3}  inv
    pix_trunk_west        pix_trunk_root_west  {$core_x0 + 109.9}    {$middle_y + 5.3}   inv8
    pix_trunk_mux_west_s  pix_trunk_root_west  {$core_x0 + 109.9}    {$middle_y - 18.7}  inv8
    pix_trunk_mux_west_n  pix_trunk_root_west  {$core_x0 + 109.9}    {$middle_y + 31.3}  inv8
    pix_trunk_mux_gap_s   pix_trunk_root_west  {$gap_x - 6.1}        {$middle_y - 18.7}  inv8
    pix_trunk_mux_gap_n   pix_trunk_root_west  {$gap_x - 6.1}        {$middle_y + 31.3}  inv8
    hclk_trunk_port       port:hclk            {$core_x0 + 3.9}      {$middle_y - 14.7}  buf
    hclk_trunk_root       hclk_trunk_port      {$core_x0 + 19.9}     {$middle_y - 28.7}  inv
    hclk_trunk_west       hclk_trunk_root      {$core_x0 + 109.9}    {$middle_y - 14.7}  inv8
    hclk_trunk_mux_west_s hclk_trunk_root      {$core_x0 + 109.9}    {$middle_y - 38.7}  inv8
    hclk_trunk_mux_west_n hclk_trunk_root      {$core_x0 + 109.9}    {$middle_y + 51.3}  inv8
    hclk_trunk_east1      hclk_trunk_root      {$column0_x0 + 299.2} {$middle_y - 14.7}  inv
    hclk_trunk_mux_gap_s  hclk_trunk_east1     {$gap_x - 6.1}        {$middle_y - 38.7}  buf
    hclk_trunk_mux_gap_n  hclk_trunk_east1     {$gap_x - 6.1}        {$middle_y + 71.3}  buf
}
# Taps are buffers, or inverters where their parent leaves the clock inverted. A sink may go to
# any tap of its clock whose patterns name it, and at the clock tree stage it moves to the nearest
# of them, so each leaf tree spans a few hundred um. The port 1 channels hold the read data
# capture registers of two rows each, and the channel between rows 1 and 2 the collars' status
# registers beside the west strip's units.
set clock_taps {
    pix_tap_west_s   pix_trunk_west       {$core_x0 + 69.9}     {$middle_y - 238.7} {u_tile_sequencer.* u_bist_ctrl.* u_host_bridge_pix.* u_pix_reset_sync.*}
    pix_tap_west_n   pix_trunk_west       {$core_x0 + 69.9}     {$middle_y + 191.3} {u_tile_sequencer.* u_bist_ctrl.* u_host_bridge_pix.* u_pix_reset_sync.*}
    pix_tap_middle1  pix_trunk_root       {$column0_x0 + 189.2} {$middle_y + 1.3}   {u_collar_* u_tile_sequencer.* u_bist_ctrl.* u_host_bridge_pix.*}
    pix_tap_middle2  pix_trunk_root       {$column0_x0 + 479.2} {$middle_y + 1.3}   {u_collar_* u_tile_sequencer.* u_bist_ctrl.* u_host_bridge_pix.*}
    pix_tap_middle3  pix_trunk_east       {$column1_x0 + 145.6} {$middle_y + 1.3}   {u_collar_*}
    pix_tap_south1   pix_trunk_channel_s  {$column0_x0 + 189.2} {$south_y - 0.4}    {u_collar_l0_* u_collar_l1_* u_sram_l0_* u_sram_l1_*}
    pix_tap_south2   pix_trunk_channel_s  {$column0_x0 + 479.2} {$south_y - 0.4}    {u_collar_l0_* u_collar_l1_* u_sram_l0_* u_sram_l1_*}
    pix_tap_south3   pix_trunk_channel_s  {$column1_x0 + 145.6} {$south_y - 0.4}    {u_collar_l0_* u_collar_l1_* u_sram_l0_* u_sram_l1_*}
    pix_tap_south4   pix_trunk_channel_s  {$column1_x0 + 445.6} {$south_y - 0.4}    {u_collar_l0_* u_collar_l1_* u_sram_l0_* u_sram_l1_*}
    pix_tap_north1   pix_trunk_channel_n  {$column0_x0 + 189.2} {$north_y}          {u_collar_l2_* u_collar_l3_* u_sram_l2_* u_sram_l3_*}
    pix_tap_north2   pix_trunk_channel_n  {$column0_x0 + 479.2} {$north_y}          {u_collar_l2_* u_collar_l3_* u_sram_l2_* u_sram_l3_*}
    pix_tap_north3   pix_trunk_channel_n  {$column1_x0 + 145.6} {$north_y}          {u_collar_l2_* u_collar_l3_* u_sram_l2_* u_sram_l3_*}
    pix_tap_north4   pix_trunk_channel_n  {$column1_x0 + 445.6} {$north_y}          {u_collar_l2_* u_collar_l3_* u_sram_l2_* u_sram_l3_*}
    pix_tap_loader0  pix_trunk_loader_s   {$loader_x - 0.8}     {$lane0_y + 177.2}  {u_loader0.*}
    pix_tap_loader1  pix_trunk_loader_s   {$loader_x - 0.8}     {$lane1_y + 156.2}  {u_loader1.*}
    pix_tap_loader2  pix_trunk_loader_n   {$loader_x - 0.8}     {$lane2_y - 144.7}  {u_loader2.*}
    pix_tap_loader3  pix_trunk_loader_n   {$loader_x - 0.8}     {$lane3_y - 165.6}  {u_loader3.*}
    pix_tap_east     pix_trunk_east_strip {$east_x - 0.1}       {$middle_y - 8.7}   {u_region_combiner.*}
    hclk_tap_west_s  hclk_trunk_west      {$core_x0 + 49.9}     {$middle_y - 108.7} {u_ahb_slave.* u_reg_file.* u_host_reset_sync.*}
    hclk_tap_west_n  hclk_trunk_west      {$core_x0 + 49.9}     {$middle_y + 141.3} {u_ahb_slave.* u_reg_file.* u_host_reset_sync.*}
    hclk_tap_collars hclk_trunk_east1     {$column0_x0 + 459.2} {$middle_y + 31.3}  {u_collar_*}
}
# Pins that hang on a node directly, by pin name. The port 0 clock muxes take each clock from a
# driver of their own on the root's wire, since the mux and its leaves add about 1.9 ns.
set clock_trunk_pins {
    pix_trunk_loader_s    {u_engine0/pix_clk u_engine1/pix_clk}
    pix_trunk_loader_n    {u_engine2/pix_clk u_engine3/pix_clk}
    pix_trunk_mux_west_s  {u_collar_l0_b0.u_port0_clock_mux.u_gate_b.u_cell/CLK u_collar_l1_b0.u_port0_clock_mux.u_gate_b.u_cell/CLK}
    pix_trunk_mux_west_n  {u_collar_l2_b0.u_port0_clock_mux.u_gate_b.u_cell/CLK u_collar_l3_b0.u_port0_clock_mux.u_gate_b.u_cell/CLK}
    pix_trunk_mux_gap_s   {u_collar_l0_b1.u_port0_clock_mux.u_gate_b.u_cell/CLK u_collar_l1_b1.u_port0_clock_mux.u_gate_b.u_cell/CLK}
    pix_trunk_mux_gap_n   {u_collar_l2_b1.u_port0_clock_mux.u_gate_b.u_cell/CLK u_collar_l3_b1.u_port0_clock_mux.u_gate_b.u_cell/CLK}
    hclk_trunk_mux_west_s {u_collar_l0_b0.u_port0_clock_mux.u_gate_a.u_cell/CLK u_collar_l1_b0.u_port0_clock_mux.u_gate_a.u_cell/CLK}
    hclk_trunk_mux_west_n {u_collar_l2_b0.u_port0_clock_mux.u_gate_a.u_cell/CLK u_collar_l3_b0.u_port0_clock_mux.u_gate_a.u_cell/CLK}
    hclk_trunk_mux_gap_s  {u_collar_l0_b1.u_port0_clock_mux.u_gate_a.u_cell/CLK u_collar_l1_b1.u_port0_clock_mux.u_gate_a.u_cell/CLK}
    hclk_trunk_mux_gap_n  {u_collar_l2_b1.u_port0_clock_mux.u_gate_a.u_cell/CLK u_collar_l3_b1.u_port0_clock_mux.u_gate_a.u_cell/CLK}
}
set cts_leaf_options {-sink_clustering_size 24 -sink_clustering_max_diameter 150}

# Delay cells that bring each trunk group to its clock's latest one, with their nominal delay at
# the slow corner in ns, largest first. Groups within the tolerance get none.
set balance_clocks      {pix_clk hclk}
set balance_tolerance   0.05
# The gated partitions' flops lie 2.08 ns behind their clock pin at ss (1.80 ns in release 1.2),
# so the engines' group is 0.15 ns later than a mean of 4.0 ns allows. The top's groups are
# brought 0.18 ns below it, inside the 0.4 ns of flat skew with the partitions' own spread. The
# 100 MHz grade sets its own offset.
set balance_target_offsets {pix_clk 0.18}
set rebalance_rounds    4
set balance_macro_offset 8.0   ;# um from a partition's edge to the delay cell at its clock pin
set balance_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.76
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.43
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.29
    sky130_fd_sc_hd__clkbuf_2        0.14
    sky130_fd_sc_hd__clkbuf_1        0.11
}

# CORNERS
# Corner name and the environment variable with its cell Liberty file. The macros' views for
# each corner come from MACRO_LIB_SLOW and MACRO_LIB_FAST.
set repair_corners {
    ss_100C_1v60 LIB_SLOW
    ff_n40C_1v95 LIB_FAST
}

# CLOCK TREE
# The partitions' views carry their own insertion delay (max_clock_tree_path), which the tree
# builder adds to their pix_clk pins, so the top's registers are balanced to the partitions'
# flops. Sign-off holds registers on port paths to 300 ps of the mean arrival, so the tree is
# bounded well inside that.
set cts_buffers      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_skew     0.15
set cts_max_sink_slew 0.25   ;# ns at the slow corner, where sign-off allows 0.15 ns at typical (0.30 gave 0.17)
set tie_cell         sky130_fd_sc_hd__conb_1
set tie_separation   2.0     ;# um from each load to its own tie cell
set port_buffer      sky130_fd_sc_hd__buf_2   ;# the driver that the port budgets assume
set cts_max_slew     0.25   ;# ns, tree nets too; sign-off read routed branches at 0.57 against the SDC's 0.5
set cts_free_pins    {u_collar_*.u_port0_clock_mux.u_gate_*.u_cell/GCLK}
set muxed_clock_pins {sky130_sram_2kbyte_1rw1r_32x512_8 clk0}   ;# port 0 clock muxes
set muxed_clock_offset 6.0   ;# um from the macro edge, outside the halo
set gated_macro_clock_pins {sky130_sram_2kbyte_1rw1r_32x512_8 clk1}   ;# port 1 gates; port 0's stand with their mux
set capture_pins     {sky130_sram_2kbyte_1rw1r_32x512_8 {dout0* dout1*}}
set capture_offset   8.0     ;# um from the macro edge to the capture register's centre
set capture_depth    2       ;# cells between pin and register

# TIMING REPAIR
# BIST and scan put the port 0 clock muxes on pix_clk, so their hold paths differ from those of
# the main mode and are repaired in scenes of their own. The routed repairs time setup in these
# scenes too, where capture holds paths from the BIST controller to the collars' observation
# registers that functional operation bounds as crossings.
set hold_repair_modes      {bist shift capture}
set setup_margin           0.3
set estimated_hold_margin  0.15
set routed_hold_margin     0.05
set repair_slew_margin     30   ;# percent; sign-off reads routed slews up to a quarter above this flow
set routed_slew_repair     1    ;# every routed layout goes through the routed repair
set repair_max_wire_length 500  ;# um; a 1,640 um scan input broke the slew limit, and 600 um came within 13 ps of it
set routed_slew_limit      0.44  ;# ns, the SDC's 0.5 over 1.134, the worst ratio of sign-off's slew to this flow's with the scaled extraction
set slew_split_buffer      sky130_fd_sc_hd__buf_8   ;# halfway along a routed net that still misses routed_slew_limit
set repair_free_ports      {scan_en test_mode scan_in*}

# ROUTE
# The top's rows are sparse outside the SRAM channels, so global routing keeps the same share of
# every layer in reserve. The partition's deeper cuts on met1 and met2 left 25,000 tracks of
# overflow in the channels here, all on tracks that were free.
set route_layer_adjustments {met1 0.2 met2 0.2 met3 0.2 met4 0.2 met5 0.2}
set clock_routing_layers    met3-met4
set antenna_diode           sky130_fd_sc_hd__diode_2
set antenna_ratio_margin    30
set metal_hole_min_area    0.2   ;# um2, the kit's m4.7
set diode_macro_masters     {layer_engine}   ;# one diode beside each partition input
set diode_offset            4.0              ;# um from the partition edge, outside the halo

# EXTRACTION
set extraction_corners {
    ss_100C_1v60 rules.openrcx.sky130A.max.calibre
    tt_025C_1v80 rules.openrcx.sky130A.nom.calibre
    ff_n40C_1v95 rules.openrcx.sky130A.min.calibre
}

# The cuts get the kit's resistances, and the slow corner's rule file is scaled per metal by the
# ratio of sign-off's capacitance to this flow's, fitted over every net of both release 1.1 tops
# (runs/clock_trunk.rst, section Extraction against sign-off). The worst ratio of sign-off's slew
# to this flow's then falls from 1.29 to 1.13, within the routed slew limit's 12%. The fast
# corner stays unscaled: the factors would put its hold 6% on the optimistic side.
set extraction_cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set extraction_scales {
    ss_100C_1v60 {met1 1.006 met2 1.044 met3 1.156 met4 1.060 met5 1.188}
}

# FINISH
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
set netlist_skip_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
    sky130_fd_sc_hd__tapvpwrvgnd_1
}

# VIEWS
# The hand-off views of the block, one corner to a session as for the partition.
set view_corners {
    ss_100C_1v60 LIB_SLOW
    tt_025C_1v80 LIB_TYPICAL
    ff_n40C_1v95 LIB_FAST
}
