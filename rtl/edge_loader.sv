// Streams one layer's sorted edge records from its render bank into the layer engine.
module edge_loader
  import car_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        ld_start,
  input  logic        ld_bank,
  input  logic [9:0]  ld_count,
  input  logic        ld_abort,
  input  logic        ld_next_line,
  output logic        ld_ready,
  output logic [1:0]  rd_en,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_data_b0,
  input  logic [31:0] rd_data_b1,
  output logic        edge_valid,
  output logic [31:0] edge_record,
  output logic        evt_order_error,
  output logic        evt_late
);

  localparam logic [9:0] MAX_RECORDS = 10'(LINES);

  logic        active;
  logic        bank;
  logic [9:0]  record_limit;
  logic [9:0]  next_address;     // next record to request
  logic [9:0]  decide_address;   // record in the capture register when read_tag[1]
  logic        read_issued;      // request register holds a read
  logic [1:0]  read_tag;
  logic        parked;           // a record ahead of the target waits to be read again
  logic [9:0]  target_line;
  logic [8:0]  previous_line;
  logic        out_valid;

  logic        restart;
  logic [31:0] record;
  logic [8:0]  record_line;
  logic        arriving;
  logic        out_of_order;
  logic        is_late;
  logic        is_current;
  logic        is_ahead;
  logic        replay;
  logic        consume;
  logic        send;
  logic        issue;
  logic        park;
  logic        all_decided;
  logic [9:0]  decide_address_next;
  logic        decided_now;       // decide_address has reached the limit
  logic        decided_after_one; // one more consumed record reaches the limit

  assign restart = ld_start | ld_abort;

  // BANK SETUP
  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      active <= 1'b0;
      bank <= 1'b0;
      record_limit <= '0;
    end else if (ld_start) begin
      active <= 1'b1;
      bank <= ld_bank;
      record_limit <= (ld_count > MAX_RECORDS) ? MAX_RECORDS : ld_count;
    end else if (ld_abort) begin
      active <= 1'b0;
    end

  // TARGET LINE
  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n)
      target_line <= '0;
    else if (ld_start)
      target_line <= '0;
    else if (ld_next_line && active)
      target_line <= target_line + 10'd1;

  // RECORD DECISION
  // A record ahead of the target is not stored. The reads behind it are dropped and it is
  // read again after the next line start, which keeps the loader free of a record queue.
  // A record that arrives in the cycle of ld_next_line is read again too, because the
  // target changes at that edge.
  assign record = bank ? rd_data_b1 : rd_data_b0;
  assign record_line = record[LINE_LSB +: 9];
  assign arriving = read_tag[1] & ~restart;
  assign out_of_order = record_line < previous_line;
  assign is_late = ~out_of_order & ({1'b0, record_line} < target_line);
  assign is_current = ~out_of_order & ({1'b0, record_line} == target_line);
  assign is_ahead = ~out_of_order & ({1'b0, record_line} > target_line);
  assign replay = arriving & (is_ahead | ld_next_line);
  assign park = arriving & is_ahead & ~ld_next_line;
  assign consume = arriving & ~replay;
  assign send = consume & is_current;

  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n)
      previous_line <= '0;
    else if (ld_start)
      previous_line <= '0;
    else if (consume && !out_of_order)
      previous_line <= record_line;

  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n)
      parked <= 1'b0;
    else if (restart || ld_next_line)
      parked <= 1'b0;
    else if (park)
      parked <= 1'b1;

  // READ REQUESTS
  assign issue = active & ~restart & ~parked & ~replay & (next_address != record_limit);

  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      next_address <= '0;
      decide_address <= '0;
      read_issued <= 1'b0;
      read_tag <= '0;
      rd_en <= '0;
      rd_addr <= '0;
    end else begin
      if (ld_start)
        next_address <= '0;
      else if (replay)
        next_address <= decide_address;
      else if (issue)
        next_address <= next_address + 10'd1;
      if (ld_start)
        decide_address <= '0;
      else if (consume)
        decide_address <= decide_address_next;
      read_issued <= issue;
      read_tag <= (restart || replay) ? 2'b00 : {read_tag[0], read_issued};
      rd_en <= issue ? {bank, ~bank} : 2'b00;
      if (issue)
        rd_addr <= next_address[8:0];
    end

  // OUTPUT REGISTER
  // The engine must see no record in the cycle of a line start or the cycle after. A record
  // still in the output register when the line starts is late, so it is squashed here.
  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= send;

  // The record register loads every cycle, so the late send decision drives no enable.
  // Only out_valid marks the cycle in which it holds a record for the engine.
  always_ff @(posedge pix_clk)
    edge_record <= record;

  assign edge_valid = out_valid & ~ld_next_line & ~restart;

  // READY AND EVENTS
  // Both compares use registers alone, so the late consume decision only selects between them.
  assign decide_address_next = decide_address + 10'd1;
  assign decided_now = decide_address == record_limit;
  assign decided_after_one = decide_address_next == record_limit;
  assign all_decided = consume ? decided_after_one : decided_now;

  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      ld_ready <= 1'b0;
      evt_order_error <= 1'b0;
      evt_late <= 1'b0;
    end else begin
      ld_ready <= active & ~restart & ~ld_next_line & (parked | park | all_decided);
      evt_order_error <= consume & out_of_order;
      evt_late <= (consume & is_late) | (out_valid & ld_next_line & ~ld_abort);
    end

endmodule
