// Formal harness of the BIST controller's active flag copies, with every input free.
module active_copies_props
  import car_pkg::*;
(
  input  logic              pix_clk,
  input  logic              pix_rst_n,
  input  logic              bist_start,
  input  logic              pixel_idle,
  input  logic [SRAMS-1:0]  clock_selected_b,
  input  logic [SRAMS-1:0]  bist_fail
);

  logic [SRAMS-1:0] bist_active;

  bist_ctrl u_bist_ctrl (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_n),
    .bist_start        (bist_start),
    .pixel_idle        (pixel_idle),
    .clock_selected_b  (clock_selected_b),
    .bist_fail         (bist_fail),
    .bist_busy         (),
    .bist_done         (),
    .bist_pass         (),
    .bist_refused      (),
    .bist_active       (bist_active),
    .bist_clock_select (),
    .bist_port0_en     (),
    .bist_write        (),
    .bist_addr         (),
    .bist_data_bit     (),
    .bist_port1_en     (),
    .bist_compare      (),
    .bist_expect_bit   (),
    .bist_result_addr  (),
    .bist_clear        ()
  );

  // START
  // The proof starts in reset, as the block does. The registers' first values are free.
  logic started = 1'b0;

  always_ff @(posedge pix_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!pix_rst_n);
    end
  end

  // COPIES
  // Every collar's copy equals the first one in every cycle, from any reachable state.
  always_comb begin
    copies_equal: assert (bist_active == {SRAMS{bist_active[0]}});
  end

  // REACH
  always_comb begin
    flag_set: cover (started && pix_rst_n && &bist_active);
  end

endmodule
