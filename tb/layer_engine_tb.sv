// Partition testbench of the layer engine, checked against the reference model.
`timescale 1ns / 1ps

module layer_engine_tb;

  import car_pkg::*;
  import car_model_pkg::*;

  localparam int FILL_LATENCY   = 5;    // drive cycle of a line start to its first cov_valid
  localparam int RECORD_GUARD   = 3;    // no record in the first cycles of a line
  localparam int ODD_FIRST      = 2;    // odd-line pulse window after the line start
  localparam int ODD_LAST       = 12;
  localparam int DROP_FIRST     = 2;    // overflow pulse window after a record
  localparam int DROP_LAST      = 4;
  localparam int BUSY_FIRST     = 2;    // fill bank load to the last span at the output
  localparam int BUSY_LAST      = FILL_LATENCY + SPANS - 1;
  localparam int BUSY_LOW       = BUSY_LAST + 1;  // busy low from here on an empty line
  localparam int SETTLE         = 140;  // end of a line's fill, with margin
  localparam int REPORT_LIMIT   = 40;
  localparam int WATCHDOG_LINES = 12000;

  // PLUSARGS
  real   period_ns = 12.5;
  string test_name = "workload";
  int    seed      = 1;

  // DUT
  logic        pix_clk        = 1'b0;
  logic        pix_rst_n      = 1'b0;
  logic        seq_tile_start = 1'b0;
  logic        seq_line_start = 1'b0;
  logic        edge_valid     = 1'b0;
  logic [31:0] edge_record    = '0;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [3:0]  scan_in        = '0;
  wire         cov_valid;
  wire  [15:0] cov_bits;
  wire         status_overflow;
  wire         status_odd_line;
  wire         status_busy;
  wire  [3:0]  scan_out;

  layer_engine dut (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .seq_tile_start  (seq_tile_start),
    .seq_line_start  (seq_line_start),
    .edge_valid      (edge_valid),
    .edge_record     (edge_record),
    .cov_valid       (cov_valid),
    .cov_bits        (cov_bits),
    .status_overflow (status_overflow),
    .status_odd_line (status_odd_line),
    .status_busy     (status_busy),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE
  typedef struct {
    int            start;      // first cycle of cov_valid
    int            tile;
    int            line;
    int            capture;    // capture slot, or -1
    bit            odd;
    logic [2047:0] pixels;
  } line_event_t;

  typedef struct {
    int start;
    int tile;
    int line;
    bit odd;
  } line_log_t;

  typedef struct {
    int first;
    int last;
    int tile;
    int line;
    int drops;
  } batch_log_t;

  typedef struct {
    int first;
    int last;
    bit level;
    string what;
  } busy_window_t;

  int            cycle           = 0;    // rising edges so far, read at falling edges
  bit            checking        = 1'b0;
  int            errors          = 0;
  int            last_line_drive = -1000;
  int            tile_count      = 0;
  bit            gap_jitter      = 1'b0;
  int            gap_extra       = 0;    // idle cycles added to every line
  bit            spread_records  = 1'b0;

  line_event_t   line_queue[$];
  line_log_t     line_log[$];
  batch_log_t    batch_log[$];
  busy_window_t  busy_windows[$];
  int            overflow_cycles[$];
  int            odd_cycles[$];
  logic          busy_trace[$];
  int            trace_base      = 0;

  logic [2047:0] captured[3][LINES];

  always @(posedge pix_clk) cycle <= cycle + 1;

  task automatic bench_error(string text);
    $display("BENCH FAIL %s: %s", test_name, text);
    $fatal(1, "%s", text);
  endtask

  function automatic void mismatch(string text);
    errors++;
    if (errors <= REPORT_LIMIT) $display("MISMATCH %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  // MONITOR
  // Outputs are sampled at the falling edge, half a cycle after the registers load.
  always @(negedge pix_clk) begin
    if (!checking || pix_rst_n !== 1'b1) begin
      line_queue.delete();
    end else begin
      check_outputs();
    end
  end

  task automatic check_outputs();
    logic          expected_valid;
    logic [15:0]   expected_bits;
    int            span;

    while (line_queue.size() > 0 && cycle >= line_queue[0].start + SPANS) void'(line_queue.pop_front());
    expected_valid = 1'b0;
    expected_bits  = '0;
    span           = 0;
    if (line_queue.size() > 0 && cycle >= line_queue[0].start) begin
      expected_valid = 1'b1;
      span           = cycle - line_queue[0].start;
      expected_bits  = line_queue[0].pixels[PIXELS_PER_SPAN * span +: PIXELS_PER_SPAN];
    end

    if (cov_valid !== expected_valid) begin
      if (expected_valid)
        mismatch($sformatf("tile %0d line %0d span %0d: cov_valid %b, expected 1",
                           line_queue[0].tile, line_queue[0].line, span, cov_valid));
      else
        mismatch($sformatf("cov_valid %b outside a line fill", cov_valid));
    end else if (expected_valid && cov_bits !== expected_bits) begin
      mismatch($sformatf("tile %0d line %0d span %0d (columns %0d..%0d): expected %04h, got %04h",
                         line_queue[0].tile, line_queue[0].line, span,
                         PIXELS_PER_SPAN * span, PIXELS_PER_SPAN * span + 15, expected_bits, cov_bits));
    end
    if (expected_valid && line_queue[0].capture >= 0)
      captured[line_queue[0].capture][line_queue[0].line][PIXELS_PER_SPAN * span +: PIXELS_PER_SPAN] = cov_bits;

    if ($isunknown({status_overflow, status_odd_line, status_busy}))
      mismatch($sformatf("unknown status outputs overflow %b odd %b busy %b",
                         status_overflow, status_odd_line, status_busy));
    if (status_overflow === 1'b1) overflow_cycles.push_back(cycle);
    if (status_odd_line === 1'b1) odd_cycles.push_back(cycle);
    if (cycle >= trace_base) begin
      while (busy_trace.size() < cycle - trace_base) busy_trace.push_back(1'bx);
      busy_trace.push_back(status_busy);
    end
  endtask

  // PULSE AND BUSY CHECKS
  // Pulses and busy are judged per segment of the run, so a reset in the middle
  // of a tile leaves out only the windows that it cut.
  task automatic check_segment(int limit);
    int position;
    int count;
    int checked;
    int stray;

    // odd-line pulses
    position = 0;
    checked  = 0;
    foreach (line_log[i]) begin
      int first;
      int last;
      first = line_log[i].start - FILL_LATENCY + ODD_FIRST;
      last  = line_log[i].start - FILL_LATENCY + ODD_LAST;
      if (last >= limit) break;
      while (position < odd_cycles.size() && odd_cycles[position] < first) position++;
      count = 0;
      while (position < odd_cycles.size() && odd_cycles[position] <= last) begin
        count++;
        position++;
      end
      checked += count;
      if (count != int'(line_log[i].odd))
        mismatch($sformatf("tile %0d line %0d: %0d status_odd_line cycles, expected %0d",
                           line_log[i].tile, line_log[i].line, count, line_log[i].odd));
    end
    stray = 0;
    foreach (odd_cycles[i]) if (odd_cycles[i] < limit) stray++;
    if (stray != checked)
      mismatch($sformatf("%0d status_odd_line cycles outside the line windows", stray - checked));

    // overflow pulses
    position = 0;
    checked  = 0;
    foreach (batch_log[i]) begin
      int first;
      int last;
      first = batch_log[i].first + DROP_FIRST;
      last  = batch_log[i].last + DROP_LAST;
      if (last >= limit) break;
      while (position < overflow_cycles.size() && overflow_cycles[position] < first) position++;
      count = 0;
      while (position < overflow_cycles.size() && overflow_cycles[position] <= last) begin
        count++;
        position++;
      end
      checked += count;
      if (count != batch_log[i].drops)
        mismatch($sformatf("tile %0d records for line %0d: %0d status_overflow cycles, expected %0d",
                           batch_log[i].tile, batch_log[i].line, count, batch_log[i].drops));
    end
    stray = 0;
    foreach (overflow_cycles[i]) if (overflow_cycles[i] < limit) stray++;
    if (stray != checked)
      mismatch($sformatf("%0d status_overflow cycles outside the record windows", stray - checked));

    // busy inside every line fill
    foreach (line_log[i]) begin
      int first;
      first = line_log[i].start - FILL_LATENCY;
      if (first + BUSY_LAST < limit) add_busy(first + BUSY_FIRST, first + BUSY_LAST, 1'b1,
                                              $sformatf("tile %0d line %0d fill", line_log[i].tile, line_log[i].line));
    end
    foreach (busy_windows[i]) begin
      int bad;
      bad = -1;
      for (int at = busy_windows[i].first; at <= busy_windows[i].last && at < limit; at++) begin
        if (at - trace_base >= busy_trace.size() || at < trace_base) begin
          bad = at;
          break;
        end
        if (busy_trace[at - trace_base] !== busy_windows[i].level) begin
          bad = at;
          break;
        end
      end
      if (bad >= 0)
        mismatch($sformatf("status_busy not %b at cycle %0d (%s)", busy_windows[i].level, bad, busy_windows[i].what));
    end

    line_log.delete();
    batch_log.delete();
    busy_windows.delete();
    overflow_cycles.delete();
    odd_cycles.delete();
    busy_trace.delete();
    trace_base = cycle + 1;
  endtask

  function automatic void add_busy(int first, int last, bit level, string what);
    busy_window_t window;
    if (last < first) return;
    window.first = first;
    window.last  = last;
    window.level = level;
    window.what  = what;
    busy_windows.push_back(window);
  endfunction

  // DRIVER
  // Inputs change at the falling edge and are sampled by the partition's input
  // register at the next rising edge.
  task automatic drive(bit line_start, bit tile_start, bit valid, logic [31:0] record);
    @(negedge pix_clk);
    seq_line_start = line_start;
    seq_tile_start = tile_start;
    edge_valid     = valid;
    edge_record    = valid ? record : $urandom;
    if (line_start) last_line_drive = cycle;
    if (valid && cycle - last_line_drive < RECORD_GUARD)
      bench_error($sformatf("the bench put a record %0d cycles after a line start", cycle - last_line_drive));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 1'b0, '0);
  endtask

  task automatic flush();
    drive(1'b0, 1'b1, 1'b0, '0);
  endtask

  task automatic start_line(layer_model model, int tile, int line, int capture);
    line_event_t event_entry;
    line_log_t   log_entry;
    drive(1'b1, line == 0, 1'b0, '0);
    event_entry.start   = cycle + FILL_LATENCY;
    event_entry.tile    = tile;
    event_entry.line    = line;
    event_entry.capture = capture;
    event_entry.odd     = model.odd_line(line);
    event_entry.pixels  = model.coverage(line);
    line_queue.push_back(event_entry);
    log_entry.start = event_entry.start;
    log_entry.tile  = tile;
    log_entry.line  = line;
    log_entry.odd   = event_entry.odd;
    line_log.push_back(log_entry);
  endtask

  function automatic int pick_gap();
    if (gap_jitter && $urandom_range(0, 3) == 0) return SPANS + $urandom_range(1, 9);
    return SPANS + gap_extra;
  endfunction

  // Offsets within a line for count records: packed after the guard, packed at
  // the end, or spread at random.
  function automatic int_queue_t place_records(int count, int gap);
    int_queue_t slots;
    int_queue_t chosen;
    int         mode;
    int         pick;
    int         swap;
    if (count > gap - RECORD_GUARD) $fatal(1, "BENCH FAIL: %0d records do not fit into a line", count);
    mode = spread_records ? $urandom_range(0, 2) : 0;
    for (int offset = RECORD_GUARD; offset < gap; offset++) slots.push_back(offset);
    if (mode == 0) begin
      for (int i = 0; i < count; i++) chosen.push_back(slots[i]);
    end else if (mode == 1) begin
      for (int i = slots.size() - count; i < slots.size(); i++) chosen.push_back(slots[i]);
    end else begin
      for (int i = 0; i < count; i++) begin
        pick        = $urandom_range(i, slots.size() - 1);
        swap        = slots[i];
        slots[i]    = slots[pick];
        slots[pick] = swap;
      end
      for (int i = 0; i < count; i++) chosen.push_back(slots[i]);
      chosen.sort();
    end
    return chosen;
  endfunction

  function automatic void log_batch(int first, int last, int tile, int line, int drops);
    batch_log_t entry;
    entry.first = first;
    entry.last  = last;
    entry.tile  = tile;
    entry.line  = line;
    entry.drops = drops;
    batch_log.push_back(entry);
  endfunction

  // One line: its start, then the records of the next line in the free slots.
  task automatic play_line(layer_model model, int tile, int line, int capture,
                           logic [31:0] records[$], int record_tile, int record_line, int drops,
                           bit flush_last);
    int         gap;
    int         start;
    int         next;
    int         first;
    int         last;
    int_queue_t slots;
    gap = pick_gap();
    start_line(model, tile, line, capture);
    start = cycle;
    slots = place_records(records.size(), flush_last ? gap - 1 : gap);
    next  = 0;
    first = -1;
    last  = -1;
    for (int offset = 1; offset < gap; offset++) begin
      if (flush_last && offset == gap - 1) begin
        flush();
      end else if (next < slots.size() && slots[next] == offset) begin
        drive(1'b0, 1'b0, 1'b1, records[next]);
        if (first < 0) first = cycle;
        last = cycle;
        next++;
      end else begin
        idle(1);
      end
    end
    if (first >= 0) log_batch(first, last, record_tile, record_line, drops);
    if (records.size() > 0 && first < 0) bench_error($sformatf("records of line %0d were not sent", record_line));
    if (start + gap - 1 != cycle) bench_error("line timing lost");

    // empty working table: busy falls after the fill, until the next line start
    if (records.size() == 0 && (line == LINES - 1 || model.active_count(line + 1) == 0))
      add_busy(start + BUSY_LOW, start + gap + 1, 1'b0, $sformatf("tile %0d after the fill of empty line %0d", tile, line));
  endtask

  // Line 0 records of a tile while no tile runs, with random gaps.
  task automatic lead_in(layer_model model, int tile);
    logic [31:0] records[$];
    int          first;
    int          last;
    records = model.sent_records(0);
    first   = -1;
    last    = -1;
    foreach (records[i]) begin
      if (spread_records) idle($urandom_range(0, 2));
      drive(1'b0, 1'b0, 1'b1, records[i]);
      if (first < 0) first = cycle;
      last = cycle;
    end
    idle(spread_records ? $urandom_range(1, 12) : 1);
    if (first >= 0) begin
      log_batch(first, last, tile, 0, model.overflow_drops(0));
      add_busy(first + 4, cycle - 1, 1'b1, $sformatf("tile %0d line 0 records pending", tile));
    end
  endtask

  // Tiles back to back: the next tile's line 0 records go in during line 511.
  // With flush_before[t] set, tile t-1's line 511 carries the partial records
  // instead and ends with seq_tile_start alone, so tile t renders its own model.
  task automatic play(layer_model tiles[$], int captures[$], bit flush_before[$], logic [31:0] partial[$]);
    logic [31:0] records[$];
    logic [31:0] none[$];
    int          record_tile;
    int          drops;
    int          first_tile;
    bit          flush_last;
    first_tile = tile_count;
    for (int t = 0; t < tiles.size(); t++) begin
      for (int line = 0; line < LINES; line++) begin
        flush_last = 1'b0;
        drops      = 0;
        if (line < LINES - 1) begin
          records     = tiles[t].sent_records(line + 1);
          record_tile = first_tile + t;
          drops       = tiles[t].overflow_drops(line + 1);
        end else if (t + 1 < tiles.size() && flush_before[t + 1]) begin
          records     = partial;
          record_tile = first_tile + t + 1;
          flush_last  = 1'b1;
        end else if (t + 1 < tiles.size()) begin
          records     = tiles[t + 1].sent_records(0);
          record_tile = first_tile + t + 1;
          drops       = tiles[t + 1].overflow_drops(0);
        end else begin
          records     = none;
          record_tile = first_tile + t;
        end
        play_line(tiles[t], first_tile + t, line, captures[t], records, record_tile,
                  line < LINES - 1 ? line + 1 : 0, drops, flush_last);
      end
    end
    tile_count += tiles.size();
  endtask

  // A run of tiles from idle to idle.
  task automatic run_tiles(layer_model tiles[$], int captures[$] = {}, bit flush_before[$] = {},
                           logic [31:0] partial[$] = {});
    while (captures.size() < tiles.size()) captures.push_back(-1);
    while (flush_before.size() < tiles.size()) flush_before.push_back(1'b0);
    lead_in(tiles[0], tile_count);
    play(tiles, captures, flush_before, partial);
    idle(SETTLE + 40);
    add_busy(last_line_drive + BUSY_LOW, cycle - 1, 1'b0, "idle after the last tile");
  endtask

  // RESET
  // The reset asserts asynchronously, so the outputs are judged 1 ps after the
  // assertion as well, ahead of the next clock edge.
  task automatic apply_reset(int cycles);
    bit running;
    running        = pix_rst_n === 1'b1;
    checking       = 1'b0;
    pix_rst_n      = 1'b0;
    seq_line_start = 1'b0;
    seq_tile_start = 1'b0;
    edge_valid     = 1'b0;
    if (running) begin
      #0.001;
      check_reset_outputs("at the reset assertion");
    end
    repeat (cycles) begin
      @(negedge pix_clk);
      check_reset_outputs("during reset");
    end
    pix_rst_n = 1'b1;
    line_queue.delete();
    line_log.delete();
    batch_log.delete();
    busy_windows.delete();
    overflow_cycles.delete();
    odd_cycles.delete();
    busy_trace.delete();
    trace_base = cycle + 1;
    checking   = 1'b1;
    idle(8);
    add_busy(trace_base, cycle - 1, 1'b0, "after reset");
  endtask

  function automatic void check_reset_outputs(string when);
    if ({cov_valid, status_overflow, status_odd_line, status_busy} !== 4'b0000)
      mismatch($sformatf("%s: cov_valid %b overflow %b odd %b busy %b, expected all 0",
                         when, cov_valid, status_overflow, status_odd_line, status_busy));
  endfunction

  // TILE CONTENTS
  class tile_builder;
    logic [31:0] records[$];
    int          active[LINES];
    int          fresh[LINES];
    int          active_limit;
    int          fresh_limit;

    function new(int active_limit = ACTIVE_EDGES, int fresh_limit = 24);
      this.active_limit = active_limit;
      this.fresh_limit  = fresh_limit;
      foreach (active[i]) active[i] = 0;
      foreach (fresh[i]) fresh[i] = 0;
    endfunction

    function bit fits(int line, int length, int edges);
      if (records.size() + edges > LINES) return 1'b0;
      if (fresh[line] + edges > fresh_limit) return 1'b0;
      for (int y = line; y < line + length && y < LINES; y++) begin
        if (active[y] + edges > active_limit) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void add(logic [31:0] record);
      int line;
      int length;
      line   = record_line(record);
      length = record_length(record);
      records.push_back(record);
      fresh[line]++;
      for (int y = line; y < line + length && y < LINES; y++) active[y]++;
    endfunction

    function void add_edge(int column, int line, int length, logic [1:0] slope);
      add(make_record(column, line, length, slope, 1'($urandom_range(0, 1))));
    endfunction

    // Start line order, shuffled within a line as the host may write them.
    function layer_model finish(int capacity = ACTIVE_EDGES);
      logic [31:0] by_line[LINES][$];
      logic [31:0] sorted[$];
      logic [31:0] swap;
      int          pick;
      layer_model  model;
      foreach (records[i]) by_line[record_line(records[i])].push_back(records[i]);
      for (int line = 0; line < LINES; line++) begin
        for (int i = 0; i + 1 < by_line[line].size(); i++) begin
          pick                  = $urandom_range(i, by_line[line].size() - 1);
          swap                  = by_line[line][i];
          by_line[line][i]      = by_line[line][pick];
          by_line[line][pick]   = swap;
        end
        for (int i = 0; i < by_line[line].size(); i++) sorted.push_back(by_line[line][i]);
      end
      model = new(capacity);
      model.load(sorted, sorted.size());
      model.run();
      return model;
    endfunction
  endclass

  function automatic logic [1:0] any_slope();
    case ($urandom_range(0, 2))
      0:       return SLOPE_VERTICAL;
      1:       return SLOPE_PLUS45;
      default: return SLOPE_MINUS45;
    endcase
  endfunction

  function automatic int edge_x(int column, int step, logic [1:0] slope);
    return record_x(make_record(column, 0, 1, slope), step);
  endfunction

  // A closed polygon of two edges over the same lines whose left edge never
  // passes its right edge.
  function automatic bit add_trapezoid(tile_builder builder, bit check_limits, int max_length);
    int         line;
    int         length;
    int         left;
    int         right;
    logic [1:0] left_slope;
    logic [1:0] right_slope;
    line        = $urandom_range(0, LINES - 1);
    length      = $urandom_range(1, max_length < LINES - line ? max_length : LINES - line);
    left_slope  = any_slope();
    right_slope = any_slope();
    left        = $urandom_range(0, 15) == 0 ? 0 : $urandom_range(0, X_RIGHT - 2);
    right       = left + $urandom_range(1, 400);
    if ($urandom_range(0, 15) == 0 || right > X_RIGHT - 1) right_slope = SLOPE_RIGHT;
    if (right > X_RIGHT - 1) right = X_RIGHT - 1;
    if (left == 0 && $urandom_range(0, 1) == 0) left_slope = SLOPE_VERTICAL;
    for (int step = 0; step < length; step++) begin
      if (edge_x(left, step, left_slope) > edge_x(right, step, right_slope)) return 1'b0;
    end
    if (check_limits && !builder.fits(line, length, 2)) return 1'b0;
    builder.add_edge(left, line, length, left_slope);
    builder.add_edge(right, line, length, right_slope);
    return 1'b1;
  endfunction

  function automatic layer_model workload_tile(int target_edges);
    tile_builder builder;
    int          attempts;
    builder  = new();
    attempts = 0;
    while (builder.records.size() < target_edges && attempts < 40000) begin
      attempts++;
      void'(add_trapezoid(builder, 1'b1, 96));
    end
    return builder.finish();
  endfunction

  // Any content, limits ignored at times: lone edges, dense spans, full-height
  // and malformed edges, lines over the table size.
  function automatic layer_model random_tile();
    tile_builder builder;
    int          polygons;
    int          column;
    int          line;
    builder  = new(ACTIVE_EDGES + 12, 40);
    polygons = $urandom_range(20, 160);
    for (int i = 0; i < polygons; i++) void'(add_trapezoid(builder, $urandom_range(0, 7) != 0, $urandom_range(1, 4) == 1 ? 512 : 64));
    repeat ($urandom_range(0, 12)) begin
      line = $urandom_range(0, LINES - 1);
      if (builder.fits(line, 1, 1)) builder.add_edge($urandom_range(0, X_RIGHT - 1), line, $urandom_range(1, LINES - line), any_slope());
    end
    repeat ($urandom_range(0, 3)) begin
      line   = $urandom_range(0, LINES - 1);
      column = 16 * $urandom_range(0, SPANS - 1);
      repeat ($urandom_range(4, 20)) begin
        if (builder.fits(line, 8, 1)) builder.add_edge(column + $urandom_range(0, 15), line, $urandom_range(1, 8), any_slope());
      end
    end
    repeat ($urandom_range(0, 4)) begin
      line = $urandom_range(LINES - 40, LINES - 1);
      if (builder.fits(line, LINES - line, 1)) builder.add_edge($urandom_range(0, X_RIGHT - 1), line, $urandom_range(LINES - line, LINES), any_slope());
    end
    return builder.finish();
  endfunction

  // Waves that fill the table in entry order, retire one entry position of
  // every group first and then need each hole again, with one record more that
  // finds the table full. The long edges saturate at column 0 or at the right
  // boundary, and a last wave of malformed edges holds every entry at line 511.
  function automatic layer_model holes_tile(int first_position, int waves);
    logic [31:0] records[$];
    layer_model  model;
    int          line;
    int          position;
    int          column;
    logic [1:0]  slope;
    for (int wave = 0; wave < waves; wave++) begin
      line     = 8 + 120 * wave;
      position = (first_position + wave) % GROUP_SIZE;
      slope    = wave % 2 == 0 ? SLOPE_MINUS45 : SLOPE_PLUS45;
      for (int i = 0; i < ACTIVE_EDGES; i++) begin
        column = slope == SLOPE_MINUS45 ? i % 20 : X_RIGHT - 1 - i % 20;
        records.push_back(make_record(column, line, i % GROUP_SIZE == position ? 6 : 40, slope));
      end
      for (int i = 0; i < GROUPS; i++)
        records.push_back(make_record(240 * i + 19, line + 12, 8, slope_of(i + 1)));
      records.push_back(make_record(2001, line + 14, 4, SLOPE_VERTICAL));
    end
    for (int i = 0; i < ACTIVE_EDGES; i++) records.push_back(make_record(30 * i + 7, 470, 60, slope_of(i)));
    model = new();
    model.load(records, records.size());
    model.run();
    return model;
  endfunction

  function automatic logic [1:0] slope_of(int index);
    case (index % 3)
      0:       return SLOPE_VERTICAL;
      1:       return SLOPE_PLUS45;
      default: return SLOPE_MINUS45;
    endcase
  endfunction

  // COMPARISONS
  function automatic void compare_abutting(layer_model merged);
    logic [2047:0] expected;
    for (int line = 0; line < LINES; line++) begin
      expected = merged.coverage(line);
      if ((captured[0][line] & captured[1][line]) != '0)
        mismatch($sformatf("abutting line %0d: the two layers overlap on %0d pixels, first column %0d",
                           line, $countones(captured[0][line] & captured[1][line]),
                           first_one(captured[0][line] & captured[1][line])));
      if ((captured[0][line] | captured[1][line]) != expected)
        mismatch($sformatf("abutting line %0d: OR of the two layers differs from the merged polygons on %0d pixels, first column %0d",
                           line, $countones((captured[0][line] | captured[1][line]) ^ expected),
                           first_one((captured[0][line] | captured[1][line]) ^ expected)));
      if ((captured[0][line] ^ captured[1][line]) != expected)
        mismatch($sformatf("abutting line %0d: XOR of the two layers differs from the merged polygons", line));
      if (captured[2][line] != expected)
        mismatch($sformatf("abutting line %0d: both polygons in one layer differ from the merged polygons on %0d pixels, first column %0d",
                           line, $countones(captured[2][line] ^ expected), first_one(captured[2][line] ^ expected)));
    end
  endfunction

  function automatic int first_one(logic [2047:0] pixels);
    for (int column = 0; column < X_RIGHT; column++) if (pixels[column]) return column;
    return -1;
  endfunction

  // TESTS

  task automatic test_workload();
    layer_model tiles[$];
    tiles.push_back(workload_tile(400));
    tiles.push_back(workload_tile(400));
    foreach (tiles[i]) $display("workload tile %0d: %0d records", i, tiles[i].bank_count);
    foreach (tiles[i]) begin
      if (tiles[i].bank_count < 300) mismatch($sformatf("workload tile %0d holds only %0d records", i, tiles[i].bank_count));
      if (tiles[i].total_drops() != 0) mismatch($sformatf("workload tile %0d breaks the throughput condition", i));
    end
    run_tiles(tiles);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_boundaries();
    layer_model  tiles[$];
    layer_model  sparse[$];
    logic [31:0] records[$];
    layer_model  model;

    // full tile
    records = '{make_record(0, 0, 512, SLOPE_VERTICAL), make_record(0, 0, 512, SLOPE_RIGHT, 1'b1)};
    model   = new();
    model.load(records, records.size());
    tiles.push_back(model);

    // clipped at every side, and angled edges leaving the tile
    records = '{
      make_record(0, 0, 100, SLOPE_VERTICAL),      make_record(300, 0, 100, SLOPE_VERTICAL),
      make_record(1800, 0, 50, SLOPE_VERTICAL),    make_record(0, 0, 50, SLOPE_RIGHT),
      make_record(1000, 0, 30, SLOPE_VERTICAL),    make_record(2040, 0, 30, SLOPE_PLUS45),
      make_record(150, 100, 60, SLOPE_MINUS45),    make_record(400, 100, 60, SLOPE_MINUS45),
      make_record(30, 150, 80, SLOPE_MINUS45),     make_record(2020, 150, 80, SLOPE_PLUS45),
      make_record(5, 260, 40, SLOPE_MINUS45),      make_record(100, 260, 40, SLOPE_VERTICAL),
      make_record(2047, 300, 10, SLOPE_VERTICAL),  make_record(0, 300, 10, SLOPE_RIGHT),
      make_record(15, 320, 10, SLOPE_VERTICAL),    make_record(16, 320, 10, SLOPE_VERTICAL),
      make_record(31, 320, 10, SLOPE_VERTICAL),    make_record(2032, 320, 10, SLOPE_VERTICAL),
      make_record(0, 340, 20, SLOPE_VERTICAL),     make_record(0, 340, 20, SLOPE_MINUS45),
      make_record(2046, 340, 20, SLOPE_PLUS45),    make_record(0, 340, 20, SLOPE_RIGHT),
      make_record(0, 400, 112, SLOPE_VERTICAL),    make_record(60, 400, 112, SLOPE_MINUS45),
      make_record(1990, 450, 62, SLOPE_PLUS45),    make_record(0, 450, 62, SLOPE_RIGHT),
      make_record(700, 480, 100, SLOPE_VERTICAL),  make_record(900, 480, 100, SLOPE_PLUS45),
      make_record(500, 511, 1, SLOPE_VERTICAL),    make_record(600, 511, 1, SLOPE_VERTICAL)
    };
    model = new();
    model.load(records, records.size());
    tiles.push_back(model);

    // unclosed polygons: a lone edge, a lone right boundary, a lone edge leaving the tile
    records = '{
      make_record(0, 0, 1, SLOPE_VERTICAL),
      make_record(700, 20, 10, SLOPE_VERTICAL),
      make_record(0, 40, 2, SLOPE_RIGHT),
      make_record(2045, 60, 8, SLOPE_PLUS45),
      make_record(3, 80, 8, SLOPE_MINUS45),
      make_record(100, 200, 50, SLOPE_VERTICAL),   make_record(200, 200, 40, SLOPE_VERTICAL),
      make_record(1024, 511, 1, SLOPE_MINUS45)
    };
    model = new();
    model.load(records, records.size());
    tiles.push_back(model);

    foreach (tiles[t]) begin
      for (int line = 0; line < LINES; line++) begin
        if (t < 2 && tiles[t].odd_line(line)) mismatch($sformatf("boundary tile %0d line %0d is odd in the model", t, line));
      end
    end
    if (!tiles[2].odd_line(25) || !tiles[2].odd_line(41) || !tiles[2].odd_line(245) || tiles[2].odd_line(30))
      mismatch("odd-line cases of the model");
    run_tiles(tiles);

    // the mostly empty tile again with idle cycles after every fill, where busy must fall
    gap_extra = 9;
    sparse.push_back(tiles[2]);
    run_tiles(sparse);
    gap_extra = 0;
  endtask

  task automatic test_overflow();
    tile_builder builder;
    layer_model  tiles[$];
    int          waves;
    int          drops;

    builder = new(1000, 1000);
    // waves of 20 long edges until the table overflows, then a line that finds it full
    waves = ACTIVE_EDGES / 20 + 1;
    for (int wave = 0; wave < waves; wave++) begin
      for (int i = 0; i < 20; i++) builder.add_edge(40 * i + 7 * wave + (i % 3), 10 + wave, 100, any_slope());
    end
    for (int i = 0; i < 5; i++) builder.add_edge(1500 + 8 * i, 10 + waves, 20, SLOPE_VERTICAL);
    // a full table with every entry in one span, then in one group pattern
    for (int i = 0; i < ACTIVE_EDGES; i++) builder.add_edge(16 * 70 + (i % 16), 150, 10, SLOPE_VERTICAL);
    for (int i = 0; i < ACTIVE_EDGES; i++) builder.add_edge(i < 24 ? 0 : X_RIGHT - 1 - (i % 5), 170, 3, i % 7 == 0 ? SLOPE_RIGHT : SLOPE_VERTICAL);
    // more than 24 new edges on a line that fits the table
    for (int i = 0; i < 40; i++) builder.add_edge(50 * i + 3, 300, 30, any_slope());
    // more new edges on a line than entries, then inserts into the entries that retire first
    for (int i = 0; i < ACTIVE_EDGES + 12; i++) builder.add_edge(26 * i + 1, 400, 20 + i % 30, any_slope());
    for (int i = 0; i < 10; i++) builder.add_edge(1000 + 10 * i, 430, 5, SLOPE_MINUS45);
    for (int i = 0; i < 30; i++) builder.add_edge(60 * i + 9, 445, 3, SLOPE_PLUS45);
    tiles.push_back(builder.finish());

    // the next tile's line 0 overflows while line 511 of this one fills
    builder = new(1000, 1000);
    for (int i = 0; i < ACTIVE_EDGES + 8; i++) builder.add_edge(28 * i + (i % 11), 0, i < 30 ? 512 : 4, any_slope());
    for (int i = 0; i < 30; i++) builder.add_edge(60 * i + 20, 4, 10, SLOPE_VERTICAL);
    tiles.push_back(builder.finish());

    drops = 0;
    for (int wave = 0; wave < waves; wave++) drops += tiles[0].overflow_drops(10 + wave);
    if (drops != 20 * waves - ACTIVE_EDGES || tiles[0].overflow_drops(10 + waves) != 5 || tiles[0].overflow_drops(400) != 12)
      mismatch("overflow cases of the model");
    if (tiles[1].overflow_drops(0) != 8) mismatch("line 0 overflow case of the model");

    // a hole at every entry position of every group, refilled up to the last entry
    tiles.push_back(holes_tile(0, 4));
    tiles.push_back(holes_tile(4, 4));
    for (int t = 2; t < 4; t++) begin
      for (int wave = 0; wave < 4; wave++) begin
        if (tiles[t].active_count(20 + 120 * wave) != ACTIVE_EDGES || tiles[t].overflow_drops(20 + 120 * wave) != 0 ||
            tiles[t].overflow_drops(22 + 120 * wave) != 1)
          mismatch($sformatf("hole case %0d of the model", 4 * (t - 2) + wave));
      end
      if (tiles[t].active_count(511) != ACTIVE_EDGES) mismatch("malformed wave of the model");
    end
    run_tiles(tiles);
  endtask

  // Pairs of polygons sharing one edge, for every slope of the left, shared
  // and right edges, and pairs stacked on a line boundary.
  task automatic test_abutting();
    logic [31:0] left[$];
    logic [31:0] right[$];
    logic [31:0] merged[$];
    logic [31:0] both[$];
    layer_model  tiles[$];
    layer_model  merged_model;
    logic [1:0]  slopes[3] = '{SLOPE_VERTICAL, SLOPE_PLUS45, SLOPE_MINUS45};
    int          combination;
    int          band;
    int          column;
    int          line;
    logic [31:0] outer_left;
    logic [31:0] shared;
    logic [31:0] outer_right;

    combination = 0;
    foreach (slopes[a]) foreach (slopes[b]) foreach (slopes[c]) begin
      band        = combination / 9;
      column      = 224 * (combination % 9);
      line        = 20 + 160 * band + 12 * (combination % 9);
      outer_left  = make_record(column + 40, line, 34, slopes[a]);
      shared      = make_record(column + 112, line, 34, slopes[b]);
      outer_right = make_record(column + 184, line, 34, slopes[c]);
      left.push_back(outer_left);
      left.push_back(shared);
      right.push_back(shared);
      right.push_back(outer_right);
      merged.push_back(outer_left);
      merged.push_back(outer_right);
      combination++;
    end

    // stacked on a line boundary
    left.push_back(make_record(100, 0, 10, SLOPE_VERTICAL));
    left.push_back(make_record(300, 0, 10, SLOPE_VERTICAL));
    right.push_back(make_record(100, 10, 10, SLOPE_VERTICAL));
    right.push_back(make_record(300, 10, 10, SLOPE_VERTICAL));
    merged.push_back(make_record(100, 0, 20, SLOPE_VERTICAL));
    merged.push_back(make_record(300, 0, 20, SLOPE_VERTICAL));
    left.push_back(make_record(700, 0, 10, SLOPE_MINUS45));
    left.push_back(make_record(900, 0, 10, SLOPE_PLUS45));
    right.push_back(make_record(690, 10, 10, SLOPE_MINUS45));
    right.push_back(make_record(910, 10, 10, SLOPE_PLUS45));
    merged.push_back(make_record(700, 0, 20, SLOPE_MINUS45));
    merged.push_back(make_record(900, 0, 20, SLOPE_PLUS45));

    // shared edge leaving the tile on the right, and reaching the right boundary
    left.push_back(make_record(1980, 0, 12, SLOPE_VERTICAL));
    left.push_back(make_record(2040, 0, 12, SLOPE_PLUS45));
    right.push_back(make_record(2040, 0, 12, SLOPE_PLUS45));
    right.push_back(make_record(0, 0, 12, SLOPE_RIGHT));
    merged.push_back(make_record(1980, 0, 12, SLOPE_VERTICAL));
    merged.push_back(make_record(0, 0, 12, SLOPE_RIGHT));
    left.push_back(make_record(1900, 500, 12, SLOPE_VERTICAL));
    left.push_back(make_record(1950, 500, 12, SLOPE_PLUS45));
    right.push_back(make_record(1950, 500, 12, SLOPE_PLUS45));
    right.push_back(make_record(0, 500, 12, SLOPE_RIGHT));
    merged.push_back(make_record(1900, 500, 12, SLOPE_VERTICAL));
    merged.push_back(make_record(0, 500, 12, SLOPE_RIGHT));

    // shared edge leaving the tile on the left
    left.push_back(make_record(0, 500, 12, SLOPE_VERTICAL));
    left.push_back(make_record(5, 500, 12, SLOPE_MINUS45));
    right.push_back(make_record(5, 500, 12, SLOPE_MINUS45));
    right.push_back(make_record(60, 500, 12, SLOPE_VERTICAL));
    merged.push_back(make_record(0, 500, 12, SLOPE_VERTICAL));
    merged.push_back(make_record(60, 500, 12, SLOPE_VERTICAL));

    foreach (left[i]) both.push_back(left[i]);
    foreach (right[i]) both.push_back(right[i]);
    tiles.push_back(sorted_model(left));
    tiles.push_back(sorted_model(right));
    tiles.push_back(sorted_model(both));
    merged_model = sorted_model(merged);
    run_tiles(tiles, '{0, 1, 2});
    compare_abutting(merged_model);
  endtask

  function automatic layer_model sorted_model(logic [31:0] records[$]);
    tile_builder builder;
    builder = new(1000, 1000);
    foreach (records[i]) builder.add(records[i]);
    return builder.finish();
  endfunction

  // Long edges for line 0 of a tile that seq_tile_start alone then abandons.
  task automatic abandon_while_idle(int count);
    logic [31:0] abandoned[$];
    int          flush_cycle;
    int          first;
    for (int i = 0; i < count; i++) abandoned.push_back(make_record(150 * i + 11, 0, 512, any_slope()));
    foreach (abandoned[i]) drive(1'b0, 1'b0, 1'b1, abandoned[i]);
    first = cycle - count + 1;
    idle(6);
    add_busy(first + 4, cycle - 1, 1'b1, "abandoned records pending");
    flush();
    flush_cycle = cycle;
    idle(30);
    add_busy(flush_cycle + 5, cycle - 1, 1'b0, "after the flush while idle");
  endtask

  task automatic test_flush();
    logic [31:0] partial[$];
    layer_model  tiles[$];
    layer_model  empty;
    logic [31:0] none[$];

    abandon_while_idle(12);

    // a tile, then one abandoned during its line 511, then the empty tile that follows
    tiles.push_back(workload_tile(200));
    empty = new();
    empty.load(none, 0);
    tiles.push_back(empty);
    for (int i = 0; i < 20; i++) partial.push_back(make_record(97 * i + 5, 0, 40 + i, any_slope()));
    run_tiles(tiles, '{-1, -1}, '{1'b0, 1'b1}, partial);

    reset_during_fill();
  endtask

  // Long edges in the table and line 0 half filled when the reset comes.
  task automatic reset_during_fill();
    logic [31:0] records[$];
    layer_model  model;
    for (int i = 0; i < 6; i++) records.push_back(make_record(200 * i + 30, 0, 512, slope_of(i)));
    model = new();
    model.load(records, records.size());
    model.run();
    lead_in(model, tile_count);
    start_line(model, tile_count, 0, -1);
    idle(60);
    #(period_ns / 4.0);
    check_segment(cycle);
    tile_count++;
    apply_reset(4);
  endtask

  task automatic test_random();
    layer_model tiles[$];
    int         stop_line;
    int         reset_cycle;

    gap_jitter     = 1'b1;
    spread_records = 1'b1;
    tiles.push_back(random_tile());
    tiles.push_back(random_tile());
    run_tiles(tiles);

    // a reset in the middle of a tile
    tiles.delete();
    tiles.push_back(random_tile());
    stop_line = $urandom_range(1, 300);
    lead_in(tiles[0], tile_count);
    for (int line = 0; line < stop_line; line++)
      play_line(tiles[0], tile_count, line, -1, tiles[0].sent_records(line + 1), tile_count, line + 1,
                tiles[0].overflow_drops(line + 1), 1'b0);
    idle($urandom_range(0, 100));
    #($urandom_range(1, 9) * period_ns / 10.0);
    reset_cycle = cycle;
    check_segment(reset_cycle);
    tile_count++;
    apply_reset($urandom_range(2, 6));

    if ($urandom_range(0, 1) == 1) abandon_while_idle($urandom_range(1, 13));
    tiles.delete();
    tiles.push_back(random_tile());
    run_tiles(tiles);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("layer_engine_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) pix_clk = ~pix_clk;
      begin
        #(period_ns * SPANS * WATCHDOG_LINES);
        $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
        $error("watchdog");
        $finish;
      end
    join_none

    apply_reset(8);
    case (test_name)
      "workload":   test_workload();
      "boundaries": test_boundaries();
      "overflow":   test_overflow();
      "abutting":   test_abutting();
      "flush":      test_flush();
      "random":     test_random();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
    check_segment(cycle + 1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
