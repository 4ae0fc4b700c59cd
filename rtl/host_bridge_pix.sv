// Pixel-clock ends of the crossings between the register file and the pixel side.
module host_bridge_pix (
  input  logic             pix_clk,
  input  logic             pix_rst_sync_n,

  // HOST ENDS
  input  logic             host_running,
  output logic             pix_running,
  input  logic             commit_req,
  input  logic             commit_hold_bank,
  input  logic [3:0][9:0]  commit_hold_count,
  output logic             commit_ack,
  input  logic             config_req,
  input  logic [47:0]      config_hold_table,
  output logic             config_ack,
  input  logic             bist_req,
  output logic             bist_ack,
  output logic [7:0]       status_owned,
  output logic             status_pending,
  output logic             status_tile_active,
  output logic             status_engine_busy,
  output logic             status_bist_busy,
  output logic             status_bist_done,
  output logic [21:0]      event_toggle,

  // PIXEL SIDE
  output logic             commit_valid,
  output logic             commit_bank,
  output logic [3:0][9:0]  commit_count,
  output logic [47:0]      table_pending,
  output logic             table_update,
  output logic             bist_start,
  input  logic [7:0]       owned,
  input  logic             bank_pending,
  input  logic             tile_active,
  input  logic             engine_busy,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [21:0]      event_pulse           // FLAGS[23:8] above FLAGS[5:0]
);

  logic       host_alive;
  logic       host_clear;
  logic       commit_take;
  logic       config_take;
  logic       bist_take;
  logic [1:0] slot_count;
  logic       slot;

  // RESET STATE
  // The host level is synchronized on assertion as well as on release, so the
  // handshake ends below clear on a pixel clock edge and the pixel side never
  // sees them change between its own edges.
  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      pix_running <= 1'b0;
    end else begin
      pix_running <= 1'b1;
    end
  end

  sync_cell #(.RESET_VALUE(1'b0)) u_host_running_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_sync_n),
    .d     (host_running),
    .q     (host_alive)
  );

  assign host_clear = ~host_alive;

  // COMMIT
  handshake_sink u_commit_sink (
    .clk   (pix_clk),
    .rst_n (pix_rst_sync_n),
    .clear (host_clear),
    .req   (commit_req),
    .take  (commit_take),
    .ack   (commit_ack)
  );

  always_ff @(posedge pix_clk) begin
    if (commit_take) begin
      commit_bank  <= commit_hold_bank;
      commit_count <= commit_hold_count;
    end
  end

  // CONFIGURATION
  handshake_sink u_config_sink (
    .clk   (pix_clk),
    .rst_n (pix_rst_sync_n),
    .clear (host_clear),
    .req   (config_req),
    .take  (config_take),
    .ack   (config_ack)
  );

  always_ff @(posedge pix_clk) begin
    if (config_take) begin
      table_pending <= config_hold_table;
    end
  end

  // BIST START
  handshake_sink u_bist_sink (
    .clk   (pix_clk),
    .rst_n (pix_rst_sync_n),
    .clear (host_clear),
    .req   (bist_req),
    .take  (bist_take),
    .ack   (bist_ack)
  );

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      commit_valid <= 1'b0;
      table_update <= 1'b0;
      bist_start   <= 1'b0;
    end else begin
      commit_valid <= commit_take;
      table_update <= config_take;
      bist_start   <= bist_take;
    end
  end

  // STATUS LEVELS
  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      status_owned       <= '0;
      status_pending     <= 1'b0;
      status_tile_active <= 1'b0;
      status_engine_busy <= 1'b0;
      status_bist_busy   <= 1'b0;
      status_bist_done   <= 1'b0;
    end else begin
      status_owned       <= owned;
      status_pending     <= bank_pending;
      status_tile_active <= tile_active;
      status_engine_busy <= engine_busy;
      status_bist_busy   <= bist_busy;
      status_bist_done   <= bist_done;
    end
  end

  // EVENTS
  // A toggle changes at most once in four pixel clock cycles (50 ns), which is
  // more than one hclk period (20 ns) plus the synchronizer's setup window.
  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      slot_count <= 2'd0;
    end else begin
      slot_count <= slot_count + 2'd1;
    end
  end

  assign slot = (slot_count == 2'd3);

  for (genvar index = 0; index < 22; index++) begin : g_event
    event_sender u_sender (
      .clk    (pix_clk),
      .rst_n  (pix_rst_sync_n),
      .pulse  (event_pulse[index]),
      .slot   (slot),
      .toggle (event_toggle[index])
    );
  end

endmodule
