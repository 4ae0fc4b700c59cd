// Formal harness of one collar's SRAM clock gates, with every input and both clocks free.
module collar_gating_props (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        hclk,
  input  logic        h_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        host_en,
  input  logic        host_write,
  input  logic [3:0]  host_wmask,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        bist_active,
  input  logic        bist_clock_select,
  input  logic        bist_port0_en,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data_bit,
  input  logic        bist_port1_en,
  input  logic        bist_compare,
  input  logic        bist_expect_bit,
  input  logic [8:0]  bist_result_addr,
  input  logic        bist_clear,
  input  logic [31:0] sram_dout0,
  input  logic [31:0] sram_dout1
);

  logic [31:0] host_rdata;
  logic [31:0] rd_data;
  logic        clock_selected_b;
  logic        fail;
  logic [8:0]  fail_addr;
  logic        sram_clk0;
  logic        sram_csb0;
  logic        sram_web0;
  logic [3:0]  sram_wmask0;
  logic [8:0]  sram_addr0;
  logic [31:0] sram_din0;
  logic        sram_clk1;
  logic        sram_csb1;
  logic [8:0]  sram_addr1;

  // The output of the port 0 clock mux and its side enables have no pins. The
  // proof script drives these wires from the collar's nets after flattening.
  logic        port0_clk;
  logic        side_a_open;
  logic        side_b_open;

  mem_collar u_collar (.*);

  // EDGES
  // Every step of the global clock is one instant, so an edge is a change
  // between two steps, and the macro registers what its pins held in the step
  // before the edge.
  logic started = 1'b0;
  logic port0_clk_q;
  logic pix_clk_q;
  logic sram_clk0_q;
  logic sram_clk1_q;
  logic sram_csb0_q;
  logic sram_csb1_q;
  logic hclk_q;
  logic pix_rst_n_q;
  logic scan_en_q;
  logic test_mode_q;
  logic side_a_open_q;
  logic side_b_open_q;

  always @($global_clock) begin
    started       <= 1'b1;
    port0_clk_q   <= port0_clk;
    pix_clk_q     <= pix_clk;
    hclk_q        <= hclk;
    sram_clk0_q   <= sram_clk0;
    sram_clk1_q   <= sram_clk1;
    sram_csb0_q   <= sram_csb0;
    sram_csb1_q   <= sram_csb1;
    pix_rst_n_q   <= pix_rst_n;
    scan_en_q     <= scan_en;
    test_mode_q   <= test_mode;
    side_a_open_q <= side_a_open;
    side_b_open_q <= side_b_open;
  end

  logic port0_rise;
  logic port1_rise;
  logic macro0_rise;
  logic macro1_rise;
  logic hclk_rise;

  assign port0_rise  = started && port0_clk && !port0_clk_q;
  assign port1_rise  = started && pix_clk && !pix_clk_q;
  assign macro0_rise = started && sram_clk0 && !sram_clk0_q;
  assign macro1_rise = started && sram_clk1 && !sram_clk1_q;
  assign hclk_rise   = started && hclk && !hclk_q;

  // OPEN ROWS
  // Set by a selected edge at the macro pin, cleared by the next edge of the
  // port's own clock, which must reach the pin and close the row.
  logic row0_open = 1'b0;
  logic row1_open = 1'b0;

  always @($global_clock) begin
    if (macro0_rise && !sram_csb0_q) begin
      row0_open <= 1'b1;
    end else if (port0_rise) begin
      row0_open <= 1'b0;
    end
    if (macro1_rise && !sram_csb1_q) begin
      row1_open <= 1'b1;
    end else if (port1_rise) begin
      row1_open <= 1'b0;
    end
  end

  // SIDES OF THE PORT 0 CLOCK MUX
  // A side is open when the mux passes its clock (clk_a_open for hclk, clk_b_open
  // for pix_clk). It counts as newly opened from an edge of its own clock at which
  // it was closed, or from its own reset, up to its next edge while open. The
  // start state is free, so no side counts as new until one of these is seen.
  logic side_a_new = 1'b0;
  logic side_b_new = 1'b0;

  always @($global_clock) begin
    if (!h_rst_n || (hclk_rise && !side_a_open_q)) begin
      side_a_new <= 1'b1;
    end else if (hclk_rise) begin
      side_a_new <= 1'b0;
    end
    if (!pix_rst_n || (port1_rise && !side_b_open_q)) begin
      side_b_new <= 1'b1;
    end else if (port1_rise) begin
      side_b_new <= 1'b0;
    end
  end

  // PROPERTIES
  always @($global_clock) begin
    if (row0_open && port0_rise) begin
      port0_closing_edge: assert (macro0_rise);
    end
    if (row1_open && port1_rise) begin
      port1_closing_edge: assert (macro1_rise);
    end
    if (port0_rise && (scan_en_q || test_mode_q)) begin
      port0_open_in_shift_and_test: assert (macro0_rise);
    end
    if (port0_rise && hclk_rise && side_a_open_q && side_a_new) begin
      port0_first_edge_from_hclk: assert (macro0_rise);
    end
    if (port0_rise && port1_rise && side_b_open_q && side_b_new) begin
      port0_first_edge_from_pix_clk: assert (macro0_rise);
    end
    if (port1_rise && (!pix_rst_n_q || scan_en_q)) begin
      port1_open_in_reset_and_shift: assert (macro1_rise);
    end
  end

  // Every macro edge comes from an edge of the port's own clock.
  always @($global_clock) begin
    if (macro0_rise) begin
      port0_edge_source: assert (port0_rise);
    end
    if (macro1_rise) begin
      port1_edge_source: assert (port1_rise);
    end
  end

  // REACHABILITY
  always @($global_clock) begin
    cover (row1_open && port1_rise && sram_csb1_q);
    cover (row0_open && port0_rise && sram_csb0_q && clock_selected_b);
    cover (port0_rise && hclk_rise && side_a_open_q && side_a_new && sram_csb0_q);
    cover (port0_rise && port1_rise && side_b_open_q && side_b_new && sram_csb0_q);
  end

endmodule
