// Eight table entries with their fill bank, free-entry index and F1 partial parity word.
module engine_group
  import car_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        step,
  input  logic        retire_all,
  input  logic        insert,           // record present this cycle
  input  logic        group_pick,       // lowest group with a free entry
  input  logic [11:0] insert_x,
  input  logic [8:0]  insert_remaining,
  input  logic [1:0]  insert_slope,
  input  logic [6:0]  span,
  output logic        full,             // registered, for the next insert
  output logic        any_valid,
  output logic        fill_parity,      // odd number of valid fill-bank entries
  output logic [15:0] partial
);

  localparam int INDEX_BITS = 3;   // log2 of GROUP_SIZE

  logic [GROUP_SIZE-1:0] insert_here;
  logic [GROUP_SIZE-1:0] valid;
  logic [GROUP_SIZE-1:0] fill_valid;
  logic [15:0]           toggle [GROUP_SIZE];
  logic [GROUP_SIZE-1:0] occupied;
  logic [INDEX_BITS-1:0] free_index_next;
  logic                  full_next;
  logic [INDEX_BITS-1:0] free_index_q;
  logic                  full_q;
  logic [15:0]           partial_next;
  logic [15:0]           partial_q;
  logic                  fill_clk;

  // INSERT SELECT
  always_comb begin
    for (int k = 0; k < GROUP_SIZE; k++) begin
      insert_here[k] = insert && group_pick && free_index_q == INDEX_BITS'(k);
    end
  end

  // FILL BANK CLOCK
  clock_gate u_fill_gate (
    .clk         (pix_clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  // ENTRIES
  for (genvar k = 0; k < GROUP_SIZE; k++) begin : g_entry
    engine_entry u_entry (
      .pix_clk          (pix_clk),
      .fill_clk         (fill_clk),
      .pix_rst_n        (pix_rst_n),
      .scan_en          (scan_en),
      .flush            (flush),
      .step             (step),
      .retire_all       (retire_all),
      .insert           (insert_here[k]),
      .insert_x         (insert_x),
      .insert_remaining (insert_remaining),
      .insert_slope     (insert_slope),
      .span             (span),
      .valid            (valid[k]),
      .fill_valid       (fill_valid[k]),
      .toggle           (toggle[k])
    );
  end

  // LOWEST FREE ENTRY FOR THE NEXT CYCLE
  // The index is computed from the occupancy after this cycle's insert. In a
  // line-start cycle it misses the retirements, so it is only right again one
  // cycle later, which is why no record may arrive in those two cycles.
  always_comb begin
    occupied = valid | insert_here;
    if (flush) begin
      occupied = '0;
    end
  end

  always_comb begin
    free_index_next = '0;
    full_next       = 1'b1;
    for (int k = GROUP_SIZE - 1; k >= 0; k--) begin
      if (!occupied[k]) begin
        free_index_next = INDEX_BITS'(k);
        full_next       = 1'b0;
      end
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      free_index_q <= '0;
      full_q       <= 1'b0;
    end else begin
      free_index_q <= free_index_next;
      full_q       <= full_next;
    end
  end

  // F1 PARTIAL PARITY
  always_comb begin
    partial_next = 16'd0;
    for (int k = 0; k < GROUP_SIZE; k++) begin
      partial_next = partial_next ^ toggle[k];
    end
  end

  always_ff @(posedge pix_clk) begin
    partial_q <= partial_next;
  end

  assign full        = full_q;
  assign partial     = partial_q;
  assign any_valid   = |valid;
  assign fill_parity = ^fill_valid;

endmodule
