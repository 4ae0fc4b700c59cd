// Requesting end of a four-phase request and acknowledge handshake.
module handshake_source (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,   // far domain seen in reset
  input  logic start,   // only while busy and clear are low
  input  logic ack,     // far clock domain
  output logic req,
  output logic busy
);

  logic ack_seen;

  // The acknowledge reads as set after reset, so no new request starts before
  // the far end has been seen idle.
  sync_cell #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign busy = req | ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (clear) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

endmodule
