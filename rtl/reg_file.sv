// Host registers, bank locks and the host-clock ends of every crossing.
module reg_file (
  input  logic                 hclk,
  input  logic                 h_rst_sync_n,

  // REGISTER ACCESS
  input  logic [5:0]           reg_index,        // byte offset / 4
  input  logic                 reg_write,
  input  logic [23:0]          reg_wdata,
  input  logic                 reg_write_en,
  output logic [31:0]          reg_rdata,
  output logic                 reg_error,
  output logic                 reg_wait,
  input  logic                 bus_error,
  output logic [7:0]           window_allowed,
  output logic                 refill_wait,

  // PIXEL SIDE
  output logic                 host_running,
  input  logic                 pix_running,
  output logic                 commit_req,
  output logic                 commit_hold_bank,
  output logic [3:0][9:0]      commit_hold_count,
  input  logic                 commit_ack,
  output logic                 config_req,
  output logic [47:0]          config_hold_table,
  input  logic                 config_ack,
  output logic                 bist_req,
  input  logic                 bist_ack,
  input  logic [7:0]           status_owned,
  input  logic                 status_pending,
  input  logic                 status_tile_active,
  input  logic                 status_engine_busy,
  input  logic                 status_bist_busy,
  input  logic                 status_bist_done,
  input  logic [21:0]          event_toggle,
  input  logic [7:0]           bist_fail,        // held while BIST is idle
  input  logic [7:0]           bist_pass,        // held while BIST is idle
  input  logic [7:0][8:0]      bist_fail_addr    // held while BIST is idle
);

  localparam logic [5:0] INDEX_COMMIT       = 6'h00;
  localparam logic [5:0] INDEX_STATUS       = 6'h01;
  localparam logic [5:0] INDEX_FLAGS        = 6'h02;
  localparam logic [5:0] INDEX_BIST_CONTROL = 6'h03;
  localparam logic [5:0] INDEX_BIST_RESULT  = 6'h04;
  localparam logic [5:0] INDEX_FAIL_ADDR    = 6'h08;  // 8 registers
  localparam logic [5:0] INDEX_EDGE_COUNT   = 6'h10;  // 8 registers
  localparam logic [5:0] INDEX_TABLE_LO     = 6'h18;
  localparam logic [5:0] INDEX_TABLE_HI     = 6'h19;

  localparam logic [23:0] TABLE_LO_RESET = 24'h6D_B488;
  localparam logic [23:0] TABLE_HI_RESET = 24'h92_4924;

  logic             pix_alive;
  logic             pix_clear;
  logic [7:0]       owned_seen;
  logic             pending_seen;
  logic             tile_active_seen;
  logic             engine_busy_seen;
  logic             bist_busy_seen;
  logic             bist_done_seen;
  logic [1:0]       refill_count;
  logic             commit_busy;
  logic             commit_load;
  logic             last_bank;
  logic [1:0]       bank_locked;
  logic [7:0]       bank_members;
  logic [7:0][9:0]  edge_count;
  logic [3:0][9:0]  commit_count_next;
  logic [23:0]      table_lo;
  logic [23:0]      table_hi;
  logic             table_write;
  logic             config_dirty;
  logic             config_busy;
  logic             config_load;
  logic             bist_load;
  logic             bist_handshake_busy;
  logic             bist_pending;
  logic             results_valid;
  logic [7:0]       result_fail;
  logic [7:0]       result_pass;
  logic [21:0]      flag_set;
  logic [21:0]      event_flags;
  logic             bus_error_flag;
  logic             flags_write;
  logic             event_mask;
  logic             reg_mapped;
  logic             fail_addr_index;
  logic             edge_count_index;

  // RESET STATE
  // Each side tells the other that it has left reset through a register that
  // its own reset clears. The pixel side's level is synchronized on assertion
  // as well as on release, so the host ends below clear on an hclk edge.
  always_ff @(posedge hclk or negedge h_rst_sync_n) begin
    if (!h_rst_sync_n) begin
      host_running <= 1'b0;
    end else begin
      host_running <= 1'b1;
    end
  end

  sync_cell #(.RESET_VALUE(1'b0)) u_pix_running_sync (
    .clk   (hclk),
    .rst_n (h_rst_sync_n),
    .d     (pix_running),
    .q     (pix_alive)
  );

  assign pix_clear = ~pix_alive;

  // PIXEL SIDE LEVELS
  for (genvar index = 0; index < 8; index++) begin : g_owned
    sync_cell #(.RESET_VALUE(1'b0)) u_owned_sync (
      .clk   (hclk),
      .rst_n (h_rst_sync_n),
      .d     (status_owned[index]),
      .q     (owned_seen[index])
    );
  end

  // The pixel side sets its pending level before it acknowledges the commit, so the host side
  // sees the bank pending before the handshake ends.
  sync_cell #(.RESET_VALUE(1'b0)) u_pending_sync (
    .clk   (hclk),
    .rst_n (h_rst_sync_n),
    .d     (status_pending),
    .q     (pending_seen)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_tile_active_sync (
    .clk   (hclk),
    .rst_n (h_rst_sync_n),
    .d     (status_tile_active),
    .q     (tile_active_seen)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_engine_busy_sync (
    .clk   (hclk),
    .rst_n (h_rst_sync_n),
    .d     (status_engine_busy),
    .q     (engine_busy_seen)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_bist_busy_sync (
    .clk   (hclk),
    .rst_n (h_rst_sync_n),
    .d     (status_bist_busy),
    .q     (bist_busy_seen)
  );

  sync_cell #(.RESET_VALUE(1'b0)) u_bist_done_sync (
    .clk   (hclk),
    .rst_n (h_rst_sync_n),
    .d     (status_bist_done),
    .q     (bist_done_seen)
  );

  // REFILL WAIT
  // Three cycles after reset the synchronizers above hold pixel-side values.
  always_ff @(posedge hclk or negedge h_rst_sync_n) begin
    if (!h_rst_sync_n) begin
      refill_count <= 2'd3;
    end else if (refill_count != 2'd0) begin
      refill_count <= refill_count - 2'd1;
    end
  end

  assign refill_wait = (refill_count != 2'd0);

  // COMMIT
  // The access checks give ERROR to a commit while a handshake is busy or the
  // pixel side is in reset, so the held data loads only with no request in flight.
  assign commit_load = reg_write_en & (reg_index == INDEX_COMMIT);

  handshake_source u_commit_source (
    .clk   (hclk),
    .rst_n (h_rst_sync_n),
    .clear (pix_clear),
    .start (commit_load),
    .ack   (commit_ack),
    .req   (commit_req),
    .busy  (commit_busy)
  );

  // Counts above 512 are sent as 512.
  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      commit_count_next[layer] = reg_wdata[0] ? edge_count[2 * layer + 1] : edge_count[2 * layer];
      if (commit_count_next[layer] > 10'd512) begin
        commit_count_next[layer] = 10'd512;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (commit_load) begin
      commit_hold_bank  <= reg_wdata[0];
      commit_hold_count <= commit_count_next;
    end
  end

  always_ff @(posedge hclk or negedge h_rst_sync_n) begin
    if (!h_rst_sync_n) begin
      last_bank <= 1'b0;
    end else if (commit_load) begin
      last_bank <= reg_wdata[0];
    end
  end

  // A bank stays locked from its commit write until the handshake has ended.
  assign bank_locked[0] = commit_busy & ~last_bank;
  assign bank_locked[1] = commit_busy & last_bank;

  assign bank_members = reg_wdata[0] ? 8'b1010_1010 : 8'b0101_0101;

  // EDGE COUNTS
  always_ff @(posedge hclk or negedge h_rst_sync_n) begin
    if (!h_rst_sync_n) begin
      edge_count <= '0;
    end else if (reg_write_en && reg_index[5:3] == INDEX_EDGE_COUNT[5:3]) begin
      edge_count[reg_index[2:0]] <= reg_wdata[9:0];
    end
  end

  // REGION TABLE
  assign table_write = reg_write_en & ((reg_index == INDEX_TABLE_LO) | (reg_index == INDEX_TABLE_HI));

  always_ff @(posedge hclk or negedge h_rst_sync_n) begin
    if (!h_rst_sync_n) begin
      table_lo <= TABLE_LO_RESET;
      table_hi <= TABLE_HI_RESET;
    end else if (reg_write_en && reg_index == INDEX_TABLE_LO) begin
      table_lo <= reg_wdata;
    end else if (reg_write_en && reg_index == INDEX_TABLE_HI) begin
      table_hi <= reg_wdata;
    end
  end

  // CONFIGURATION TRANSFER
  // The table is sent again after either reset and after every table write.
  // A write during a transfer leaves the flag set, so a second transfer follows.
  always_ff @(posedge hclk or negedge h_rst_sync_n) begin
    if (!h_rst_sync_n) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= pix_clear | table_write | (config_dirty & ~config_load);
    end
  end

  assign config_load = config_dirty & ~config_busy & ~pix_clear;

  handshake_source u_config_source (
    .clk   (hclk),
    .rst_n (h_rst_sync_n),
    .clear (pix_clear),
    .start (config_load),
    .ack   (config_ack),
    .req   (config_req),
    .busy  (config_busy)
  );

  always_ff @(posedge hclk) begin
    if (config_load) begin
      config_hold_table <= {table_hi, table_lo};
    end
  end

  // BIST
  assign bist_load = reg_write_en & (reg_index == INDEX_BIST_CONTROL) & reg_wdata[0];

  handshake_source u_bist_source (
    .clk   (hclk),
    .rst_n (h_rst_sync_n),
    .clear (pix_clear),
    .start (bist_load),
    .ack   (bist_ack),
    .req   (bist_req),
    .busy  (bist_handshake_busy)
  );

  assign bist_pending = bist_handshake_busy | bist_busy_seen;

  // The results are read straight from pixel-side registers. They are stable
  // while BIST is neither requested nor running and the pixel side is out of
  // reset, and read as zero otherwise. The pixel reset clears them before its
  // synchronizer clears results_valid, so the pass bits come from the pixel
  // side as well.
  assign results_valid = bist_done_seen & ~bist_pending & pix_alive;
  assign result_fail   = bist_fail & {8{results_valid}};
  assign result_pass   = bist_pass & {8{results_valid}};

  // EVENT FLAGS
  // Toggles are not compared while the pixel side is in reset, because its
  // reset clears them, nor while the synchronizers refill after a host reset.
  assign event_mask = refill_wait | pix_clear;

  for (genvar index = 0; index < 22; index++) begin : g_event
    event_receiver u_receiver (
      .clk      (hclk),
      .rst_n    (h_rst_sync_n),
      .mask     (event_mask),
      .toggle   (event_toggle[index]),
      .flag_set (flag_set[index])
    );
  end

  assign flags_write = reg_write_en & (reg_index == INDEX_FLAGS);

  // A flag that is set in the cycle of its clear stays set.
  always_ff @(posedge hclk or negedge h_rst_sync_n) begin
    if (!h_rst_sync_n) begin
      event_flags    <= '0;
      bus_error_flag <= 1'b0;
    end else if (flags_write) begin
      event_flags    <= (event_flags & ~{reg_wdata[23:8], reg_wdata[5:0]}) | flag_set;
      bus_error_flag <= (bus_error_flag & ~reg_wdata[6]) | bus_error;
    end else begin
      event_flags    <= event_flags | flag_set;
      bus_error_flag <= bus_error_flag | bus_error;
    end
  end

  // WINDOW ACCESS
  for (genvar index = 0; index < 8; index++) begin : g_window
    assign window_allowed[index] = ~owned_seen[index] & ~bank_locked[index % 2] & ~bist_pending & pix_alive;
  end

  // READ DATA
  assign fail_addr_index  = (reg_index[5:3] == INDEX_FAIL_ADDR[5:3]);
  assign edge_count_index = (reg_index[5:3] == INDEX_EDGE_COUNT[5:3]);

  always_comb begin
    reg_rdata  = '0;
    reg_mapped = 1'b1;
    if (fail_addr_index) begin
      reg_rdata[8:0] = bist_fail_addr[reg_index[2:0]] & {9{results_valid}};
    end else if (edge_count_index) begin
      reg_rdata[9:0] = edge_count[reg_index[2:0]];
    end else begin
      case (reg_index)
        INDEX_COMMIT: begin
          reg_rdata[0] = last_bank;
          reg_rdata[1] = commit_busy;
        end
        INDEX_STATUS: begin
          reg_rdata[7:0] = owned_seen;
          reg_rdata[8]   = commit_busy;
          reg_rdata[9]   = pix_clear;
          reg_rdata[10]  = bist_pending;
          reg_rdata[11]  = tile_active_seen;
          reg_rdata[12]  = refill_wait;
          reg_rdata[13]  = engine_busy_seen;
          reg_rdata[14]  = pending_seen;
        end
        INDEX_FLAGS: begin
          reg_rdata[5:0]  = event_flags[5:0];
          reg_rdata[6]    = bus_error_flag;
          reg_rdata[23:8] = event_flags[21:6];
        end
        INDEX_BIST_CONTROL: begin
          reg_rdata[0] = bist_pending;
          reg_rdata[1] = bist_done_seen;
        end
        INDEX_BIST_RESULT: begin
          reg_rdata[7:0]  = result_fail;
          reg_rdata[15:8] = result_pass;
        end
        INDEX_TABLE_LO: begin
          reg_rdata[23:0] = table_lo;
        end
        INDEX_TABLE_HI: begin
          reg_rdata[23:0] = table_hi;
        end
        default: begin
          reg_mapped = 1'b0;
        end
      endcase
    end
  end

  // ACCESS CHECKS
  always_comb begin
    reg_error = ~reg_mapped;
    if (reg_write && reg_index == INDEX_COMMIT) begin
      reg_error = commit_busy | pending_seen | (|(owned_seen & bank_members)) | bist_pending | pix_clear;
    end else if (reg_write && reg_index == INDEX_BIST_CONTROL && reg_wdata[0]) begin
      reg_error = (|owned_seen) | commit_busy | tile_active_seen | bist_pending | pix_clear;
    end
  end

  // Commit and BIST start decide on synchronized state, so they wait for the refill.
  assign reg_wait = refill_wait & reg_write & ((reg_index == INDEX_COMMIT) | (reg_index == INDEX_BIST_CONTROL));

endmodule
