// Folds the four layer coverage words into a 3-bit region code per pixel.
module region_combiner
  import car_pkg::*;
(
  input  logic                                   pix_clk,
  input  logic                                   pix_rst_n,
  input  logic [LAYERS-1:0]                      cov_valid,
  input  logic [LAYERS-1:0][PIXELS_PER_SPAN-1:0] cov_bits,
  input  logic [47:0]                            table_applied,
  input  logic                                   render_empty,
  output logic [47:0]                            region_code,
  output logic                                   region_valid
);

  logic [LAYERS-1:0][PIXELS_PER_SPAN-1:0] coverage;
  logic                                   coverage_valid;
  logic [PIXELS_PER_SPAN-1:0][2:0]        lookup;
  logic [PIXELS_PER_SPAN-1:0][2:0]        code;
  logic                                   code_valid;

  // INPUT REGISTER
  // The engines run in lockstep, so engine 0's valid stands for all four.
  always_ff @(posedge pix_clk)
    coverage <= cov_bits;

  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n)
      coverage_valid <= 1'b0;
    else
      coverage_valid <= cov_valid[0];

  // TABLE LOOKUP
  // An empty tile looks up entry 0 for every pixel, whatever the engines hold.
  always_comb
    for (int pixel = 0; pixel < PIXELS_PER_SPAN; pixel++) begin
      logic [LAYERS-1:0] layer_bits;
      for (int layer = 0; layer < LAYERS; layer++)
        layer_bits[layer] = coverage[layer][pixel] & ~render_empty;
      lookup[pixel] = table_applied[3*layer_bits +: 3];
    end

  always_ff @(posedge pix_clk)
    code <= lookup;

  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n)
      code_valid <= 1'b0;
    else
      code_valid <= coverage_valid;

  // OUTPUT REGISTER
  // Codes are zero outside valid blocks, so the port never shows unknown data after reset.
  always_ff @(posedge pix_clk)
    region_code <= code_valid ? code : '0;

  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n)
      region_valid <= 1'b0;
    else
      region_valid <= code_valid;

endmodule
