// Collar of one SRAM: port multiplexers, port 0 clock switch, read capture, BIST compare and test observation.
module mem_collar (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        hclk,
  input  logic        h_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // host request bus, port 0
  input  logic        host_en,
  input  logic        host_write,
  input  logic [3:0]  host_wmask,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,

  // loader, port 1
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  // BIST controller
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
  output logic        clock_selected_b,
  output logic        fail,
  output logic [8:0]  fail_addr,

  // macro pins
  output logic        sram_clk0,
  output logic        sram_csb0,
  output logic        sram_web0,
  output logic [3:0]  sram_wmask0,
  output logic [8:0]  sram_addr0,
  output logic [31:0] sram_din0,
  input  logic [31:0] sram_dout0,
  output logic        sram_clk1,
  output logic        sram_csb1,
  output logic [8:0]  sram_addr1,
  input  logic [31:0] sram_dout1
);

  logic        port0_clk;
  logic        port0_select;
  logic        port1_select;
  logic        port0_access;
  logic        port1_access;
  logic        port0_accessed_q;
  logic        port0_first_a_q;
  logic        port0_first_b_q;
  logic        port0_first_edge;
  logic        port1_accessed_q;
  logic        port0_clock_a_open;
  logic        port0_clock_b_open;
  logic [46:0] port0_pins;
  logic [9:0]  port1_pins;
  logic [31:0] dout0_q;
  logic [31:0] dout1_q;
  logic [31:0] dout1_bypass;
  logic [7:0]  port0_observe;
  logic [3:0]  port1_observe;
  // Nothing reads the observation registers outside scan, so they are marked
  // keep to survive synthesis.
  (* keep *) logic [7:0] obs0_q;
  (* keep *) logic [3:0] obs1_q;
  logic        mismatch0_q;
  logic        mismatch1_q;
  logic        fail_q;
  logic [8:0]  fail_addr_q;

  // PORT 0 CLOCK
  clock_mux u_port0_clock_mux (
    .clk_a       (hclk),
    .clk_a_rst_n (h_rst_n),
    .clk_b       (pix_clk),
    .clk_b_rst_n (pix_rst_n),
    .select      (bist_clock_select),
    .hold_a      (host_en && host_write),
    .test_mode   (test_mode),
    .clk_out     (port0_clk),
    .selected_b  (clock_selected_b),
    .clk_a_open  (port0_clock_a_open),
    .clk_b_open  (port0_clock_b_open)
  );

  // PORT 0 INPUTS
  // The select is formed as an AND-OR of enables, not as a mux of chip selects,
  // because bist_active changes while port 0 runs on hclk. Both enables are low
  // then, so the select cannot pulse.
  assign port0_select = (bist_active && bist_port0_en) || (!bist_active && host_en);
  assign sram_csb0    = !port0_select || test_mode;
  assign sram_web0    = bist_active ? !bist_write : !host_write;
  assign sram_wmask0  = bist_active ? 4'hf : host_wmask;
  assign sram_addr0   = bist_active ? bist_addr : host_addr;
  assign sram_din0    = bist_active ? {32{bist_data_bit}} : host_wdata;

  // PORT 1 INPUTS
  assign port1_select = (bist_active && bist_port1_en) || (!bist_active && rd_en);
  assign sram_csb1    = !port1_select || test_mode;
  assign sram_addr1   = bist_active ? bist_addr : rd_addr;

  // MACRO CLOCK GATES
  // The macro keeps the row of a selected edge open until its clock rises again, so
  // each gate passes one more edge after every access, with the select off, to
  // close it. Port 1's access flag is set in reset, which clears the macro's select
  // register at power-up. A reset stops port 0's clock at its mux instead, so port 0
  // passes the first edge of each mux side after that side opens, after power-up,
  // a reset or a switch. Each side's first-edge flag runs on its own source clock
  // and counts only while that side is open, so a reset of the other domain, which
  // may come while port 0 runs (a host reset during BIST), never reaches the gate.
  // Port 0's access flag has no reset, because the first edge after power-up is
  // passed by the first-edge flag whatever it holds. In test mode the port 0 gate
  // stays open, as the select is held off there and the mux runs on pix_clk.
  assign port0_access = !sram_csb0;
  assign port1_access = !sram_csb1;

  always_ff @(posedge port0_clk) begin
    port0_accessed_q <= port0_access;
  end

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      port0_first_a_q <= 1'b1;
    end else begin
      port0_first_a_q <= !port0_clock_a_open;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      port0_first_b_q <= 1'b1;
    end else begin
      port0_first_b_q <= !port0_clock_b_open;
    end
  end

  assign port0_first_edge = (port0_first_a_q && port0_clock_a_open) ||
                            (port0_first_b_q && port0_clock_b_open);

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      port1_accessed_q <= 1'b1;
    end else begin
      port1_accessed_q <= port1_access;
    end
  end

  clock_gate u_port0_gate (
    .clk         (port0_clk),
    .enable      (port0_access || port0_accessed_q || port0_first_edge || test_mode),
    .test_enable (scan_en),
    .gated_clk   (sram_clk0)
  );

  clock_gate u_port1_gate (
    .clk         (pix_clk),
    .enable      (port1_access || port1_accessed_q),
    .test_enable (scan_en),
    .gated_clk   (sram_clk1)
  );

  // READ CAPTURE
  // Read data arrives after the falling edge, so the scan bypass is the only
  // logic allowed between each dout pin and its register. Port 1 has only ten
  // input pins, so its bypass word is filled up with port 0's control pins and
  // low data bits, which run on pix_clk too in test mode.
  assign port0_pins   = {sram_din0, sram_wmask0, sram_web0, !port0_select, sram_addr0};
  assign port1_pins   = {!port1_select, sram_addr1};
  assign dout1_bypass = {sram_din0[6:0], sram_wmask0, sram_web0, !port0_select, sram_addr0, port1_pins};

  always_ff @(posedge port0_clk) begin
    dout0_q <= test_mode ? sram_din0 : sram_dout0;
  end

  always_ff @(posedge pix_clk) begin
    dout1_q <= test_mode ? dout1_bypass : sram_dout1;
  end

  assign host_rdata = dout0_q;
  assign rd_data    = dout1_q;

  // TEST OBSERVATION
  always_comb begin
    port0_observe = '0;
    for (int i = 0; i < 47; i++) begin
      port0_observe[i % 8] = port0_observe[i % 8] ^ port0_pins[i];
    end
    port1_observe = '0;
    for (int i = 0; i < 10; i++) begin
      port1_observe[i % 4] = port1_observe[i % 4] ^ port1_pins[i];
    end
  end

  always_ff @(posedge port0_clk) begin
    if (test_mode) begin
      obs0_q <= port0_observe;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (test_mode) begin
      obs1_q <= port1_observe;
    end
  end

  // BIST COMPARE
  // mismatch0_q runs on the port 0 clock, which is pix_clk whenever
  // bist_compare can be set. It takes the pixel reset because it belongs to
  // BIST, and it holds 0 on hclk, so its release there changes nothing.
  always_ff @(posedge port0_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      mismatch0_q <= 1'b0;
    end else begin
      mismatch0_q <= bist_compare && (dout0_q != {32{bist_expect_bit}});
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      mismatch1_q <= 1'b0;
    end else begin
      mismatch1_q <= bist_compare && (dout1_q != {32{bist_expect_bit}});
    end
  end

  // FIRST FAILURE
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      fail_q      <= 1'b0;
      fail_addr_q <= '0;
    end else if (bist_clear) begin
      fail_q      <= 1'b0;
      fail_addr_q <= '0;
    end else if ((mismatch0_q || mismatch1_q) && !fail_q) begin
      fail_q      <= 1'b1;
      fail_addr_q <= bist_result_addr;
    end
  end

  assign fail      = fail_q;
  assign fail_addr = fail_addr_q;

endmodule
