// Directed tests of the pending bank, a window write at hresetn and the BIST results at pix_rst_n.
module host_cases_tb;
  import car_tb_pkg::*;

  // CLOCKS
  // pix_clk edges fall on fractions of a nanosecond, and hclk edges and reset steps on whole
  // ones, so a reset step never meets a clock edge of the other domain.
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
  logic        pix_rst_n   = 1'b0;
  logic        hresetn     = 1'b0;
  logic        ahb_hsel    = 1'b0;
  logic [14:0] ahb_haddr   = '0;
  logic [1:0]  ahb_htrans  = HTRANS_IDLE;
  logic        ahb_hwrite  = 1'b0;
  logic [2:0]  ahb_hsize   = HSIZE_WORD;
  logic [31:0] ahb_hwdata  = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        strobe_tile = 1'b0;
  logic        strobe_line = 1'b0;
  logic [19:0] scan_out;
  logic [47:0] region_code;
  logic        region_valid;

  brassica_car dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .strobe_tile   (strobe_tile),
    .strobe_line   (strobe_line),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .region_code   (region_code),
    .region_valid  (region_valid)
  );

  // RUN STATE
  string  test_name;
  string  case_label = "";
  int     errors     = 0;
  longint pix_edge   = 0;

  always @(posedge pix_clk) pix_edge <= pix_edge + 1;

  function automatic void fail(string text);
    errors++;
    if (case_label == "") $display("ERROR: %0.3f ns %s: %s", $realtime, test_name, text);
    else $display("ERROR: %0.3f ns %s: %s: %s", $realtime, test_name, case_label, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE: %0.3f ns %s", $realtime, text);
  endfunction

  task automatic pix_cycles(int count);
    repeat (count) @(negedge pix_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic wait_pix_edge(longint target);
    while (pix_edge < target) @(negedge pix_clk);
  endtask

  // AHB-LITE MASTER
  // One transfer at a time, or a burst of pipelined reads. The bus changes in the low half of
  // hclk, and the slave's answer is taken at each rising edge, so a reset that asserts between
  // edges is seen as the slave answers it.
  bit          data_open = 1'b0;
  bit          bus_busy  = 1'b0;    // from the address phase of a transfer to the end of its data phase
  logic        edge_ready;
  logic        edge_resp;
  logic [31:0] edge_rdata;
  realtime     edge_time;
  bit          bus_checking = 1'b0;

  assign ahb_hready = data_open ? ahb_hreadyout : 1'b1;

  always @(posedge hclk) begin
    edge_ready <= ahb_hreadyout;
    edge_resp  <= ahb_hresp;
    edge_rdata <= ahb_hrdata;
    edge_time  <= $realtime;
  end

  always @(negedge hclk) begin
    if (bus_checking && !bus_busy && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("hreadyout %b, hresp %b with no data phase open (hresetn %b)", ahb_hreadyout, ahb_hresp, hresetn));
    end
  end

  function automatic void drive_address(logic write, logic [14:0] address);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize  = HSIZE_WORD;
    ahb_haddr  = address;
  endfunction

  function automatic void drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endfunction

  // Pulses hresetn for 100 ns, delay_ns after the next rising edge of hclk.
  int host_resets = 0;

  task automatic host_reset_pulse(real delay_ns);
    @(posedge hclk);
    #(delay_ns);
    hresetn = 1'b0;
    #100;
    hresetn = 1'b1;
    host_resets++;
  endtask

  // A word transfer. A reset pulse may be placed after the edge that takes its address phase
  // or after the edge that ends its data phase (delays below 0 place none).
  task automatic transfer(input logic write, input logic [14:0] address, input logic [31:0] wdata,
                          output bit error, output logic [31:0] rdata, output realtime end_time,
                          input real reset_after_address = -1.0, input real reset_after_end = -1.0);
    int waits;
    bit reset_placed;
    waits        = 0;
    reset_placed = 1'b0;
    @(negedge hclk);
    bus_busy = 1'b1;
    drive_address(write, address);
    if (reset_after_address >= 0.0) begin
      fork
        host_reset_pulse(reset_after_address);
      join_none
    end
    @(negedge hclk);
    data_open  = 1'b1;
    ahb_hwdata = write ? wdata : 32'h0;
    drive_idle();
    while (1) begin
      if (reset_after_end >= 0.0 && !reset_placed && ahb_hreadyout === 1'b1) begin
        fork
          host_reset_pulse(reset_after_end);
        join_none
        reset_placed = 1'b1;
      end
      @(negedge hclk);
      if (edge_ready === 1'b1) break;
      waits++;
      if (waits > 100) begin
        fail($sformatf("%s of 0x%04h held for %0d wait states", write ? "write" : "read", address, waits));
        break;
      end
    end
    data_open = 1'b0;
    bus_busy  = 1'b0;
    error     = edge_resp === 1'b1;
    rdata     = edge_rdata;
    end_time  = edge_time;
    if (edge_resp !== 1'b0 && edge_resp !== 1'b1) fail($sformatf("hresp is %b at the end of a data phase", edge_resp));
  endtask

  task automatic bus_write(logic [14:0] address, logic [31:0] data, output bit error);
    logic [31:0] rdata;
    realtime     end_time;
    transfer(1'b1, address, data, error, rdata, end_time);
  endtask

  task automatic bus_read(logic [14:0] address, output logic [31:0] data, output bit error);
    realtime end_time;
    transfer(1'b0, address, 32'h0, error, data, end_time);
  endtask

  // Reads of one address, each address phase on the bus while the previous data phase ends.
  // A pixel reset of 80 ns may be placed reset_after_ns after the edge that takes the first
  // address phase.
  realtime pixel_reset_time;

  task automatic pixel_reset_pulse(real delay_ns);
    @(posedge hclk);
    #(delay_ns);
    pix_rst_n = 1'b0;
    pixel_reset_time = $realtime;
    #80;
    pix_rst_n = 1'b1;
  endtask

  task automatic read_burst(input logic [14:0] address, input int count, input real reset_after_ns,
                            output logic [31:0] data[$], output realtime end_times[$]);
    int issued;
    int waits;
    data.delete();
    end_times.delete();
    @(negedge hclk);
    bus_busy = 1'b1;
    drive_address(1'b0, address);
    fork
      pixel_reset_pulse(reset_after_ns);
    join_none
    @(negedge hclk);
    data_open = 1'b1;
    issued    = 1;
    if (issued < count) issued++;
    else drive_idle();
    waits = 0;
    while (data.size() < count) begin
      @(negedge hclk);
      if (edge_ready !== 1'b1) begin
        waits++;
        if (waits > 100) begin
          fail("a read of the burst is held for over 100 wait states");
          break;
        end
        continue;
      end
      waits = 0;
      if (edge_resp === 1'b1) fail($sformatf("read %0d of 0x%04h answered ERROR", data.size(), address));
      data.push_back(edge_rdata);
      end_times.push_back(edge_time);
      if (issued < count) issued++;
      else drive_idle();
    end
    data_open = 1'b0;
    bus_busy  = 1'b0;
    drive_idle();
  endtask

  // REGISTERS
  task automatic reg_read(int offset, output logic [31:0] data);
    bit error;
    bus_read(register_address(offset), data, error);
    if (error) fail($sformatf("read of register 0x%02h answered ERROR", offset));
    else if ($isunknown(data)) fail($sformatf("register 0x%02h reads %08h", offset, data));
  endtask

  task automatic reg_write(int offset, logic [31:0] data, output bit error);
    bus_write(register_address(offset), data, error);
  endtask

  task automatic reg_write_okay(int offset, logic [31:0] data);
    bit error;
    reg_write(offset, data, error);
    if (error) fail($sformatf("write of %08h to register 0x%02h answered ERROR", data, offset));
  endtask

  // Polls STATUS until the bits under mask read value.
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, output logic [31:0] status, output bit met,
                             input int limit = 200);
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (((status ^ value) & mask) != 0 && polls < limit);
    met = ((status ^ value) & mask) == 0;
  endtask

  // Waits until both sides are out of reset, the synchronizers have refilled and no commit or
  // BIST is in flight.
  task automatic settle();
    logic [31:0] status;
    bit          met;
    wait_status(32'h0000_1700, 32'h0, status, met);
    if (!met) fail($sformatf("STATUS %08h long after the reset", status));
    hclk_cycles(4);
  endtask

  // PICTURES
  // Each bank holds one rectangle on each of two layers, and the two banks' rectangles lie in
  // different columns. The reset table codes a pixel by its highest covered layer plus one.
  localparam int RECTANGLES = 4;
  localparam int RECT_BANK [RECTANGLES] = '{0, 0, 1, 1};
  localparam int RECT_LAYER[RECTANGLES] = '{0, 2, 0, 1};
  localparam int RECT_FIRST[RECTANGLES] = '{0, 4, 0, 4};
  localparam int RECT_LINES[RECTANGLES] = '{16, 8, 16, 8};
  localparam int RECT_LEFT [RECTANGLES] = '{1280, 1664, 256, 768};
  localparam int RECT_RIGHT[RECTANGLES] = '{1536, 1792, 512, 896};

  function automatic logic [31:0] vertical_record(int column, int line, int length, bit polarity);
    return {polarity, 2'b00, 9'(length - 1), 9'(line), 11'(column)};
  endfunction

  function automatic int picture_code(int bank, int line, int pixel);
    int code;
    code = 0;
    for (int rect = 0; rect < RECTANGLES; rect++) begin
      if (RECT_BANK[rect] == bank && line >= RECT_FIRST[rect] && line < RECT_FIRST[rect] + RECT_LINES[rect] &&
          pixel >= RECT_LEFT[rect] && pixel < RECT_RIGHT[rect] && RECT_LAYER[rect] + 1 > code) begin
        code = RECT_LAYER[rect] + 1;
      end
    end
    return code;
  endfunction

  function automatic string picture_name(int bank);
    return bank < 0 ? "an empty line" : $sformatf("bank %0d's picture", bank);
  endfunction

  // Writes the bank's records and edge counts, through the window of each of its SRAMs.
  task automatic load_bank(int bank);
    int  count;
    int  sram;
    bit  error;
    for (int layer = 0; layer < car_pkg::LAYERS; layer++) begin
      sram  = 2 * layer + bank;
      count = 0;
      for (int rect = 0; rect < RECTANGLES; rect++) begin
        if (RECT_BANK[rect] == bank && RECT_LAYER[rect] == layer) begin
          bus_write(window_address(sram, count), vertical_record(RECT_LEFT[rect], RECT_FIRST[rect], RECT_LINES[rect], 1'b0), error);
          if (error) fail($sformatf("load of SRAM %0d answered ERROR", sram));
          bus_write(window_address(sram, count + 1), vertical_record(RECT_RIGHT[rect], RECT_FIRST[rect], RECT_LINES[rect], 1'b1), error);
          if (error) fail($sformatf("load of SRAM %0d answered ERROR", sram));
          count += 2;
        end
      end
      reg_write_okay(REG_EDGE_COUNT + 4 * sram, 32'(count));
    end
  endtask

  // OUTPUT MONITOR
  // Every line strobe queues the tile and line and the bank whose picture the line must show.
  // The monitor takes region_code in the low half of pix_clk and checks each whole line.
  int          expect_tile[$];
  int          expect_line[$];
  int          expect_bank[$];
  logic [47:0] blocks[car_pkg::SPANS];
  int          block_count   = 0;
  bit          monitor_armed = 1'b0;
  int          lines_seen[3];
  int          lines_wrong[3];

  function automatic string tile_name(int tile);
    return tile == 1 ? "first tile" : "second tile";
  endfunction

  function automatic bit line_is(int bank, int line);
    for (int pixel = 0; pixel < car_pkg::X_RIGHT; pixel++) begin
      if (int'(blocks[pixel / 16][3 * (pixel % 16) +: 3]) != picture_code(bank, line, pixel)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_line();
    int tile;
    int line;
    int bank;
    int code;
    if (expect_line.size() == 0) begin
      fail("a line came out with no line strobe taken");
      return;
    end
    tile = expect_tile.pop_front();
    line = expect_line.pop_front();
    bank = expect_bank.pop_front();
    lines_seen[tile]++;
    if (line_is(bank, line)) return;
    lines_wrong[tile]++;
    if (lines_wrong[tile] > 1) return;
    for (int other = -1; other <= 1; other++) begin
      if (other != bank && line_is(other, line)) begin
        fail($sformatf("%s line %0d shows %s, expected %s", tile_name(tile), line, picture_name(other), picture_name(bank)));
        return;
      end
    end
    for (int pixel = 0; pixel < car_pkg::X_RIGHT; pixel++) begin
      code = int'(blocks[pixel / 16][3 * (pixel % 16) +: 3]);
      if (code != picture_code(bank, line, pixel)) begin
        fail($sformatf("%s line %0d pixel %0d has code %0d, expected %0d from %s", tile_name(tile), line, pixel,
                       code, picture_code(bank, line, pixel), picture_name(bank)));
        return;
      end
    end
  endfunction

  initial begin
    forever begin
      @(negedge pix_clk);
      if (pix_rst_n !== 1'b1) begin
        block_count = 0;
        expect_tile.delete();
        expect_line.delete();
        expect_bank.delete();
      end else if (monitor_armed) begin
        if (region_valid === 1'b1) begin
          if ($isunknown(region_code)) fail($sformatf("region_code is %012h while valid", region_code));
          blocks[block_count] = region_code;
          block_count++;
          if (block_count == car_pkg::SPANS) begin
            check_line();
            block_count = 0;
          end
        end else if (region_valid === 1'b0) begin
          if (block_count != 0) fail($sformatf("region_valid fell after %0d blocks of a line", block_count));
          block_count = 0;
        end else begin
          fail($sformatf("region_valid is %b", region_valid));
        end
      end
    end
  end

  // STROBES
  // Two tiles back to back, the first with 512 lines and the second with 20, one line strobe
  // every 128 cycles. With at_commit the first tile strobe is put on the pins in the cycle in
  // which the commit reaches the sequencer, the one internal signal that these tests read.
  localparam int SECOND_TILE_LINES = 20;
  int strobed_lines[3];

  task automatic render_two_tiles(int first_bank_shown, int second_bank_shown, bit at_commit);
    int lines[3];
    int waited;
    lines = '{0, car_pkg::LINES, SECOND_TILE_LINES};
    strobed_lines = '{0, 0, 0};
    @(negedge pix_clk);
    if (at_commit) begin
      waited = 0;
      while (dut.u_tile_sequencer.commit_valid !== 1'b1 && waited < 2000) begin
        @(negedge pix_clk);
        waited++;
      end
      if (waited >= 2000) fail("bench: the COMMIT never reached the sequencer");
      else note($sformatf("%s: the COMMIT reaches the sequencer at the tile strobe, pix_clk edge %0d", case_label, pix_edge + 1));
    end
    for (int tile = 1; tile <= 2; tile++) begin
      for (int line = 0; line < lines[tile]; line++) begin
        strobe_tile = line == 0;
        strobe_line = 1'b1;
        expect_tile.push_back(tile);
        expect_line.push_back(line);
        expect_bank.push_back(tile == 1 ? first_bank_shown : second_bank_shown);
        strobed_lines[tile] = line + 1;
        @(negedge pix_clk);
        strobe_tile = 1'b0;
        strobe_line = 1'b0;
        pix_cycles(car_pkg::SPANS - 1);
      end
    end
  endtask

  task automatic pixel_reset();
    @(negedge hclk);
    #3;
    pix_rst_n = 1'b0;
    #80;
    pix_rst_n = 1'b1;
    settle();
  endtask

  // PENDING COMMIT
  // The first bank's commit becomes pending in an empty first tile, and a COMMIT of the other
  // bank must then get ERROR and leave it pending. It is taken at the first tile's line 511
  // strobe and rendered in the second tile, and the other bank may then be committed.
  task automatic pending_case(string label, int first, bit race);
    int          second;
    logic [31:0] status;
    logic [31:0] flags;
    bit          error;
    bit          met;
    longint      tile_edge;

    second     = 1 - first;
    case_label = label;
    lines_seen  = '{0, 0, 0};
    lines_wrong = '{0, 0, 0};
    reg_write_okay(REG_FLAGS, 32'hFFFF_FFFF);

    if (race) load_bank(first);
    fork
      render_two_tiles(-1, first, race);
    join_none
    if (!race) begin
      while (strobed_lines[1] == 0) @(negedge pix_clk);
      tile_edge = pix_edge;
      wait_pix_edge(tile_edge + 2000);
      load_bank(first);
    end
    reg_write(REG_COMMIT, 32'(first), error);
    if (error) fail($sformatf("COMMIT of bank %0d with no bank owned answered ERROR", first));

    // first bank pending
    wait_status(32'h0000_01FF, 32'(bank_mask(first)), status, met);
    if (!met) fail($sformatf("STATUS %08h: owned never read %02h after the first COMMIT", status, bank_mask(first)));
    if (status[14] !== 1'b1) fail($sformatf("STATUS %08h: bit 14 reads 0 while bank %0d is pending", status, first));
    hclk_cycles(10);
    reg_read(REG_FLAGS, flags);
    if (flags[FLAG_UNDERRUN] !== 1'b1) fail($sformatf("FLAGS %06h: the first tile did not render empty with underrun", flags[23:0]));
    reg_write_okay(REG_FLAGS, 32'hFFFF_FFFF);

    // second COMMIT refused
    load_bank(second);
    reg_write(REG_COMMIT, 32'(second), error);
    if (!error) fail($sformatf("COMMIT of bank %0d while bank %0d is pending answered OKAY, expected ERROR", second, first));
    pix_cycles(500);
    reg_read(REG_STATUS, status);
    if (status[7:0] !== bank_mask(first)) begin
      fail($sformatf("STATUS[7:0] reads %02h 500 cycles after the second COMMIT, expected %02h with bank %0d pending",
                     status[7:0], bank_mask(first), first));
    end
    if (status[14] !== 1'b1) fail($sformatf("STATUS %08h: bit 14 reads 0 while bank %0d is pending", status, first));

    // taken at the line 511 strobe
    while (strobed_lines[1] < car_pkg::LINES) @(negedge pix_clk);
    pix_cycles(40);
    reg_read(REG_STATUS, status);
    if (status[7:0] !== bank_mask(first)) begin
      fail($sformatf("STATUS[7:0] reads %02h after the line 511 strobe, expected %02h with bank %0d taken",
                     status[7:0], bank_mask(first), first));
    end
    if (status[14] !== 1'b0) fail($sformatf("STATUS %08h: bit 14 reads 1 after bank %0d was taken", status, first));
    reg_write(REG_COMMIT, 32'(second), error);
    if (error) fail($sformatf("COMMIT of bank %0d after bank %0d was taken answered ERROR, expected OKAY", second, first));
    wait_status(32'h0000_01FF, 32'h0000_00FF, status, met);
    if (!met) fail($sformatf("STATUS %08h: owned never read ff after the COMMIT of bank %0d", status, second));
    if (status[14] !== 1'b1) fail($sformatf("STATUS %08h: bit 14 reads 0 while bank %0d is pending", status, second));

    // second tile renders the first bank
    while (strobed_lines[2] < SECOND_TILE_LINES) @(negedge pix_clk);
    pix_cycles(300);
    reg_read(REG_FLAGS, flags);
    if (flags[FLAG_UNDERRUN] !== 1'b0) fail($sformatf("FLAGS %06h: the second tile found no prepared bank", flags[23:0]));
    for (int tile = 1; tile <= 2; tile++) begin
      if (lines_seen[tile] != (tile == 1 ? car_pkg::LINES : SECOND_TILE_LINES)) begin
        fail($sformatf("%0d lines of the %s came out", lines_seen[tile], tile_name(tile)));
      end
      if (lines_wrong[tile] > 1) fail($sformatf("%0d lines of the %s were wrong", lines_wrong[tile], tile_name(tile)));
    end
    note($sformatf("%s: %0d and %0d lines checked", label, lines_seen[1], lines_seen[2]));

    // back to idle
    pixel_reset();
    case_label = "";
  endtask

  task automatic test_pending_commit();
    pending_case("case A", 1, 1'b0);
    pending_case("case B", 0, 1'b1);
  endtask

  // WINDOW WRITE AT HRESETN
  localparam logic [14:0] PROBE_ADDRESS = 15'h0F30;   // SRAM 1, word 460
  localparam logic [31:0] OLD_WORD      = 32'hC917_4C00;
  localparam logic [31:0] NEW_WORD      = 32'h36E8_B3FF;

  // A write of the new word over the old one with hresetn pulsed after the edge that ends its
  // data phase (in_data_phase 0) or after the edge that takes its address phase (1).
  task automatic write_with_host_reset(real offset_ns, bit in_data_phase);
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    bit          met;
    realtime     end_time;
    string       when;
    int          resets_before;

    when = in_data_phase ? $sformatf("hresetn %0.0f ns after the address phase of the write", offset_ns)
                         : $sformatf("hresetn %0.0f ns after the OKAY edge of the write", offset_ns);
    bus_write(PROBE_ADDRESS, OLD_WORD, error);
    if (error) fail("write of the old word answered ERROR");
    bus_read(PROBE_ADDRESS, data, error);
    if (error || data !== OLD_WORD) fail($sformatf("0x0F30 reads %08h after the old word was written", data));

    resets_before = host_resets;
    if (in_data_phase) transfer(1'b1, PROBE_ADDRESS, NEW_WORD, error, data, end_time, offset_ns, -1.0);
    else transfer(1'b1, PROBE_ADDRESS, NEW_WORD, error, data, end_time, -1.0, offset_ns);
    if (error) fail($sformatf("%s: the write answered ERROR", when));
    if (in_data_phase && hresetn !== 1'b0) fail($sformatf("%s: the data phase ended before hresetn asserted", when));

    while (host_resets == resets_before) @(negedge hclk);
    wait_status(32'h1 << STATUS_REFILL_WAIT, 32'h0, status, met);
    if (!met) fail($sformatf("%s: STATUS %08h, the refill never ended", when, status));
    bus_read(PROBE_ADDRESS, data, error);
    if (error) fail($sformatf("%s: the read of 0x0F30 answered ERROR", when));
    else if (!in_data_phase && data !== NEW_WORD) fail($sformatf("%s: 0x0F30 reads %08h, expected %08h", when, data, NEW_WORD));
    else if (in_data_phase && data !== NEW_WORD && data !== OLD_WORD) begin
      fail($sformatf("%s: 0x0F30 reads %08h, expected %08h or %08h", when, data, OLD_WORD, NEW_WORD));
    end
    note($sformatf("%s: 0x0F30 reads %08h", when, data));
    settle();
  endtask

  task automatic test_write_at_hresetn();
    real after_okay[5];
    real in_data_phase[2];
    after_okay    = '{1.0, 5.0, 10.0, 15.0, 19.0};
    in_data_phase = '{5.0, 15.0};
    foreach (after_okay[i]) write_with_host_reset(after_okay[i], 1'b0);
    foreach (in_data_phase[i]) write_with_host_reset(in_data_phase[i], 1'b1);
  endtask

  // BIST RESULTS AT PIX_RST_N
  localparam int FAULT_SRAM    = 1;
  localparam int FAULT_ADDRESS = 98;
  localparam logic [31:0] FAULT_RESULT = 32'h0000_FD02;
  localparam int BURST_READS   = 16;

  // BIST as the test protocol gives it, from the idle checks to the fail address.
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] data;
    bit          error;
    bit          met;
    realtime     start;

    wait_status(32'h0000_0FFF, 32'h0, status, met);
    if (!met) fail($sformatf("STATUS %08h before BIST", status));
    reg_write_okay(REG_FLAGS, 32'h20);
    reg_write(REG_BIST_CONTROL, 32'h1, error);
    if (error) fail("BIST start answered ERROR");
    start = $realtime;
    do begin
      reg_read(REG_BIST_CONTROL, control);
    end while (control[0] !== 1'b0 && $realtime - start < 200000.0);
    if (control[0] !== 1'b0) fail("BIST_CONTROL[0] still reads 1 after 200 us");
    reg_read(REG_FLAGS, data);
    if (data[FLAG_BIST_REFUSED] !== 1'b0) fail("the pixel side refused the BIST start");
    reg_read(REG_BIST_CONTROL, control);
    if (control[1] !== 1'b1) fail($sformatf("BIST_CONTROL reads %08h after BIST, done is 0", control));
    reg_read(REG_BIST_RESULT, data);
    if (data !== FAULT_RESULT) fail($sformatf("BIST_RESULT reads %08h after BIST, expected %08h", data, FAULT_RESULT));
    reg_read(REG_BIST_FAIL_ADDR + 4 * FAULT_SRAM, data);
    if (data !== 32'(FAULT_ADDRESS)) fail($sformatf("BIST_FAIL_ADDR_1 reads %08h after BIST, expected %08h", data, FAULT_ADDRESS));
  endtask

  function automatic string edge_text(int count);
    case (count)
      1:       return "at the first hclk edge after pix_rst_n asserted";
      2:       return "at the second hclk edge after pix_rst_n asserted";
      3:       return "at the third hclk edge after pix_rst_n asserted";
      default: return count < 1 ? "before pix_rst_n asserted" : $sformatf("at hclk edge %0d after pix_rst_n asserted", count);
    endcase
  endfunction

  // Reads one result register back to back while pix_rst_n asserts reset_after_ns after the
  // edge that takes the first address phase. Each read must give the result or 0, and 0 from
  // the first 0 on.
  task automatic results_through_pixel_reset(int offset, logic [31:0] result, string name, real reset_after_ns);
    logic [31:0] data[$];
    realtime     end_times[$];
    realtime     reset_time;
    int          edges_after;
    int          taken_at;
    bit          cleared;

    read_burst(register_address(offset), BURST_READS, reset_after_ns, data, end_times);
    reset_time = pixel_reset_time;
    cleared = 1'b0;
    foreach (data[i]) begin
      // rising edges of hclk from the assertion up to the one that ends the read
      // and the edge before it, at which a register read with its one wait state takes the value
      edges_after = end_times[i] > reset_time ? int'($floor((end_times[i] - reset_time) / 20.0)) + 1 : 0;
      taken_at    = edges_after - 1;
      if (data[i] !== result && data[i] !== 32'h0) begin
        fail($sformatf("%s read taken %s (ending %0.1f ns after the assertion) returns %08h, expected %08h or 0",
                       name, edge_text(taken_at), end_times[i] - reset_time, data[i], result));
      end else if (cleared && data[i] !== 32'h0) begin
        fail($sformatf("%s reads %08h again, taken %s, after reading 0", name, data[i], edge_text(taken_at)));
      end
      if (data[i] === 32'h0) cleared = 1'b1;
    end
    if (data.size() != BURST_READS) fail($sformatf("%0d of %0d reads of %s came back", data.size(), BURST_READS, name));
    else if (data[0] !== result) fail($sformatf("%s reads %08h before the pixel reset, expected %08h", name, data[0], result));
    else if (data[BURST_READS - 1] !== 32'h0) fail($sformatf("%s still reads %08h after the pixel reset", name, data[BURST_READS - 1]));
    settle();
  endtask

  task automatic test_bist_result_at_pix_reset();
    string name;
    int    address;
    int    bit_index;
    int    value;
    real   reset_after_ns;

    if (!$value$plusargs("sram_fault=%s", name) || !$value$plusargs("sram_fault_addr=%d", address) ||
        !$value$plusargs("sram_fault_bit=%d", bit_index) || !$value$plusargs("sram_fault_value=%d", value) ||
        name != "u_sram_l0_b1" || address != FAULT_ADDRESS || bit_index != 14 || value != 1) begin
      fail("the run needs +sram_fault=u_sram_l0_b1 +sram_fault_addr=98 +sram_fault_bit=14 +sram_fault_value=1");
      return;
    end

    // The reads end every second edge, so assertions 1 to 36 ns after the fourth read's
    // address phase meet both phases of the read cadence and every part of the hclk period.
    for (int point = 0; point < 8; point++) begin
      reset_after_ns = 160.0 + 1.0 + 5.0 * point;
      run_bist();
      results_through_pixel_reset(REG_BIST_RESULT, FAULT_RESULT, "BIST_RESULT", reset_after_ns);
    end
    for (int point = 0; point < 2; point++) begin
      reset_after_ns = 160.0 + 3.0 + 20.0 * point;
      run_bist();
      results_through_pixel_reset(REG_BIST_FAIL_ADDR + 4 * FAULT_SRAM, 32'(FAULT_ADDRESS), "BIST_FAIL_ADDR_1", reset_after_ns);
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    $display("RUN test=%s pix_clk %0.3f ns hclk 20.000 ns", test_name, period_ns);

    // both resets for 100 ns with both clocks running
    #100;
    pix_rst_n = 1'b1;
    #7;
    hresetn = 1'b1;
    @(negedge hclk);
    bus_checking  = 1'b1;
    monitor_armed = 1'b1;
    settle();

    case (test_name)
      "pending_commit":           test_pending_commit();
      "write_at_hresetn":         test_write_at_hresetn();
      "bist_result_at_pix_reset": test_bist_result_at_pix_reset();
      default:                    fail("no test named by +test (pending_commit, write_at_hresetn, bist_result_at_pix_reset)");
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("HOST CASES PASS");
      $finish;
    end else begin
      $display("HOST CASES FAIL: %0d errors", errors);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 3000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run passed %0.0f us", limit_us));
    finish_run();
  end

  // Stop early when a run has gone wrong, to keep the log short.
  always @(negedge hclk) begin
    if (errors > 40) begin
      $display("HOST CASES FAIL: %0d errors, run stopped", errors);
      $fatal(1, "too many errors");
    end
  end

endmodule
