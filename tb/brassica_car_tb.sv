// Self-checking top-level testbench of the care-area rasterizer, driven at the top's ports only.
module brassica_car_tb;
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

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   pix_period_ns;
  int    hclk_half_ps;
  int    hclk_offset_ps;
  bit    verbose;
  int    errors;
  tb_random rng;

  localparam real RESET_NS = 80.0;   // four cycles of hclk

  // throughput condition per line and layer
  localparam int THROUGHPUT_ACTIVE = car_pkg::ACTIVE_EDGES < 48 ? car_pkg::ACTIVE_EDGES : 48;
  localparam int THROUGHPUT_NEW    = 24;

  longint pix_edge;        // rising edges of pix_clk so far
  real    hclk_rise_ns;    // time of the last rising edge of hclk

  // STROBES
  // Tile renders and single injected strobes drive separate variables, joined
  // by join_strobes, and change only in the low half of pix_clk.
  logic render_tile_strobe;
  logic render_line_strobe;
  logic extra_tile_strobe;
  logic extra_line_strobe;
  event strobe_change;

  // EXPECTED OUTPUT
  line_expect expect_queue[$];
  int         plan_count;
  bit         render_busy;
  bit         render_abort;
  longint     last_line_edge;    // last line strobe of a render
  longint     next_tile_edge;    // where a back-to-back tile strobe belongs
  tile_plan   follow_plan;       // tile strobed right after the current one
  int         follow_lines;
  tile_plan   strobed_plan;      // tile of the last line strobe sent
  int         strobed_lines;

  // MONITOR STATE
  logic [47:0] line_blocks[car_pkg::SPANS];
  int          block_index;
  line_expect  current_line;
  bit          monitor_armed;
  int          latency_min;
  int          latency_max;
  int          line_errors;
  int          lines_checked;
  bit          measuring;
  longint      valid_count;
  longint      valid_first_edge;
  longint      valid_last_edge;

  // HOST VIEW
  logic [31:0]               sram_image[car_pkg::SRAMS][car_pkg::LINES];
  logic [3:0]                sram_known[car_pkg::SRAMS][car_pkg::LINES];   // bytes written by the bench
  int                        edge_count[car_pkg::SRAMS];
  car_model_pkg::layer_model committed[2][car_pkg::LAYERS];
  logic [47:0]               host_table;
  logic [47:0]               applied_table;
  logic [47:0]               pending_table;
  bit                        table_pending;
  bit                        tile_running;     // the pixel side renders, as the stimulus knows it

  // TEST SEQUENCES
  class bench;

    int  w1c_found;        // FLAGS writes that met the cycle of an event
    real w1c_phase_ns;     // hclk phase of the strobes of one search, below 0 before the first
    real slot_phase_ns;
    int  slots_tried;

    function real now_ns();
      return $realtime / 1ns;
    endfunction

    function int pix_period_ps();
      return int'(pix_period_ns * 1000.0);
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR: %0.3f ns [%s] %s", now_ns(), test_name, text);
    endfunction

    function void note(string text);
      if (verbose) $display("NOTE: %0.3f ns %s", now_ns(), text);
    endfunction

    task pix_cycles(int count);
      repeat (count) @(negedge pix_clk);
    endtask

    task hclk_cycles(int count);
      repeat (count) @(negedge hclk);
    endtask

    // A target that has passed means the stimulus before it ran too long for
    // the pixel period, and what follows would meet the design at the wrong edge.
    task wait_pix_edge(longint target);
      if (pix_edge > target) fail($sformatf("bench: pix_clk edge %0d has passed (now %0d)", target, pix_edge));
      while (pix_edge < target) @(negedge pix_clk);
    endtask

    // Has the strobe ports set from their two sources by the module process
    // below. A continuous assignment is not used because one simulator missed
    // updates written from class methods.
    function void join_strobes();
      -> strobe_change;
    endfunction

    // Drives one strobe for a number of cycles and returns the edge of the
    // input register that takes its first cycle.
    task pulse_strobe(bit tile, bit line, int cycles, output longint edge_taken);
      if (pix_clk === 1'b1) @(negedge pix_clk);
      extra_tile_strobe = tile;
      extra_line_strobe = line;
      join_strobes();
      edge_taken        = pix_edge + 1;
      repeat (cycles) @(negedge pix_clk);
      extra_tile_strobe = 1'b0;
      extra_line_strobe = 1'b0;
      join_strobes();
    endtask

    // Line strobes every spacing cycles from first_edge (0: the next edge), the
    // first with the tile strobe. Each line strobe that the plan expects to be
    // taken queues its line. A tile queued by follow_tile gets its tile strobe
    // one spacing after the last line strobe, from this process, so that no
    // host wait stands between the two tiles at any pixel period.
    task render(tile_plan plan, int lines, longint first_edge = 0, int spacing = 128);
      longint     target;
      line_expect expectation;
      render_busy = 1'b1;
      if (pix_clk === 1'b1) @(negedge pix_clk);
      if (first_edge == 0) first_edge = pix_edge + 1;
      forever begin
        strobed_plan  = plan;
        strobed_lines = lines;
        for (int line = 0; line < lines; line++) begin
          target = first_edge + longint'(line) * spacing;
          while (pix_edge + 1 < target && !render_abort) @(negedge pix_clk);
          if (render_abort) break;
          if (pix_edge + 1 != target) fail($sformatf("render of line %0d is late", line));
          render_tile_strobe = line == 0;
          render_line_strobe = 1'b1;
          join_strobes();
          if (plan != null) begin
            expectation = new(plan, line, pix_edge + 1);
            expect_queue.push_back(expectation);
          end
          last_line_edge = pix_edge + 1;
          @(negedge pix_clk);
          render_tile_strobe = 1'b0;
          render_line_strobe = 1'b0;
          join_strobes();
        end
        next_tile_edge = last_line_edge + spacing;
        if (follow_plan == null || render_abort) break;
        plan        = follow_plan;
        lines       = follow_lines;
        first_edge  = next_tile_edge;
        follow_plan = null;
      end
      follow_plan = null;
      render_busy = 1'b0;
    endtask

    // Queues a tile to follow the one that renders now, back to back.
    task follow_tile(tile_plan plan, int lines);
      if (!render_busy) fail("bench: a back-to-back tile was queued after the tile had ended");
      if (follow_plan != null) fail("bench: a back-to-back tile is queued already");
      follow_plan  = plan;
      follow_lines = lines;
    endtask

    task wait_render();
      while (render_busy) @(negedge pix_clk);
    endtask

    function void check_line(line_expect expectation);
      logic [47:0] wanted[car_pkg::SPANS];
      logic [47:0] blank[car_pkg::SPANS];
      tile_plan    plan;
      int          wrong;
      bit          same;
      int          code;
      int          want_code;

      plan = expectation.plan;
      lines_checked++;

      // a race left bank or empty open: line 0 decides
      if (plan.either && !plan.resolved) begin
        plan.expected_line(expectation.line, 1'b0, wanted);
        plan.expected_line(expectation.line, 1'b1, blank);
        same = 1'b1;
        foreach (wanted[span]) if (line_blocks[span] !== wanted[span]) same = 1'b0;
        if (!same) begin
          same = 1'b1;
          foreach (blank[span]) if (line_blocks[span] !== blank[span]) same = 1'b0;
          if (same) plan.bank = -1;
        end
        plan.resolved = 1'b1;
        note($sformatf("tile %0d resolved as %s", plan.id, plan.is_empty() ? "empty" : "its bank"));
      end

      plan.expected_line(expectation.line, plan.is_empty(), wanted);
      // the first wrong block of each of the first wrong lines is printed
      wrong = 0;
      foreach (wanted[span]) begin
        if (line_blocks[span] !== wanted[span]) begin
          if (wrong == 0 && line_errors < 12) begin
            fail($sformatf("tile %0d line %0d block %0d: expected %012h, got %012h",
                           plan.id, expectation.line, span, wanted[span], line_blocks[span]));
          end else if (wrong == 0) begin
            errors++;
          end
          wrong++;
        end
      end
      if (wrong > 0) line_errors++;

      // geometry, where the test gives it
      if (plan.segment_start.exists(expectation.line)) begin
        wrong = 0;
        for (int pixel = 0; pixel < car_pkg::X_RIGHT; pixel++) begin
          want_code = 0;
          foreach (plan.segment_start[expectation.line][i]) begin
            if (pixel >= plan.segment_start[expectation.line][i] && pixel < plan.segment_end[expectation.line][i]) begin
              want_code = plan.segment_code[expectation.line][i];
            end
          end
          code = int'(line_blocks[pixel / 16][3 * (pixel % 16) +: 3]);
          if (code != want_code) begin
            if (wrong == 0) begin
              fail($sformatf("tile %0d line %0d pixel %0d: geometry gives code %0d, output %0d",
                             plan.id, expectation.line, pixel, want_code, code));
            end
            wrong++;
          end
        end
      end
      plan.lines_seen++;
    endfunction

    // L counts from the edge at which the input register takes the line strobe
    // to the edge at which the receiver takes the first region_valid.
    function void check_latency(int latency);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (latency < 1 || latency > 13) fail($sformatf("line latency %0d cycles, limit 13", latency));
    endfunction

    // Waits until every queued line has left the design.
    task drain(int limit_cycles = 2000);
      int waited;
      waited = 0;
      while ((expect_queue.size() != 0 || block_index != 0) && waited < limit_cycles + 128 * expect_queue.size()) begin
        @(negedge pix_clk);
        waited++;
      end
      // lines of a tile that a race left out are no error
      while (expect_queue.size() != 0 && expect_queue[0].plan.optional && expect_queue[0].plan.lines_seen == 0) begin
        void'(expect_queue.pop_front());
      end
      if (expect_queue.size() != 0) begin
        fail($sformatf("%0d expected lines never came out (next: tile %0d line %0d)",
                       expect_queue.size(), expect_queue[0].plan.id, expect_queue[0].line));
        expect_queue.delete();
      end
    endtask

    // BUS ACCESS
    task bus(input logic write, input logic [14:0] address, input logic [2:0] size,
             input logic [31:0] wdata, input response_t expected, output ahb_result_t result);
      u_ahb.single(write, address, size, wdata, result);
      if (result.aborted) begin
        if (expected != EXPECT_ANY) fail($sformatf("%s 0x%04h cut by hresetn", write ? "write" : "read", address));
      end else if (expected == EXPECT_OKAY && result.error) begin
        fail($sformatf("%s 0x%04h size %0d: ERROR, expected OKAY", write ? "write" : "read", address, size));
      end else if (expected == EXPECT_ERROR && !result.error) begin
        fail($sformatf("%s 0x%04h size %0d: OKAY, expected ERROR", write ? "write" : "read", address, size));
      end
    endtask

    task reg_write(int offset, logic [31:0] data, response_t expected = EXPECT_OKAY);
      ahb_result_t result;
      bus(1'b1, register_address(offset), HSIZE_WORD, data, expected, result);
      if (!result.error && !result.aborted) begin
        if (offset == REG_TABLE_LO) host_table[23:0] = data[23:0];
        if (offset == REG_TABLE_HI) host_table[47:24] = data[23:0];
        if (offset >= REG_EDGE_COUNT && offset < REG_EDGE_COUNT + 32) edge_count[(offset - REG_EDGE_COUNT) / 4] = int'(data[9:0]);
      end
    endtask

    task reg_read(int offset, output logic [31:0] data, input response_t expected = EXPECT_OKAY);
      ahb_result_t result;
      bus(1'b0, register_address(offset), HSIZE_WORD, '0, expected, result);
      data = result.rdata;
      if (!result.error && !result.aborted && $isunknown(data)) begin
        fail($sformatf("register 0x%02h reads %08h", offset, data));
      end
    endtask

    task reg_expect(int offset, logic [31:0] expected, logic [31:0] care = 32'hFFFF_FFFF, string what = "");
      logic [31:0] data;
      reg_read(offset, data);
      if (((data ^ expected) & care) != 0) begin
        fail($sformatf("register 0x%02h %s reads %08h, expected %08h under mask %08h", offset, what, data, expected, care));
      end
    endtask

    function logic [3:0] lane_mask(logic [2:0] size, int byte_offset);
      case (size)
        HSIZE_BYTE:     return 4'b0001 << byte_offset;
        HSIZE_HALFWORD: return 4'b0011 << byte_offset;
        default:        return 4'b1111;
      endcase
    endfunction

    task window_write(int sram, int word, logic [31:0] data, response_t expected = EXPECT_OKAY,
                      logic [2:0] size = HSIZE_WORD, int byte_offset = 0, output bit accepted);
      ahb_result_t result;
      logic [3:0]  lanes;
      bus(1'b1, window_address(sram, word, byte_offset), size, data, expected, result);
      accepted = !result.error && !result.aborted;
      if (accepted) begin
        lanes = lane_mask(size, byte_offset);
        for (int lane = 0; lane < 4; lane++) begin
          if (lanes[lane]) sram_image[sram][word][8 * lane +: 8] = data[8 * lane +: 8];
          if (lanes[lane]) sram_known[sram][word][lane] = 1'b1;
        end
      end
    endtask

    task window_read(int sram, int word, output logic [31:0] data, input response_t expected = EXPECT_OKAY,
                     input logic [2:0] size = HSIZE_WORD, input int byte_offset = 0);
      ahb_result_t result;
      bus(1'b0, window_address(sram, word, byte_offset), size, '0, expected, result);
      data = result.rdata;
      if (!result.error && !result.aborted && sram_known[sram][word] == 4'hF && data !== sram_image[sram][word]) begin
        fail($sformatf("SRAM %0d word %0d reads %08h, written %08h", sram, word, data, sram_image[sram][word]));
      end
    endtask

    // Records of one SRAM as one pipelined stream of writes. Some records go as
    // bytes or halfwords in a shuffled lane order to exercise the write mask.
    task load_sram(int sram, logic [31:0] records[$], bit set_count = 1'b1);
      ahb_transfer_t transfers[$];
      ahb_result_t   results[$];
      ahb_transfer_t transfer;
      int            form;
      int            first_lane;
      int            lane;
      transfer.write = 1'b1;
      foreach (records[word]) begin
        form = rng.range(0, 15);
        if (form == 0) begin
          first_lane = rng.range(0, 3);
          for (int step = 0; step < 4; step++) begin
            lane             = (first_lane + step) % 4;
            transfer.address = window_address(sram, word, lane);
            transfer.size    = HSIZE_BYTE;
            transfer.wdata   = records[word] & (32'hFF << (8 * lane));
            transfer.wdata   = transfer.wdata | (rng.next() & ~(32'hFF << (8 * lane)));
            transfers.push_back(transfer);
          end
        end else if (form == 1) begin
          for (int half = 1; half >= 0; half--) begin
            transfer.address = window_address(sram, word, 2 * half);
            transfer.size    = HSIZE_HALFWORD;
            transfer.wdata   = (records[word] & (32'hFFFF << (16 * half))) | (rng.next() & ~(32'hFFFF << (16 * half)));
            transfers.push_back(transfer);
          end
        end else begin
          transfer.address = window_address(sram, word);
          transfer.size    = HSIZE_WORD;
          transfer.wdata   = records[word];
          transfers.push_back(transfer);
        end
      end
      u_ahb.run(transfers, results);
      foreach (results[i]) begin
        if (results[i].error || results[i].aborted) begin
          fail($sformatf("load of SRAM %0d: write to 0x%04h refused", sram, transfers[i].address));
          break;
        end
      end
      foreach (records[word]) begin
        sram_image[sram][word] = records[word];
        sram_known[sram][word] = 4'hF;
      end
      if (set_count) reg_write(REG_EDGE_COUNT + 4 * sram, records.size());
    endtask

    task load_bank(int bank, layer_image images[car_pkg::LAYERS]);
      for (int layer = 0; layer < car_pkg::LAYERS; layer++) load_sram(2 * layer + bank, images[layer].records);
    endtask

    // MODELS
    function car_model_pkg::layer_model build_model(int sram, int slots = 0);
      car_model_pkg::layer_model model;
      logic [31:0]               records[$];
      int                        count;
      count = edge_count[sram] > car_pkg::LINES ? car_pkg::LINES : edge_count[sram];
      for (int word = 0; word < count; word++) records.push_back(sram_image[sram][word]);
      model                = new();
      model.slots_per_line = slots;
      model.load(records, count);
      model.run();
      return model;
    endfunction

    // Sticky flags that one rendered bank should leave, per layer.
    function logic [31:0] plan_flags(tile_plan plan);
      logic [31:0] flags;
      flags = '0;
      if (plan.is_empty()) return flags;
      for (int layer = 0; layer < car_pkg::LAYERS; layer++) begin
        if (plan.layers[layer].total_drops() > 0) flags[FLAG_OVERFLOW + layer] = 1'b1;
        if (plan.layers[layer].order_errors() > 0) flags[FLAG_ORDER_ERROR + layer] = 1'b1;
        if (plan.layers[layer].late_records() > 0) flags[FLAG_LATE + layer] = 1'b1;
        for (int line = 0; line < car_pkg::LINES; line++) begin
          if (plan.layers[layer].odd_line(line)) flags[FLAG_ODD_LINE + layer] = 1'b1;
        end
      end
      return flags;
    endfunction

    // COMMIT AND TABLE
    task commit(int bank, response_t expected = EXPECT_OKAY, output bit accepted);
      ahb_result_t result;
      bus(1'b1, register_address(REG_COMMIT), HSIZE_WORD, 32'(bank), expected, result);
      accepted = !result.error && !result.aborted;
      if (accepted) begin
        for (int layer = 0; layer < car_pkg::LAYERS; layer++) committed[bank][layer] = build_model(2 * layer + bank);
      end
    endtask

    // Polls STATUS until the masked owned bits read value and no commit is busy.
    task wait_owned(logic [7:0] mask, logic [7:0] value, int limit = 200);
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (((status[7:0] & mask) != value || status[STATUS_COMMIT_BUSY] !== 1'b0) && polls < limit);
      if ((status[7:0] & mask) != value || status[STATUS_COMMIT_BUSY] !== 1'b0) begin
        fail($sformatf("STATUS %08h: owned under %02h never read %02h", status, mask, value));
      end
    endtask

    task commit_and_wait(int bank);
      bit accepted;
      commit(bank, EXPECT_OKAY, accepted);
      wait_owned(bank_mask(bank), bank_mask(bank));
    endtask

    task set_table(logic [47:0] table_bits);
      reg_write(REG_TABLE_LO, {8'h00, table_bits[23:0]});
      reg_write(REG_TABLE_HI, {8'h00, table_bits[47:24]});
      if (tile_running) begin
        pending_table = table_bits;
        table_pending = 1'b1;
      end else begin
        applied_table = table_bits;
        table_pending = 1'b0;
      end
      hclk_cycles(20);
    endtask

    function tile_plan make_plan(int bank);
      tile_plan plan;
      if (table_pending) begin
        applied_table = pending_table;
        table_pending = 1'b0;
      end
      plan = new(plan_count, bank, applied_table);
      plan_count++;
      if (bank >= 0) begin
        for (int layer = 0; layer < car_pkg::LAYERS; layer++) plan.layers[layer] = committed[bank][layer];
      end
      return plan;
    endfunction

    // A tile strobe that the design is expected to take.
    task start_tile(tile_plan plan, int lines, longint first_edge = 0);
      tile_running = 1'b1;
      fork
        begin
          render(plan, lines, first_edge);
          if (strobed_lines == car_pkg::LINES && !render_abort) begin
            wait_pix_edge(last_line_edge + 128);
            if (!render_busy) tile_running = 1'b0;
          end
        end
      join_none
      #(1ps);
    endtask

    task clear_flags();
      reg_write(REG_FLAGS, 32'hFFFF_FFFF);
    endtask

    // RESETS
    // Each reset asserts at the moment of the call, holds width_ns and releases.
    task pixel_reset_assert();
      pix_rst_n    = 1'b0;
      render_abort = 1'b1;
      follow_plan  = null;
      expect_queue.delete();
      tile_running = 1'b0;
    endtask

    task pixel_reset_release();
      pix_rst_n = 1'b1;
      wait_render();
      render_abort = 1'b0;
      // the host sends the table again
      applied_table = host_table;
      table_pending = 1'b0;
    endtask

    task host_reset_assert();
      hresetn = 1'b0;
    endtask

    task host_reset_release();
      hresetn = 1'b1;
      foreach (edge_count[i]) edge_count[i] = 0;
      host_table = car_model_pkg::default_table();
      if (tile_running) begin
        pending_table = host_table;
        table_pending = 1'b1;
      end else begin
        applied_table = host_table;
        table_pending = 1'b0;
      end
    endtask

    task pulse_pixel_reset(real width_ns = RESET_NS);
      pixel_reset_assert();
      #(width_ns * 1ns);
      pixel_reset_release();
    endtask

    task pulse_host_reset(real width_ns = RESET_NS);
      host_reset_assert();
      #(width_ns * 1ns);
      host_reset_release();
    endtask

    // Waits until both sides have left reset and the host side has relearned
    // the pixel side's state.
    task settle_after_reset();
      logic [31:0] status;
      int          polls;
      polls = 0;
      hclk_cycles(2);
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while ((status[STATUS_PIX_RESET] !== 1'b0 || status[STATUS_REFILL_WAIT] !== 1'b0 ||
                  status[STATUS_COMMIT_BUSY] !== 1'b0) && polls < 100);
      if (polls >= 100) fail($sformatf("STATUS %08h long after the reset", status));
      hclk_cycles(8);
    endtask

    // STIMULUS BUILDERS
    function int slope_step(logic [1:0] slope);
      case (slope)
        car_pkg::SLOPE_PLUS45:  return 1;
        car_pkg::SLOPE_MINUS45: return -1;
        default:                return 0;
      endcase
    endfunction

    function logic [1:0] random_slope();
      int pick;
      pick = rng.range(0, 3);
      if (pick == 1) return car_pkg::SLOPE_PLUS45;
      if (pick == 2) return car_pkg::SLOPE_MINUS45;
      return car_pkg::SLOPE_VERTICAL;
    endfunction

    // One polygon inside the cell [low, high) x [row_first, row_first+row_lines),
    // kept only while the layer meets the throughput condition.
    function bit random_polygon(layer_image image, int row_first, int row_lines, int low, int high);
      int         height;
      int         first;
      int         span;
      int         left;
      int         right;
      int         left_min;
      int         left_max;
      int         right_min;
      int         right_max;
      logic [1:0] left_slope;
      logic [1:0] right_slope;
      bit         to_boundary;

      height      = rng.range(4, row_lines - 2);
      first       = row_first + rng.range(0, row_lines - height);
      span        = height - 1;
      left_slope  = random_slope();
      right_slope = random_slope();
      to_boundary = high >= car_pkg::X_RIGHT && rng.chance(50);
      if (to_boundary) right_slope = car_pkg::SLOPE_VERTICAL;

      left_min = low + (left_slope == car_pkg::SLOPE_MINUS45 ? span : 0);
      left_max = low + (high - low) / 3;
      if (left_min > left_max) return 1'b0;
      left = rng.range(left_min, left_max);

      if (to_boundary) begin
        right = car_pkg::X_RIGHT;
      end else begin
        right_max = (high >= car_pkg::X_RIGHT ? car_pkg::X_RIGHT - 1 : high) -
                    (right_slope == car_pkg::SLOPE_PLUS45 ? span : 0);
        right_min = left + 1;
        if (slope_step(left_slope) > slope_step(right_slope)) right_min += (slope_step(left_slope) - slope_step(right_slope)) * span;
        if (right_min > right_max) return 1'b0;
        right = rng.range(right_min, right_max);
      end

      if (!image.fits(first, height, THROUGHPUT_ACTIVE, THROUGHPUT_NEW, car_pkg::LINES)) return 1'b0;
      image.add_polygon(first, height, left, left_slope, right, right_slope, rng.range(0, 2047));
      return 1'b1;
    endfunction

    // Care areas on a grid of cells, at most one polygon a cell, so that the
    // polygons of a layer never overlap.
    function layer_image grid_layer(int cell_width, int row_lines, int fill_percent);
      layer_image image;
      int         columns;
      int         high;
      image   = new();
      columns = (car_pkg::X_RIGHT + cell_width - 1) / cell_width;
      for (int row_first = 0; row_first + row_lines <= car_pkg::LINES; row_first += row_lines) begin
        for (int column = 0; column < columns; column++) begin
          high = (column + 1) * cell_width;
          if (high > car_pkg::X_RIGHT) high = car_pkg::X_RIGHT;
          if (rng.chance(fill_percent)) void'(random_polygon(image, row_first, row_lines, column * cell_width, high));
        end
      end
      image.sort_by_line();
      return image;
    endfunction

    // A full active-edge table, emptied and filled again eight times in a tile.
    // Each block of 64 lines starts with 24, 24 and 16 new edges on its first
    // three lines, every one at least three lines long and retired before the
    // next block, so the k-th record of a block lands in entry k. Slope class
    // and length parity rotate with the entry, and columns are random with
    // some at both tile sides, so every entry steps every slope with both
    // parities and every group toggles every bit of its partial word. In even
    // blocks an angled edge steps across 1023/1024, and in odd blocks a +45
    // edge often runs into 2048, which carries or borrows through every bit.
    function layer_image dense_layer(int layer);
      layer_image image;
      logic [1:0] slopes[4];
      logic [1:0] slope;
      int         first;
      int         start;
      int         room;
      int         length;
      int         column;
      int         pick;

      slopes = '{car_pkg::SLOPE_VERTICAL, car_pkg::SLOPE_PLUS45, car_pkg::SLOPE_MINUS45, car_pkg::SLOPE_RIGHT};
      image  = new();
      for (int block = 0; block < car_pkg::LINES / 64; block++) begin
        first = 64 * block;
        for (int entry = 0; entry < car_pkg::ACTIVE_EDGES; entry++) begin
          start  = first + (entry < 24 ? 0 : (entry < 48 ? 1 : 2));
          room   = first + 64 - start;
          slope  = slopes[(block / 2 + entry + layer) % 4];
          length = rng.range(3, room);
          if (length % 2 != (block + entry) % 2) length = length < room ? length + 1 : length - 1;
          pick = rng.range(0, 9);
          if (slope == car_pkg::SLOPE_MINUS45 && block % 2 == 0) column = 1024 + rng.range(1, length - 1);
          else if (slope == car_pkg::SLOPE_PLUS45 && block % 2 == 0) column = 1024 - rng.range(1, length - 1);
          else if (slope == car_pkg::SLOPE_PLUS45 && pick < 5) column = 2048 - rng.range(1, length - 1);
          else if (pick == 0) column = rng.range(0, 20);
          else if (pick == 1) column = rng.range(2027, 2047);
          else column = rng.range(0, 2047);
          image.add_edge(column, start, length, slope, entry % 2);
        end
      end
      return image;
    endfunction

    task workload_bank(output layer_image images[car_pkg::LAYERS], input int fill_percent = 70);
      images[0] = grid_layer(128, 64, fill_percent);
      images[1] = grid_layer(100, 48, fill_percent);
      images[2] = grid_layer(160, 80, fill_percent);
      images[3] = grid_layer(256, 40, fill_percent);
    endtask

    function logic [47:0] random_table();
      logic [47:0] table_bits;
      table_bits = {rng.next(), rng.next()};
      return table_bits;
    endfunction

    function string flag_text(logic [31:0] flags);
      return $sformatf("%06h", flags[23:0]);
    endfunction

    task check_flags(logic [31:0] expected, logic [31:0] care, string when);
      logic [31:0] flags;
      hclk_cycles(10);
      reg_read(REG_FLAGS, flags);
      if (((flags ^ expected) & care) != 0) begin
        fail($sformatf("FLAGS %s after %s, expected %s under mask %s", flag_text(flags), when,
                       flag_text(expected), flag_text(care)));
      end
    endtask

    task read_status(output logic [31:0] status);
      reg_read(REG_STATUS, status);
    endtask

    // While line strobes come every 128 cycles the engines fill without a gap,
    // so STATUS shows the tile and the engines busy.
    task check_rendering_status();
      logic [31:0] status;
      bit          rendering;
      rendering = render_busy;
      read_status(status);
      if (rendering && (status[STATUS_TILE_ACTIVE] !== 1'b1 || status[STATUS_ENGINE_BUSY] !== 1'b1)) begin
        fail($sformatf("STATUS %08h while a tile renders", status));
      end
    endtask

    // Waits for the end of a tile as the host sees it.
    task wait_tile_idle(int limit = 400);
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[STATUS_TILE_ACTIVE] !== 1'b0 && polls < limit);
      if (status[STATUS_TILE_ACTIVE] !== 1'b0) fail("STATUS keeps tile active after the tile");
    endtask

    // BIST from the start write to done, in pix_clk cycles.
    task run_bist(output int cycles, output logic [31:0] result);
      logic [31:0] status;
      logic [31:0] control;
      real         start_ns;
      int          polls;
      reg_write(REG_BIST_CONTROL, 32'h1);
      start_ns = now_ns();
      polls    = 0;
      do begin
        read_status(status);
        reg_read(REG_BIST_CONTROL, control);
        polls++;
      end while ((status[STATUS_BIST] !== 1'b0 || control[1:0] !== 2'b10) && now_ns() - start_ns < 12000.0 * pix_period_ns);
      cycles = int'((now_ns() - start_ns) / pix_period_ns);
      if (status[STATUS_BIST] !== 1'b0 || control[1:0] !== 2'b10) begin
        fail($sformatf("BIST not done after %0d cycles (STATUS %08h, BIST_CONTROL %08h)", cycles, status, control));
      end
      if (cycles < 10 * car_pkg::LINES) fail($sformatf("BIST done after %0d cycles, too soon for March C-", cycles));
      reg_read(REG_BIST_RESULT, result);
    endtask

    // WORKLOAD
    // Two tiles back to back at the full line rate while the host loads the
    // banks behind them. This run gives the throughput and latency figures and
    // the activity for power.
    task test_workload();
      layer_image first_bank[car_pkg::LAYERS];
      layer_image second_bank[car_pkg::LAYERS];
      layer_image reload[car_pkg::LAYERS];
      tile_plan   tile_zero;
      tile_plan   tile_one;
      bit         accepted;
      real        gpixels;

      workload_bank(first_bank);
      workload_bank(second_bank);
      workload_bank(reload, 50);

      load_bank(0, first_bank);
      commit_and_wait(0);
      load_bank(1, second_bank);
      pix_cycles(600);
      clear_flags();

      tile_zero = make_plan(0);
      measuring = 1'b1;
      start_tile(tile_zero, car_pkg::LINES);
      hclk_cycles(200);
      commit(1, EXPECT_OKAY, accepted);
      wait_owned(8'hFF, 8'hFF);
      tile_one = make_plan(1);
      follow_tile(tile_one, car_pkg::LINES);
      while (strobed_plan == tile_zero) begin
        check_rendering_status();
        hclk_cycles(400);
      end

      // bank 0 comes back at the line 511 strobe and is loaded again
      wait_owned(bank_mask(0), 8'h00);
      load_bank(0, reload);
      commit(0, EXPECT_OKAY, accepted);
      wait_owned(8'hFF, 8'hFF);
      while (render_busy) begin
        check_rendering_status();
        hclk_cycles(400);
      end
      drain();
      measuring = 1'b0;

      check_flags(plan_flags(tile_zero) | plan_flags(tile_one), 32'h00FF_FF3F, "two tiles");
      if (tile_zero.lines_seen != car_pkg::LINES || tile_one.lines_seen != car_pkg::LINES) begin
        fail($sformatf("lines out: %0d and %0d", tile_zero.lines_seen, tile_one.lines_seen));
      end

      gpixels = real'(car_pkg::PIXELS_PER_SPAN) * real'(valid_count) /
                (real'(valid_last_edge - valid_first_edge + 1) * pix_period_ns);
      $display("FIGURE gpixels_per_s %0.4f", gpixels);
      $display("FIGURE line_latency_cycles %0d", latency_max);
      if (valid_count != 2 * car_pkg::LINES * car_pkg::SPANS) fail($sformatf("%0d valid blocks over two tiles", valid_count));
    endtask

    // BIST
    task test_bist();
      int          cycles;
      logic [31:0] result;
      logic [31:0] data;
      layer_image  images[car_pkg::LAYERS];
      tile_plan    plan;
      bit          accepted;
      longint      edge_taken;

      run_bist(cycles, result);
      $display("FIGURE bist_cycles %0d", cycles);
      if (result[15:0] !== 16'hFF00) fail($sformatf("BIST_RESULT %08h, expected every SRAM to pass", result));
      reg_expect(REG_STATUS, 32'h0, 32'h0000_0FFF, "after BIST");

      // hresetn alone twice while BIST runs. BIST goes on and every SRAM passes.
      reg_write(REG_BIST_CONTROL, 32'h1);
      pix_cycles(rng.range(600, 1400));
      pulse_host_reset();
      settle_after_reset();
      reg_expect(REG_STATUS, 32'h1 << STATUS_BIST, 32'h0000_1FFF, "after hresetn during BIST");
      pix_cycles(rng.range(600, 1400));
      pulse_host_reset(RESET_NS + rng.range(0, 40));
      settle_after_reset();
      run_bist_wait(result);
      if (result[15:0] !== 16'hFF00) fail($sformatf("BIST_RESULT %08h after hresetn during BIST", result));
      reg_expect(REG_BIST_CONTROL, 32'h2, 32'h3, "after hresetn during BIST");

      // accesses and strobes while BIST runs
      clear_flags();
      reg_write(REG_BIST_CONTROL, 32'h1);
      window_write(0, 3, rng.next(), EXPECT_ERROR, HSIZE_WORD, 0, accepted);
      window_read(5, 7, data, EXPECT_ERROR);
      commit(0, EXPECT_ERROR, accepted);
      reg_write(REG_BIST_CONTROL, 32'h1, EXPECT_ERROR);
      reg_expect(REG_STATUS, 32'h1 << STATUS_BIST, 32'h1 << STATUS_BIST, "during BIST");
      pulse_strobe(1'b1, 1'b1, 1, edge_taken);
      pix_cycles(200);
      pulse_strobe(1'b0, 1'b1, 1, edge_taken);
      run_bist_wait(result);
      if (result[15:0] !== 16'hFF00) fail($sformatf("BIST_RESULT %08h after the second BIST", result));
      check_flags((32'h1 << FLAG_STROBE_IN_BIST) | (32'h1 << FLAG_BUS_ERROR), 32'h00FF_FF7F, "strobes during BIST");

      // a tile after BIST and reload, with BIST refused while it runs
      clear_flags();
      workload_bank(images, 40);
      load_bank(0, images);
      commit_and_wait(0);
      pix_cycles(600);
      plan = make_plan(0);
      start_tile(plan, car_pkg::LINES);
      pix_cycles(3000);
      reg_write(REG_BIST_CONTROL, 32'h1, EXPECT_ERROR);
      wait_render();
      reg_write(REG_BIST_CONTROL, 32'h1, EXPECT_ERROR);
      drain();
      wait_tile_idle();
      check_flags(plan_flags(plan) | (32'h1 << FLAG_BUS_ERROR), 32'h00FF_FF7F, "BIST refused during a tile");
      run_bist(cycles, result);
      if (result[15:0] !== 16'hFF00) fail($sformatf("BIST_RESULT %08h after the tile", result));
    endtask

    // Waits until the host side reads no BIST requested or running.
    task wait_bist_idle();
      logic [31:0] status;
      int          polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[STATUS_BIST] !== 1'b0 && polls < 2000);
      if (polls >= 2000) fail("STATUS keeps BIST requested");
    endtask

    // Waits for a BIST that is already started.
    task run_bist_wait(output logic [31:0] result);
      logic [31:0] status;
      logic [31:0] control;
      int          polls;
      polls = 0;
      do begin
        read_status(status);
        reg_read(REG_BIST_CONTROL, control);
        polls++;
      end while ((status[STATUS_BIST] !== 1'b0 || control[1:0] !== 2'b10) && polls < 2000);
      if (polls >= 2000) fail("BIST never finished");
      reg_read(REG_BIST_RESULT, result);
    endtask

    // BIST with a stuck bit that the SRAM model injects
    task test_bist_fault();
      string       name;
      int          layer;
      int          bank;
      int          index;
      int          fault_address;
      int          fault_bit;
      int          fault_value;
      int          cycles;
      logic [31:0] result;
      logic [31:0] data;
      logic [31:0] written;
      ahb_result_t access;

      if (!$value$plusargs("sram_fault=%s", name) || !$value$plusargs("sram_fault_addr=%d", fault_address) ||
          !$value$plusargs("sram_fault_bit=%d", fault_bit) || !$value$plusargs("sram_fault_value=%d", fault_value)) begin
        fail("bist_fault needs +sram_fault, +sram_fault_addr, +sram_fault_bit and +sram_fault_value");
        return;
      end
      // read by position, because a scanned %d may take the underscore
      if (name.len() != 12 || name.substr(0, 7) != "u_sram_l" || name.substr(9, 10) != "_b" ||
          name[8] < "0" || name[8] > "3" || name[11] < "0" || name[11] > "1") begin
        fail($sformatf("no SRAM named %s", name));
        return;
      end
      layer = int'(name[8]) - int'("0");
      bank  = int'(name[11]) - int'("0");
      index = 2 * layer + bank;

      run_bist(cycles, result);
      if (result[7:0] !== 8'(1 << index)) fail($sformatf("BIST fail bits %02h, expected only SRAM %0d", result[7:0], index));
      if (result[15:8] !== ~8'(1 << index)) fail($sformatf("BIST pass bits %02h, expected all but SRAM %0d", result[15:8], index));
      reg_expect(REG_BIST_FAIL_ADDR + 4 * index, 32'(fault_address), 32'h1FF, "first failing address");

      // the same bit as the host sees it, to tell a broken injection apart
      written = rng.next();
      written[fault_bit] = ~fault_value[0];
      bus(1'b1, window_address(index, fault_address), HSIZE_WORD, written, EXPECT_OKAY, access);
      bus(1'b0, window_address(index, fault_address), HSIZE_WORD, '0, EXPECT_OKAY, access);
      data = access.rdata;
      if (data[fault_bit] !== fault_value[0]) fail($sformatf("SRAM %0d word %0d reads %08h: the stuck bit is not there", index, fault_address, data));
    endtask

    // DESIGN REVIEW CASES
    task test_review();
      layer_image  bank_zero[car_pkg::LAYERS];
      layer_image  bank_one[car_pkg::LAYERS];
      tile_plan    tile_a;
      tile_plan    tile_b;
      tile_plan    tile_c;
      logic [47:0] table_one;
      logic [47:0] table_two;
      logic [31:0] data;
      logic [31:0] flags;
      logic [31:0] status;
      longint      first_edge;
      longint      edge_taken;
      bit          accepted;
      int          hold_lines;

      table_one = random_table();
      table_two = random_table();
      workload_bank(bank_zero, 45);
      workload_bank(bank_one, 45);
      for (int layer = 0; layer < car_pkg::LAYERS; layer++) begin
        // line 0 must differ from an empty line for the race below to be judged
        bank_one[layer].add_polygon(0, 3, 100 + 40 * layer, car_pkg::SLOPE_VERTICAL, 130 + 40 * layer, car_pkg::SLOPE_VERTICAL);
        bank_one[layer].sort_by_line();
      end
      load_bank(0, bank_zero);
      load_bank(1, bank_one);
      set_table(table_one);
      commit_and_wait(0);
      pix_cycles(600);
      clear_flags();

      // R10 doubled tile strobe
      tile_a       = make_plan(0);
      tile_running = 1'b1;
      first_edge   = pix_edge + 3;
      fork
        render(tile_a, car_pkg::LINES, first_edge);
      join_none
      wait_pix_edge(first_edge);
      pulse_strobe(1'b1, 1'b1, 1, edge_taken);
      if (edge_taken != first_edge + 1) fail("doubled tile strobe misplaced");
      check_flags(32'h1 << FLAG_TILE_IGNORED, 32'h1 << FLAG_TILE_IGNORED, "a doubled tile strobe");
      clear_flags();

      // R10 tile strobe alone in mid-line
      wait_pix_edge(first_edge + 3 * 128 + 60);
      pulse_strobe(1'b1, 1'b0, 1, edge_taken);
      check_flags(32'h1 << FLAG_TILE_IGNORED, 32'h0000_003F, "a tile strobe in mid-line");
      clear_flags();

      // R10 tile strobe with a line strobe in mid-tile, taken as a line
      wait_pix_edge(first_edge + 10 * 128 - 1);
      pulse_strobe(1'b1, 1'b0, 1, edge_taken);
      if (edge_taken != first_edge + 10 * 128) fail("mid-tile tile strobe misplaced");
      check_flags(32'h1 << FLAG_TILE_IGNORED, 32'h0000_003F, "a tile strobe with the line 10 strobe");
      clear_flags();

      // hresetn alone in mid-tile. The tile keeps its table, the first transfer
      // after the release is not lost, and the next tile takes the reset table.
      wait_pix_edge(first_edge + 100 * 128 + rng.range(0, 127));
      pulse_host_reset(RESET_NS + rng.range(0, 20));
      reg_read(REG_TABLE_LO, data);
      if (data[23:0] !== TABLE_LO_RESET[23:0]) fail($sformatf("first read after hresetn: REGION_TABLE_LO %08h", data));
      reg_expect(REG_TABLE_HI, TABLE_HI_RESET, 32'h00FF_FFFF, "after hresetn");
      reg_expect(REG_EDGE_COUNT + 4, 32'h0, 32'h3FF, "after hresetn");
      settle_after_reset();
      reg_expect(REG_STATUS, 32'h55 | (32'h1 << STATUS_TILE_ACTIVE), 32'h0000_1FFF, "after hresetn in mid-tile");
      reg_expect(REG_FLAGS, 32'h0, 32'h00FF_FFFF, "after hresetn");

      // counts again for bank 1, whose records the SRAMs still hold
      for (int layer = 0; layer < car_pkg::LAYERS; layer++) begin
        reg_write(REG_EDGE_COUNT + 4 * (2 * layer + 1), bank_one[layer].records.size());
      end
      wait_render();

      // Late commit. Bank 1 reaches the pixel side just before the next tile
      // strobe, which renders it or renders empty.
      tile_b        = make_plan(1);
      tile_b.either = 1'b1;
      fork
        begin
          wait_pix_edge(next_tile_edge - 6);
          commit(1, EXPECT_OKAY, accepted);
          for (int layer = 0; layer < car_pkg::LAYERS; layer++) tile_b.layers[layer] = committed[1][layer];
        end
      join_none
      start_tile(tile_b, 6, next_tile_edge);
      wait_render();
      drain();
      if (tile_a.lines_seen != car_pkg::LINES) fail($sformatf("tile A gave %0d lines", tile_a.lines_seen));
      hclk_cycles(20);
      reg_read(REG_FLAGS, flags);
      read_status(status);
      note($sformatf("late commit: tile %s, FLAGS %06h, STATUS %08h", tile_b.is_empty() ? "empty" : "rendered", flags[23:0], status));
      if (!tile_b.resolved) fail("late commit tile gave no line 0");
      if (tile_b.is_empty() && flags[FLAG_UNDERRUN] !== 1'b1) fail("late commit: empty tile without underrun");
      if (!tile_b.is_empty() && flags[FLAG_UNDERRUN] !== 1'b0) fail("late commit: rendered tile with underrun");
      if (!tile_b.is_empty() && status[7:0] !== bank_mask(1)) fail($sformatf("late commit: rendered but owned %02h", status[7:0]));
      if (tile_b.is_empty() && status[7:0] !== 8'h00 && status[7:0] !== bank_mask(1)) begin
        fail($sformatf("late commit: owned %02h after an empty tile", status[7:0]));
      end

      // R11 table written during a tile, then pix_rst_n
      set_table(table_two);
      pulse_pixel_reset();
      settle_after_reset();
      reg_expect(REG_STATUS, 32'h0, 32'h0000_0FFF, "after pix_rst_n");
      for (int layer = 0; layer < car_pkg::LAYERS; layer++) begin
        reg_write(REG_EDGE_COUNT + 4 * (2 * layer), bank_zero[layer].records.size());
      end
      commit_and_wait(0);
      pix_cycles(600);
      tile_c = make_plan(0);
      if (tile_c.table_bits !== table_two) fail("bench: table two not in the plan");
      start_tile(tile_c, 4);
      wait_render();
    endtask

    // Back-to-back STATUS reads in one pipelined stream.
    task status_stream(int count, output logic [31:0] statuses[$]);
      ahb_transfer_t transfers[$];
      ahb_result_t   results[$];
      ahb_transfer_t transfer;
      transfer.write   = 1'b0;
      transfer.address = register_address(REG_STATUS);
      transfer.size    = HSIZE_WORD;
      transfer.wdata   = '0;
      repeat (count) transfers.push_back(transfer);
      u_ahb.run(transfers, results);
      statuses.delete();
      foreach (results[i]) begin
        if (results[i].error) fail("STATUS read refused");
        statuses.push_back(results[i].rdata);
      end
    endtask

    // PIXEL RESET
    task test_resets_pix();
      logic [31:0] statuses[$];
      layer_image  bank_zero[car_pkg::LAYERS];
      layer_image  bank_one[car_pkg::LAYERS];
      tile_plan    plan;
      logic [31:0] data;
      logic [31:0] status;
      longint      edge_taken;
      bit          accepted;
      bit          first_accepted;
      int          word;

      workload_bank(bank_zero, 50);
      workload_bank(bank_one, 50);
      load_bank(0, bank_zero);
      load_bank(1, bank_one);
      commit_and_wait(0);
      pix_cycles(600);
      clear_flags();

      // mid-traffic: a tile renders and a commit crosses when pix_rst_n falls
      plan = make_plan(0);
      start_tile(plan, car_pkg::LINES);
      pix_cycles(20 * 128 + rng.range(0, 127));
      commit(1, EXPECT_OKAY, accepted);
      #(rng.range(0, 120) * 1ns);
      pixel_reset_assert();
      #(RESET_NS * 1ns);
      fork
        // strobe in the first pix_clk cycle after the release, met by logic in reset
        begin
          pix_rst_n = 1'b1;
          pulse_strobe(1'b1, 1'b1, 1, edge_taken);
        end
        // window write in the first hclk cycle, refused or done in full
        begin
          #(1ps);
          word = rng.range(0, 511);
          window_write(2, word, rng.next(), EXPECT_ANY, HSIZE_WORD, 0, first_accepted);
        end
      join
      pixel_reset_release();
      note($sformatf("write in the first hclk cycle after pix_rst_n: %s", first_accepted ? "OKAY" : "ERROR"));
      settle_after_reset();
      reg_expect(REG_STATUS, 32'h0, 32'h0000_1FFF, "after pix_rst_n in mid-tile");
      window_read(2, word, data);
      check_flags(32'h0, 32'h00FF_FFBF, "pix_rst_n in mid-tile");
      clear_flags();

      // both banks dropped, so commit again and render
      commit_and_wait(0);
      pix_cycles(600);
      plan = make_plan(0);
      start_tile(plan, 3);
      wait_render();
      drain();

      // accesses while the pixel side is held in reset
      reg_expect(REG_STATUS, 32'h55 | (32'h1 << STATUS_TILE_ACTIVE), 32'h0000_0FFF, "before pix_rst_n");
      pixel_reset_assert();
      hclk_cycles(4);
      reg_expect(REG_STATUS, 32'h1 << STATUS_PIX_RESET, 32'h0000_0FFF, "during pix_rst_n");
      window_write(1, 5, rng.next(), EXPECT_ERROR, HSIZE_WORD, 0, accepted);
      window_read(1, 5, data, EXPECT_ERROR);
      commit(1, EXPECT_ERROR, accepted);
      reg_write(REG_BIST_CONTROL, 32'h1, EXPECT_ERROR);
      reg_write(REG_EDGE_COUNT + 4 * 7, 32'd77);
      reg_expect(REG_EDGE_COUNT + 4 * 7, 32'd77, 32'h3FF, "written during pix_rst_n");
      reg_write(REG_EDGE_COUNT + 4 * 7, bank_one[3].records.size());
      pulse_strobe(1'b1, 1'b1, 1, edge_taken);
      pix_cycles(140);
      pulse_strobe(1'b0, 1'b1, 1, edge_taken);
      pixel_reset_release();
      settle_after_reset();
      check_flags(32'h1 << FLAG_BUS_ERROR, 32'h00FF_FFFF, "accesses during pix_rst_n");
      clear_flags();

      // pix_rst_n at its minimum length swept over a commit handshake
      for (int step = 0; step < 32; step++) begin
        commit(0, EXPECT_OKAY, accepted);
        #((step * (pix_period_ns - 0.4) + rng.range(0, 3)) * 1ns);
        pulse_pixel_reset();
        settle_after_reset();
        reg_expect(REG_STATUS, 32'h0, 32'h0000_0FFF, $sformatf("pix_rst_n %0d steps into a commit", step));
        if (step % 6 == 5) begin
          commit_and_wait(0);
          pix_cycles(600);
          plan = make_plan(0);
          start_tile(plan, 2);
          wait_render();
          drain();
          pulse_pixel_reset();
          settle_after_reset();
        end
      end
      check_flags(32'h0, 32'h00FF_FFBF, "the pix_rst_n sweep");

      // pix_rst_n during status reads
      for (int step = 0; step < 6; step++) begin
        fork
          begin
            read_status(status);
            read_status(status);
          end
          begin
            #((rng.range(0, 60) + 0.5) * 1ns);
            pulse_pixel_reset();
          end
        join
        settle_after_reset();
      end

      // A stream of STATUS reads with a bank owned while pix_rst_n asserts just
      // before an hclk edge, one step later each time. STATUS[9] and the owned
      // bits cross the same way, so no read may show the pixel side in reset
      // and still owning an SRAM.
      for (int step = 0; step < 4; step++) begin
        commit_and_wait(0);
        fork
          status_stream(12, statuses);
          begin
            repeat (3 + step) @(posedge hclk);
            #((2 * hclk_half_ps - 200) * 1ps);
            pulse_pixel_reset();
          end
        join
        foreach (statuses[i]) begin
          if (statuses[i][STATUS_PIX_RESET] === 1'b1 && statuses[i][7:0] !== 8'h00) begin
            fail($sformatf("STATUS %08h: pixel side in reset and owning SRAMs", statuses[i]));
          end
        end
        settle_after_reset();
      end

      // normal operation after the sweeps
      commit_and_wait(1);
      pix_cycles(600);
      plan = make_plan(1);
      start_tile(plan, 3);
      wait_render();
      drain();

      test_reset_window();
    endtask

    // EVENTS AROUND THE PIXEL RESET
    // Strobes that leave a flag, as the pixel side can meet them in its first
    // cycles after pix_rst_n: no bank can be committed and no BIST started
    // before the host side sees the pixel side running, so no other event can
    // occur there.
    function logic [31:0] strobe_case_flags(int kind);
      case (kind)
        0:       return 32'h1 << FLAG_LINE_OUTSIDE;
        1:       return 32'h1 << FLAG_TILE_IGNORED;
        2:       return 32'h1 << FLAG_UNDERRUN;
        default: return (32'h1 << FLAG_UNDERRUN) | (32'h1 << FLAG_LINE_EARLY);
      endcase
    endfunction

    task strobe_case(int kind);
      longint edge_taken;
      case (kind)
        0: pulse_strobe(1'b0, 1'b1, 1, edge_taken);   // line strobe outside a tile
        1: pulse_strobe(1'b1, 1'b0, 1, edge_taken);   // tile strobe without a line strobe
        2: pulse_strobe(1'b1, 1'b1, 1, edge_taken);   // tile with no committed bank
        default: begin                                // and a line strobe two cycles later
          pulse_strobe(1'b1, 1'b1, 1, edge_taken);
          pix_cycles(1);
          pulse_strobe(1'b0, 1'b1, 1, edge_taken);
        end
      endcase
    endtask

    // Releases pix_rst_n at a random phase and has the strobe case taken at the
    // given rising edge after the release. STATUS is read from the cycle after
    // that edge, when the event is raised.
    task reset_then_strobe(int kind, int release_edge, real width_ns, output bit host_saw_reset);
      longint      released_at;
      logic [31:0] status;
      pixel_reset_assert();
      #((width_ns + rng.range(0, pix_period_ps() - 1) / 1000.0) * 1ns);
      pix_rst_n   = 1'b1;
      released_at = pix_edge;
      while (pix_edge < released_at + release_edge - 1) @(negedge pix_clk);
      fork
        strobe_case(kind);
        begin
          wait (pix_edge >= released_at + release_edge + 1);
          read_status(status);
        end
      join
      host_saw_reset = status[STATUS_PIX_RESET];
      pixel_reset_release();
    endtask

    // Flags of a strobe case whose first strobe is taken at the given edge
    // after pix_rst_n. The first two edges belong to the reset synchronizer.
    function logic [31:0] flags_after_release(int kind, int release_edge);
      if (release_edge >= 3) return strobe_case_flags(kind);
      if (kind == 3 && release_edge + 2 >= 3) return strobe_case_flags(0);
      return 32'h0;
    endfunction

    // Sets the toggles of two flags to 1 and clears the flags, so that a reset
    // of the sender clears those toggles again.
    task raise_and_clear();
      strobe_case(0);
      pix_cycles(8);
      strobe_case(1);
      check_flags(strobe_case_flags(0) | strobe_case_flags(1), 32'h00FF_FFBF, "two events before a reset");
      clear_flags();
    endtask

    task test_reset_window();
      layer_image  bank_zero[car_pkg::LAYERS];
      tile_plan    plan;
      bit          host_saw_reset;
      int          in_window[4];
      int          release_edge;
      logic [31:0] expected;

      monitor_armed = 1'b0;   // the tiles started here render empty and are not checked
      clear_flags();

      // Every case from the first rising edge after the release on. Strobes at
      // the first two edges meet logic in reset and leave no flag, and the line
      // strobe of case 3 then comes outside a tile.
      // Edges 3 and 4 are tried again at random phases, so that every case is
      // seen raising its event while the host side still shows STATUS[9].
      foreach (in_window[kind]) in_window[kind] = 0;
      for (int trial = 0; trial < 12 + 16; trial++) begin
        for (int kind = 0; kind < 4; kind++) begin
          release_edge = trial < 12 ? trial + 1 : 3 + trial % 2;
          reset_then_strobe(kind, release_edge, RESET_NS, host_saw_reset);
          expected = flags_after_release(kind, release_edge);
          if (release_edge >= 3 && host_saw_reset) in_window[kind]++;
          settle_after_reset();
          check_flags(expected, 32'h00FF_FFBF, $sformatf("strobe case %0d taken at edge %0d after pix_rst_n", kind, release_edge));
          clear_flags();
        end
      end
      foreach (in_window[kind]) begin
        note($sformatf("strobe case %0d: %0d flagged events raised while STATUS[9] was 1", kind, in_window[kind]));
        if (in_window[kind] == 0) fail($sformatf("strobe case %0d never met STATUS[9] at 1", kind));
      end

      // A sender's reset clears toggles at 1, at the minimum length and for
      // pulses shorter than the reset synchronizer. Neither may raise a flag.
      pulse_pixel_reset();
      settle_after_reset();
      for (int step = 0; step < 8; step++) begin
        raise_and_clear();
        pulse_pixel_reset(RESET_NS + rng.range(0, pix_period_ps() - 1) / 1000.0);
        settle_after_reset();
        check_flags(32'h0, 32'h00FF_FFBF, $sformatf("pix_rst_n after two events, step %0d", step));
      end
      for (int step = 0; step < 8; step++) begin
        raise_and_clear();
        pulse_pixel_reset(0.5 + 3.0 * step + rng.range(0, 999) / 1000.0);
        settle_after_reset();
        check_flags(32'h0, 32'h00FF_FFBF, $sformatf("short pix_rst_n after two events, step %0d", step));
      end

      // hresetn inside the window, after two events raised there. The host
      // side is cleared and refills while the toggles stay at 1, and no flag
      // may follow.
      for (int step = 0; step < 8; step++) begin
        reset_then_strobe(0, 3 + step % 3, RESET_NS, host_saw_reset);
        strobe_case(1);
        #(rng.range(0, 30000) * 1ps);
        pulse_host_reset(RESET_NS + rng.range(0, 20));
        settle_after_reset();
        check_flags(32'h0, 32'h00FF_FFFF, $sformatf("hresetn inside the window, step %0d", step));
      end

      w1c_with_event();

      // normal operation after the window cases
      pulse_pixel_reset();
      settle_after_reset();
      monitor_armed = 1'b1;
      workload_bank(bank_zero, 30);
      load_bank(0, bank_zero);
      commit_and_wait(0);
      pix_cycles(600);
      plan = make_plan(0);
      start_tile(plan, 3);
      wait_render();
    endtask

    // FLAGS WRITE IN THE CYCLE OF AN EVENT
    // A register read returns the register as it stands after the rising edge
    // that ends its address phase, and a register write acts at the edge that
    // ends its data phase, two edges later. A line strobe is sent at one phase
    // of the toggle slots and of the two clocks, and the FLAGS access starts at
    // the n-th hclk edge after it. When a read at n misses the flag and a read
    // at n + 1 sees it, the flag is set at edge n + 1. A W1C write whose address
    // edge is n - 1 acts at that edge and must leave the flag set, and one at n
    // must clear it.
    // The strobe goes out in the last cycle of a toggle slot, within 0.5 ns of
    // the hclk phase of the search's previous strobe, measured at a falling
    // pix_clk edge. Toggle slots and hclk edges keep no fixed phase at every
    // pixel period (at 11.25 ns a slot is 4.5 hclk cycles), and a search that
    // compared accesses made at different phases would place the event at the
    // wrong edge. The phase follows the slow drift of hclk.
    function real hclk_phase_distance(real phase_ns);
      real period_ns;
      real distance;
      period_ns = 2 * hclk_half_ps / 1000.0;
      distance  = phase_ns - w1c_phase_ns;
      if (distance < 0.0) distance = -distance;
      if (distance > period_ns / 2.0) distance = period_ns - distance;
      return distance;
    endfunction

    task event_then_access(int access_edge, bit write, output bit flag_seen);
      logic [31:0] data;
      longint      strobe_edge;
      longint      hclk_count;
      slots_tried = 0;
      @(negedge pix_clk);
      forever begin
        while (pix_edge % 8 != 7) @(negedge pix_clk);
        slot_phase_ns = now_ns() - hclk_rise_ns;
        if (w1c_phase_ns < 0.0) w1c_phase_ns = slot_phase_ns;
        if (hclk_phase_distance(slot_phase_ns) < 0.5) begin
          w1c_phase_ns = slot_phase_ns;
          break;
        end
        slots_tried++;
        if (slots_tried > 2000) begin
          fail("bench: no toggle slot came at the hclk phase of the search");
          break;
        end
        @(negedge pix_clk);
      end
      pulse_strobe(1'b0, 1'b1, 1, strobe_edge);
      hclk_count = u_ahb.edges;
      while (u_ahb.edges < hclk_count + access_edge - 1) @(negedge hclk);
      if (hclk !== 1'b0) @(negedge hclk);
      if (write) begin
        reg_write(REG_FLAGS, 32'hFFFF_FFFF);
        reg_read(REG_FLAGS, data);
      end else begin
        reg_read(REG_FLAGS, data);
      end
      flag_seen = data[FLAG_LINE_OUTSIDE];
      hclk_cycles(16);
      clear_flags();
      reg_expect(REG_FLAGS, 32'h0, 32'h00FF_FFFF, "after a FLAGS access near an event");
    endtask

    // Searches the access edge at which the flag appears and tries the two
    // writes around it. The reads are repeated after the writes, since the
    // clocks' phase drifts.
    task w1c_search();
      bit seen_before;
      bit seen_at;
      bit kept;
      bit cleared;
      bit recheck_before;
      bit recheck_at;
      w1c_phase_ns = -1.0;
      for (int edge_number = 2; edge_number < 14; edge_number++) begin
        event_then_access(edge_number, 1'b0, seen_before);
        event_then_access(edge_number + 1, 1'b0, seen_at);
        if (!seen_before && seen_at) begin
          event_then_access(edge_number - 1, 1'b1, kept);
          event_then_access(edge_number, 1'b1, cleared);
          event_then_access(edge_number, 1'b0, recheck_before);
          event_then_access(edge_number + 1, 1'b0, recheck_at);
          if (!recheck_before && recheck_at) begin
            w1c_found++;
            note($sformatf("flag set at hclk edge %0d after the strobe", edge_number + 1));
            if (!kept) fail("a W1C write acting in the cycle of an event cleared its flag");
            if (cleared) fail("a W1C write acting one cycle after an event left its flag set");
          end
          return;
        end
      end
    endtask

    // A local flag that a suspended task set inside a for loop whose exit
    // condition read it was lost in Verilator 5.046, so the searches count
    // their hits in a class member and the attempts run in a fixed repeat loop.
    task w1c_with_event();
      w1c_found = 0;
      repeat (6) begin
        if (w1c_found == 0) begin
          w1c_search();
          pix_cycles(rng.range(1, 40));
        end
      end
      if (w1c_found == 0) fail("no FLAGS access met the cycle of an event");
    endtask

    // HOST RESET
    task test_resets_host();
      layer_image                bank_zero[car_pkg::LAYERS];
      layer_image                bank_one[car_pkg::LAYERS];
      car_model_pkg::layer_model snapshot[car_pkg::LAYERS];
      tile_plan                  plan;
      tile_plan                  tile_b;
      logic [47:0]               table_one;
      logic [31:0]               data;
      logic [31:0]               status;
      longint                    first_edge;
      bit                        accepted;
      int                        taken;
      int                        dropped;
      real                       delay_ns;
      ahb_result_t               access;

      workload_bank(bank_zero, 50);
      workload_bank(bank_one, 50);
      load_bank(0, bank_zero);
      load_bank(1, bank_one);

      // hresetn at its minimum length swept over a commit handshake
      taken   = 0;
      dropped = 0;
      for (int step = 0; step < 28; step++) begin
        for (int layer = 0; layer < car_pkg::LAYERS; layer++) begin
          reg_write(REG_EDGE_COUNT + 8 * layer, bank_zero[layer].records.size());
          snapshot[layer] = build_model(2 * layer);
        end
        delay_ns = step * 13.3 + rng.range(0, 5);
        fork
          commit(0, EXPECT_ANY, accepted);
          begin
            #(delay_ns * 1ns);
            pulse_host_reset(RESET_NS + rng.range(0, 10));
          end
        join
        settle_after_reset();
        read_status(status);
        if (status[7:0] == bank_mask(0)) begin
          taken++;
          for (int layer = 0; layer < car_pkg::LAYERS; layer++) committed[0][layer] = snapshot[layer];
          pix_cycles(600);
          plan = make_plan(0);
          start_tile(plan, 2);
          wait_render();
          drain();
          pulse_pixel_reset();
          settle_after_reset();
        end else if (status[7:0] == 8'h00) begin
          dropped++;
          window_write(0, 0, bank_zero[0].records[0], EXPECT_OKAY, HSIZE_WORD, 0, accepted);
        end else begin
          fail($sformatf("hresetn %0.1f ns into a commit: owned %02h, not whole", delay_ns, status[7:0]));
          pulse_pixel_reset();
          settle_after_reset();
        end
        if (status[STATUS_COMMIT_BUSY] !== 1'b0) fail("commit still busy after hresetn");
      end
      $display("hresetn over a commit: %0d taken, %0d dropped", taken, dropped);
      if (taken == 0 || dropped == 0) fail("the hresetn sweep did not cross the commit handshake");

      // mid-tile: bank 0 renders, bank 1 waits behind it
      table_one = random_table();
      set_table(table_one);
      for (int layer = 0; layer < car_pkg::LAYERS; layer++) begin
        reg_write(REG_EDGE_COUNT + 8 * layer, bank_zero[layer].records.size());
        reg_write(REG_EDGE_COUNT + 8 * layer + 4, bank_one[layer].records.size());
      end
      commit_and_wait(0);
      commit_and_wait(1);
      pix_cycles(600);
      clear_flags();
      plan       = make_plan(0);
      first_edge = pix_edge + 2;
      start_tile(plan, car_pkg::LINES, first_edge);

      // R3 window write in the first cycle after hresetn waits, then gets ERROR
      wait_pix_edge(first_edge + 40 * 128 + rng.range(0, 127));
      pulse_host_reset();
      window_write(0, rng.range(0, 100), rng.next(), EXPECT_ERROR, HSIZE_WORD, 0, accepted);
      reg_expect(REG_STATUS, 32'hFF, 32'h0000_01FF, "after hresetn, bank 0 rendering");

      wait_pix_edge(first_edge + 150 * 128 + rng.range(0, 127));
      pulse_host_reset();
      window_write(3, rng.range(0, 100), rng.next(), EXPECT_ERROR, HSIZE_WORD, 0, accepted);

      // the first transfer after hresetn is a register write and must land
      wait_pix_edge(first_edge + 260 * 128 + rng.range(0, 127));
      pulse_host_reset();
      reg_write(REG_EDGE_COUNT + 4 * 6, 32'd123);
      reg_expect(REG_EDGE_COUNT + 4 * 6, 32'd123, 32'h3FF, "written in the first cycle after hresetn");
      reg_expect(REG_TABLE_LO, TABLE_LO_RESET, 32'h00FF_FFFF, "after hresetn");
      reg_expect(REG_TABLE_HI, TABLE_HI_RESET, 32'h00FF_FFFF, "after hresetn");

      // hresetn during a status read
      wait_pix_edge(first_edge + 330 * 128);
      fork
        bus(1'b0, register_address(REG_STATUS), HSIZE_WORD, '0, EXPECT_ANY, access);
        begin
          #((rng.range(0, 50) + 0.5) * 1ns);
          pulse_host_reset();
        end
      join
      settle_after_reset();
      reg_expect(REG_STATUS, 32'hFF | (32'h1 << STATUS_TILE_ACTIVE), 32'h0000_1FFF, "after hresetn during a read");
      reg_expect(REG_FLAGS, 32'h0, 32'h00FF_FFFF, "after hresetn");

      // tile B follows with bank 1 and the reset table
      wait_render();
      tile_b = make_plan(1);
      if (tile_b.table_bits !== car_model_pkg::default_table()) fail("bench: tile B plan without the reset table");
      start_tile(tile_b, 4, next_tile_edge);
      wait_render();
      drain();
      if (plan.lines_seen != car_pkg::LINES) fail($sformatf("tile A gave %0d lines", plan.lines_seen));
      reg_expect(REG_STATUS, 32'hAA, 32'h0000_00FF, "tile B renders bank 1");
    endtask

    // BOTH RESETS
    task check_reset_state(string when);
      reg_expect(REG_STATUS, 32'h0, 32'h0000_3FFF, when);
      reg_expect(REG_FLAGS, 32'h0, 32'h00FF_FFFF, when);
      reg_expect(REG_BIST_CONTROL, 32'h0, 32'h3, when);
      reg_expect(REG_COMMIT, 32'h0, 32'h2, when);
      reg_expect(REG_TABLE_LO, TABLE_LO_RESET, 32'h00FF_FFFF, when);
      reg_expect(REG_TABLE_HI, TABLE_HI_RESET, 32'h00FF_FFFF, when);
      for (int sram = 0; sram < car_pkg::SRAMS; sram++) reg_expect(REG_EDGE_COUNT + 4 * sram, 32'h0, 32'h3FF, when);
    endtask

    // Both resets, the pixel one leading by pixel_lead_ns. With first_cycle, a
    // tile strobe and a register write follow each release at once.
    task both_resets(real pixel_lead_ns, real pixel_width_ns, real host_width_ns, bit first_cycle = 1'b0);
      longint edge_taken;
      fork
        begin
          if (pixel_lead_ns < 0) #(-pixel_lead_ns * 1ns);
          pulse_pixel_reset(pixel_width_ns);
          if (first_cycle) pulse_strobe(1'b1, 1'b1, 1, edge_taken);
        end
        begin
          if (pixel_lead_ns > 0) #(pixel_lead_ns * 1ns);
          pulse_host_reset(host_width_ns);
          if (first_cycle) reg_write(REG_EDGE_COUNT + 4 * 3, 32'd200);
        end
      join
    endtask

    task test_resets_both();
      logic [47:0] table_bits;
      layer_image  bank_zero[car_pkg::LAYERS];
      layer_image  bank_one[car_pkg::LAYERS];
      tile_plan    plan;
      logic [31:0] data;
      longint      edge_taken;
      bit          accepted;
      real         lead_ns;

      // state after both resets from the random start
      check_reset_state("both resets from the start state");

      workload_bank(bank_zero, 50);
      workload_bank(bank_one, 50);

      // together in mid-traffic at several offsets
      for (int round = 0; round < 3; round++) begin
        load_bank(0, bank_zero);
        load_bank(1, bank_one);
        set_table(random_table());
        commit_and_wait(0);
        pix_cycles(600);
        plan = make_plan(0);
        start_tile(plan, car_pkg::LINES);
        pix_cycles(5 * 128 + rng.range(0, 127));
        commit(1, EXPECT_OKAY, accepted);
        lead_ns = round == 0 ? 0.0 : (round == 1 ? 30.0 : -30.0);
        both_resets(lead_ns, RESET_NS, RESET_NS, 1'b1);
        reg_expect(REG_EDGE_COUNT + 4 * 3, 32'd200, 32'h3FF, "written in the first cycle after both resets");
        reg_write(REG_EDGE_COUNT + 4 * 3, 32'd0);
        settle_after_reset();
        check_reset_state($sformatf("both resets in mid-tile, pixel lead %0.0f ns", lead_ns));
      end

      // together at their minimum length, swept over a commit handshake
      load_bank(0, bank_zero);
      for (int step = 0; step < 24; step++) begin
        for (int layer = 0; layer < car_pkg::LAYERS; layer++) reg_write(REG_EDGE_COUNT + 8 * layer, bank_zero[layer].records.size());
        fork
          commit(0, EXPECT_ANY, accepted);
          begin
            #((step * 15.1 + rng.range(0, 5)) * 1ns);
            both_resets(0.0, RESET_NS, RESET_NS);
          end
        join
        settle_after_reset();
        check_reset_state($sformatf("both resets %0d steps into a commit", step));
      end

      // pix_rst_n inside a long hresetn. The pixel side drops the table that
      // it received, and no resend can come while the host side is in reset,
      // so an empty tile then takes entry 0 of the reset table.
      table_bits = random_table();
      table_bits[2:0] = 3'd5;
      set_table(table_bits);
      host_reset_assert();
      hclk_cycles(4);
      pulse_pixel_reset();
      applied_table = car_model_pkg::default_table();
      table_pending = 1'b0;
      pix_cycles(20);
      plan = make_plan(-1);
      start_tile(plan, 2);
      wait_render();
      drain();
      host_reset_release();
      settle_after_reset();
      pulse_pixel_reset();
      settle_after_reset();
      check_reset_state("pix_rst_n inside hresetn");

      // Test mode bypasses both reset synchronizers, so each reset pin clears
      // its side directly. The pixel side owns a bank of empty SRAMs and reads
      // none. Both resets follow the return to functional mode, as after scan.
      for (int layer = 0; layer < car_pkg::LAYERS; layer++) reg_write(REG_EDGE_COUNT + 8 * layer, 32'd0);
      reg_write(REG_EDGE_COUNT + 4 * 5, 32'd77);
      commit_and_wait(0);
      hclk_cycles(2);
      test_mode = 1'b1;
      hclk_cycles(2);
      pulse_pixel_reset();
      hclk_cycles(6);
      reg_expect(REG_STATUS, 32'h0, 32'h0000_09FF, "after pix_rst_n in test mode");
      pulse_host_reset();
      reg_expect(REG_EDGE_COUNT + 4 * 5, 32'h0, 32'h3FF, "after hresetn in test mode");
      reg_expect(REG_TABLE_LO, TABLE_LO_RESET, 32'h00FF_FFFF, "after hresetn in test mode");
      hclk_cycles(2);
      test_mode = 1'b0;
      both_resets(0.0, RESET_NS, RESET_NS);
      settle_after_reset();
      check_reset_state("scan-style resets in test mode");

      // normal operation after the sweep
      load_bank(1, bank_one);
      commit_and_wait(1);
      pix_cycles(600);
      plan = make_plan(1);
      start_tile(plan, 3);
      wait_render();
    endtask

    // ERROR RESPONSES
    task test_errors();
      layer_image    bank_zero[car_pkg::LAYERS];
      layer_image    bank_one[car_pkg::LAYERS];
      tile_plan      plan;
      logic [31:0]   data;
      logic [31:0]   result;
      bit            accepted;
      ahb_transfer_t transfers[$];
      ahb_result_t   results[$];
      ahb_transfer_t transfer;
      ahb_result_t   access;
      int            unmapped[$];
      int            read_only[$];

      // window sizes and alignment
      window_write(2, 10, 32'h1122_3344, EXPECT_OKAY, HSIZE_WORD, 0, accepted);
      for (int lane = 0; lane < 4; lane++) begin
        window_write(2, 10, rng.next(), EXPECT_OKAY, HSIZE_BYTE, lane, accepted);
        window_read(2, 10, data, EXPECT_OKAY, HSIZE_BYTE, lane);
      end
      for (int half = 0; half < 2; half++) begin
        window_write(2, 10, rng.next(), EXPECT_OKAY, HSIZE_HALFWORD, 2 * half, accepted);
        window_read(2, 10, data, EXPECT_OKAY, HSIZE_HALFWORD, 2 * half);
      end
      window_write(2, 10, rng.next(), EXPECT_ERROR, HSIZE_HALFWORD, 1, accepted);
      window_write(2, 10, rng.next(), EXPECT_ERROR, HSIZE_HALFWORD, 3, accepted);
      for (int offset = 1; offset < 4; offset++) begin
        window_write(2, 10, rng.next(), EXPECT_ERROR, HSIZE_WORD, offset, accepted);
        window_read(2, 10, data, EXPECT_ERROR, HSIZE_WORD, offset);
      end
      for (int size = 3; size < 8; size++) begin
        window_write(2, 10, rng.next(), EXPECT_ERROR, 3'(size), 0, accepted);
        window_read(2, 10, data, EXPECT_ERROR, 3'(size), 0);
      end
      window_read(2, 10, data);

      // registers: word access only, unmapped offsets, read-only registers
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        bus(1'b1, register_address(REG_TABLE_LO), 3'(size), 32'h0, EXPECT_ERROR, access);
        bus(1'b0, register_address(REG_EDGE_COUNT), 3'(size), 32'h0, EXPECT_ERROR, access);
      end
      for (int offset = 1; offset < 4; offset++) begin
        bus(1'b1, register_address(REG_TABLE_LO + offset), HSIZE_WORD, 32'h0, EXPECT_ERROR, access);
        bus(1'b1, register_address(REG_EDGE_COUNT + 4 + offset), HSIZE_WORD, 32'h155, EXPECT_ERROR, access);
        bus(1'b0, register_address(REG_STATUS + offset), HSIZE_WORD, 32'h0, EXPECT_ERROR, access);
      end
      reg_expect(REG_EDGE_COUNT + 4, 32'h0, 32'h3FF, "after misaligned writes");
      reg_expect(REG_TABLE_LO, TABLE_LO_RESET, 32'h00FF_FFFF, "after refused writes");
      unmapped = '{'h14, 'h18, 'h1C, 'h60 + 8, 'h6C, 'h70, 'h80, 'hC4, 'hFC};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], rng.next(), EXPECT_ERROR);
        reg_read(unmapped[i], data, EXPECT_ERROR);
      end
      read_only = '{REG_STATUS, REG_BIST_RESULT, REG_BIST_FAIL_ADDR, REG_BIST_FAIL_ADDR + 12, REG_BIST_FAIL_ADDR + 28};
      foreach (read_only[i]) begin
        reg_read(read_only[i], result);
        reg_write(read_only[i], ~result);
        reg_expect(read_only[i], result, 32'hFFFF_FFFF, "after a write to a read-only register");
      end
      reg_write(REG_EDGE_COUNT + 4 * 5, 32'hFFFF_FFFF);
      reg_expect(REG_EDGE_COUNT + 4 * 5, 32'h3FF, 32'h3FF, "written with ones");
      reg_write(REG_TABLE_HI, 32'hFFFF_FFFF);
      reg_expect(REG_TABLE_HI, 32'hFF_FFFF, 32'hFF_FFFF, "written with ones");
      reg_write(REG_TABLE_HI, TABLE_HI_RESET);
      reg_write(REG_EDGE_COUNT + 4 * 5, 32'h0);

      // bus error flag, write one to clear
      reg_expect(REG_FLAGS, 32'h1 << FLAG_BUS_ERROR, 32'h00FF_FFFF, "after ERROR responses");
      reg_write(REG_FLAGS, 32'h1 << FLAG_BUS_ERROR);
      reg_expect(REG_FLAGS, 32'h0, 32'h00FF_FFFF, "after clearing");

      // commit against a busy handshake, a locked bank and an owned bank
      workload_bank(bank_zero, 40);
      workload_bank(bank_one, 40);
      load_bank(0, bank_zero);
      load_bank(1, bank_one);
      for (int layer = 0; layer < car_pkg::LAYERS; layer++) committed[0][layer] = build_model(2 * layer);
      transfer.write   = 1'b1;
      transfer.size    = HSIZE_WORD;
      transfer.address = register_address(REG_COMMIT);
      transfer.wdata   = 32'h0;
      transfers.push_back(transfer);
      transfer.wdata   = 32'h1;
      transfers.push_back(transfer);
      for (int count = 0; count < 40; count++) begin
        transfer.address = window_address(2 * rng.range(0, 3), rng.range(0, 511));
        transfer.wdata   = rng.next();
        transfers.push_back(transfer);
      end
      transfer.address = window_address(1, 0);
      transfer.wdata   = bank_one[0].records[0];
      transfers.push_back(transfer);
      u_ahb.run(transfers, results);
      if (results[0].error) fail("COMMIT of bank 0 refused");
      if (!results[1].error) fail("COMMIT during a busy handshake not refused");
      for (int i = 2; i < 42; i++) begin
        if (!results[i].error) fail($sformatf("window write %0d after the commit of its bank not refused", i - 2));
      end
      if (results[42].error) fail("window write to the other bank refused during a commit");
      commit(0, EXPECT_ERROR, accepted);
      reg_write(REG_BIST_CONTROL, 32'h1, EXPECT_ERROR);
      wait_owned(8'hFF, bank_mask(0));

      // commit and BIST start back to back
      transfers.delete();
      transfer.address = register_address(REG_COMMIT);
      transfer.wdata   = 32'h1;
      transfers.push_back(transfer);
      transfer.address = register_address(REG_BIST_CONTROL);
      transfers.push_back(transfer);
      u_ahb.run(transfers, results);
      if (results[0].error) fail("COMMIT of bank 1 refused");
      else for (int layer = 0; layer < car_pkg::LAYERS; layer++) committed[1][layer] = build_model(2 * layer + 1);
      if (!results[1].error) fail("BIST start during a commit not refused");
      wait_owned(8'hFF, 8'hFF);

      // BIST and windows of both banks refused during a tile
      pix_cycles(600);
      plan = make_plan(0);
      start_tile(plan, car_pkg::LINES);
      pix_cycles(1000);
      reg_write(REG_BIST_CONTROL, 32'h1, EXPECT_ERROR);
      window_write(0, 1, rng.next(), EXPECT_ERROR, HSIZE_WORD, 0, accepted);
      window_write(7, 1, rng.next(), EXPECT_ERROR, HSIZE_BYTE, 2, accepted);
      window_read(4, 9, data, EXPECT_ERROR);
      wait_render();
      drain();

      // bank 0 is back, bank 1 is taken
      wait_owned(8'hFF, bank_mask(1));
      window_write(0, 1, rng.next(), EXPECT_OKAY, HSIZE_WORD, 0, accepted);
      window_read(0, 1, data);
      window_write(1, 1, rng.next(), EXPECT_ERROR, HSIZE_WORD, 0, accepted);
      wait_tile_idle();
      reg_write(REG_BIST_CONTROL, 32'h1, EXPECT_ERROR);
      commit(1, EXPECT_ERROR, accepted);

      // BIST requested and running
      pulse_pixel_reset();
      settle_after_reset();
      transfers.delete();
      transfer.address = register_address(REG_BIST_CONTROL);
      transfer.wdata   = 32'h1;
      transfers.push_back(transfer);
      transfer.address = window_address(6, 3);
      transfers.push_back(transfer);
      u_ahb.run(transfers, results);
      if (results[0].error) fail("BIST start refused while idle");
      if (!results[1].error) fail("window write right after the BIST start not refused");
      window_write(3, 3, rng.next(), EXPECT_ERROR, HSIZE_WORD, 0, accepted);
      window_read(3, 3, data, EXPECT_ERROR);
      commit(0, EXPECT_ERROR, accepted);
      reg_write(REG_BIST_CONTROL, 32'h1, EXPECT_ERROR);
      run_bist_wait(result);
      if (result[15:0] !== 16'hFF00) fail($sformatf("BIST_RESULT %08h", result));
      for (int sram = 0; sram < car_pkg::SRAMS; sram++) begin
        for (int word = 0; word < car_pkg::LINES; word++) begin
          sram_image[sram][word] = 32'h0;
          sram_known[sram][word] = 4'hF;
        end
      end

      // pixel side in reset
      pixel_reset_assert();
      hclk_cycles(4);
      window_write(4, 4, rng.next(), EXPECT_ERROR, HSIZE_WORD, 0, accepted);
      window_read(4, 4, data, EXPECT_ERROR);
      commit(0, EXPECT_ERROR, accepted);
      reg_write(REG_BIST_CONTROL, 32'h1, EXPECT_ERROR);
      reg_expect(REG_STATUS, 32'h1 << STATUS_PIX_RESET, 32'h0000_0FFF, "during pix_rst_n");
      pixel_reset_release();
      settle_after_reset();
      window_read(4, 4, data);
      check_flags(plan_flags(plan) | (32'h1 << FLAG_BUS_ERROR), 32'h00FF_FF7F, "the error cases");
    endtask

    // COLLISIONS
    task test_collisions();
      layer_image  bank_zero[car_pkg::LAYERS];
      layer_image  slow_bank[car_pkg::LAYERS];
      layer_image  sweep_bank[car_pkg::LAYERS];
      ahb_result_t access;
      int          bist_won;
      int          host_refused;
      int          pixel_refused;
      tile_plan    plan;
      logic [31:0] flags;
      logic [31:0] status;
      longint      edge_taken;
      longint      first_edge;
      bit          accepted;
      int          rendered_tiles;
      int          empty_tiles;
      int          delay;
      int          polls;
      logic [31:0] result;

      workload_bank(bank_zero, 50);
      for (int layer = 0; layer < car_pkg::LAYERS; layer++) begin
        bank_zero[layer].add_polygon(0, 2, 300 + 50 * layer, car_pkg::SLOPE_VERTICAL, 340 + 50 * layer, car_pkg::SLOPE_VERTICAL);
        bank_zero[layer].sort_by_line();
      end
      load_bank(0, bank_zero);

      // Commit and tile strobe together. The tile renders the bank, or renders
      // empty with underrun and the bank is released or kept whole.
      rendered_tiles = 0;
      empty_tiles    = 0;
      for (int step = 0; step < 16; step++) begin
        clear_flags();
        delay = step * 4 - 6;
        plan        = make_plan(0);
        plan.either = 1'b1;
        fork
          begin
            commit(0, EXPECT_OKAY, accepted);
            for (int layer = 0; layer < car_pkg::LAYERS; layer++) plan.layers[layer] = committed[0][layer];
          end
          begin
            @(negedge hclk);
            pix_cycles(delay + 6);
            start_tile(plan, 2);
          end
        join
        wait_render();
        drain();
        hclk_cycles(10);
        reg_read(REG_FLAGS, flags);
        read_status(status);
        if (plan.is_empty()) empty_tiles++;
        else rendered_tiles++;
        if (plan.is_empty() != flags[FLAG_UNDERRUN]) begin
          fail($sformatf("tile strobe %0d cycles after COMMIT: %s with FLAGS %06h", delay,
                         plan.is_empty() ? "empty" : "rendered", flags[23:0]));
        end
        if (!plan.is_empty() && status[7:0] !== bank_mask(0)) fail($sformatf("rendered bank not owned: %02h", status[7:0]));
        if (plan.is_empty() && status[7:0] !== 8'h00 && status[7:0] !== bank_mask(0)) begin
          fail($sformatf("owned %02h after an underrun", status[7:0]));
        end
        pulse_pixel_reset();
        settle_after_reset();
      end
      $display("commit against tile strobe: %0d rendered, %0d empty", rendered_tiles, empty_tiles);
      if (rendered_tiles == 0 || empty_tiles == 0) fail("the tile strobe sweep did not cross the commit");

      // strobes early, doubled and alone within a tile
      clear_flags();
      commit_and_wait(0);
      pix_cycles(600);
      plan       = make_plan(0);
      first_edge = pix_edge + 2;
      start_tile(plan, car_pkg::LINES, first_edge);

      wait_pix_edge(first_edge + 5 * 128 + 60);
      pulse_strobe(1'b0, 1'b1, 1, edge_taken);
      check_flags(32'h1 << FLAG_LINE_EARLY, 32'h0000_003F, "an early line strobe");
      clear_flags();

      wait_pix_edge(first_edge + 10 * 128);
      pulse_strobe(1'b0, 1'b1, 1, edge_taken);
      if (edge_taken != first_edge + 10 * 128 + 1) fail("doubled line strobe misplaced");
      check_flags(32'h1 << FLAG_LINE_EARLY, 32'h0000_003F, "a doubled line strobe");
      clear_flags();

      wait_pix_edge(first_edge + 20 * 128 + 30);
      pulse_strobe(1'b1, 1'b0, 1, edge_taken);
      check_flags(32'h1 << FLAG_TILE_IGNORED, 32'h0000_003F, "a tile strobe without a line strobe");
      clear_flags();

      // hresetn held low across line strobes, the pixel side renders on
      wait_pix_edge(first_edge + 30 * 128 + 10);
      pulse_host_reset(5 * 128 * pix_period_ns);
      settle_after_reset();

      wait_render();
      wait_pix_edge(last_line_edge + 60);
      pulse_strobe(1'b1, 1'b1, 1, edge_taken);
      wait_pix_edge(last_line_edge + 200);
      pulse_strobe(1'b0, 1'b1, 1, edge_taken);
      drain();
      check_flags(32'h1 << FLAG_LINE_OUTSIDE | 32'h1 << FLAG_TILE_IGNORED, 32'h0000_003C, "strobes after line 511");
      clear_flags();
      wait_tile_idle();

      // strobes with no tile
      pulse_strobe(1'b0, 1'b1, 1, edge_taken);
      check_flags(32'h1 << FLAG_LINE_OUTSIDE, 32'h0000_003F, "a line strobe outside a tile");
      clear_flags();
      pulse_strobe(1'b1, 1'b0, 1, edge_taken);
      check_flags(32'h1 << FLAG_TILE_IGNORED, 32'h0000_003F, "a tile strobe alone outside a tile");
      clear_flags();

      // strobes during BIST
      reg_write(REG_BIST_CONTROL, 32'h1);
      pix_cycles(100);
      pulse_strobe(1'b1, 1'b1, 1, edge_taken);
      pix_cycles(300);
      pulse_strobe(1'b0, 1'b1, 2, edge_taken);
      run_bist_wait(result);
      if (result[15:0] !== 16'hFF00) fail($sformatf("BIST_RESULT %08h", result));
      check_flags(32'h1 << FLAG_STROBE_IN_BIST, 32'h00FF_FF3F, "strobes during BIST");
      clear_flags();

      // BIST start against a tile strobe. BIST wins and the strobe is flagged,
      // or the tile starts empty_tiles and the host or the pixel side refuses BIST.
      bist_won       = 0;
      host_refused   = 0;
      pixel_refused  = 0;
      for (int offset = -8; offset <= 8; offset++) begin
        clear_flags();
        plan          = make_plan(-1);
        plan.optional = 1'b1;
        fork
          begin
            if (offset < 0) pix_cycles(-offset);
            bus(1'b1, register_address(REG_BIST_CONTROL), HSIZE_WORD, 32'h1, EXPECT_ANY, access);
          end
          begin
            if (offset > 0) pix_cycles(offset);
            start_tile(plan, 2);
          end
        join
        wait_render();
        drain();
        wait_bist_idle();
        hclk_cycles(10);
        reg_read(REG_FLAGS, flags);
        if (plan.lines_seen == 0) begin
          bist_won++;
          if (access.error || flags[FLAG_STROBE_IN_BIST] !== 1'b1 || flags[FLAG_BIST_REFUSED] !== 1'b0) begin
            fail($sformatf("BIST %0d cycles before a tile strobe: no tile, FLAGS %06h", offset, flags[23:0]));
          end
          reg_expect(REG_BIST_CONTROL, 32'h2, 32'h3, "after a BIST that won over a tile strobe");
          reg_expect(REG_BIST_RESULT, 32'hFF00, 32'hFFFF, "after a BIST that won over a tile strobe");
        end else if (access.error) begin
          host_refused++;
          if (flags[FLAG_UNDERRUN] !== 1'b1 || flags[FLAG_BIST_REFUSED] !== 1'b0 || flags[FLAG_STROBE_IN_BIST] !== 1'b0) begin
            fail($sformatf("BIST %0d cycles before a tile strobe: ERROR, FLAGS %06h", offset, flags[23:0]));
          end
        end else begin
          pixel_refused++;
          if (flags[FLAG_UNDERRUN] !== 1'b1 || flags[FLAG_BIST_REFUSED] !== 1'b1 || flags[FLAG_STROBE_IN_BIST] !== 1'b0) begin
            fail($sformatf("BIST %0d cycles before a tile strobe: tile and BIST accepted, FLAGS %06h", offset, flags[23:0]));
          end
        end
        pulse_pixel_reset();
        settle_after_reset();
      end
      $display("BIST start against tile strobe: %0d BIST, %0d refused by the host, %0d refused by the pixel side",
               bist_won, host_refused, pixel_refused);
      if (bist_won == 0 || host_refused + pixel_refused == 0) fail("the BIST sweep did not cross the tile strobe");

      // tile strobe while hresetn is low, taken by the pixel side
      for (int sram = 0; sram < car_pkg::SRAMS; sram++) begin
        for (int word = 0; word < car_pkg::LINES; word++) begin
          sram_image[sram][word] = 32'h0;
          sram_known[sram][word] = 4'hF;
        end
      end
      load_bank(0, bank_zero);
      commit_and_wait(0);
      pix_cycles(600);
      host_reset_assert();
      pix_cycles(4);
      plan = make_plan(0);
      start_tile(plan, 3);
      wait_render();
      drain();
      #(RESET_NS * 1ns);
      host_reset_release();
      settle_after_reset();
      reg_expect(REG_STATUS, 32'h55 | (32'h1 << STATUS_TILE_ACTIVE), 32'h0000_1FFF, "tile started during hresetn");

      // Tile strobe right after the host sees a bank taken whose line 0 holds
      // far more records than the loaders can send by then. The tile renders
      // empty with underrun, the bank is released unused, and the engines keep
      // none of the records inserted before the strobe: no odd line, and the
      // engines go idle once the fill of the last strobed line has finished.
      pulse_pixel_reset();
      settle_after_reset();
      foreach (slow_bank[layer]) begin
        slow_bank[layer] = new();
        for (int i = 0; i < 60; i++) slow_bank[layer].add_edge(rng.range(0, 2047), 0, 2 * i + 21, car_pkg::SLOPE_VERTICAL);
      end
      load_bank(1, slow_bank);
      clear_flags();
      commit(1, EXPECT_OKAY, accepted);
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[7:0] !== bank_mask(1) && polls < 20);
      if (status[7:0] !== bank_mask(1)) fail($sformatf("STATUS %08h: bank 1 never owned", status));
      plan = make_plan(-1);
      start_tile(plan, 4);
      wait_render();
      drain();
      pix_cycles(140);
      hclk_cycles(10);
      reg_expect(REG_STATUS, 32'h1 << STATUS_TILE_ACTIVE, 32'h0000_3FFF, "an underrun with a taken bank");
      check_flags(32'h1 << FLAG_UNDERRUN, 32'h00FF_FF3F, "an underrun with a taken bank");
      if (plan.lines_seen != 4) fail($sformatf("underrun tile gave %0d lines", plan.lines_seen));

      // Tile strobe swept over the loading of line 0 in one layer, with a
      // count above 256, while the other layers have none. Line 0 holds 100
      // records, far more than any step of the sweep lets the loader send, so
      // every tile renders empty with underrun and the engines keep nothing.
      // The bank is taken and released unused, or is still pending where the
      // strobe came first.
      foreach (sweep_bank[layer]) begin
        sweep_bank[layer] = new();
        for (int i = 0; i < 100; i++) sweep_bank[layer].add_edge(rng.range(0, 2047), 0, 20 + i, car_pkg::SLOPE_VERTICAL);
        for (int i = 0; i < 172; i++) sweep_bank[layer].add_edge(rng.range(0, 2047), 100 + i, 2, car_pkg::SLOPE_VERTICAL);
      end
      pulse_pixel_reset();
      settle_after_reset();
      load_bank(0, sweep_bank);
      for (int slow = 0; slow < car_pkg::LAYERS; slow++) begin
        for (int layer = 0; layer < car_pkg::LAYERS; layer++) begin
          reg_write(REG_EDGE_COUNT + 8 * layer, layer == slow ? sweep_bank[layer].records.size() : 0);
        end
        for (int step = 12; step < 40; step++) begin
          clear_flags();
          commit(0, EXPECT_OKAY, accepted);
          pix_cycles(step);
          plan = make_plan(-1);
          start_tile(plan, 1);
          wait_render();
          drain();
          pix_cycles(140);
          hclk_cycles(6);
          read_status(status);
          if (status[STATUS_ENGINE_BUSY] !== 1'b0 || (status[7:0] !== 8'h00 && status[7:0] !== bank_mask(0))) begin
            fail($sformatf("tile strobe %0d cycles after COMMIT during line 0 loading of layer %0d: STATUS %08h", step, slow, status));
          end
          check_flags(32'h1 << FLAG_UNDERRUN, 32'h00FF_FF3F,
                      $sformatf("a tile strobe %0d cycles after COMMIT during line 0 loading of layer %0d", step, slow));
          pulse_pixel_reset();
          settle_after_reset();
        end
      end
    endtask

    // ACTIVE-EDGE TABLE LIMITS AND LOADER ORDER
    task test_overflow();
      layer_image  images[car_pkg::LAYERS];
      layer_image  dense[car_pkg::LAYERS];
      tile_plan    plan;
      tile_plan    full_plan;
      logic [31:0] record;
      int          position;
      bit          accepted;

      foreach (images[layer]) images[layer] = new();
      foreach (dense[layer]) dense[layer] = dense_layer(layer);

      // layer 0 with two edges more than the table holds on lines 100 to 119,
      // and 40 new edges on line 300 within the table
      for (int i = 0; i < (car_pkg::ACTIVE_EDGES - 18) / 2; i++) begin
        images[0].add_polygon(90, 60, 10 + 40 * i, car_pkg::SLOPE_VERTICAL, 30 + 40 * i, car_pkg::SLOPE_VERTICAL);
      end
      for (int i = 0; i < 10; i++) images[0].add_polygon(100, 20, 1000 + 80 * i, car_pkg::SLOPE_MINUS45, 1050 + 80 * i, car_pkg::SLOPE_VERTICAL);
      for (int i = 0; i < 20; i++) images[0].add_polygon(300, 10, 30 + 100 * i, car_pkg::SLOPE_VERTICAL, 70 + 100 * i, car_pkg::SLOPE_VERTICAL);
      images[0].sort_by_line();

      // layer 1 with a full table, and an unclosed edge for the odd-line flag
      for (int i = 0; i < car_pkg::ACTIVE_EDGES / 2; i++) begin
        images[1].add_polygon(150 + i % 4, 30, 10 + 60 * i, car_pkg::SLOPE_PLUS45, 40 + 60 * i, car_pkg::SLOPE_PLUS45);
      end
      images[1].add_edge(700, 400, 10, car_pkg::SLOPE_VERTICAL);
      images[1].sort_by_line();

      // layer 2 with 512 records, two out of order, count register above 512
      for (int i = 0; i < 256; i++) images[2].add_polygon(2 * (i % 240) + i / 240, 2, 16 * (i % 120) + 3, car_pkg::SLOPE_VERTICAL,
                                                            16 * (i % 120) + 11, car_pkg::SLOPE_VERTICAL);
      images[2].sort_by_line();
      for (int move = 0; move < 2; move++) begin
        position = 100 + 200 * move;
        record   = images[2].records[position];
        images[2].records.delete(position);
        images[2].records.insert(position + 30, record);
      end

      // layer 3 with 40 edges on line 0 and 200 on line 1, far more than one line can insert
      for (int i = 0; i < 20; i++) images[3].add_polygon(0, 3, 10 + 100 * i, car_pkg::SLOPE_VERTICAL, 60 + 100 * i, car_pkg::SLOPE_VERTICAL);
      for (int i = 0; i < 100; i++) images[3].add_polygon(1, 3, 5 + 20 * i, car_pkg::SLOPE_VERTICAL, 15 + 20 * i, car_pkg::SLOPE_VERTICAL);
      for (int i = 0; i < 10; i++) images[3].add_polygon(10, 20, 100 + 150 * i, car_pkg::SLOPE_VERTICAL, 150 + 150 * i, car_pkg::SLOPE_MINUS45);
      images[3].sort_by_line();

      load_bank(0, images);
      load_bank(1, dense);
      reg_write(REG_EDGE_COUNT + 4 * 4, 32'd1000);
      commit_and_wait(0);
      // The model sends at most 100 records a line; the loader cannot send the
      // 200 of line 1 during line 0 either, and coverage does not depend on the
      // exact number once the table is full.
      committed[0][3] = build_model(6, 100);
      commit(1, EXPECT_OKAY, accepted);
      wait_owned(8'hFF, 8'hFF);
      clear_flags();
      pix_cycles(800);

      // line 0 of the taken bank is in the engines before the tile starts
      reg_expect(REG_STATUS, 32'hFF | (32'h1 << STATUS_ENGINE_BUSY), 32'h0000_3FFF, "with line 0 of a taken bank loaded");
      plan = make_plan(0);
      start_tile(plan, car_pkg::LINES);
      wait_render();

      // the full table follows back to back
      full_plan = make_plan(1);
      start_tile(full_plan, car_pkg::LINES, next_tile_edge);
      wait_render();
      drain();
      if (plan.layers[0].total_drops() != 2) fail($sformatf("bench: layer 0 model drops %0d", plan.layers[0].total_drops()));
      if (plan.layers[2].order_errors() != 2) fail($sformatf("bench: layer 2 model order errors %0d", plan.layers[2].order_errors()));
      for (int layer = 0; layer < car_pkg::LAYERS; layer++) begin
        if (full_plan.layers[layer].total_drops() != 0 || full_plan.layers[layer].late_records() != 0 ||
            full_plan.layers[layer].active_count(64 * 3 + 2) != car_pkg::ACTIVE_EDGES) begin
          fail($sformatf("bench: full table of layer %0d is not full or drops records", layer));
        end
      end
      check_flags(plan_flags(plan) | plan_flags(full_plan), 32'h00FF_FF3F, "table overflow, loader order and a full table");
    endtask

    // ABUTTING POLYGONS
    // Shared edges of every slope class against every outer slope: two layers
    // meeting along one edge, two polygons of one layer sharing it, and one
    // polygon stacked on another line for line.
    task test_abutting();
      layer_image  images[car_pkg::LAYERS];
      tile_plan    plan;
      logic [1:0]  slopes[3];
      logic [2:0]  codes[16];
      logic [1:0]  shared;
      logic [1:0]  outer_left;
      logic [1:0]  outer_right;
      logic [1:0]  lower_left;
      logic [1:0]  lower_right;
      int          band_first[27];
      int          base[27];
      int          base_same[27];
      int          base_stack[27];
      int          first;
      int          step;
      int          left;
      int          middle;
      int          right;

      slopes = '{car_pkg::SLOPE_VERTICAL, car_pkg::SLOPE_PLUS45, car_pkg::SLOPE_MINUS45};
      foreach (images[layer]) images[layer] = new();
      for (int band = 0; band < 27; band++) begin
        shared      = slopes[band / 9];
        outer_left  = slopes[(band / 3) % 3];
        outer_right = slopes[band % 3];
        first       = 2 + 18 * band;
        band_first[band] = first;
        base[band]       = rng.range(16, 900);
        base_same[band]  = rng.range(1040, 1400);
        base_stack[band] = rng.range(1552, 1900);
        images[0].add_polygon(first, 16, base[band], outer_left, base[band] + 40, shared);
        images[1].add_polygon(first, 16, base[band] + 40, shared, base[band] + 80, outer_right);
        images[2].add_polygon(first, 16, base_same[band], outer_left, base_same[band] + 40, shared);
        images[2].add_polygon(first, 16, base_same[band] + 40, shared, base_same[band] + 80, outer_right);
        lower_left  = slopes[(band + 1) % 3];
        lower_right = slopes[(band / 3 + 2) % 3];
        images[3].add_polygon(first, 8, base_stack[band], outer_left, base_stack[band] + 50, outer_right);
        images[3].add_polygon(first + 8, 8, side_x(base_stack[band], outer_left, 8), lower_left,
                              side_x(base_stack[band] + 50, outer_right, 8), lower_right);
      end
      foreach (images[layer]) images[layer].sort_by_line();

      // one code per layer, overlaps show as 5 or 7
      foreach (codes[i]) codes[i] = 3'd7;
      codes[0] = 3'd0;
      codes[1] = 3'd1;
      codes[2] = 3'd2;
      codes[3] = 3'd5;
      codes[4] = 3'd3;
      codes[8] = 3'd4;
      set_table(table_from_codes(codes));

      load_bank(0, images);
      commit_and_wait(0);
      pix_cycles(600);
      clear_flags();
      plan = make_plan(0);
      for (int line = 0; line < car_pkg::LINES; line++) plan.add_segment(line, 0, 0, 0);
      for (int band = 0; band < 27; band++) begin
        shared      = slopes[band / 9];
        outer_left  = slopes[(band / 3) % 3];
        outer_right = slopes[band % 3];
        lower_left  = slopes[(band + 1) % 3];
        lower_right = slopes[(band / 3 + 2) % 3];
        for (step = 0; step < 16; step++) begin
          left   = side_x(base[band], outer_left, step);
          middle = side_x(base[band] + 40, shared, step);
          right  = side_x(base[band] + 80, outer_right, step);
          plan.add_segment(band_first[band] + step, left, middle, 1);
          plan.add_segment(band_first[band] + step, middle, right, 2);
          plan.add_segment(band_first[band] + step, side_x(base_same[band], outer_left, step),
                           side_x(base_same[band] + 80, outer_right, step), 3);
          if (step < 8) begin
            plan.add_segment(band_first[band] + step, side_x(base_stack[band], outer_left, step),
                             side_x(base_stack[band] + 50, outer_right, step), 4);
          end else begin
            plan.add_segment(band_first[band] + step,
                             side_x(side_x(base_stack[band], outer_left, 8), lower_left, step - 8),
                             side_x(side_x(base_stack[band] + 50, outer_right, 8), lower_right, step - 8), 4);
          end
        end
      end
      start_tile(plan, car_pkg::LINES);
      wait_render();
      drain();
      check_flags(32'h0, 32'h00FF_FF3F, "abutting polygons");
    endtask

    // TILE EDGES
    task test_tile_edge_cases();
      layer_image  edges[car_pkg::LAYERS];
      layer_image  counts[car_pkg::LAYERS];
      tile_plan    first_tile;
      tile_plan    second_tile;
      logic [2:0]  codes[16];
      bit          accepted;

      foreach (edges[layer]) begin
        edges[layer]  = new();
        counts[layer] = new();
      end

      // layer 0, lines 0 to 127, clipped at the top, left and right side
      edges[0].add_polygon(0, 40, 0, car_pkg::SLOPE_VERTICAL, 300, car_pkg::SLOPE_VERTICAL);
      edges[0].add_polygon(0, 61, 2000, car_pkg::SLOPE_VERTICAL, car_pkg::X_RIGHT, car_pkg::SLOPE_VERTICAL, 1234);
      edges[0].add_polygon(70, 21, 2035, car_pkg::SLOPE_PLUS45, car_pkg::X_RIGHT, car_pkg::SLOPE_VERTICAL, 0);
      edges[0].add_polygon(70, 31, 10, car_pkg::SLOPE_MINUS45, 50, car_pkg::SLOPE_VERTICAL);
      edges[0].add_polygon(100, 11, 2047, car_pkg::SLOPE_VERTICAL, car_pkg::X_RIGHT, car_pkg::SLOPE_VERTICAL, 2047);
      edges[0].add_polygon(112, 10, 0, car_pkg::SLOPE_VERTICAL, 1, car_pkg::SLOPE_VERTICAL);
      edges[0].sort_by_line();

      // layer 1, lines 128 to 255, edges on span boundaries and a closing triangle
      for (int i = 0; i < 8; i++) edges[1].add_polygon(130 + 4 * i, 20, 16 * (10 * i + 3), car_pkg::SLOPE_VERTICAL,
                                                       16 * (10 * i + 4), car_pkg::SLOPE_VERTICAL);
      edges[1].add_polygon(135, 30, 1407, car_pkg::SLOPE_VERTICAL, 1425, car_pkg::SLOPE_VERTICAL);
      edges[1].add_polygon(170, 40, 1500, car_pkg::SLOPE_PLUS45, 1580, car_pkg::SLOPE_MINUS45);
      edges[1].add_polygon(220, 30, 15, car_pkg::SLOPE_PLUS45, 17, car_pkg::SLOPE_PLUS45);
      edges[1].sort_by_line();

      // layer 2, lines 256 to 383, angled edges leaving the tile on both sides
      edges[2].add_polygon(260, 100, 5, car_pkg::SLOPE_MINUS45, 2000, car_pkg::SLOPE_PLUS45);
      edges[2].sort_by_line();

      // layer 3, lines 384 to 511, clipped at the bottom, and malformed past line 511
      edges[3].add_polygon(400, 112, 100, car_pkg::SLOPE_VERTICAL, 400, car_pkg::SLOPE_PLUS45);
      edges[3].add_polygon(480, 100, 1000, car_pkg::SLOPE_MINUS45, 1100, car_pkg::SLOPE_VERTICAL);
      edges[3].add_polygon(500, 12, 1600, car_pkg::SLOPE_VERTICAL, car_pkg::X_RIGHT, car_pkg::SLOPE_VERTICAL, 5);
      edges[3].sort_by_line();

      // second tile with the whole tile covered, a zero count, a count above 512 and a short count
      counts[0].add_polygon(0, 512, 0, car_pkg::SLOPE_VERTICAL, car_pkg::X_RIGHT, car_pkg::SLOPE_VERTICAL, 99);
      for (int i = 0; i < 6; i++) counts[1].add_polygon(10 * i, 5, 100, car_pkg::SLOPE_VERTICAL, 200, car_pkg::SLOPE_VERTICAL);
      for (int i = 0; i < 256; i++) counts[2].add_polygon(2 * i, 2, 8 * (i % 250), car_pkg::SLOPE_VERTICAL,
                                                           8 * (i % 250) + 4, car_pkg::SLOPE_VERTICAL);
      for (int i = 0; i < 5; i++) counts[3].add_polygon(20 * i, 30, 500 + 100 * i, car_pkg::SLOPE_PLUS45, 550 + 100 * i, car_pkg::SLOPE_VERTICAL);
      foreach (counts[layer]) counts[layer].sort_by_line();

      // a code for each layer alone, 7 for any overlap
      foreach (codes[i]) codes[i] = 3'd7;
      codes[0] = 3'd0;
      codes[1] = 3'd1;
      codes[2] = 3'd2;
      codes[4] = 3'd3;
      codes[8] = 3'd4;
      set_table(table_from_codes(codes));

      load_bank(0, edges);
      load_bank(1, counts);
      reg_write(REG_EDGE_COUNT + 4 * 3, 32'd0);
      reg_write(REG_EDGE_COUNT + 4 * 5, 32'd1023);
      reg_write(REG_EDGE_COUNT + 4 * 7, 32'd3);
      commit_and_wait(0);
      commit_and_wait(1);
      pix_cycles(600);
      clear_flags();
      first_tile = make_plan(0);
      start_tile(first_tile, car_pkg::LINES);
      wait_render();
      second_tile = make_plan(1);
      start_tile(second_tile, car_pkg::LINES, next_tile_edge);
      wait_render();
      drain();
      if (plan_flags(first_tile) != 32'h0) fail($sformatf("bench: edge cases should leave no flag, model gives %06h", plan_flags(first_tile)));
      check_flags(plan_flags(first_tile) | plan_flags(second_tile), 32'h00FF_FF3F, "the tile edge cases");
    endtask

    task finish_run();
      errors += u_ahb.errors;
      if (latency_max >= 0 && latency_min != latency_max) begin
        fail($sformatf("line latency varies from %0d to %0d cycles", latency_min, latency_max));
      end
      $display("lines checked %0d, bus errors seen by the checker %0d", lines_checked, u_ahb.errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
        $error("test %s failed", test_name);
      end
      $finish;
    endtask
  endclass

  bench env = new();

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = text_hash(test_name);
    if (!$value$plusargs("period_ns=%f", pix_period_ns)) pix_period_ns = 12.5;
    verbose = $test$plusargs("verbose");
    rng     = new(seed);
    errors  = 0;

    // hclk runs up to 600 ppm slow so that its phase to pix_clk drifts through a run
    hclk_half_ps   = 10000 + (seed % 7);
    hclk_offset_ps = (seed / 7) % 20000;
  end

  // CLOCKS
  initial begin
    pix_clk = 1'b0;
    #(1ps);
    forever #(pix_period_ns / 2.0 * 1ns) pix_clk = ~pix_clk;
  end

  initial begin
    hclk = 1'b0;
    #(1ps);
    #(hclk_offset_ps * 1ps);
    forever #(hclk_half_ps * 1ps) hclk = ~hclk;
  end

  always @(posedge pix_clk) pix_edge <= pix_edge + 1;
  always @(posedge hclk) hclk_rise_ns = $realtime / 1ns;

  // INITIAL STATE
  initial begin
    pix_edge           = 0;
    render_tile_strobe = 1'b0;
    render_line_strobe = 1'b0;
    extra_tile_strobe  = 1'b0;
    extra_line_strobe  = 1'b0;
    strobe_tile        = 1'b0;
    strobe_line        = 1'b0;
    test_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    plan_count         = 0;
    render_busy        = 1'b0;
    render_abort       = 1'b0;
    last_line_edge     = 0;
    next_tile_edge     = 0;
    follow_plan        = null;
    strobed_plan       = null;
    strobed_lines      = 0;
    block_index        = 0;
    monitor_armed      = 1'b0;
    latency_min        = 1 << 30;
    latency_max        = -1;
    line_errors        = 0;
    lines_checked      = 0;
    measuring          = 1'b0;
    valid_count        = 0;
    host_table         = car_model_pkg::default_table();
    applied_table      = car_model_pkg::default_table();
    table_pending      = 1'b0;
    tile_running       = 1'b0;
    foreach (edge_count[i]) edge_count[i] = 0;
    foreach (sram_known[sram, word]) sram_known[sram][word] = 4'h0;
  end

  // STROBE PORTS
  // Only this process writes the strobe pins. While class methods wrote them,
  // one simulator missed their combinational paths into the design (the
  // sequencer's early flush).
  initial begin
    forever begin
      @(strobe_change);
      strobe_tile = render_tile_strobe | extra_tile_strobe;
      strobe_line = render_line_strobe | extra_line_strobe;
    end
  end

  // OUTPUT MONITOR
  // Takes region_valid and region_code in the low half of pix_clk, the values
  // that the receiver samples at the next rising edge.
  initial begin
    forever begin
      @(negedge pix_clk);
      if (pix_rst_n !== 1'b1) begin
        if (monitor_armed && pix_rst_n === 1'b0 && region_valid !== 1'b0) begin
          env.fail($sformatf("region_valid is %b during the pixel reset", region_valid));
        end
        block_index  = 0;
        current_line = null;
      end else if (monitor_armed) begin
        if (region_valid === 1'b1) begin
          if (block_index == 0) begin
            if (expect_queue.size() == 0) begin
              env.fail("region_valid rose with no line strobe taken");
              current_line = null;
            end else begin
              current_line = expect_queue.pop_front();
              env.check_latency(int'(pix_edge + 1 - current_line.strobe_edge));
            end
          end
          if ($isunknown(region_code)) env.fail($sformatf("region_code is %012h while valid", region_code));
          line_blocks[block_index] = region_code;
          block_index++;
          if (block_index == car_pkg::SPANS) begin
            if (current_line != null) env.check_line(current_line);
            block_index  = 0;
            current_line = null;
          end
          if (measuring) begin
            if (valid_count == 0) valid_first_edge = pix_edge;
            valid_count++;
            valid_last_edge = pix_edge;
          end
        end else if (region_valid === 1'b0) begin
          if (block_index != 0) env.fail($sformatf("region_valid fell after %0d blocks of a line", block_index));
          block_index  = 0;
          current_line = null;
        end else begin
          env.fail($sformatf("region_valid is %b", region_valid));
        end
      end
    end
  end

  // MAIN
  initial begin
    pix_rst_n = 1'b0;
    hresetn   = 1'b0;
    #(1ps);

    // both resets from the random start state
    #((hclk_offset_ps + 2 * hclk_half_ps) * 1ps);
    #(RESET_NS * 1ns);
    pix_rst_n = 1'b1;
    #(rng.range(0, 9000) * 1ps);
    hresetn        = 1'b1;
    monitor_armed  = 1'b1;
    u_ahb.checking = 1'b1;
    u_ahb.noise    = new(seed + 1);

    $display("RUN test=%s seed=%0d pix_clk %0.3f ns hclk %0.3f ns offset %0.3f ns",
             test_name, seed, pix_period_ns, 2 * hclk_half_ps / 1000.0, hclk_offset_ps / 1000.0);
    env.settle_after_reset();

    case (test_name)
      "workload":        env.test_workload();
      "bist":            env.test_bist();
      "bist_fault":      env.test_bist_fault();
      "review":          env.test_review();
      "resets_pix":      env.test_resets_pix();
      "resets_host":     env.test_resets_host();
      "resets_both":     env.test_resets_both();
      "errors":          env.test_errors();
      "collisions":      env.test_collisions();
      "overflow":        env.test_overflow();
      "abutting":        env.test_abutting();
      "tile_edge_cases": env.test_tile_edge_cases();
      default:           env.fail($sformatf("no test named %s", test_name));
    endcase

    env.drain();
    env.finish_run();
  end

  // WATCHDOG
  initial begin
    real limit_ms;
    if (!$value$plusargs("watchdog_ms=%f", limit_ms)) limit_ms = 5.0;
    #(limit_ms * 1ms);
    env.fail($sformatf("watchdog: the run passed %0.1f ms", limit_ms));
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  // Stop early when a run has gone wrong, to keep the log short.
  always @(negedge pix_clk) begin
    if (errors + u_ahb.errors > 40) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors + u_ahb.errors);
      $error("too many errors");
      $finish;
    end
  end

endmodule

