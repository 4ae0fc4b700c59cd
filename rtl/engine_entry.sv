// One active-edge table entry with its fill-bank copy and span match.
module engine_entry
  import car_pkg::*;
(
  input  logic        pix_clk,
  input  logic        fill_clk,          // gated, rises only on the line start
  input  logic        pix_rst_n,
  input  logic        scan_en,
  input  logic        flush,             // tile abandoned
  input  logic        step,              // line start
  input  logic        retire_all,        // line start of line 511
  input  logic        insert,
  input  logic [11:0] insert_x,
  input  logic [8:0]  insert_remaining,
  input  logic [1:0]  insert_slope,
  input  logic [6:0]  span,
  output logic        valid,
  output logic        fill_valid,
  output logic [15:0] toggle             // F1 contribution to the current span
);

  logic        valid_q;
  logic [11:0] x_q;
  logic [8:0]  remaining_q;
  logic [1:0]  slope_q;
  logic        step_up;
  logic        step_down;
  logic        ones_below;
  logic        zeros_below;
  logic [11:0] x_flip;
  logic [11:0] x_stepped;
  logic        continues;
  logic        fill_valid_q;
  logic [11:0] fill_x_q;
  logic        span_match;
  logic        entry_load;
  logic        entry_clk;

  // STEP TO THE NEXT LINE
  // The step is written as bit flips rather than an adder, so that it maps to a
  // short AND tree instead of a ripple carry chain. x stays within 0 to 2048.
  assign step_up   = slope_q == SLOPE_PLUS45 && !x_q[11];
  assign step_down = slope_q == SLOPE_MINUS45 && x_q != 12'd0;

  always_comb begin
    ones_below  = 1'b1;
    zeros_below = 1'b1;
    for (int i = 0; i < 12; i++) begin
      x_flip[i]   = (step_up && ones_below) || (step_down && zeros_below);
      ones_below  = ones_below && x_q[i];
      zeros_below = zeros_below && !x_q[i];
    end
  end

  assign x_stepped = x_q ^ x_flip;

  assign continues = valid_q && !retire_all && remaining_q != 9'd0;

  // WORKING ENTRY
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_q <= 1'b0;
    end else if (flush) begin
      valid_q <= 1'b0;
    end else if (step) begin
      valid_q <= continues;
    end else if (insert) begin
      valid_q <= 1'b1;
    end
  end

  // The entry's clock runs only in cycles that step or insert, so the step and
  // insert values need no hold path. The slope loads on an insert alone.
  assign entry_load = step || insert;

  clock_gate u_entry_gate (
    .clk         (pix_clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    x_q         <= step ? x_stepped : insert_x;
    remaining_q <= step ? remaining_q - 9'd1 : insert_remaining;
    slope_q     <= step ? slope_q : insert_slope;
  end

  // FILL BANK
  always_ff @(posedge fill_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= valid_q;
    end
  end

  always_ff @(posedge fill_clk) begin
    fill_x_q <= x_q;
  end

  // SPAN MATCH
  // All 12 bits take part, so x = 2048 matches no span.
  assign span_match = fill_valid_q && fill_x_q[11:4] == {1'b0, span};
  assign toggle     = span_match ? 16'd1 << fill_x_q[3:0] : 16'd0;

  assign valid      = valid_q;
  assign fill_valid = fill_valid_q;

endmodule
