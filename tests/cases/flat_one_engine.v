// One layer engine under a top, the fixture for reading a partition's parasitics by instance path.
module flat_one_engine (
  input         pix_clk,
  input         pix_rst_n,
  input         seq_tile_start,
  input         seq_line_start,
  input         edge_valid,
  input  [31:0] edge_record,
  output        cov_valid,
  output [15:0] cov_bits,
  output        status_overflow,
  output        status_odd_line,
  output        status_busy,
  input         test_mode,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

  layer_engine u_engine0 (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .seq_tile_start  (seq_tile_start),
    .seq_line_start  (seq_line_start),
    .edge_valid      (edge_valid),
    .edge_record     (edge_record),
    .cov_valid       (cov_valid),
    .cov_bits        (cov_bits),
    .status_overflow (status_overflow),
    .status_odd_line (status_odd_line),
    .status_busy     (status_busy),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
