// Integrated clock gate, the kit's scan-enabled latch cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,  // forces the gate open
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
