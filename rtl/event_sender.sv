// Turns event pulses into changes of a toggle level for another clock domain.
module event_sender (
  input  logic clk,
  input  logic rst_n,
  input  logic pulse,
  input  logic slot,    // the toggle may change in this cycle
  output logic toggle
);

  logic pending;

  // Events between two slots merge into one change, so the toggle holds each
  // level long enough for the receiving synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      toggle  <= 1'b0;
    end else if (slot) begin
      pending <= 1'b0;
      toggle  <= toggle ^ (pending | pulse);
    end else begin
      pending <= pending | pulse;
    end
  end

endmodule
