// Receiving end of a four-phase request and acknowledge handshake.
module handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,   // far domain seen in reset
  input  logic req,     // far clock domain
  output logic take,    // held data may be sampled in this cycle
  output logic ack
);

  logic req_seen;

  sync_cell #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign take = req_seen & ~ack & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen & ~clear;
    end
  end

endmodule
