// Care-area rasterizer top: host interface, SRAM banks with BIST, four layer engines and the region combiner.
module brassica_car
  import car_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [14:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // STROBES
  input  logic        strobe_tile,
  input  logic        strobe_line,

  // TEST
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  // REGION CODES
  output logic [47:0] region_code,
  output logic        region_valid
);

  // RESETS
  logic pix_rst_sync_n;
  logic h_rst_sync_n;

  reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  reset_sync u_host_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (h_rst_sync_n)
  );

  // HOST SIDE
  logic [7:0]        host_en;
  logic              host_write;
  logic [3:0]        host_wmask;
  logic [8:0]        host_addr;
  logic [31:0]       host_wdata;
  logic [7:0][31:0]  host_rdata;
  logic [5:0]        reg_index;
  logic              reg_write;
  logic [23:0]       reg_wdata;
  logic              reg_write_en;
  logic [31:0]       reg_rdata;
  logic              reg_error;
  logic              reg_wait;
  logic              bus_error;
  logic [7:0]        window_allowed;
  logic              refill_wait;

  ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .h_rst_sync_n   (h_rst_sync_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .host_en        (host_en),
    .host_write     (host_write),
    .host_wmask     (host_wmask),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_rdata     (host_rdata),
    .reg_index      (reg_index),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_write_en   (reg_write_en),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .reg_wait       (reg_wait),
    .bus_error      (bus_error),
    .window_allowed (window_allowed),
    .refill_wait    (refill_wait)
  );

  // CROSSINGS
  logic              commit_req;
  logic              commit_hold_bank;
  logic [3:0][9:0]   commit_hold_count;
  logic              commit_ack;
  logic              config_req;
  logic [47:0]       config_hold_table;
  logic              config_ack;
  logic              bist_req;
  logic              bist_ack;
  logic [7:0]        status_owned;
  logic              status_pending;
  logic              status_tile_active;
  logic              status_engine_busy;
  logic              status_bist_busy;
  logic              status_bist_done;
  logic [21:0]       event_toggle;
  logic [7:0]        bist_fail;
  logic [7:0]        bist_pass;
  logic [7:0][8:0]   bist_fail_addr;
  logic              host_running;
  logic              pix_running;

  reg_file u_reg_file (
    .hclk               (hclk),
    .h_rst_sync_n       (h_rst_sync_n),
    .reg_index          (reg_index),
    .reg_write          (reg_write),
    .reg_wdata          (reg_wdata),
    .reg_write_en       (reg_write_en),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .reg_wait           (reg_wait),
    .bus_error          (bus_error),
    .window_allowed     (window_allowed),
    .refill_wait        (refill_wait),
    .host_running       (host_running),
    .pix_running        (pix_running),
    .commit_req         (commit_req),
    .commit_hold_bank   (commit_hold_bank),
    .commit_hold_count  (commit_hold_count),
    .commit_ack         (commit_ack),
    .config_req         (config_req),
    .config_hold_table  (config_hold_table),
    .config_ack         (config_ack),
    .bist_req           (bist_req),
    .bist_ack           (bist_ack),
    .status_owned       (status_owned),
    .status_pending     (status_pending),
    .status_tile_active (status_tile_active),
    .status_engine_busy (status_engine_busy),
    .status_bist_busy   (status_bist_busy),
    .status_bist_done   (status_bist_done),
    .event_toggle       (event_toggle),
    .bist_fail          (bist_fail),
    .bist_pass          (bist_pass),
    .bist_fail_addr     (bist_fail_addr)
  );

  logic              commit_valid;
  logic              commit_bank;
  logic [3:0][9:0]   commit_count;
  logic [47:0]       table_pending;
  logic              table_update;
  logic              bist_start;
  logic [7:0]        owned;
  logic              bank_pending;
  logic              tile_active;
  logic              bist_busy;
  logic              bist_done;
  logic [21:0]       event_pulse;

  host_bridge_pix u_host_bridge_pix (
    .pix_clk            (pix_clk),
    .pix_rst_sync_n     (pix_rst_sync_n),
    .host_running       (host_running),
    .pix_running        (pix_running),
    .commit_req         (commit_req),
    .commit_hold_bank   (commit_hold_bank),
    .commit_hold_count  (commit_hold_count),
    .commit_ack         (commit_ack),
    .config_req         (config_req),
    .config_hold_table  (config_hold_table),
    .config_ack         (config_ack),
    .bist_req           (bist_req),
    .bist_ack           (bist_ack),
    .status_owned       (status_owned),
    .status_pending     (status_pending),
    .status_tile_active (status_tile_active),
    .status_engine_busy (status_engine_busy),
    .status_bist_busy   (status_bist_busy),
    .status_bist_done   (status_bist_done),
    .event_toggle       (event_toggle),
    .commit_valid       (commit_valid),
    .commit_bank        (commit_bank),
    .commit_count       (commit_count),
    .table_pending      (table_pending),
    .table_update       (table_update),
    .bist_start         (bist_start),
    .owned              (owned),
    .bank_pending       (bank_pending),
    .tile_active        (tile_active),
    .engine_busy        (|status_busy),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .event_pulse        (event_pulse)
  );

  // TILE SEQUENCER
  logic                   seq_tile_start;
  logic                   seq_line_start;
  logic                   ld_start;
  logic                   ld_bank;
  logic [LAYERS-1:0][9:0] ld_count;
  logic                   ld_abort;
  logic [LAYERS-1:0]      ld_ready;
  logic                   sequencer_idle;
  logic                   render_empty;
  logic [47:0]            table_applied;
  logic                   evt_underrun;
  logic                   evt_line_early;
  logic                   evt_line_outside;
  logic                   evt_tile_ignored;
  logic                   evt_strobe_in_bist;
  logic                   bist_refused;

  tile_sequencer u_tile_sequencer (
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_rst_sync_n),
    .strobe_tile        (strobe_tile),
    .strobe_line        (strobe_line),
    .bist_busy          (bist_busy),
    .bist_start         (bist_start),
    .commit_valid       (commit_valid),
    .commit_bank        (commit_bank),
    .commit_count       (commit_count),
    .table_pending      (table_pending),
    .table_update       (table_update),
    .ld_ready           (ld_ready),
    .seq_tile_start     (seq_tile_start),
    .seq_line_start     (seq_line_start),
    .ld_start           (ld_start),
    .ld_bank            (ld_bank),
    .ld_count           (ld_count),
    .ld_abort           (ld_abort),
    .owned              (owned),
    .bank_pending       (bank_pending),
    .tile_active        (tile_active),
    .idle               (sequencer_idle),
    .render_empty       (render_empty),
    .table_applied      (table_applied),
    .evt_underrun       (evt_underrun),
    .evt_line_early     (evt_line_early),
    .evt_line_outside   (evt_line_outside),
    .evt_tile_ignored   (evt_tile_ignored),
    .evt_strobe_in_bist (evt_strobe_in_bist)
  );

  // LOADERS AND ENGINES
  logic [LAYERS-1:0][1:0]  rd_en;
  logic [LAYERS-1:0][8:0]  rd_addr;
  logic [SRAMS-1:0][31:0]  rd_data;
  logic [LAYERS-1:0]       edge_valid;
  logic [LAYERS-1:0][31:0] edge_record;
  logic [LAYERS-1:0]       evt_order_error;
  logic [LAYERS-1:0]       evt_late;
  logic [LAYERS-1:0]       cov_valid;
  logic [LAYERS-1:0][15:0] cov_bits;
  logic [LAYERS-1:0]       status_overflow;
  logic [LAYERS-1:0]       status_odd_line;
  logic [LAYERS-1:0]       status_busy;
  logic [LAYERS-1:0][3:0]  engine_scan_out;
  edge_loader u_loader0 (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_sync_n),
    .ld_start        (ld_start),
    .ld_bank         (ld_bank),
    .ld_count        (ld_count[0]),
    .ld_abort        (ld_abort),
    .ld_next_line    (seq_line_start),
    .ld_ready        (ld_ready[0]),
    .rd_en           (rd_en[0]),
    .rd_addr         (rd_addr[0]),
    .rd_data_b0      (rd_data[0]),
    .rd_data_b1      (rd_data[1]),
    .edge_valid      (edge_valid[0]),
    .edge_record     (edge_record[0]),
    .evt_order_error (evt_order_error[0]),
    .evt_late        (evt_late[0])
  );

  edge_loader u_loader1 (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_sync_n),
    .ld_start        (ld_start),
    .ld_bank         (ld_bank),
    .ld_count        (ld_count[1]),
    .ld_abort        (ld_abort),
    .ld_next_line    (seq_line_start),
    .ld_ready        (ld_ready[1]),
    .rd_en           (rd_en[1]),
    .rd_addr         (rd_addr[1]),
    .rd_data_b0      (rd_data[2]),
    .rd_data_b1      (rd_data[3]),
    .edge_valid      (edge_valid[1]),
    .edge_record     (edge_record[1]),
    .evt_order_error (evt_order_error[1]),
    .evt_late        (evt_late[1])
  );

  edge_loader u_loader2 (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_sync_n),
    .ld_start        (ld_start),
    .ld_bank         (ld_bank),
    .ld_count        (ld_count[2]),
    .ld_abort        (ld_abort),
    .ld_next_line    (seq_line_start),
    .ld_ready        (ld_ready[2]),
    .rd_en           (rd_en[2]),
    .rd_addr         (rd_addr[2]),
    .rd_data_b0      (rd_data[4]),
    .rd_data_b1      (rd_data[5]),
    .edge_valid      (edge_valid[2]),
    .edge_record     (edge_record[2]),
    .evt_order_error (evt_order_error[2]),
    .evt_late        (evt_late[2])
  );

  edge_loader u_loader3 (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_sync_n),
    .ld_start        (ld_start),
    .ld_bank         (ld_bank),
    .ld_count        (ld_count[3]),
    .ld_abort        (ld_abort),
    .ld_next_line    (seq_line_start),
    .ld_ready        (ld_ready[3]),
    .rd_en           (rd_en[3]),
    .rd_addr         (rd_addr[3]),
    .rd_data_b0      (rd_data[6]),
    .rd_data_b1      (rd_data[7]),
    .edge_valid      (edge_valid[3]),
    .edge_record     (edge_record[3]),
    .evt_order_error (evt_order_error[3]),
    .evt_late        (evt_late[3])
  );

  layer_engine u_engine0 (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_sync_n),
    .seq_tile_start  (seq_tile_start),
    .seq_line_start  (seq_line_start),
    .edge_valid      (edge_valid[0]),
    .edge_record     (edge_record[0]),
    .cov_valid       (cov_valid[0]),
    .cov_bits        (cov_bits[0]),
    .status_overflow (status_overflow[0]),
    .status_odd_line (status_odd_line[0]),
    .status_busy     (status_busy[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (engine_scan_out[0])
  );

  layer_engine u_engine1 (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_sync_n),
    .seq_tile_start  (seq_tile_start),
    .seq_line_start  (seq_line_start),
    .edge_valid      (edge_valid[1]),
    .edge_record     (edge_record[1]),
    .cov_valid       (cov_valid[1]),
    .cov_bits        (cov_bits[1]),
    .status_overflow (status_overflow[1]),
    .status_odd_line (status_odd_line[1]),
    .status_busy     (status_busy[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (engine_scan_out[1])
  );

  layer_engine u_engine2 (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_sync_n),
    .seq_tile_start  (seq_tile_start),
    .seq_line_start  (seq_line_start),
    .edge_valid      (edge_valid[2]),
    .edge_record     (edge_record[2]),
    .cov_valid       (cov_valid[2]),
    .cov_bits        (cov_bits[2]),
    .status_overflow (status_overflow[2]),
    .status_odd_line (status_odd_line[2]),
    .status_busy     (status_busy[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (engine_scan_out[2])
  );

  layer_engine u_engine3 (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_sync_n),
    .seq_tile_start  (seq_tile_start),
    .seq_line_start  (seq_line_start),
    .edge_valid      (edge_valid[3]),
    .edge_record     (edge_record[3]),
    .cov_valid       (cov_valid[3]),
    .cov_bits        (cov_bits[3]),
    .status_overflow (status_overflow[3]),
    .status_odd_line (status_odd_line[3]),
    .status_busy     (status_busy[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (engine_scan_out[3])
  );

  // REGION COMBINER
  region_combiner u_region_combiner (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_sync_n),
    .cov_valid     (cov_valid),
    .cov_bits      (cov_bits),
    .table_applied (table_applied),
    .render_empty  (render_empty),
    .region_code   (region_code),
    .region_valid  (region_valid)
  );

  // BIST CONTROLLER
  logic              pixel_idle;
  logic [SRAMS-1:0]  bist_active;
  logic              bist_clock_select;
  logic              bist_port0_en;
  logic              bist_write;
  logic [8:0]        bist_addr;
  logic              bist_data_bit;
  logic              bist_port1_en;
  logic              bist_compare;
  logic              bist_expect_bit;
  logic [8:0]        bist_result_addr;
  logic              bist_clear;
  logic [SRAMS-1:0]  clock_selected_b;

  // The sequencer holds strobes off on the same idle, so both sides agree on an accepted start.
  assign pixel_idle = sequencer_idle;

  bist_ctrl u_bist_ctrl (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_sync_n),
    .bist_start        (bist_start),
    .pixel_idle        (pixel_idle),
    .clock_selected_b  (clock_selected_b),
    .bist_fail         (bist_fail),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_refused      (bist_refused),
    .bist_active       (bist_active),
    .bist_clock_select (bist_clock_select),
    .bist_port0_en     (bist_port0_en),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data_bit     (bist_data_bit),
    .bist_port1_en     (bist_port1_en),
    .bist_compare      (bist_compare),
    .bist_expect_bit   (bist_expect_bit),
    .bist_result_addr  (bist_result_addr),
    .bist_clear        (bist_clear)
  );

  // STATUS EVENTS
  // Bits 5:0 are FLAGS[5:0], bits 21:6 are FLAGS[23:8].
  assign event_pulse = {evt_late,
                        evt_order_error,
                        status_odd_line,
                        status_overflow,
                        bist_refused,
                        evt_strobe_in_bist,
                        evt_tile_ignored,
                        evt_line_outside,
                        evt_line_early,
                        evt_underrun};

  // MEMORIES
  logic        sram_l0_b0_clk0;
  logic        sram_l0_b0_csb0;
  logic        sram_l0_b0_web0;
  logic [3:0]  sram_l0_b0_wmask0;
  logic [8:0]  sram_l0_b0_addr0;
  logic [31:0] sram_l0_b0_din0;
  logic [31:0] sram_l0_b0_dout0;
  logic        sram_l0_b0_clk1;
  logic        sram_l0_b0_csb1;
  logic [8:0]  sram_l0_b0_addr1;
  logic [31:0] sram_l0_b0_dout1;

  mem_collar u_collar_l0_b0 (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_sync_n),
    .hclk              (hclk),
    .h_rst_n           (h_rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .host_en           (host_en[0]),
    .host_write        (host_write),
    .host_wmask        (host_wmask),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata[0]),
    .rd_en             (rd_en[0][0]),
    .rd_addr           (rd_addr[0]),
    .rd_data           (rd_data[0]),
    .bist_active       (bist_active[0]),
    .bist_clock_select (bist_clock_select),
    .bist_port0_en     (bist_port0_en),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data_bit     (bist_data_bit),
    .bist_port1_en     (bist_port1_en),
    .bist_compare      (bist_compare),
    .bist_expect_bit   (bist_expect_bit),
    .bist_result_addr  (bist_result_addr),
    .bist_clear        (bist_clear),
    .clock_selected_b  (clock_selected_b[0]),
    .fail              (bist_fail[0]),
    .fail_addr         (bist_fail_addr[0]),
    .sram_clk0         (sram_l0_b0_clk0),
    .sram_csb0         (sram_l0_b0_csb0),
    .sram_web0         (sram_l0_b0_web0),
    .sram_wmask0       (sram_l0_b0_wmask0),
    .sram_addr0        (sram_l0_b0_addr0),
    .sram_din0         (sram_l0_b0_din0),
    .sram_dout0        (sram_l0_b0_dout0),
    .sram_clk1         (sram_l0_b0_clk1),
    .sram_csb1         (sram_l0_b0_csb1),
    .sram_addr1        (sram_l0_b0_addr1),
    .sram_dout1        (sram_l0_b0_dout1)
  );

  sram_512x32 u_sram_l0_b0 (
    .clk0   (sram_l0_b0_clk0),
    .csb0   (sram_l0_b0_csb0),
    .web0   (sram_l0_b0_web0),
    .wmask0 (sram_l0_b0_wmask0),
    .addr0  (sram_l0_b0_addr0),
    .din0   (sram_l0_b0_din0),
    .dout0  (sram_l0_b0_dout0),
    .clk1   (sram_l0_b0_clk1),
    .csb1   (sram_l0_b0_csb1),
    .addr1  (sram_l0_b0_addr1),
    .dout1  (sram_l0_b0_dout1)
  );

  logic        sram_l0_b1_clk0;
  logic        sram_l0_b1_csb0;
  logic        sram_l0_b1_web0;
  logic [3:0]  sram_l0_b1_wmask0;
  logic [8:0]  sram_l0_b1_addr0;
  logic [31:0] sram_l0_b1_din0;
  logic [31:0] sram_l0_b1_dout0;
  logic        sram_l0_b1_clk1;
  logic        sram_l0_b1_csb1;
  logic [8:0]  sram_l0_b1_addr1;
  logic [31:0] sram_l0_b1_dout1;

  mem_collar u_collar_l0_b1 (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_sync_n),
    .hclk              (hclk),
    .h_rst_n           (h_rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .host_en           (host_en[1]),
    .host_write        (host_write),
    .host_wmask        (host_wmask),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata[1]),
    .rd_en             (rd_en[0][1]),
    .rd_addr           (rd_addr[0]),
    .rd_data           (rd_data[1]),
    .bist_active       (bist_active[1]),
    .bist_clock_select (bist_clock_select),
    .bist_port0_en     (bist_port0_en),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data_bit     (bist_data_bit),
    .bist_port1_en     (bist_port1_en),
    .bist_compare      (bist_compare),
    .bist_expect_bit   (bist_expect_bit),
    .bist_result_addr  (bist_result_addr),
    .bist_clear        (bist_clear),
    .clock_selected_b  (clock_selected_b[1]),
    .fail              (bist_fail[1]),
    .fail_addr         (bist_fail_addr[1]),
    .sram_clk0         (sram_l0_b1_clk0),
    .sram_csb0         (sram_l0_b1_csb0),
    .sram_web0         (sram_l0_b1_web0),
    .sram_wmask0       (sram_l0_b1_wmask0),
    .sram_addr0        (sram_l0_b1_addr0),
    .sram_din0         (sram_l0_b1_din0),
    .sram_dout0        (sram_l0_b1_dout0),
    .sram_clk1         (sram_l0_b1_clk1),
    .sram_csb1         (sram_l0_b1_csb1),
    .sram_addr1        (sram_l0_b1_addr1),
    .sram_dout1        (sram_l0_b1_dout1)
  );

  sram_512x32 u_sram_l0_b1 (
    .clk0   (sram_l0_b1_clk0),
    .csb0   (sram_l0_b1_csb0),
    .web0   (sram_l0_b1_web0),
    .wmask0 (sram_l0_b1_wmask0),
    .addr0  (sram_l0_b1_addr0),
    .din0   (sram_l0_b1_din0),
    .dout0  (sram_l0_b1_dout0),
    .clk1   (sram_l0_b1_clk1),
    .csb1   (sram_l0_b1_csb1),
    .addr1  (sram_l0_b1_addr1),
    .dout1  (sram_l0_b1_dout1)
  );

  logic        sram_l1_b0_clk0;
  logic        sram_l1_b0_csb0;
  logic        sram_l1_b0_web0;
  logic [3:0]  sram_l1_b0_wmask0;
  logic [8:0]  sram_l1_b0_addr0;
  logic [31:0] sram_l1_b0_din0;
  logic [31:0] sram_l1_b0_dout0;
  logic        sram_l1_b0_clk1;
  logic        sram_l1_b0_csb1;
  logic [8:0]  sram_l1_b0_addr1;
  logic [31:0] sram_l1_b0_dout1;

  mem_collar u_collar_l1_b0 (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_sync_n),
    .hclk              (hclk),
    .h_rst_n           (h_rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .host_en           (host_en[2]),
    .host_write        (host_write),
    .host_wmask        (host_wmask),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata[2]),
    .rd_en             (rd_en[1][0]),
    .rd_addr           (rd_addr[1]),
    .rd_data           (rd_data[2]),
    .bist_active       (bist_active[2]),
    .bist_clock_select (bist_clock_select),
    .bist_port0_en     (bist_port0_en),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data_bit     (bist_data_bit),
    .bist_port1_en     (bist_port1_en),
    .bist_compare      (bist_compare),
    .bist_expect_bit   (bist_expect_bit),
    .bist_result_addr  (bist_result_addr),
    .bist_clear        (bist_clear),
    .clock_selected_b  (clock_selected_b[2]),
    .fail              (bist_fail[2]),
    .fail_addr         (bist_fail_addr[2]),
    .sram_clk0         (sram_l1_b0_clk0),
    .sram_csb0         (sram_l1_b0_csb0),
    .sram_web0         (sram_l1_b0_web0),
    .sram_wmask0       (sram_l1_b0_wmask0),
    .sram_addr0        (sram_l1_b0_addr0),
    .sram_din0         (sram_l1_b0_din0),
    .sram_dout0        (sram_l1_b0_dout0),
    .sram_clk1         (sram_l1_b0_clk1),
    .sram_csb1         (sram_l1_b0_csb1),
    .sram_addr1        (sram_l1_b0_addr1),
    .sram_dout1        (sram_l1_b0_dout1)
  );

  sram_512x32 u_sram_l1_b0 (
    .clk0   (sram_l1_b0_clk0),
    .csb0   (sram_l1_b0_csb0),
    .web0   (sram_l1_b0_web0),
    .wmask0 (sram_l1_b0_wmask0),
    .addr0  (sram_l1_b0_addr0),
    .din0   (sram_l1_b0_din0),
    .dout0  (sram_l1_b0_dout0),
    .clk1   (sram_l1_b0_clk1),
    .csb1   (sram_l1_b0_csb1),
    .addr1  (sram_l1_b0_addr1),
    .dout1  (sram_l1_b0_dout1)
  );

  logic        sram_l1_b1_clk0;
  logic        sram_l1_b1_csb0;
  logic        sram_l1_b1_web0;
  logic [3:0]  sram_l1_b1_wmask0;
  logic [8:0]  sram_l1_b1_addr0;
  logic [31:0] sram_l1_b1_din0;
  logic [31:0] sram_l1_b1_dout0;
  logic        sram_l1_b1_clk1;
  logic        sram_l1_b1_csb1;
  logic [8:0]  sram_l1_b1_addr1;
  logic [31:0] sram_l1_b1_dout1;

  mem_collar u_collar_l1_b1 (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_sync_n),
    .hclk              (hclk),
    .h_rst_n           (h_rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .host_en           (host_en[3]),
    .host_write        (host_write),
    .host_wmask        (host_wmask),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata[3]),
    .rd_en             (rd_en[1][1]),
    .rd_addr           (rd_addr[1]),
    .rd_data           (rd_data[3]),
    .bist_active       (bist_active[3]),
    .bist_clock_select (bist_clock_select),
    .bist_port0_en     (bist_port0_en),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data_bit     (bist_data_bit),
    .bist_port1_en     (bist_port1_en),
    .bist_compare      (bist_compare),
    .bist_expect_bit   (bist_expect_bit),
    .bist_result_addr  (bist_result_addr),
    .bist_clear        (bist_clear),
    .clock_selected_b  (clock_selected_b[3]),
    .fail              (bist_fail[3]),
    .fail_addr         (bist_fail_addr[3]),
    .sram_clk0         (sram_l1_b1_clk0),
    .sram_csb0         (sram_l1_b1_csb0),
    .sram_web0         (sram_l1_b1_web0),
    .sram_wmask0       (sram_l1_b1_wmask0),
    .sram_addr0        (sram_l1_b1_addr0),
    .sram_din0         (sram_l1_b1_din0),
    .sram_dout0        (sram_l1_b1_dout0),
    .sram_clk1         (sram_l1_b1_clk1),
    .sram_csb1         (sram_l1_b1_csb1),
    .sram_addr1        (sram_l1_b1_addr1),
    .sram_dout1        (sram_l1_b1_dout1)
  );

  sram_512x32 u_sram_l1_b1 (
    .clk0   (sram_l1_b1_clk0),
    .csb0   (sram_l1_b1_csb0),
    .web0   (sram_l1_b1_web0),
    .wmask0 (sram_l1_b1_wmask0),
    .addr0  (sram_l1_b1_addr0),
    .din0   (sram_l1_b1_din0),
    .dout0  (sram_l1_b1_dout0),
    .clk1   (sram_l1_b1_clk1),
    .csb1   (sram_l1_b1_csb1),
    .addr1  (sram_l1_b1_addr1),
    .dout1  (sram_l1_b1_dout1)
  );

  logic        sram_l2_b0_clk0;
  logic        sram_l2_b0_csb0;
  logic        sram_l2_b0_web0;
  logic [3:0]  sram_l2_b0_wmask0;
  logic [8:0]  sram_l2_b0_addr0;
  logic [31:0] sram_l2_b0_din0;
  logic [31:0] sram_l2_b0_dout0;
  logic        sram_l2_b0_clk1;
  logic        sram_l2_b0_csb1;
  logic [8:0]  sram_l2_b0_addr1;
  logic [31:0] sram_l2_b0_dout1;

  mem_collar u_collar_l2_b0 (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_sync_n),
    .hclk              (hclk),
    .h_rst_n           (h_rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .host_en           (host_en[4]),
    .host_write        (host_write),
    .host_wmask        (host_wmask),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata[4]),
    .rd_en             (rd_en[2][0]),
    .rd_addr           (rd_addr[2]),
    .rd_data           (rd_data[4]),
    .bist_active       (bist_active[4]),
    .bist_clock_select (bist_clock_select),
    .bist_port0_en     (bist_port0_en),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data_bit     (bist_data_bit),
    .bist_port1_en     (bist_port1_en),
    .bist_compare      (bist_compare),
    .bist_expect_bit   (bist_expect_bit),
    .bist_result_addr  (bist_result_addr),
    .bist_clear        (bist_clear),
    .clock_selected_b  (clock_selected_b[4]),
    .fail              (bist_fail[4]),
    .fail_addr         (bist_fail_addr[4]),
    .sram_clk0         (sram_l2_b0_clk0),
    .sram_csb0         (sram_l2_b0_csb0),
    .sram_web0         (sram_l2_b0_web0),
    .sram_wmask0       (sram_l2_b0_wmask0),
    .sram_addr0        (sram_l2_b0_addr0),
    .sram_din0         (sram_l2_b0_din0),
    .sram_dout0        (sram_l2_b0_dout0),
    .sram_clk1         (sram_l2_b0_clk1),
    .sram_csb1         (sram_l2_b0_csb1),
    .sram_addr1        (sram_l2_b0_addr1),
    .sram_dout1        (sram_l2_b0_dout1)
  );

  sram_512x32 u_sram_l2_b0 (
    .clk0   (sram_l2_b0_clk0),
    .csb0   (sram_l2_b0_csb0),
    .web0   (sram_l2_b0_web0),
    .wmask0 (sram_l2_b0_wmask0),
    .addr0  (sram_l2_b0_addr0),
    .din0   (sram_l2_b0_din0),
    .dout0  (sram_l2_b0_dout0),
    .clk1   (sram_l2_b0_clk1),
    .csb1   (sram_l2_b0_csb1),
    .addr1  (sram_l2_b0_addr1),
    .dout1  (sram_l2_b0_dout1)
  );

  logic        sram_l2_b1_clk0;
  logic        sram_l2_b1_csb0;
  logic        sram_l2_b1_web0;
  logic [3:0]  sram_l2_b1_wmask0;
  logic [8:0]  sram_l2_b1_addr0;
  logic [31:0] sram_l2_b1_din0;
  logic [31:0] sram_l2_b1_dout0;
  logic        sram_l2_b1_clk1;
  logic        sram_l2_b1_csb1;
  logic [8:0]  sram_l2_b1_addr1;
  logic [31:0] sram_l2_b1_dout1;

  mem_collar u_collar_l2_b1 (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_sync_n),
    .hclk              (hclk),
    .h_rst_n           (h_rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .host_en           (host_en[5]),
    .host_write        (host_write),
    .host_wmask        (host_wmask),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata[5]),
    .rd_en             (rd_en[2][1]),
    .rd_addr           (rd_addr[2]),
    .rd_data           (rd_data[5]),
    .bist_active       (bist_active[5]),
    .bist_clock_select (bist_clock_select),
    .bist_port0_en     (bist_port0_en),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data_bit     (bist_data_bit),
    .bist_port1_en     (bist_port1_en),
    .bist_compare      (bist_compare),
    .bist_expect_bit   (bist_expect_bit),
    .bist_result_addr  (bist_result_addr),
    .bist_clear        (bist_clear),
    .clock_selected_b  (clock_selected_b[5]),
    .fail              (bist_fail[5]),
    .fail_addr         (bist_fail_addr[5]),
    .sram_clk0         (sram_l2_b1_clk0),
    .sram_csb0         (sram_l2_b1_csb0),
    .sram_web0         (sram_l2_b1_web0),
    .sram_wmask0       (sram_l2_b1_wmask0),
    .sram_addr0        (sram_l2_b1_addr0),
    .sram_din0         (sram_l2_b1_din0),
    .sram_dout0        (sram_l2_b1_dout0),
    .sram_clk1         (sram_l2_b1_clk1),
    .sram_csb1         (sram_l2_b1_csb1),
    .sram_addr1        (sram_l2_b1_addr1),
    .sram_dout1        (sram_l2_b1_dout1)
  );

  sram_512x32 u_sram_l2_b1 (
    .clk0   (sram_l2_b1_clk0),
    .csb0   (sram_l2_b1_csb0),
    .web0   (sram_l2_b1_web0),
    .wmask0 (sram_l2_b1_wmask0),
    .addr0  (sram_l2_b1_addr0),
    .din0   (sram_l2_b1_din0),
    .dout0  (sram_l2_b1_dout0),
    .clk1   (sram_l2_b1_clk1),
    .csb1   (sram_l2_b1_csb1),
    .addr1  (sram_l2_b1_addr1),
    .dout1  (sram_l2_b1_dout1)
  );

  logic        sram_l3_b0_clk0;
  logic        sram_l3_b0_csb0;
  logic        sram_l3_b0_web0;
  logic [3:0]  sram_l3_b0_wmask0;
  logic [8:0]  sram_l3_b0_addr0;
  logic [31:0] sram_l3_b0_din0;
  logic [31:0] sram_l3_b0_dout0;
  logic        sram_l3_b0_clk1;
  logic        sram_l3_b0_csb1;
  logic [8:0]  sram_l3_b0_addr1;
  logic [31:0] sram_l3_b0_dout1;

  mem_collar u_collar_l3_b0 (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_sync_n),
    .hclk              (hclk),
    .h_rst_n           (h_rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .host_en           (host_en[6]),
    .host_write        (host_write),
    .host_wmask        (host_wmask),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata[6]),
    .rd_en             (rd_en[3][0]),
    .rd_addr           (rd_addr[3]),
    .rd_data           (rd_data[6]),
    .bist_active       (bist_active[6]),
    .bist_clock_select (bist_clock_select),
    .bist_port0_en     (bist_port0_en),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data_bit     (bist_data_bit),
    .bist_port1_en     (bist_port1_en),
    .bist_compare      (bist_compare),
    .bist_expect_bit   (bist_expect_bit),
    .bist_result_addr  (bist_result_addr),
    .bist_clear        (bist_clear),
    .clock_selected_b  (clock_selected_b[6]),
    .fail              (bist_fail[6]),
    .fail_addr         (bist_fail_addr[6]),
    .sram_clk0         (sram_l3_b0_clk0),
    .sram_csb0         (sram_l3_b0_csb0),
    .sram_web0         (sram_l3_b0_web0),
    .sram_wmask0       (sram_l3_b0_wmask0),
    .sram_addr0        (sram_l3_b0_addr0),
    .sram_din0         (sram_l3_b0_din0),
    .sram_dout0        (sram_l3_b0_dout0),
    .sram_clk1         (sram_l3_b0_clk1),
    .sram_csb1         (sram_l3_b0_csb1),
    .sram_addr1        (sram_l3_b0_addr1),
    .sram_dout1        (sram_l3_b0_dout1)
  );

  sram_512x32 u_sram_l3_b0 (
    .clk0   (sram_l3_b0_clk0),
    .csb0   (sram_l3_b0_csb0),
    .web0   (sram_l3_b0_web0),
    .wmask0 (sram_l3_b0_wmask0),
    .addr0  (sram_l3_b0_addr0),
    .din0   (sram_l3_b0_din0),
    .dout0  (sram_l3_b0_dout0),
    .clk1   (sram_l3_b0_clk1),
    .csb1   (sram_l3_b0_csb1),
    .addr1  (sram_l3_b0_addr1),
    .dout1  (sram_l3_b0_dout1)
  );

  logic        sram_l3_b1_clk0;
  logic        sram_l3_b1_csb0;
  logic        sram_l3_b1_web0;
  logic [3:0]  sram_l3_b1_wmask0;
  logic [8:0]  sram_l3_b1_addr0;
  logic [31:0] sram_l3_b1_din0;
  logic [31:0] sram_l3_b1_dout0;
  logic        sram_l3_b1_clk1;
  logic        sram_l3_b1_csb1;
  logic [8:0]  sram_l3_b1_addr1;
  logic [31:0] sram_l3_b1_dout1;

  mem_collar u_collar_l3_b1 (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_sync_n),
    .hclk              (hclk),
    .h_rst_n           (h_rst_sync_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .host_en           (host_en[7]),
    .host_write        (host_write),
    .host_wmask        (host_wmask),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata[7]),
    .rd_en             (rd_en[3][1]),
    .rd_addr           (rd_addr[3]),
    .rd_data           (rd_data[7]),
    .bist_active       (bist_active[7]),
    .bist_clock_select (bist_clock_select),
    .bist_port0_en     (bist_port0_en),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data_bit     (bist_data_bit),
    .bist_port1_en     (bist_port1_en),
    .bist_compare      (bist_compare),
    .bist_expect_bit   (bist_expect_bit),
    .bist_result_addr  (bist_result_addr),
    .bist_clear        (bist_clear),
    .clock_selected_b  (clock_selected_b[7]),
    .fail              (bist_fail[7]),
    .fail_addr         (bist_fail_addr[7]),
    .sram_clk0         (sram_l3_b1_clk0),
    .sram_csb0         (sram_l3_b1_csb0),
    .sram_web0         (sram_l3_b1_web0),
    .sram_wmask0       (sram_l3_b1_wmask0),
    .sram_addr0        (sram_l3_b1_addr0),
    .sram_din0         (sram_l3_b1_din0),
    .sram_dout0        (sram_l3_b1_dout0),
    .sram_clk1         (sram_l3_b1_clk1),
    .sram_csb1         (sram_l3_b1_csb1),
    .sram_addr1        (sram_l3_b1_addr1),
    .sram_dout1        (sram_l3_b1_dout1)
  );

  sram_512x32 u_sram_l3_b1 (
    .clk0   (sram_l3_b1_clk0),
    .csb0   (sram_l3_b1_csb0),
    .web0   (sram_l3_b1_web0),
    .wmask0 (sram_l3_b1_wmask0),
    .addr0  (sram_l3_b1_addr0),
    .din0   (sram_l3_b1_din0),
    .dout0  (sram_l3_b1_dout0),
    .clk1   (sram_l3_b1_clk1),
    .csb1   (sram_l3_b1_csb1),
    .addr1  (sram_l3_b1_addr1),
    .dout1  (sram_l3_b1_dout1)
  );

  // SCAN PORTS
  // Chains 0 to 15 run through the engines. The top's own four chains are
  // stitched in the layout, so their outputs are held low here.
  assign scan_out = {4'b0000, engine_scan_out[3], engine_scan_out[2], engine_scan_out[1], engine_scan_out[0]};

endmodule
