// Reference model of one layer's tile and of the region code lookup.
package car_model_pkg;

  typedef logic [31:0] record_queue_t[$];
  typedef int          int_queue_t[$];

  // RECORD FIELDS

  function automatic int record_column(logic [31:0] record);
    return int'(record[10:0]);
  endfunction

  function automatic int record_line(logic [31:0] record);
    return int'(record[19:11]);
  endfunction

  function automatic int record_length(logic [31:0] record);
    return int'(record[28:20]) + 1;
  endfunction

  function automatic logic [1:0] record_slope(logic [31:0] record);
    return record[30:29];
  endfunction

  // Length is in lines (1 to 512) and is stored as length - 1.
  function automatic logic [31:0] make_record(int column, int line, int length,
                                              logic [1:0] slope, bit polarity = 1'b0);
    logic [31:0] record;
    record[10:0]  = 11'(column);
    record[19:11] = 9'(line);
    record[28:20] = 9'(length - 1);
    record[30:29] = slope;
    record[31]    = polarity;
    return record;
  endfunction

  // x of an edge on a given line of its span, saturated at 0 and X_RIGHT
  function automatic int record_x(logic [31:0] record, int line);
    int step;
    int x;
    step = line - record_line(record);
    case (record_slope(record))
      car_pkg::SLOPE_PLUS45:  x = record_column(record) + step;
      car_pkg::SLOPE_MINUS45: x = record_column(record) - step;
      car_pkg::SLOPE_RIGHT:   x = car_pkg::X_RIGHT;
      default:                x = record_column(record);
    endcase
    if (x < 0) x = 0;
    if (x > car_pkg::X_RIGHT) x = car_pkg::X_RIGHT;
    return x;
  endfunction

  // EVEN-ODD FILL

  function automatic logic [2047:0] fill_line(int_queue_t crossings);
    logic [2047:0] toggles;
    logic [2047:0] pixels;
    logic          parity;
    toggles = '0;
    foreach (crossings[i]) begin
      if (crossings[i] < car_pkg::X_RIGHT) toggles[crossings[i]] = ~toggles[crossings[i]];
    end
    parity = 1'b0;
    for (int column = 0; column < car_pkg::X_RIGHT; column++) begin
      parity         = parity ^ toggles[column];
      pixels[column] = parity;
    end
    return pixels;
  endfunction

  // LAYER TILE
  class layer_model;

    int capacity;
    int slots_per_line;                       // 0: the loader sends every record in time
    logic [31:0] bank[$];
    int bank_count;

    logic [31:0] sent[car_pkg::LINES][$];     // records reaching the engine, by target line
    int          fill_x[car_pkg::LINES][$];   // x of every valid fill-bank entry
    int          drops[car_pkg::LINES];
    int          order_error_count;
    int          late_count;
    bit          ran;

    function new(int capacity = car_pkg::ACTIVE_EDGES);
      this.capacity       = capacity;
      this.slots_per_line = 0;
      this.bank_count     = 0;
      clear_results();
    endfunction

    function void clear_results();
      for (int line = 0; line < car_pkg::LINES; line++) begin
        sent[line].delete();
        fill_x[line].delete();
        drops[line] = 0;
      end
      order_error_count = 0;
      late_count        = 0;
      ran               = 1'b0;
    endfunction

    // Counts above 512 act as 512, and a count beyond the queue reads only the queue.
    function void load(logic [31:0] records[$], int count);
      bank.delete();
      foreach (records[i]) bank.push_back(records[i]);
      bank_count = count;
      if (bank_count > car_pkg::LINES) bank_count = car_pkg::LINES;
      if (bank_count > bank.size()) bank_count = bank.size();
      if (bank_count < 0) bank_count = 0;
      clear_results();
    endfunction

    // LOADER
    // The order check compares with the largest start line read so far, so a
    // dropped out-of-order record does not lower the bar for the records after it.
    local function void run_loader();
      int position;
      int previous;
      int start;
      int sent_now;
      position = 0;
      previous = 0;
      for (int target = 0; target < car_pkg::LINES; target++) begin
        sent_now = 0;
        while (position < bank_count) begin
          start = record_line(bank[position]);
          if (start < previous) begin
            order_error_count++;
            position++;
          end else begin
            previous = start;
            if (start < target) begin
              late_count++;
              position++;
            end else if (start > target) begin
              break;
            end else if (slots_per_line > 0 && target > 0 && sent_now >= slots_per_line) begin
              break;
            end else begin
              sent[target].push_back(bank[position]);
              sent_now++;
              position++;
            end
          end
        end
      end
    endfunction

    // ENGINE
    local function void run_engine();
      int          entry_x[$];
      int          entry_remaining[$];
      logic [1:0]  entry_slope[$];
      int          kept_x[$];
      int          kept_remaining[$];
      logic [1:0]  kept_slope[$];
      logic [31:0] record;
      logic [31:0] arriving[$];

      for (int line = -1; line < car_pkg::LINES; line++) begin
        if (line >= 0) begin

          // fill bank load
          foreach (entry_x[i]) fill_x[line].push_back(entry_x[i]);

          // step and retire
          kept_x.delete();
          kept_remaining.delete();
          kept_slope.delete();
          if (line < car_pkg::LINES - 1) begin
            foreach (entry_x[i]) begin
              if (entry_remaining[i] > 0) begin
                kept_remaining.push_back(entry_remaining[i] - 1);
                kept_slope.push_back(entry_slope[i]);
                case (entry_slope[i])
                  car_pkg::SLOPE_PLUS45:  kept_x.push_back(entry_x[i] < car_pkg::X_RIGHT ? entry_x[i] + 1 : car_pkg::X_RIGHT);
                  car_pkg::SLOPE_MINUS45: kept_x.push_back(entry_x[i] > 0 ? entry_x[i] - 1 : 0);
                  default:                kept_x.push_back(entry_x[i]);
                endcase
              end
            end
          end
          entry_x         = kept_x;
          entry_remaining = kept_remaining;
          entry_slope     = kept_slope;
        end

        // inserts for the next line
        if (line < car_pkg::LINES - 1) begin
          arriving = sent[line + 1];
          foreach (arriving[i]) begin
            record = arriving[i];
            if (entry_x.size() < capacity) begin
              entry_x.push_back(record_slope(record) == car_pkg::SLOPE_RIGHT ? car_pkg::X_RIGHT : record_column(record));
              entry_remaining.push_back(record_length(record) - 1);
              entry_slope.push_back(record_slope(record));
            end else begin
              drops[line + 1]++;
            end
          end
        end
      end
    endfunction

    function void run();
      clear_results();
      run_loader();
      run_engine();
      ran = 1'b1;
    endfunction

    // RESULTS

    function logic [2047:0] coverage(int line);
      if (!ran) run();
      return fill_line(fill_x[line]);
    endfunction

    function bit odd_line(int line);
      if (!ran) run();
      return fill_x[line].size() % 2 == 1;
    endfunction

    function int overflow_drops(int line);
      if (!ran) run();
      return drops[line];
    endfunction

    function int order_errors();
      if (!ran) run();
      return order_error_count;
    endfunction

    function int late_records();
      if (!ran) run();
      return late_count;
    endfunction

    function int total_drops();
      int total;
      if (!ran) run();
      total = 0;
      foreach (drops[line]) total += drops[line];
      return total;
    endfunction

    function int active_count(int line);
      if (!ran) run();
      return fill_x[line].size();
    endfunction

    function record_queue_t sent_records(int line);
      if (!ran) run();
      return sent[line];
    endfunction

    function int_queue_t crossings(int line);
      if (!ran) run();
      return fill_x[line];
    endfunction

  endclass

  // REGION CODE

  function automatic logic [2:0] region_code(logic [47:0] table_bits, logic [3:0] layer_bits);
    return table_bits[3 * layer_bits +: 3];
  endfunction

  // Layer 3 has the highest priority, codes 4 to 1, and 0 for no layer.
  function automatic logic [47:0] default_table();
    logic [47:0] table_bits;
    logic [2:0]  code;
    for (int index = 0; index < 16; index++) begin
      if (index[3])      code = 3'd4;
      else if (index[2]) code = 3'd3;
      else if (index[1]) code = 3'd2;
      else if (index[0]) code = 3'd1;
      else               code = 3'd0;
      table_bits[3 * index +: 3] = code;
    end
    return table_bits;
  endfunction

endpackage
