// Netlist testbench that follows the BIST and after-scan steps of the test protocol as they are written.
module protocol_tb;
  import car_tb_pkg::*;

  // PORTS
  logic        pix_clk;
  logic        pix_rst_n;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [14:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        strobe_tile;
  logic        strobe_line;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .region_code   (region_code),
    .region_valid  (region_valid)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // TIMING
  localparam real HCLK_HALF_NS     = 10.0;    // 50 MHz
  localparam real PIX_DELAY_NS     = 3.1;     // pix_clk starts after hclk, so no edges meet
  localparam real RESET_NS         = 80.0;
  localparam real SHIFT_HALF_NS    = 20.0;    // 25 MHz
  localparam real SCAN_IN_DELAY_NS = 5.0;
  localparam real SCAN_OUT_LEAD_NS = 12.0;
  localparam int  SHIFT_CYCLES     = 700;     // more than the longest chain, 659 flops
  localparam real POLL_LIMIT_US    = 200.0;

  // BIST FIGURES
  localparam int MARCH_CYCLES    = 10 * car_pkg::LINES;
  localparam int DOCUMENT_CYCLES = 5167;
  localparam int LIMIT_CYCLES    = 8000;

  // Register values that BIST must leave as they are.
  localparam logic [31:0] KEPT_TABLE_LO = 32'h0053_1FAC;
  localparam logic [31:0] KEPT_TABLE_HI = 32'h00A4_6E17;

  // STATE
  real    pix_half_ns;    // 6.25 ns at 80 MHz, or half of +period_ns
  logic   pix_free;
  logic   hclk_free;
  longint pix_edge;
  int     misses;
  string  run_name;
  bit     faulty;
  int     fault_index;
  int     fault_address;
  int     fault_bit;
  int     fault_value;
  int     first_fail;
  logic [31:0] random_state;

  // CLOCKS
  // The free-running clocks stop low at the end of a cycle when their enable drops.
  // In scan both are driven together by the main process instead.
  always begin
    wait (pix_free === 1'b1);
    #(pix_half_ns * 1ns) pix_clk = 1'b1;
    #(pix_half_ns * 1ns) pix_clk = 1'b0;
  end

  always begin
    wait (hclk_free === 1'b1);
    #(HCLK_HALF_NS * 1ns) hclk = 1'b1;
    #(HCLK_HALF_NS * 1ns) hclk = 1'b0;
  end

  always @(posedge pix_clk) pix_edge <= pix_edge + 1;

  task automatic start_clocks();
    hclk_free = 1'b1;
    #(PIX_DELAY_NS * 1ns);
    pix_free = 1'b1;
  endtask

  task automatic stop_clocks();
    pix_free  = 1'b0;
    hclk_free = 1'b0;
    #(4 * HCLK_HALF_NS * 1ns);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // REPORT
  function automatic void step(string phase, string id, bit passed, string text);
    if (!passed) misses++;
    $display("STEP %s %s %s %s", phase, id, passed ? "PASS" : "FAIL", text);
  endfunction

  function automatic string register_name(int offset);
    case (offset)
      REG_COMMIT:       return "COMMIT";
      REG_STATUS:       return "STATUS";
      REG_FLAGS:        return "FLAGS";
      REG_BIST_CONTROL: return "BIST_CONTROL";
      REG_BIST_RESULT:  return "BIST_RESULT";
      REG_TABLE_LO:     return "REGION_TABLE_LO";
      REG_TABLE_HI:     return "REGION_TABLE_HI";
      default: begin
        if (offset >= REG_BIST_FAIL_ADDR && offset < REG_BIST_FAIL_ADDR + 32) begin
          return $sformatf("BIST_FAIL_ADDR_%0d", (offset - REG_BIST_FAIL_ADDR) / 4);
        end
        if (offset >= REG_EDGE_COUNT && offset < REG_EDGE_COUNT + 32) begin
          return $sformatf("EDGE_COUNT_%0d", (offset - REG_EDGE_COUNT) / 4);
        end
        return $sformatf("0x%02h", offset);
      end
    endcase
  endfunction

  // BUS ACCESS
  // A register access is good when it ends OKAY, and a read also when no bit is X or Z.
  task automatic reg_write(int offset, logic [31:0] data, output bit okay);
    ahb_result_t result;
    u_ahb.single(1'b1, register_address(offset), HSIZE_WORD, data, result);
    okay = !result.error && !result.aborted;
    $display("  write %s 0x%08h: %s", register_name(offset), data,
             result.aborted ? "aborted" : result.error ? "ERROR" : "OKAY");
  endtask

  task automatic reg_read(int offset, output logic [31:0] data, output bit okay, input bit show = 1'b1);
    ahb_result_t result;
    u_ahb.single(1'b0, register_address(offset), HSIZE_WORD, '0, result);
    data = result.rdata;
    okay = !result.error && !result.aborted && !$isunknown(data);
    if (show || !okay) begin
      $display("  read %s 0x%08h%s", register_name(offset), data,
               result.aborted ? " (aborted)" : result.error ? " (ERROR)" : $isunknown(data) ? " (unknown bits)" : "");
    end
  endtask

  // A poll prints only the reads whose value differs from the one before, and counts the bad ones.
  task automatic poll_read(int offset, inout int polls, inout int bad, inout logic [31:0] data, output bit okay);
    logic [31:0] previous;
    previous = data;
    reg_read(offset, data, okay, 1'b0);
    polls++;
    if (!okay) bad++;
    if (polls == 1 || data !== previous) $display("  read %s 0x%08h at read %0d", register_name(offset), data, polls);
  endtask

  task automatic window_read(int sram, int word, output logic [31:0] data, output bit okay);
    ahb_result_t result;
    u_ahb.single(1'b0, window_address(sram, word), HSIZE_WORD, '0, result);
    data = result.rdata;
    okay = !result.error && !result.aborted && !$isunknown(data);
  endtask

  // MARCH C-
  // Elements up (w0), up (r0,w1), up (r1,w0), down (r0,w1), down (r1,w0), up (r0). Only the
  // stuck bit's column is followed, since every other bit reads what was written. Returns the
  // first address whose read differs, or -1.
  function automatic int march_first_fail(int address_stuck, bit value_stuck);
    bit column[car_pkg::LINES];
    bit expected;
    bit observed;
    int address;
    for (int element = 0; element < 6; element++) begin
      for (int index = 0; index < car_pkg::LINES; index++) begin
        address = (element == 3 || element == 4) ? car_pkg::LINES - 1 - index : index;
        if (element == 0) begin
          column[address] = 1'b0;
          continue;
        end
        expected = element == 2 || element == 4;
        observed = address == address_stuck ? value_stuck : column[address];
        if (observed != expected) return address;
        if (element != 5) column[address] = !expected;
      end
    end
    return -1;
  endfunction

  // RESET
  // Both resets held for the interface description's minimum with both clocks running.
  task automatic reset_both(string phase, string id);
    longint first_edge;
    pix_rst_n = 1'b0;
    hresetn   = 1'b0;
    start_clocks();
    first_edge = pix_edge;
    #(RESET_NS * 1ns);
    pix_rst_n = 1'b1;
    hresetn   = 1'b1;
    step(phase, id, 1'b1, $sformatf("both resets low for %0.1f ns with both clocks running (%0d pix_clk edges), released together at %0.3f ns",
                                    RESET_NS, pix_edge - first_edge, $realtime / 1ns));
    hclk_cycles(2);
    u_ahb.checking = 1'b1;
  endtask

  // HOST STATE THAT BIST KEEPS
  task automatic write_kept(string phase);
    bit okay;
    bit all_okay;
    all_okay = 1'b1;
    for (int sram = 0; sram < car_pkg::SRAMS; sram++) begin
      reg_write(REG_EDGE_COUNT + 4 * sram, 32'(37 * sram + 11), okay);
      all_okay &= okay;
    end
    reg_write(REG_TABLE_LO, KEPT_TABLE_LO, okay);
    all_okay &= okay;
    reg_write(REG_TABLE_HI, KEPT_TABLE_HI, okay);
    all_okay &= okay;
    step(phase, "setup", all_okay, "EDGE_COUNT_0 to 7 and the region table written, so that BIST can be seen to keep them");
  endtask

  // BEFORE THE START
  // The strobes are held low throughout. STATUS is polled until bits 11:0 read 0.
  task automatic before_start(string phase);
    logic [31:0] status;
    bit          okay;
    int          polls;
    int          bad;
    polls = 0;
    bad   = 0;
    do begin
      poll_read(REG_STATUS, polls, bad, status, okay);
    end while ((!okay || status[11:0] !== 12'h0) && polls < 100);
    step(phase, "b", bad == 0 && status[11:0] === 12'h0,
         $sformatf("STATUS 0x%08h after %0d reads (%0d unknown or refused), bits 11:0 must read 0", status, polls, bad));
  endtask

  // PROCEDURE
  task automatic procedure(string phase, int expected_fail, int expected_address);
    logic [31:0] data;
    logic [31:0] control;
    logic [31:0] result;
    logic [31:0] expected_result;
    bit          okay;
    bit          good;
    longint      start_edge;
    longint      done_edge;
    realtime     start_time;
    real         elapsed_us;
    int          polls;
    int          bad;
    int          cycles;
    string       text;

    // 1. clear the refused flag
    reg_write(REG_FLAGS, 32'h20, okay);
    step(phase, "c1", okay, "FLAGS written with 0x20");

    // 2. start
    reg_write(REG_BIST_CONTROL, 32'h1, okay);
    start_edge = pix_edge;
    start_time = $realtime;
    step(phase, "c2", okay, "BIST_CONTROL written with 0x1, OKAY expected");

    // 3. poll bit 0
    polls = 0;
    bad   = 0;
    do begin
      poll_read(REG_BIST_CONTROL, polls, bad, control, okay);
      elapsed_us = ($realtime - start_time) / 1us;
    end while ((!okay || control[0] !== 1'b0) && elapsed_us < POLL_LIMIT_US);
    done_edge = pix_edge;
    cycles    = int'(done_edge - start_edge);
    step(phase, "c3", bad == 0 && control[0] === 1'b0,
         $sformatf("BIST_CONTROL 0x%08h after %0d reads (%0d unknown or refused), %0.2f us after the start write (time-out %0.0f us)",
                   control, polls, bad, elapsed_us, POLL_LIMIT_US));

    // 4. refused flag
    reg_read(REG_FLAGS, data, okay);
    step(phase, "c4", okay && data[5] === 1'b0, $sformatf("FLAGS 0x%08h, bit 5 (BIST refused) must be 0", data));

    // 5. done bit and results
    reg_read(REG_BIST_CONTROL, control, okay);
    good = okay && control[1] === 1'b1;
    reg_read(REG_BIST_RESULT, result, okay);
    expected_result = 32'h0000_FF00;
    if (expected_fail >= 0) expected_result = {16'h0, ~8'(1 << expected_fail), 8'(1 << expected_fail)};
    good &= okay && result === expected_result;
    step(phase, "c5", good, $sformatf("BIST_CONTROL 0x%08h (done bit 1 expected), BIST_RESULT 0x%08h, expected 0x%08h",
                                      control, result, expected_result));

    // 6. fail addresses, and 0 for every SRAM that passed
    good = 1'b1;
    text = "";
    for (int sram = 0; sram < car_pkg::SRAMS; sram++) begin
      if (result[sram] === 1'b1 || sram == expected_fail) begin
        reg_read(REG_BIST_FAIL_ADDR + 4 * sram, data, okay);
        good &= okay && data === 32'(sram == expected_fail ? expected_address : 0);
        text = {text, $sformatf(" BIST_FAIL_ADDR_%0d %0d (expected %0d)", sram, data,
                                sram == expected_fail ? expected_address : 0)};
      end
    end
    for (int sram = 0; sram < car_pkg::SRAMS; sram++) begin
      if (result[sram] !== 1'b1 && sram != expected_fail) begin
        reg_read(REG_BIST_FAIL_ADDR + 4 * sram, data, okay);
        good &= okay && data === 32'h0;
        if (!okay || data !== 32'h0) text = {text, $sformatf(" BIST_FAIL_ADDR_%0d 0x%08h for a passing SRAM", sram, data)};
      end
    end
    if (text == "") text = " none failed, and every BIST_FAIL_ADDR_i reads 0";
    step(phase, "c6", good, {"fail addresses:", text});

    // duration against the test protocol's figure
    step(phase, "duration", cycles >= MARCH_CYCLES && cycles <= LIMIT_CYCLES,
         $sformatf("%0d pix_clk cycles (%0.2f us) from the start write to the read that showed bit 0 at 0; document %0d, difference %0d, limit %0d, March C- alone %0d",
                   cycles, real'(cycles) * 2.0 * pix_half_ns / 1000.0, DOCUMENT_CYCLES, cycles - DOCUMENT_CYCLES,
                   LIMIT_CYCLES, MARCH_CYCLES));
  endtask

  // Words at both ends and in the middle of every SRAM, and the stuck bit's word, must read as
  // the last March C- element left them: zero but for a stuck-at-1 bit.
  task automatic check_zero_words(inout bit good, inout string text);
    logic [31:0] data;
    logic [31:0] expected;
    bit          okay;
    int          words[$];
    words = {0, 1, 256, 511};
    if (faulty) words.push_back(fault_address);
    for (int sram = 0; sram < car_pkg::SRAMS; sram++) begin
      foreach (words[index]) begin
        window_read(sram, words[index], data, okay);
        expected = 32'h0;
        if (faulty && sram == fault_index && words[index] == fault_address) expected[fault_bit] = fault_value[0];
        good &= okay && data === expected;
        if (!okay || data !== expected) begin
          text = {text, $sformatf(" SRAM %0d word %0d reads 0x%08h, expected 0x%08h", sram, words[index], data, expected)};
        end
      end
    end
    $display("  read %0d words of every SRAM through the windows", words.size());
  endtask

  // WHAT BIST LEAVES BEHIND
  // No bank owned, no commit busy, EDGE_COUNT and the table kept, no strobe flag, and the
  // memories reading zero.
  task automatic leaves_behind(string phase);
    logic [31:0] data;
    bit          okay;
    bit          good;
    string       text;

    good = 1'b1;
    text = "";
    reg_read(REG_STATUS, data, okay);
    good &= okay && data[11:0] === 12'h0;
    if (!okay || data[11:0] !== 12'h0) text = {text, $sformatf(" STATUS 0x%08h", data)};
    reg_read(REG_COMMIT, data, okay);
    good &= okay && data[1] === 1'b0;
    if (!okay || data[1] !== 1'b0) text = {text, $sformatf(" COMMIT 0x%08h", data)};
    for (int sram = 0; sram < car_pkg::SRAMS; sram++) begin
      reg_read(REG_EDGE_COUNT + 4 * sram, data, okay);
      good &= okay && data === 32'(37 * sram + 11);
      if (!okay || data !== 32'(37 * sram + 11)) text = {text, $sformatf(" EDGE_COUNT_%0d 0x%08h", sram, data)};
    end
    reg_read(REG_TABLE_LO, data, okay);
    good &= okay && data === KEPT_TABLE_LO;
    if (!okay || data !== KEPT_TABLE_LO) text = {text, $sformatf(" REGION_TABLE_LO 0x%08h", data)};
    reg_read(REG_TABLE_HI, data, okay);
    good &= okay && data === KEPT_TABLE_HI;
    if (!okay || data !== KEPT_TABLE_HI) text = {text, $sformatf(" REGION_TABLE_HI 0x%08h", data)};
    reg_read(REG_FLAGS, data, okay);
    good &= okay && data[4] === 1'b0;
    if (!okay || data[4] !== 1'b0) text = {text, $sformatf(" FLAGS 0x%08h with no strobe sent", data)};

    check_zero_words(good, text);
    if (text == "") text = " STATUS 11:0 and COMMIT busy 0, EDGE_COUNT and the table kept, FLAGS 4 clear, SRAM words as March C- leaves them";
    step(phase, "leaves", good, {"after BIST:", text});
  endtask

  // SCAN
  // Shift with both clocks together at 25 MHz, scan_in driven 5 ns after each rising edge and
  // scan_out taken 12 ns before the next. One pix_clk capture and one hclk capture, each with
  // scan_en low and the other clock held low, come after a full load.
  task automatic shift(int cycles, output int unknown);
    unknown = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pix_clk = 1'b1;
      hclk    = 1'b1;
      #(SCAN_IN_DELAY_NS * 1ns);
      scan_in = 20'(next_random());
      #((SHIFT_HALF_NS - SCAN_IN_DELAY_NS) * 1ns);
      pix_clk = 1'b0;
      hclk    = 1'b0;
      #((SHIFT_HALF_NS - SCAN_OUT_LEAD_NS) * 1ns);
      for (int chain = 0; chain < 20; chain++) if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown++;
      #(SCAN_OUT_LEAD_NS * 1ns);
    end
  endtask

  task automatic capture(bit on_pix_clk);
    scan_en = 1'b0;
    #10ns;
    if (on_pix_clk) begin
      pix_clk = 1'b1;
      #(pix_half_ns * 1ns);
      pix_clk = 1'b0;
    end else begin
      hclk = 1'b1;
      #(HCLK_HALF_NS * 1ns);
      hclk = 1'b0;
    end
    #10ns;
    scan_en = 1'b1;
    #10ns;
  endtask

  task automatic scan_session(string phase);
    int unknown_load;
    int unknown_unload;
    u_ahb.checking = 1'b0;
    stop_clocks();
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(SHIFT_HALF_NS * 1ns);
    shift(SHIFT_CYCLES, unknown_load);
    capture(1'b1);
    shift(SHIFT_CYCLES, unknown_unload);
    capture(1'b0);
    step(phase, "shift", 1'b1,
         $sformatf("test_mode 1, scan_en 1, %0d random shift cycles at %0.0f ns, pix_clk capture, %0d more, hclk capture; %0d and %0d unknown scan_out bits",
                   SHIFT_CYCLES, 2 * SHIFT_HALF_NS, SHIFT_CYCLES, unknown_load, unknown_unload));
  endtask

  // AFTER SCAN
  // test_mode and scan_en go low and both resets assert at once, then the functional clocks
  // start. The block must come back in its reset state.
  task automatic after_scan(string phase);
    logic [31:0] data;
    bit          okay;
    bit          good;
    int          polls;
    int          bad;
    string       text;
    int          offsets[$];
    logic [31:0] values[$];

    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    $display("  test_mode and scan_en to 0 with both resets asserted at %0.3f ns, clocks at rest", $realtime / 1ns);
    reset_both(phase, "resets");

    polls = 0;
    bad   = 0;
    do begin
      poll_read(REG_STATUS, polls, bad, data, okay);
    end while ((!okay || data[12] !== 1'b0 || data[9] !== 1'b0) && polls < 100);
    good = bad == 0 && data === 32'h0;
    text = good ? "" : $sformatf(" STATUS 0x%08h, %0d unknown or refused reads", data, bad);

    offsets = {REG_COMMIT, REG_FLAGS, REG_BIST_CONTROL, REG_BIST_RESULT, REG_TABLE_LO, REG_TABLE_HI};
    values  = {32'h0, 32'h0, 32'h0, 32'h0, TABLE_LO_RESET, TABLE_HI_RESET};
    for (int sram = 0; sram < car_pkg::SRAMS; sram++) begin
      offsets.push_back(REG_BIST_FAIL_ADDR + 4 * sram);
      values.push_back(32'h0);
      offsets.push_back(REG_EDGE_COUNT + 4 * sram);
      values.push_back(32'h0);
    end
    foreach (offsets[index]) begin
      reg_read(offsets[index], data, okay);
      good &= okay && data === values[index];
      if (!okay || data !== values[index]) text = {text, $sformatf(" %s 0x%08h", register_name(offsets[index]), data)};
    end
    check_zero_words(good, text);
    if (text == "") text = " every register at its reset value, no bank owned, SRAM words still as BIST left them";
    step(phase, "state", good, {"after both resets:", text});
  endtask

  // FAULT PLUSARGS
  // The same plusargs as the SRAM model's, read by position because a scanned %d may take
  // the underscore.
  function automatic bit read_fault();
    string name;
    if (!$value$plusargs("sram_fault=%s", name)) return 1'b1;
    faulty = 1'b1;
    if (!$value$plusargs("sram_fault_addr=%d", fault_address) || !$value$plusargs("sram_fault_bit=%d", fault_bit) ||
        !$value$plusargs("sram_fault_value=%d", fault_value)) return 1'b0;
    if (name.len() != 12 || name.substr(0, 7) != "u_sram_l" || name.substr(9, 10) != "_b" ||
        name[8] < "0" || name[8] > "3" || name[11] < "0" || name[11] > "1") return 1'b0;
    fault_index = 2 * (int'(name[8]) - int'("0")) + int'(name[11]) - int'("0");
    return fault_address >= 0 && fault_address < car_pkg::LINES && fault_bit >= 0 && fault_bit < 32 &&
           (fault_value == 0 || fault_value == 1);
  endfunction

  // MAIN
  initial begin
    pix_clk      = 1'b0;
    hclk         = 1'b0;
    pix_free     = 1'b0;
    hclk_free    = 1'b0;
    pix_edge     = 0;
    misses       = 0;
    faulty       = 1'b0;
    fault_index  = -1;
    first_fail   = -1;
    random_state = 32'h2545_F491;
    strobe_tile  = 1'b0;
    strobe_line  = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;

    if (!$value$plusargs("protocol_run=%s", run_name)) run_name = "good";
    if ($value$plusargs("period_ns=%f", pix_half_ns)) pix_half_ns = pix_half_ns / 2.0;
    else pix_half_ns = 6.25;
    if (!read_fault() || (run_name == "fault") != faulty || (run_name != "good" && run_name != "fault")) begin
      $display("PROTOCOL SETUP run %s needs the SRAM fault plusargs exactly when it is the fault run", run_name);
      $finish;
    end
    if (faulty) begin
      first_fail = march_first_fail(fault_address, fault_value[0]);
      $display("PROTOCOL run fault: SRAM %0d, bit %0d of word %0d stuck at %0d, first failing address in March C- order %0d",
               fault_index, fault_bit, fault_address, fault_value, first_fail);
    end else begin
      $display("PROTOCOL run good");
    end

    reset_both("start", "a");
    write_kept(run_name);
    before_start(run_name);
    procedure(run_name, first_fail >= 0 ? fault_index : -1, first_fail);
    leaves_behind(run_name);

    if (!faulty) begin
      scan_session("scan");
      after_scan("after_scan");
      write_kept("after_scan");
      before_start("after_scan");
      procedure("after_scan", -1, 0);
      leaves_behind("after_scan");
    end

    step("bus", "checker", u_ahb.errors == 0, $sformatf("%0d protocol errors seen by the bus checker", u_ahb.errors));
    $display("PROTOCOL DONE %0d misses at %0.3f us", misses, $realtime / 1us);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $display("PROTOCOL WATCHDOG the run passed 1 ms of simulated time");
    $finish;
  end

endmodule
