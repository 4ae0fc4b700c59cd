// Glitch-free switch between two asynchronous clocks, built from two clock gates.
module clock_mux (
  input  logic clk_a,       // selected when select is 0
  input  logic clk_a_rst_n,
  input  logic clk_b,       // selected when select is 1
  input  logic clk_b_rst_n,
  input  logic select,      // asynchronous level
  input  logic hold_a,      // clk_a domain, request for one more clk_a edge after a clk_a reset
  input  logic test_mode,   // forces clk_b
  output logic clk_out,
  output logic selected_b,  // clk_b domain
  output logic clk_a_open,  // clk_a domain, its gate's functional enable
  output logic clk_b_open   // clk_b domain
);

  logic select_seen_a;
  logic enable_b_seen_a;
  logic enable_a;
  logic enable_a_last;
  logic gate_a_enable;
  logic gated_a;
  logic select_seen_b;
  logic enable_a_seen_b;
  logic enable_b;
  logic selected_b_q;
  logic gated_b;

  // CLK_A SIDE
  // The other side's enable is taken as set during reset, so that a reset of
  // one domain alone never opens its gate while the other gate is still open.
  sync_cell #(.RESET_VALUE(1'b0)) u_select_sync_a (
    .clk   (clk_a),
    .rst_n (clk_a_rst_n),
    .d     (select),
    .q     (select_seen_a)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_enable_b_sync_a (
    .clk   (clk_a),
    .rst_n (clk_a_rst_n),
    .d     (enable_b),
    .q     (enable_b_seen_a)
  );

  always_ff @(posedge clk_a or negedge clk_a_rst_n) begin
    if (!clk_a_rst_n) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= !select_seen_a && !enable_b_seen_a;
    end
  end

  // A request registered on clk_a just before a clk_a reset still needs the next edge, which
  // the reset would take away by clearing enable_a. enable_a_last has no reset, so it shows that
  // the gate was open at the last edge, and hold_a then keeps it open for one more edge. It is
  // never used while a switch to clk_b is seen, so clk_b's gate is closed then.
  always_ff @(posedge clk_a) begin
    enable_a_last <= enable_a;
  end

  assign gate_a_enable = (enable_a || (hold_a && enable_a_last && !select_seen_a)) && !test_mode;

  clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (gate_a_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  // CLK_B SIDE
  sync_cell #(.RESET_VALUE(1'b0)) u_select_sync_b (
    .clk   (clk_b),
    .rst_n (clk_b_rst_n),
    .d     (select),
    .q     (select_seen_b)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_enable_a_sync_b (
    .clk   (clk_b),
    .rst_n (clk_b_rst_n),
    .d     (enable_a),
    .q     (enable_a_seen_b)
  );

  always_ff @(posedge clk_b or negedge clk_b_rst_n) begin
    if (!clk_b_rst_n) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= select_seen_b && !enable_a_seen_b;
    end
  end

  clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b),
    .test_enable (test_mode),
    .gated_clk   (gated_b)
  );

  // STATUS
  // Set once clk_b's gate is open, cleared only after clk_a's enable has been
  // seen again, so a falling status means the output runs on clk_a.
  always_ff @(posedge clk_b or negedge clk_b_rst_n) begin
    if (!clk_b_rst_n) begin
      selected_b_q <= 1'b0;
    end else if (enable_b) begin
      selected_b_q <= 1'b1;
    end else if (enable_a_seen_b) begin
      selected_b_q <= 1'b0;
    end
  end

  assign selected_b = selected_b_q;
  assign clk_a_open = gate_a_enable;
  assign clk_b_open = enable_b;

  // OUTPUT
  assign clk_out = gated_a | gated_b;

endmodule
