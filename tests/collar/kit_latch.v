// Level-sensitive latch in place of the kit's dlatch primitive, whose table Yosys cannot read.
module sky130_fd_sc_hd__udp_dlatch$P (
  output reg Q,
  input      D,
  input      GATE
);

  always @* begin
    if (GATE) begin
      Q = D;
    end
  end

endmodule
