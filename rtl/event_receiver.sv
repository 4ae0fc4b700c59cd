// Synchronizes an event toggle and reports each change as a one-cycle pulse.
module event_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic mask,     // sender in reset or synchronizer refilling
  input  logic toggle,   // far clock domain
  output logic flag_set
);

  logic toggle_seen;
  logic toggle_now;
  logic toggle_last;

  sync_cell #(.RESET_VALUE(1'b0)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_seen)
  );

  // Changes are compared one cycle after the synchronizer. A toggle cleared by
  // the sender's reset can come out of its synchronizer one cycle before the
  // reset level does, and the extra cycle lets the mask cover it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_now  <= 1'b0;
      toggle_last <= 1'b0;
    end else begin
      toggle_now  <= toggle_seen;
      toggle_last <= mask ? toggle_seen : toggle_now;
    end
  end

  assign flag_set = (toggle_now ^ toggle_last) & ~mask;

endmodule
