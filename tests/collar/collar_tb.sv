// Directed test of one collar and its SRAM, with a checker of the rows that the gated macro clocks hold open.
module collar_tb;

  // CLOCKS
  // pix_clk starts 3.1 ns after hclk, so the two never share an edge.
  real  period_ns = 12.5;   // pix_clk
  logic pix_clk   = 1'b0;
  logic hclk      = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #3.1;
    forever #(period_ns / 2.0) pix_clk = !pix_clk;
  end

  always #10 hclk = !hclk;

  // PORTS
  logic        pix_rst_n         = 1'b1;
  logic        h_rst_n           = 1'b1;
  logic        scan_en           = 1'b0;
  logic        host_en           = 1'b0;
  logic        host_write        = 1'b0;
  logic [3:0]  host_wmask        = 4'hf;
  logic [8:0]  host_addr         = '0;
  logic [31:0] host_wdata        = '0;
  logic [31:0] host_rdata;
  logic        rd_en             = 1'b0;
  logic [8:0]  rd_addr           = '0;
  logic [31:0] rd_data;
  logic        bist_clock_select = 1'b0;
  logic        clock_selected_b;
  logic        fail;
  logic [8:0]  fail_addr;
  logic        sram_clk0;
  logic        sram_csb0;
  logic        sram_web0;
  logic [3:0]  sram_wmask0;
  logic [8:0]  sram_addr0;
  logic [31:0] sram_din0;
  logic [31:0] sram_dout0;
  logic        sram_clk1;
  logic        sram_csb1;
  logic [8:0]  sram_addr1;
  logic [31:0] sram_dout1;

  mem_collar u_dut (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_n),
    .hclk              (hclk),
    .h_rst_n           (h_rst_n),
    .test_mode         (1'b0),
    .scan_en           (scan_en),
    .host_en           (host_en),
    .host_write        (host_write),
    .host_wmask        (host_wmask),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .bist_active       (1'b0),
    .bist_clock_select (bist_clock_select),
    .bist_port0_en     (1'b0),
    .bist_write        (1'b0),
    .bist_addr         ('0),
    .bist_data_bit     (1'b0),
    .bist_port1_en     (1'b0),
    .bist_compare      (1'b0),
    .bist_expect_bit   (1'b0),
    .bist_result_addr  ('0),
    .bist_clear        (1'b0),
    .clock_selected_b  (clock_selected_b),
    .fail              (fail),
    .fail_addr         (fail_addr),
    .sram_clk0         (sram_clk0),
    .sram_csb0         (sram_csb0),
    .sram_web0         (sram_web0),
    .sram_wmask0       (sram_wmask0),
    .sram_addr0        (sram_addr0),
    .sram_din0         (sram_din0),
    .sram_dout0        (sram_dout0),
    .sram_clk1         (sram_clk1),
    .sram_csb1         (sram_csb1),
    .sram_addr1        (sram_addr1),
    .sram_dout1        (sram_dout1)
  );

  sram_512x32 u_sram (
    .clk0   (sram_clk0),
    .csb0   (sram_csb0),
    .web0   (sram_web0),
    .wmask0 (sram_wmask0),
    .addr0  (sram_addr0),
    .din0   (sram_din0),
    .dout0  (sram_dout0),
    .clk1   (sram_clk1),
    .csb1   (sram_csb1),
    .addr1  (sram_addr1),
    .dout1  (sram_dout1)
  );

  // Port 0 runs on the output of the collar's clock switch, which has no pin.
  logic port0_clk;
  assign port0_clk = u_dut.port0_clk;

  // ERRORS
  int errors = 0;

  function automatic void report(string message);
    errors++;
    $error("%s, at %0t", message, $realtime);
  endfunction

  // MACRO PORTS
  // The macro registers its select, write enable and address at every rising
  // edge of its clock pin, and the row stays open while the pin is low after a
  // selected edge. Before its first edge a port is taken as closed.
  logic       macro_select0 = 1'b0;
  logic       macro_write0  = 1'b0;
  logic [8:0] macro_addr0   = '0;
  realtime    macro_time0   = 0;
  int         macro_edges0  = 0;
  int         selected0     = 0;
  logic       macro_select1 = 1'b0;
  logic [8:0] macro_addr1   = '0;
  realtime    macro_time1   = 0;
  int         macro_edges1  = 0;
  int         selected1     = 0;

  always @(posedge sram_clk0) begin
    macro_select0 <= !sram_csb0;
    macro_write0  <= !sram_web0;
    macro_addr0   <= sram_addr0;
    macro_time0   <= $realtime;
    macro_edges0  <= macro_edges0 + 1;
    if (!sram_csb0) begin
      selected0 <= selected0 + 1;
    end
  end

  always @(posedge sram_clk1) begin
    macro_select1 <= !sram_csb1;
    macro_addr1   <= sram_addr1;
    macro_time1   <= $realtime;
    macro_edges1  <= macro_edges1 + 1;
    if (!sram_csb1) begin
      selected1 <= selected1 + 1;
    end
  end

  // OPEN ROWS
  // A port 0 write may not meet a row that port 1 holds open, and a port 1 read
  // may not meet a row that port 0 holds open for a write. Both windows open at
  // a falling edge of the pin, so each is checked as it opens.
  always @(negedge sram_clk0) begin
    if (macro_select0 && macro_write0 && macro_select1 && !sram_clk1 && macro_addr1 == macro_addr0) begin
      report($sformatf("port 0 writes row %0d, which port 1 holds open since its edge at %0t",
                       macro_addr0, macro_time1));
    end
  end

  always @(negedge sram_clk1) begin
    if (macro_select1 && macro_select0 && macro_write0 && !sram_clk0 && macro_addr0 == macro_addr1) begin
      report($sformatf("port 1 reads row %0d, which port 0 holds open for a write since its edge at %0t",
                       macro_addr1, macro_time0));
    end
  end

  // CLOSING EDGES
  // After a selected edge at a macro pin, the next rising edge of the port's own
  // clock must reach the pin. The pin's edges are counted and compared on the
  // falling edges of the port's clock.
  port0_closing_edge: assert property (
    @(negedge port0_clk) (macro_select0 && $changed(macro_edges0)) |=> $changed(macro_edges0))
    else report("port 0 clock edge after a selected edge did not reach the macro");

  port1_closing_edge: assert property (
    @(negedge pix_clk) (macro_select1 && $changed(macro_edges1)) |=> $changed(macro_edges1))
    else report("port 1 clock edge after a selected edge did not reach the macro");

  // EDGES AT THE MACRO
  // Each rising edge of a port's own clock is classed by what the collar shows
  // just before it, and judged at the falling edge that follows. A port 1 edge
  // must reach the macro when the port is selected, in reset, in shift or at
  // the first edge after reset. A port 0 edge must reach it when the port is
  // selected, in shift, or when it is the first edge through a side of the clock
  // mux that has just opened. Either may reach it only then or as the closing
  // edge of a burst.
  logic after_reset1 = 1'b1;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      after_reset1 <= 1'b1;
    end else begin
      after_reset1 <= 1'b0;
    end
  end

  // A side of the port 0 mux has just opened when it passes the coming edge of
  // its clock but did not pass the last one, or was reset since. The mux's open
  // levels change only at rising edges of their own clocks, so they are sampled
  // on the falling edges.
  logic side_a_open;
  logic side_b_open;
  logic side_a_passed = 1'b0;
  logic side_b_passed = 1'b0;
  logic side_a_first  = 1'b0;
  logic side_b_first  = 1'b0;

  assign side_a_open = u_dut.port0_clock_a_open;
  assign side_b_open = u_dut.port0_clock_b_open;

  always @(negedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      side_a_passed <= 1'b0;
      side_a_first  <= 1'b0;
    end else begin
      side_a_passed <= side_a_open;
      side_a_first  <= side_a_open && !side_a_passed;
    end
  end

  always @(negedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      side_b_passed <= 1'b0;
      side_b_first  <= 1'b0;
    end else begin
      side_b_passed <= side_b_open;
      side_b_first  <= side_b_open && !side_b_passed;
    end
  end

  logic edge_selected0 = 1'b0;
  logic edge_closing0  = 1'b0;
  logic edge_forced0   = 1'b0;
  logic edge_first0    = 1'b0;
  int   edges_seen0    = 0;
  int   forced_edges0  = 0;
  int   first_edges0   = 0;
  logic edge_selected1 = 1'b0;
  logic edge_closing1  = 1'b0;
  logic edge_forced1   = 1'b0;
  int   edges_seen1    = 0;
  int   forced_edges1  = 0;

  always @(posedge port0_clk) begin
    edge_selected0 <= !sram_csb0;
    edge_closing0  <= edge_selected0;
    edge_forced0   <= side_a_first || side_b_first || scan_en;
    edge_first0    <= side_a_first || side_b_first;
  end

  always @(posedge pix_clk) begin
    edge_selected1 <= !sram_csb1;
    edge_closing1  <= edge_selected1;
    edge_forced1   <= after_reset1 || scan_en;
  end

  always @(negedge port0_clk) begin
    if (macro_edges0 == edges_seen0 && (edge_selected0 || edge_forced0)) begin
      report($sformatf("port 0 clock edge did not reach the macro (selected %0b, shift or first of its side %0b)",
                       edge_selected0, edge_forced0));
    end
    if (macro_edges0 != edges_seen0 && !(edge_selected0 || edge_closing0 || edge_forced0)) begin
      report("port 0 clock edge reached the macro with no access");
    end
    if (edge_forced0) begin
      forced_edges0 <= forced_edges0 + 1;
    end
    if (edge_first0) begin
      first_edges0 <= first_edges0 + 1;
    end
    edges_seen0 <= macro_edges0;
  end

  always @(negedge pix_clk) begin
    if (macro_edges1 == edges_seen1 && (edge_selected1 || edge_forced1)) begin
      report($sformatf("port 1 clock edge did not reach the macro (selected %0b, reset or shift %0b)",
                       edge_selected1, edge_forced1));
    end
    if (macro_edges1 != edges_seen1 && !(edge_selected1 || edge_closing1 || edge_forced1)) begin
      report("port 1 clock edge reached the macro with no access");
    end
    if (edge_forced1) begin
      forced_edges1 <= forced_edges1 + 1;
    end
    edges_seen1 <= macro_edges1;
  end

  // READ DATA
  // The expected contents follow the requests as the collar's inputs show them
  // at each edge of the port's clock. A read's word must be in the capture
  // register after the next edge.
  logic [31:0] contents [0:511];
  logic        written  [0:511];
  int          reads_checked0 = 0;
  int          reads_checked1 = 0;

  initial begin
    for (int address = 0; address < 512; address++) begin
      written[address] = 1'b0;
    end
  end

  logic        read0_issued   = 1'b0;
  logic        read0_captured = 1'b0;
  logic [8:0]  read0_addr;
  logic [31:0] read0_expected;
  logic [31:0] read0_due;
  logic        read1_issued   = 1'b0;
  logic        read1_captured = 1'b0;
  logic [8:0]  read1_addr;
  logic [31:0] read1_expected;
  logic [31:0] read1_due;

  always @(posedge port0_clk) begin
    if (h_rst_n && host_en && host_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (host_wmask[lane]) begin
          contents[host_addr][8*lane +: 8] <= host_wdata[8*lane +: 8];
        end
      end
      written[host_addr] <= 1'b1;
    end
    read0_issued   <= h_rst_n && host_en && !host_write;
    read0_addr     <= host_addr;
    read0_expected <= contents[host_addr];
    read0_captured <= read0_issued;
    read0_due      <= read0_expected;
    if (h_rst_n && host_en && !host_write && !written[host_addr]) begin
      report($sformatf("the test reads port 0 row %0d before writing it", host_addr));
    end
  end

  always @(posedge pix_clk) begin
    read1_issued   <= pix_rst_n && rd_en;
    read1_addr     <= rd_addr;
    read1_expected <= contents[rd_addr];
    read1_captured <= read1_issued;
    read1_due      <= read1_expected;
    if (pix_rst_n && rd_en && !written[rd_addr]) begin
      report($sformatf("the test reads port 1 row %0d before writing it", rd_addr));
    end
  end

  always @(negedge port0_clk) begin
    if (read0_captured) begin
      reads_checked0 <= reads_checked0 + 1;
      if (host_rdata !== read0_due) begin
        report($sformatf("host_rdata %h after a read, %h expected", host_rdata, read0_due));
      end
    end
  end

  always @(negedge pix_clk) begin
    if (read1_captured) begin
      reads_checked1 <= reads_checked1 + 1;
      if (rd_data !== read1_due) begin
        report($sformatf("rd_data %h after a read, %h expected", rd_data, read1_due));
      end
    end
  end

  // STIMULUS
  // Requests change 1 ns after the rising edge of the clock that runs the port,
  // as the outputs of the registers in front of the collar do. In Verilator a
  // request assigned at the edge itself reached the collar's flops at that same
  // edge, so the delay is kept in both simulators.
  logic port0_on_pix = 1'b0;
  int   requests0    = 0;
  int   requests1    = 0;

  task automatic pix_edge();
    @(posedge pix_clk);
    #1;
  endtask

  task automatic port0_edge();
    if (port0_on_pix) begin
      @(posedge pix_clk);
    end else begin
      @(posedge hclk);
    end
    #1;
  endtask

  task automatic host_access(input logic write, input logic [8:0] address, input logic [31:0] data,
                             input logic [3:0] mask);
    port0_edge();
    host_en    = 1'b1;
    host_write = write;
    host_addr  = address;
    host_wdata = data;
    host_wmask = mask;
    requests0++;
  endtask

  task automatic host_idle(input int cycles);
    repeat (cycles) begin
      port0_edge();
      host_en    = 1'b0;
      host_write = 1'b0;
    end
  endtask

  task automatic loader_read(input logic [8:0] address);
    pix_edge();
    rd_en   = 1'b1;
    rd_addr = address;
    requests1++;
  endtask

  task automatic loader_idle(input int cycles);
    repeat (cycles) begin
      pix_edge();
      rd_en = 1'b0;
    end
  endtask

  function automatic logic [31:0] word_for(input int address);
    return {7'(address), 9'(address) ^ 9'h1a5, 16'(address * 16'h9e37)};
  endfunction

  // March C- element 1 as BIST runs it, with port 0 on pix_clk: both ports read
  // the row, then port 0 writes it in the next cycle with port 1 deselected.
  task automatic read_then_write(input logic [8:0] address, input logic [31:0] data);
    pix_edge();
    host_en    = 1'b1;
    host_write = 1'b0;
    host_addr  = address;
    rd_en      = 1'b1;
    rd_addr    = address;
    requests0++;
    requests1++;
    pix_edge();
    host_write = 1'b1;
    host_wdata = data;
    host_wmask = 4'hf;
    rd_en      = 1'b0;
    requests0++;
    pix_edge();
    host_en    = 1'b0;
    host_write = 1'b0;
  endtask

  // SEQUENCE
  int step_cycles;

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // Both resets fall before the first clock edge, so every flop with a reset
    // starts known in four-state simulation.
    #1;
    h_rst_n   = 1'b0;
    pix_rst_n = 1'b0;
    #100 h_rst_n = 1'b1;
    #2   pix_rst_n = 1'b1;
    repeat (8) @(posedge hclk);

    // writes and read-back on hclk, one with a partial mask
    for (int address = 16; address < 24; address++) begin
      host_access(1'b1, 9'(address), word_for(address), 4'hf);
    end
    host_idle(3);
    host_access(1'b1, 9'd20, 32'h5a5a_5a5a, 4'b0101);
    host_idle(3);
    for (int address = 16; address < 24; address++) begin
      host_access(1'b0, 9'(address), '0, 4'hf);
    end
    host_idle(3);

    // the loader reads a burst, then the host writes the row it read last
    for (int address = 16; address < 24; address++) begin
      loader_read(9'(address));
    end
    loader_idle(4);
    host_access(1'b1, 9'd23, 32'hc0ff_ee23, 4'hf);
    host_idle(3);
    loader_read(9'd23);
    loader_idle(4);

    // the host writes a row once, and the loader reads it later
    host_access(1'b1, 9'd40, 32'h0bad_f00d, 4'hf);
    host_idle(4);
    loader_read(9'd40);
    loader_idle(4);

    // single requests one idle cycle apart on both ports
    for (int address = 41; address < 45; address++) begin
      host_access(1'b1, 9'(address), word_for(address), 4'hf);
      host_idle(1);
    end
    host_idle(2);
    for (int address = 41; address < 45; address++) begin
      loader_read(9'(address));
      loader_idle(1);
      host_access(1'b0, 9'(address), '0, 4'hf);
      host_idle(1);
    end
    loader_idle(4);
    host_idle(4);

    // shift opens both gates
    pix_edge();
    scan_en = 1'b1;
    repeat (10) pix_edge();
    scan_en = 1'b0;
    repeat (4) pix_edge();

    // port 0 moves to pix_clk through the clock switch
    bist_clock_select = 1'b1;
    step_cycles = 0;
    while (clock_selected_b !== 1'b1 && step_cycles < 40) begin
      pix_edge();
      step_cycles++;
    end
    if (clock_selected_b !== 1'b1) begin
      report("the port 0 clock switch did not select pix_clk");
    end
    repeat (4) pix_edge();
    port0_on_pix = 1'b1;

    // The SRAM model times its collision window by the last gap between edges of
    // a port, so the cases are three cycles apart to keep port 1's gaps away
    // from two periods.
    for (int address = 16; address < 19; address++) begin
      read_then_write(9'(address), 32'h1111_0000 | 32'(address));
      loader_idle(3);
    end
    for (int address = 16; address < 19; address++) begin
      loader_read(9'(address));
    end
    loader_idle(3);
    for (int address = 16; address < 19; address++) begin
      host_access(1'b0, 9'(address), '0, 4'hf);
    end
    host_idle(4);

    // and back to hclk
    bist_clock_select = 1'b0;
    step_cycles = 0;
    while (clock_selected_b !== 1'b0 && step_cycles < 40) begin
      pix_edge();
      step_cycles++;
    end
    if (clock_selected_b !== 1'b0) begin
      report("the port 0 clock switch did not return to hclk");
    end
    port0_on_pix = 1'b0;
    repeat (6) @(posedge hclk);
    host_access(1'b1, 9'd50, 32'h5050_5050, 4'hf);
    host_idle(2);
    host_access(1'b0, 9'd50, '0, 4'hf);
    host_idle(4);
    loader_read(9'd50);
    loader_idle(4);
    repeat (4) @(posedge hclk);

    // COUNTS
    if (selected0 != requests0) begin
      report($sformatf("port 0 has %0d selected edges at the macro for %0d requests", selected0, requests0));
    end
    if (selected1 != requests1) begin
      report($sformatf("port 1 has %0d selected edges at the macro for %0d requests", selected1, requests1));
    end
    if (forced_edges0 == 0 || forced_edges1 == 0) begin
      report("no edge in reset or shift was checked on one of the ports");
    end
    // One side opens after reset, and one at each of the two switches.
    if (first_edges0 != 3) begin
      report($sformatf("port 0 has %0d first edges of a newly opened side, 3 expected", first_edges0));
    end
    $display("port 0: %0d requests, %0d selected edges of %0d at the macro, %0d reads checked, %0d edges in shift or first of a side (%0d first)",
             requests0, selected0, macro_edges0, reads_checked0, forced_edges0, first_edges0);
    $display("port 1: %0d requests, %0d selected edges of %0d at the macro, %0d reads checked, %0d edges in reset or shift",
             requests1, selected1, macro_edges1, reads_checked1, forced_edges1);
    if (errors != 0) begin
      $fatal(1, "COLLAR TEST FAIL, %0d errors", errors);
    end
    $display("COLLAR TEST PASS");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "COLLAR TEST FAIL, time-out");
  end

endmodule
