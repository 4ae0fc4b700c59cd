// Layer engine partition: active-edge table and span fill for one care-area layer.
module layer_engine
  import car_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        seq_tile_start,
  input  logic        seq_line_start,
  input  logic        edge_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] edge_record,   // start line and polarity unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cov_valid,
  output logic [15:0] cov_bits,
  output logic        status_overflow,
  output logic        status_odd_line,
  output logic        status_busy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,     // used after scan insertion
  input  logic        scan_en,       // also opens the clock gates
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  logic                    tile_start_q;
  logic                    line_start_q;
  logic                    record_valid_q;
  logic [10:0]             record_column_q;
  logic [8:0]              record_length_q;   // length minus one
  logic [1:0]              record_slope_q;
  logic                    flush;
  logic                    step;
  logic [GROUPS-1:0]       group_step_q;      // per-group copies of the line start
  logic [GROUPS-1:0]       group_flush_q;
  logic [GROUPS-1:0]       group_retire_all_q;
  logic [8:0]              line_q;
  logic [11:0]             insert_x;
  logic                    span_active_q;
  logic [6:0]              span_q;
  logic                    span_first;
  logic                    f1_valid_q;
  logic                    f1_first_q;
  logic [GROUPS-1:0]       group_full;
  logic [GROUPS-1:0]       group_pick;
  logic                    lower_full;
  logic                    table_full;
  logic [GROUPS-1:0]       group_any_valid;
  logic [GROUPS-1:0]       group_fill_parity;
  logic [15:0]             partial [GROUPS];
  logic                    f2_valid;
  logic [15:0]             f2_coverage;
  logic                    cov_valid_q;
  logic [15:0]             cov_bits_q;
  logic                    overflow_q;
  logic                    odd_line_q;
  logic                    busy_q;

  // INPUT REGISTERS
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      tile_start_q   <= 1'b0;
      line_start_q   <= 1'b0;
      record_valid_q <= 1'b0;
    end else begin
      tile_start_q   <= seq_tile_start;
      line_start_q   <= seq_line_start;
      record_valid_q <= edge_valid;
    end
  end

  always_ff @(posedge pix_clk) begin
    record_column_q <= edge_record[COL_LSB +: 11];
    record_length_q <= edge_record[LEN_LSB +: 9];
    record_slope_q  <= edge_record[SLOPE_LSB +: 2];
  end

  // LINE CONTROL
  assign flush = tile_start_q && !line_start_q;
  assign step  = line_start_q;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      line_q <= 9'd0;
    end else if (step) begin
      line_q <= tile_start_q ? 9'd0 : line_q + 9'd1;
    end
  end

  // GROUP CONTROL COPIES
  // Each group takes its own registered copy of the line controls, because one
  // register driving every entry's enable missed the cycle at 64 entries.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      group_step_q       <= '0;
      group_flush_q      <= '0;
      group_retire_all_q <= '0;
    end else begin
      group_step_q       <= {GROUPS{seq_line_start}};
      group_flush_q      <= {GROUPS{seq_tile_start && !seq_line_start}};
      // The line that starts next is line_q + 1, so line 511 starts while line_q is 510.
      group_retire_all_q <= {GROUPS{seq_line_start && !seq_tile_start && line_q == 9'(LINES - 2)}};
    end
  end

  // RECORD DECODE
  assign insert_x = record_slope_q == SLOPE_RIGHT ? 12'(X_RIGHT) : {1'b0, record_column_q};

  // LOWEST GROUP WITH A FREE ENTRY
  always_comb begin
    group_pick = '0;
    lower_full = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] = lower_full && !group_full[g];
      lower_full    = lower_full && group_full[g];
    end
  end

  assign table_full = lower_full;

  // SPAN COUNTER
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      span_active_q <= 1'b0;
      span_q        <= 7'd0;
    end else if (step) begin
      span_active_q <= 1'b1;
      span_q        <= 7'd0;
    end else if (span_active_q) begin
      span_active_q <= span_q != 7'(SPANS - 1);
      span_q        <= span_q + 7'd1;
    end
  end

  assign span_first = span_active_q && span_q == 7'd0;

  // ENTRY GROUPS
  for (genvar g = 0; g < GROUPS; g++) begin : u_group
    engine_group u_slice (
      .pix_clk          (pix_clk),
      .pix_rst_n        (pix_rst_n),
      .scan_en          (scan_en),
      .flush            (group_flush_q[g]),
      .step             (group_step_q[g]),
      .retire_all       (group_retire_all_q[g]),
      .insert           (record_valid_q),
      .group_pick       (group_pick[g]),
      .insert_x         (insert_x),
      .insert_remaining (record_length_q),
      .insert_slope     (record_slope_q),
      .span             (span_q),
      .full             (group_full[g]),
      .any_valid        (group_any_valid[g]),
      .fill_parity      (group_fill_parity[g]),
      .partial          (partial[g])
    );
  end

  // F1 STAGE CONTROL
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      f1_valid_q <= 1'b0;
      f1_first_q <= 1'b0;
    end else begin
      f1_valid_q <= span_active_q;
      f1_first_q <= span_first;
    end
  end

  // F2 STAGE
  engine_merge u_merge (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .span_valid     (f1_valid_q),
    .span_first     (f1_first_q),
    .partial        (partial),
    .coverage_valid (f2_valid),
    .coverage       (f2_coverage)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cov_valid_q <= 1'b0;
      overflow_q  <= 1'b0;
      odd_line_q  <= 1'b0;
      busy_q      <= 1'b0;
    end else begin
      cov_valid_q <= f2_valid;
      overflow_q  <= record_valid_q && table_full && !flush;
      odd_line_q  <= span_first && ^group_fill_parity;
      busy_q      <= |group_any_valid || step || span_active_q || f1_valid_q || f2_valid;
    end
  end

  always_ff @(posedge pix_clk) begin
    cov_bits_q <= f2_coverage;
  end

  assign cov_valid       = cov_valid_q;
  assign cov_bits        = cov_bits_q;
  assign status_overflow = overflow_q;
  assign status_odd_line = odd_line_q;
  assign status_busy     = busy_q;
  assign scan_out        = 4'd0;

endmodule
