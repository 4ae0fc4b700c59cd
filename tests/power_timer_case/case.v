// One clock gate with four flops behind it, and one free-running flop, for the power timer check.
module power_timer_case (
  input  wire       clk,
  input  wire       enable,
  input  wire       scan_en,
  input  wire [4:0] d,
  output wire [4:0] q
);

  wire clk_root;
  wire gated_clk;
  wire gated_leaf;

  // ROOT AND GATE
  sky130_fd_sc_hd__clkbuf_4 u_root (.A(clk), .X(clk_root));

  sky130_fd_sc_hd__sdlclkp_1 u_gate (
    .CLK  (clk_root),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

  // A tree buffer below the gate, as the tree builder places them
  sky130_fd_sc_hd__clkbuf_2 u_leaf (.A(gated_clk), .X(gated_leaf));

  // GATED FLOPS
  sky130_fd_sc_hd__dfxtp_1 u_gated_flop0 (.CLK(gated_clk),  .D(d[0]), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 u_gated_flop1 (.CLK(gated_clk),  .D(d[1]), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 u_gated_flop2 (.CLK(gated_leaf), .D(d[2]), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 u_gated_flop3 (.CLK(gated_leaf), .D(d[3]), .Q(q[3]));

  // FREE-RUNNING FLOP
  sky130_fd_sc_hd__dfxtp_1 u_free_flop (.CLK(clk_root), .D(d[4]), .Q(q[4]));

endmodule
