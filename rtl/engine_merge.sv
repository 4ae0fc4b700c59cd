// F2 stage: merges the group partial words and forms the prefix parity of one span.
module engine_merge
  import car_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        span_valid,
  input  logic        span_first,           // span 0 of a line
  input  logic [15:0] partial [GROUPS],
  output logic        coverage_valid,
  output logic [15:0] coverage
);

  logic [15:0] toggles;
  logic [15:0] prefix [5];
  logic        carry_in;
  logic [15:0] coverage_next;
  logic        carry_q;
  logic        coverage_valid_q;
  logic [15:0] coverage_q;

  // GROUP MERGE
  always_comb begin
    toggles = 16'd0;
    for (int g = 0; g < GROUPS; g++) begin
      toggles = toggles ^ partial[g];
    end
  end

  // PREFIX PARITY
  // Four XOR levels in place of a 15-deep chain, which would not leave room for the merge.
  always_comb begin
    prefix[0] = toggles;
    for (int level = 0; level < 4; level++) begin
      prefix[level+1] = prefix[level] ^ (prefix[level] << (1 << level));
    end
  end

  assign carry_in      = span_first ? 1'b0 : carry_q;
  assign coverage_next = prefix[4] ^ {16{carry_in}};

  // F2 REGISTERS
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      coverage_valid_q <= 1'b0;
      carry_q          <= 1'b0;
    end else begin
      coverage_valid_q <= span_valid;
      if (span_valid) begin
        carry_q <= coverage_next[15];
      end
    end
  end

  // Coverage is held at zero between lines to keep the outputs free of unknowns.
  always_ff @(posedge pix_clk) begin
    coverage_q <= span_valid ? coverage_next : 16'd0;
  end

  assign coverage_valid = coverage_valid_q;
  assign coverage       = coverage_q;

endmodule
