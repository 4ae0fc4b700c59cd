// Address map, bus types, stimulus builders and expectations of the top-level testbench.
package car_tb_pkg;

  // ADDRESS MAP
  localparam logic [14:0] REG_BASE            = 15'h4000;
  localparam int          REG_COMMIT          = 'h00;
  localparam int          REG_STATUS          = 'h04;
  localparam int          REG_FLAGS           = 'h08;
  localparam int          REG_BIST_CONTROL    = 'h0C;
  localparam int          REG_BIST_RESULT     = 'h10;
  localparam int          REG_BIST_FAIL_ADDR  = 'h20;
  localparam int          REG_EDGE_COUNT      = 'h40;
  localparam int          REG_TABLE_LO        = 'h60;
  localparam int          REG_TABLE_HI        = 'h64;

  localparam logic [31:0] TABLE_LO_RESET      = 32'h006D_B488;
  localparam logic [31:0] TABLE_HI_RESET      = 32'h0092_4924;

  // STATUS FIELDS
  localparam int STATUS_COMMIT_BUSY  = 8;
  localparam int STATUS_PIX_RESET    = 9;
  localparam int STATUS_BIST         = 10;
  localparam int STATUS_TILE_ACTIVE  = 11;
  localparam int STATUS_REFILL_WAIT  = 12;
  localparam int STATUS_ENGINE_BUSY  = 13;

  // FLAGS FIELDS
  localparam int FLAG_UNDERRUN       = 0;
  localparam int FLAG_LINE_EARLY     = 1;
  localparam int FLAG_LINE_OUTSIDE   = 2;
  localparam int FLAG_TILE_IGNORED   = 3;
  localparam int FLAG_STROBE_IN_BIST = 4;
  localparam int FLAG_BIST_REFUSED   = 5;
  localparam int FLAG_BUS_ERROR      = 6;
  localparam int FLAG_OVERFLOW       = 8;
  localparam int FLAG_ODD_LINE       = 12;
  localparam int FLAG_ORDER_ERROR    = 16;
  localparam int FLAG_LATE           = 20;

  // AHB-LITE
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [2:0] HSIZE_BYTE     = 3'd0;
  localparam logic [2:0] HSIZE_HALFWORD = 3'd1;
  localparam logic [2:0] HSIZE_WORD     = 3'd2;

  typedef enum int {EXPECT_OKAY, EXPECT_ERROR, EXPECT_ANY} response_t;

  typedef struct {
    logic        write;
    logic [14:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } ahb_transfer_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;   // cut by hresetn before its data phase ended
    int          waits;
  } ahb_result_t;

  function automatic logic [14:0] register_address(int offset);
    return REG_BASE | 15'(offset);
  endfunction

  function automatic logic [14:0] window_address(int sram, int word, int byte_offset = 0);
    return 15'((sram << 11) | (word << 2) | byte_offset);
  endfunction

  // SRAMs 2*layer+bank of one bank
  function automatic logic [7:0] bank_mask(int bank);
    return 8'h55 << bank;
  endfunction

  function automatic logic [47:0] table_from_codes(logic [2:0] codes[16]);
    logic [47:0] table_bits;
    for (int index = 0; index < 16; index++) table_bits[3 * index +: 3] = codes[index];
    return table_bits;
  endfunction

  // RANDOM NUMBERS
  // A private xorshift generator gives the same stimulus in every simulator.
  class tb_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  function automatic int text_hash(string text);
    int hash;
    hash = 17;
    for (int i = 0; i < text.len(); i++) hash = (hash * 31 + int'(text[i])) & 32'h7FFF_FFFF;
    return hash;
  endfunction

  // EDGE LISTS
  // One layer's records for one tile, with the per-line counts that the
  // throughput condition limits.
  class layer_image;
    logic [31:0] records[$];
    int          active[car_pkg::LINES];
    int          starts[car_pkg::LINES];

    function new();
      foreach (active[line]) begin
        active[line] = 0;
        starts[line] = 0;
      end
    endfunction

    function void add_edge(int column, int line, int length, logic [1:0] slope, bit polarity = 1'b0);
      records.push_back(car_model_pkg::make_record(column, line, length, slope, polarity));
      starts[line]++;
      for (int y = line; y < line + length && y < car_pkg::LINES; y++) active[y]++;
    endfunction

    // Left and right edge of a polygon over lines first..first+height-1. A right
    // edge at column 2048 becomes a right-boundary record.
    function void add_polygon(int first, int height, int left, logic [1:0] left_slope,
                              int right, logic [1:0] right_slope, int right_field = 0);
      add_edge(left, first, height, left_slope, 1'b0);
      if (right >= car_pkg::X_RIGHT) add_edge(right_field, first, height, car_pkg::SLOPE_RIGHT, 1'b1);
      else add_edge(right, first, height, right_slope, 1'b1);
    endfunction

    // whether a polygon still meets the throughput condition
    function bit fits(int first, int height, int max_active, int max_new, int max_records);
      if (records.size() + 2 > max_records) return 1'b0;
      if (starts[first] + 2 > max_new) return 1'b0;
      for (int y = first; y < first + height && y < car_pkg::LINES; y++) begin
        if (active[y] + 2 > max_active) return 1'b0;
      end
      return 1'b1;
    endfunction

    // stable insertion sort by start line, as the host writes the records
    function void sort_by_line();
      logic [31:0] record;
      int          position;
      for (int i = 1; i < records.size(); i++) begin
        record   = records[i];
        position = i;
        while (position > 0 && records[position - 1][19:11] > record[19:11]) begin
          records[position] = records[position - 1];
          position--;
        end
        records[position] = record;
      end
    endfunction
  endclass

  // x of a polygon side on a line, as the engine steps it
  function automatic int side_x(int start, logic [1:0] slope, int step);
    int x;
    case (slope)
      car_pkg::SLOPE_PLUS45:  x = start + step;
      car_pkg::SLOPE_MINUS45: x = start - step;
      default:                x = start;
    endcase
    if (x < 0) x = 0;
    if (x > car_pkg::X_RIGHT) x = car_pkg::X_RIGHT;
    return x;
  endfunction

  // EXPECTATIONS
  // What one tile strobe should render: a committed bank, an empty tile, or
  // (where a race decides) either of the two.
  class tile_plan;
    int                        id;
    int                        bank;        // -1: empty tile
    bit                        either;      // bank or empty, decided by line 0
    bit                        optional;    // a race may leave the tile out
    bit                        resolved;
    car_model_pkg::layer_model layers[car_pkg::LAYERS];
    logic [47:0]               table_bits;
    int                        lines_seen;
    // segments [start, end) with one code each, checked beside the model
    int                        segment_start[int][$];
    int                        segment_end[int][$];
    int                        segment_code[int][$];

    function new(int id, int bank, logic [47:0] table_bits);
      this.id         = id;
      this.bank       = bank;
      this.either     = 1'b0;
      this.optional   = 1'b0;
      this.resolved   = (bank < 0);
      this.table_bits = table_bits;
      this.lines_seen = 0;
    endfunction

    function bit is_empty();
      return bank < 0;
    endfunction

    function logic [2:0] code(logic [2047:0] coverage[car_pkg::LAYERS], int pixel);
      return car_model_pkg::region_code(table_bits, {coverage[3][pixel], coverage[2][pixel],
                                                     coverage[1][pixel], coverage[0][pixel]});
    endfunction

    // the expected line, block by block
    function void expected_line(int line, bit as_empty, output logic [47:0] blocks[car_pkg::SPANS]);
      logic [2047:0] coverage[car_pkg::LAYERS];
      // Coverage is cleared first and filled in a loop of its own, because one
      // simulator evaluated both arms of an if here and followed the null layers
      // of an empty tile.
      for (int layer = 0; layer < car_pkg::LAYERS; layer++) coverage[layer] = '0;
      if (!as_empty) begin
        for (int layer = 0; layer < car_pkg::LAYERS; layer++) coverage[layer] = layers[layer].coverage(line);
      end
      for (int span = 0; span < car_pkg::SPANS; span++) begin
        for (int pixel = 0; pixel < car_pkg::PIXELS_PER_SPAN; pixel++) begin
          blocks[span][3 * pixel +: 3] = code(coverage, car_pkg::PIXELS_PER_SPAN * span + pixel);
        end
      end
    endfunction

    function void add_segment(int line, int start, int stop, int code);
      segment_start[line].push_back(start);
      segment_end[line].push_back(stop);
      segment_code[line].push_back(code);
    endfunction
  endclass

  // One accepted line strobe and the edge at which the input register took it.
  class line_expect;
    tile_plan plan;
    int       line;
    longint   strobe_edge;

    function new(tile_plan plan, int line, longint strobe_edge);
      this.plan        = plan;
      this.line        = line;
      this.strobe_edge = strobe_edge;
    endfunction
  endclass

endpackage
