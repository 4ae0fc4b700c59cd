// Hand-computed cases for the reference model.
module car_model_selftest;

  import car_pkg::*;
  import car_model_pkg::*;

  int failures = 0;

  task automatic expect_equal(string name, longint got, longint expected);
    if (got != expected) begin
      failures++;
      $error("%s: expected %0d, got %0d", name, expected, got);
    end
  endtask

  task automatic expect_bits(string name, logic [2047:0] got, logic [2047:0] expected);
    if (got !== expected) begin
      failures++;
      $error("%s: coverage differs, %0d pixels set, %0d expected", name, $countones(got), $countones(expected));
    end
  endtask

  // pixels first to last - 1 set
  function automatic logic [2047:0] run_of(int first, int last);
    logic [2047:0] pixels;
    pixels = '0;
    for (int column = first; column < last; column++) pixels[column] = 1'b1;
    return pixels;
  endfunction

  function automatic layer_model model_of(logic [31:0] records[$], int capacity = ACTIVE_EDGES);
    layer_model model;
    model = new(capacity);
    model.load(records, records.size());
    model.run();
    return model;
  endfunction

  initial begin
    logic [31:0]   records[$];
    logic [31:0]   left[$];
    logic [31:0]   right[$];
    logic [31:0]   merged[$];
    layer_model    model;
    layer_model    model_left;
    layer_model    model_right;
    layer_model    model_merged;
    logic [2047:0] expected;

    // FULL TILE
    records = '{make_record(0, 0, 512, SLOPE_VERTICAL), make_record(0, 0, 512, SLOPE_RIGHT)};
    expect_equal("full tile length field", records[0][28:20], 511);
    model = model_of(records);
    for (int line = 0; line < LINES; line++) begin
      expect_bits($sformatf("full tile line %0d", line), model.coverage(line), {2048{1'b1}});
      expect_equal($sformatf("full tile odd %0d", line), model.odd_line(line), 0);
      expect_equal($sformatf("full tile active %0d", line), model.active_count(line), 2);
    end

    // RIGHT BOUNDARY ALONE
    records = '{make_record(100, 0, 512, SLOPE_RIGHT)};
    model = model_of(records);
    expect_bits("right boundary alone", model.coverage(300), '0);
    expect_equal("right boundary alone odd", model.odd_line(300), 1);

    // EDGE AT COLUMN 0
    records = '{make_record(0, 7, 1, SLOPE_VERTICAL)};
    model = model_of(records);
    expect_bits("column 0 edge", model.coverage(7), {2048{1'b1}});
    expect_bits("column 0 edge next line", model.coverage(8), '0);
    expect_bits("column 0 edge line before", model.coverage(6), '0);
    expect_equal("column 0 edge odd", model.odd_line(7), 1);
    expect_equal("column 0 edge even after", model.odd_line(8), 0);

    // ABUTTING RECTANGLES
    left   = '{make_record(100, 10, 10, SLOPE_VERTICAL), make_record(200, 10, 10, SLOPE_VERTICAL)};
    right  = '{make_record(200, 10, 10, SLOPE_VERTICAL), make_record(300, 10, 10, SLOPE_VERTICAL)};
    merged = '{make_record(100, 10, 10, SLOPE_VERTICAL), make_record(200, 10, 10, SLOPE_VERTICAL),
               make_record(200, 10, 10, SLOPE_VERTICAL), make_record(300, 10, 10, SLOPE_VERTICAL)};
    model_left   = model_of(left);
    model_right  = model_of(right);
    model_merged = model_of(merged);
    expect_bits("abutting left", model_left.coverage(10), run_of(100, 200));
    expect_bits("abutting right", model_right.coverage(19), run_of(200, 300));
    expect_bits("abutting overlap", model_left.coverage(15) & model_right.coverage(15), '0);
    expect_bits("abutting union", model_left.coverage(15) | model_right.coverage(15), run_of(100, 300));
    expect_bits("abutting one layer", model_merged.coverage(15), run_of(100, 300));
    expect_bits("abutting after", model_merged.coverage(20), '0);
    expect_bits("abutting before", model_merged.coverage(9), '0);

    // ABUTTING ALONG A -45 EDGE
    left  = '{make_record(100, 40, 30, SLOPE_PLUS45), make_record(300, 40, 30, SLOPE_MINUS45)};
    right = '{make_record(300, 40, 30, SLOPE_MINUS45), make_record(500, 40, 30, SLOPE_VERTICAL)};
    model_left  = model_of(left);
    model_right = model_of(right);
    expect_bits("angled abutting left", model_left.coverage(50), run_of(110, 290));
    expect_bits("angled abutting right", model_right.coverage(50), run_of(290, 500));
    expect_bits("angled abutting last line", model_left.coverage(69) | model_right.coverage(69), run_of(129, 500));

    // EDGES LEAVING BOTH SIDES
    // a -45 left edge from column 10 and a +45 right edge from column 2040, lines 0 to 29
    records = '{make_record(10, 0, 30, SLOPE_MINUS45), make_record(2040, 0, 30, SLOPE_PLUS45)};
    model = model_of(records);
    expect_bits("leaving line 0", model.coverage(0), run_of(10, 2040));
    expect_bits("leaving line 7", model.coverage(7), run_of(3, 2047));
    expect_bits("leaving line 8", model.coverage(8), run_of(2, 2048));
    expect_bits("leaving line 10", model.coverage(10), run_of(0, 2048));
    expect_bits("leaving line 11", model.coverage(11), run_of(0, 2048));
    expect_bits("leaving line 29", model.coverage(29), run_of(0, 2048));
    expect_bits("leaving line 30", model.coverage(30), '0);
    for (int line = 0; line < 30; line++) begin
      expect_equal($sformatf("leaving odd %0d", line), model.odd_line(line), 0);
    end
    expect_equal("leaving saturated right", record_x(records[1], 29), 2048);
    expect_equal("leaving saturated left", record_x(records[0], 29), 0);

    // a lone +45 edge reaching 2048 toggles nothing from then on
    records = '{make_record(2046, 100, 5, SLOPE_PLUS45)};
    model = model_of(records);
    expect_bits("lone +45 line 100", model.coverage(100), run_of(2046, 2048));
    expect_bits("lone +45 line 101", model.coverage(101), run_of(2047, 2048));
    expect_bits("lone +45 line 102", model.coverage(102), '0);
    expect_bits("lone +45 line 104", model.coverage(104), '0);
    expect_equal("lone +45 odd", model.odd_line(104), 1);

    // MALFORMED EDGE
    records = '{make_record(500, 500, 50, SLOPE_VERTICAL), make_record(600, 500, 50, SLOPE_VERTICAL)};
    model = model_of(records);
    expect_bits("malformed line 511", model.coverage(511), run_of(500, 600));
    expect_equal("malformed active 511", model.active_count(511), 2);

    // OVERFLOW AT CAPACITY
    records.delete();
    for (int index = 0; index < 6; index++) records.push_back(make_record(100 * (index + 1), 5, 10, SLOPE_VERTICAL));
    records.push_back(make_record(50, 6, 1, SLOPE_VERTICAL));
    records.push_back(make_record(20, 15, 1, SLOPE_VERTICAL));
    records.push_back(make_record(30, 15, 1, SLOPE_VERTICAL));
    model = model_of(records, 4);
    expect_equal("overflow drops line 5", model.overflow_drops(5), 2);
    expect_equal("overflow drops line 6", model.overflow_drops(6), 1);
    expect_equal("overflow drops line 15", model.overflow_drops(15), 0);
    expect_equal("overflow total", model.total_drops(), 3);
    expect_bits("overflow line 5", model.coverage(5), run_of(100, 200) | run_of(300, 400));
    expect_bits("overflow line 14", model.coverage(14), run_of(100, 200) | run_of(300, 400));
    expect_bits("overflow line 15", model.coverage(15), run_of(20, 30));
    expect_equal("overflow active 14", model.active_count(14), 4);

    // LOADER ORDER AND LATE RECORDS
    records = '{make_record(10, 3, 1, SLOPE_VERTICAL), make_record(20, 5, 1, SLOPE_VERTICAL),
                make_record(30, 4, 1, SLOPE_VERTICAL), make_record(40, 6, 1, SLOPE_VERTICAL),
                make_record(50, 7, 1, SLOPE_VERTICAL), make_record(60, 7, 1, SLOPE_VERTICAL),
                make_record(70, 7, 1, SLOPE_VERTICAL), make_record(80, 8, 1, SLOPE_VERTICAL)};
    model = new();
    model.slots_per_line = 2;
    model.load(records, records.size());
    model.run();
    expect_equal("order errors", model.order_errors(), 1);
    expect_equal("late records", model.late_records(), 1);
    expect_equal("sent line 4", model.sent_records(4).size(), 0);
    expect_equal("sent line 7", model.sent_records(7).size(), 2);
    expect_bits("late line 7", model.coverage(7), run_of(50, 60));

    // count beyond 512 and beyond the bank
    records = '{make_record(10, 3, 1, SLOPE_VERTICAL), make_record(20, 3, 1, SLOPE_VERTICAL)};
    model = new();
    model.load(records, 1000);
    expect_bits("count clipped", model.coverage(3), run_of(10, 20));
    model.load(records, 1);
    expect_bits("count one", model.coverage(3), run_of(10, 2048));

    // REGION CODE
    expect_equal("default table", default_table(), 48'h924924_6DB488);
    expect_equal("code none", region_code(default_table(), 4'b0000), 0);
    expect_equal("code layer 0", region_code(default_table(), 4'b0001), 1);
    expect_equal("code layers 0 and 2", region_code(default_table(), 4'b0101), 3);
    expect_equal("code all", region_code(default_table(), 4'b1111), 4);
    expect_equal("code custom", region_code(48'h5 << 27, 4'b1001), 5);

    if (failures == 0) $display("MODEL SELFTEST PASS");
    else $display("MODEL SELFTEST FAIL %0d", failures);
    $finish;
  end

endmodule
