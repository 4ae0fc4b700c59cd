// Tile and line strobe acceptance, bank ownership and loader control on the pixel clock.
module tile_sequencer
  import car_pkg::*;
(
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,
  input  logic                   strobe_tile,
  input  logic                   strobe_line,
  input  logic                   bist_busy,
  input  logic                   bist_start,
  input  logic                   commit_valid,
  input  logic                   commit_bank,
  input  logic [LAYERS-1:0][9:0] commit_count,
  input  logic [47:0]            table_pending,
  input  logic                   table_update,
  input  logic [LAYERS-1:0]      ld_ready,
  output logic                   seq_tile_start,
  output logic                   seq_line_start,
  output logic                   ld_start,
  output logic                   ld_bank,
  output logic [LAYERS-1:0][9:0] ld_count,
  output logic                   ld_abort,
  output logic [SRAMS-1:0]       owned,
  output logic                   bank_pending,
  output logic                   tile_active,
  output logic                   idle,
  output logic                   render_empty,
  output logic [47:0]            table_applied,
  output logic                   evt_underrun,
  output logic                   evt_line_early,
  output logic                   evt_line_outside,
  output logic                   evt_tile_ignored,
  output logic                   evt_strobe_in_bist
);

  localparam logic [47:0] RESET_TABLE  = 48'h924924_6DB488;
  localparam logic [8:0]  LINE_BEFORE_LAST = 9'(LINES - 2);
  localparam logic [7:0]  LINE_SPACING = 8'(SPANS);

  // The last lookup of a line loads at edge 136 of the latency table. A table received while
  // idle is applied from gap_count 134 on, which loads it at that edge at the earliest.
  localparam logic [7:0]  DRAIN_CYCLES = 8'd134;

  // Edge 2 (line start pulse) to edge 8 (combiner input register).
  localparam int SETTINGS_DELAY = 6;

  // Registers whose next state depends on the strobe pins (see PIN DECODE).
  localparam int PIN_STATE = SRAMS + 6;

  function automatic logic [SRAMS-1:0] bank_mask(input logic bank);
    bank_mask = bank ? 8'b1010_1010 : 8'b0101_0101;
  endfunction

  logic                      strobe_tile_q;
  logic                      strobe_line_q;
  logic [7:0]                gap_count;        // cycles since the last accepted line strobe
  logic [8:0]                line_count;
  logic                      past_last_line;   // line 511 strobe accepted
  logic                      pend_valid;
  logic                      pend_bank;
  logic [LAYERS-1:0][9:0]    pend_count;
  logic                      next_valid;       // bank taken, loaders preparing line 0
  logic                      next_bank;
  logic                      render_valid;
  logic                      render_bank;
  logic                      tile_empty;
  logic [SETTINGS_DELAY-1:0] settings_delay;
  logic                      table_waiting;

  logic                      tile_request;
  logic                      tile_at_pins;
  logic                      bist_hold;
  logic                      spacing_ok;
  logic                      spacing_ok_next;
  logic                      in_tile;
  logic                      tile_window;
  logic                      tile_accept;
  logic                      line_next;
  logic                      line_accept;
  logic                      last_line_accept;
  logic                      loaders_ready;
  logic                      render_taken;
  logic                      flush_armed;
  logic                      drop_armed;
  logic                      commit_accept;
  logic                      take_armed;
  logic                      release_render;
  logic                      release_pend;
  logic [SRAMS-1:0]          claim_mask;
  logic [1:0][PIN_STATE-1:0] pin_next;         // next state without and with a tile strobe at the pins
  logic [PIN_STATE-1:0]      pin_state;
  logic                      table_apply;

  // STROBE INPUT REGISTERS
  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      strobe_tile_q <= 1'b0;
      strobe_line_q <= 1'b0;
    end else begin
      strobe_tile_q <= strobe_tile;
      strobe_line_q <= strobe_line;
    end

  // BIST ARBITRATION
  // An accepted BIST start wins over a strobe in the same cycle.
  assign idle = ~tile_active & ~|owned;
  assign bist_hold = bist_busy | (bist_start & idle);

  // STROBE ACCEPTANCE
  // A line strobe that comes with an ignored tile strobe inside a tile is taken on its own.
  assign tile_request = strobe_tile_q & strobe_line_q;
  assign spacing_ok = gap_count >= LINE_SPACING;
  assign in_tile = tile_active & ~past_last_line;
  assign tile_window = ~tile_active | past_last_line;
  assign tile_accept = ~bist_hold & tile_request & tile_window & spacing_ok;
  assign line_next = ~bist_hold & strobe_line_q & in_tile & spacing_ok;
  assign line_accept = tile_accept | line_next;
  assign last_line_accept = line_next & (line_count == LINE_BEFORE_LAST);

  // TILE BINDING
  // A taken bank is unprepared at a tile strobe only if the early flush missed it, which
  // the take blocking below prevents. It is then dropped like a flushed one.
  assign loaders_ready = &ld_ready;
  assign render_taken = next_valid & loaders_ready;

  // EARLY FLUSH
  // An unprepared bank is dropped one cycle ahead of the tile's line 0 start, decoded from
  // the strobe pins, so seq_tile_start alone can clear the engines' partial inserts. The
  // prediction holds because only spacing can change the acceptance between the two cycles.
  assign tile_at_pins = strobe_tile & strobe_line;
  assign spacing_ok_next = ~line_accept & (gap_count >= LINE_SPACING - 8'd1);
  assign flush_armed = ~bist_hold & tile_window & spacing_ok_next & next_valid & ~loaders_ready;
  assign drop_armed = tile_accept & next_valid & ~loaders_ready;

  // BANK HANDOVER
  // No bank is taken while a tile strobe is at the pins or in the input register, so the
  // tile sees a settled taken bank and its loaders' ready flags.
  assign commit_accept = commit_valid & ~bist_hold;
  assign take_armed = pend_valid & ~next_valid & (tile_window | last_line_accept) & ~commit_accept & ~tile_request;
  assign release_render = last_line_accept & render_valid;
  assign claim_mask = commit_accept ? bank_mask(commit_bank) : '0;

  // PIN DECODE
  // The strobe pins reach the registers below only through tile_at_pins: a flush needs it and a
  // take needs its absence. Their next state is formed from registered state for both of its
  // values, and tile_at_pins selects one, so the pins' path to these registers is the decode and
  // a multiplexer, since the pins arrive 6.0 ns into the cycle.
  for (genvar p = 0; p < 2; p++) begin : g_pin_next
    logic             at_pins;
    logic             flush;
    logic             take;
    logic             drop_next;
    logic [SRAMS-1:0] release_mask;
    logic             next_valid_d;

    assign at_pins = 1'(p);
    assign flush = at_pins & flush_armed;
    assign take = ~at_pins & take_armed;
    assign drop_next = flush | drop_armed;

    always_comb begin
      release_mask = '0;
      if (release_render)
        release_mask = release_mask | bank_mask(render_bank);
      if (drop_next)
        release_mask = release_mask | bank_mask(next_bank);
    end

    always_comb begin
      if (take)
        next_valid_d = 1'b1;
      else if (drop_next || tile_accept)
        next_valid_d = 1'b0;
      else
        next_valid_d = next_valid;
    end

    assign pin_next[p] = {(owned & ~release_mask) | claim_mask,      // owned
                          commit_accept | (pend_valid & ~take),      // pend_valid
                          next_valid_d,                              // next_valid
                          take ? pend_bank : next_bank,              // next_bank
                          tile_accept | flush,                       // seq_tile_start
                          take,                                      // ld_start
                          drop_next | (last_line_accept & ~take)};   // ld_abort
  end

  tile_pin_select #(.WIDTH(PIN_STATE)) u_pin_select (
    .sel  (tile_at_pins),
    .clear(pin_next[0]),
    .set  (pin_next[1]),
    .y    (pin_state)
  );

  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n)
      owned <= '0;
    else
      owned <= pin_state[PIN_STATE-1 -: SRAMS];

  // PENDING BANK
  // The pending registers drive ld_bank and ld_count, sampled by the loaders at ld_start. The host
  // side refuses a COMMIT while it sees a bank pending, so a commit never finds one here.
  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      pend_valid <= 1'b0;
      pend_bank <= 1'b0;
      pend_count <= '0;
    end else begin
      pend_valid <= pin_state[5];
      if (commit_accept) begin
        pend_bank <= commit_bank;
        pend_count <= commit_count;
      end
    end

  assign ld_bank = pend_bank;
  assign ld_count = pend_count;
  assign bank_pending = pend_valid;

  // TAKEN AND RENDERED BANKS
  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      next_valid <= 1'b0;
      next_bank <= 1'b0;
    end else begin
      next_valid <= pin_state[4];
      next_bank <= pin_state[3];
    end

  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      render_valid <= 1'b0;
      render_bank <= 1'b0;
    end else if (tile_accept) begin
      render_valid <= render_taken;
      render_bank <= next_bank;
    end else if (last_line_accept) begin
      render_valid <= 1'b0;
    end

  // LINE SPACING
  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n)
      gap_count <= '1;
    else if (line_accept)
      gap_count <= 8'd1;
    else if (gap_count != '1)
      gap_count <= gap_count + 8'd1;

  // TILE STATE
  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      tile_active <= 1'b0;
      past_last_line <= 1'b0;
      line_count <= '0;
    end else if (tile_accept) begin
      tile_active <= 1'b1;
      past_last_line <= 1'b0;
      line_count <= '0;
    end else if (line_next) begin
      past_last_line <= last_line_accept;
      line_count <= line_count + 9'd1;
    end else if (past_last_line && spacing_ok) begin
      tile_active <= 1'b0;
    end

  // START PULSES
  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      seq_tile_start <= 1'b0;
      seq_line_start <= 1'b0;
      ld_start <= 1'b0;
      ld_abort <= 1'b0;
    end else begin
      seq_tile_start <= pin_state[2];
      seq_line_start <= line_accept;
      ld_start <= pin_state[1];
      ld_abort <= pin_state[0];
    end

  // TILE SETTINGS
  // render_empty and table_applied switch at edge 8, where the tile's first coverage word
  // enters the combiner. The previous line's last lookup loads at that edge at the latest.
  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      tile_empty <= 1'b0;
      settings_delay <= '0;
    end else begin
      if (tile_accept)
        tile_empty <= ~render_taken;
      settings_delay <= {settings_delay[SETTINGS_DELAY-2:0], tile_accept};
    end

  assign table_apply = table_waiting & (settings_delay[SETTINGS_DELAY-1] | (~tile_active & gap_count >= DRAIN_CYCLES));

  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      render_empty <= 1'b0;
      table_applied <= RESET_TABLE;
      table_waiting <= 1'b0;
    end else begin
      if (settings_delay[SETTINGS_DELAY-1])
        render_empty <= tile_empty;
      if (table_apply)
        table_applied <= table_pending;
      table_waiting <= table_update | (table_waiting & ~table_apply);
    end

  // EVENTS
  always_ff @(posedge pix_clk or negedge pix_rst_n)
    if (!pix_rst_n) begin
      evt_underrun <= 1'b0;
      evt_line_early <= 1'b0;
      evt_line_outside <= 1'b0;
      evt_tile_ignored <= 1'b0;
      evt_strobe_in_bist <= 1'b0;
    end else begin
      evt_underrun <= tile_accept & ~render_taken;
      evt_line_early <= ~bist_hold & strobe_line_q & ~spacing_ok;
      evt_line_outside <= ~bist_hold & strobe_line_q & ~strobe_tile_q & ~in_tile;
      evt_tile_ignored <= ~bist_hold & strobe_tile_q & ~tile_accept;
      evt_strobe_in_bist <= bist_hold & (strobe_tile_q | strobe_line_q);
    end

endmodule

// The strobe pins' select of tile_sequencer, kept as a level of its own in synthesis so that the
// select stays the last gate before the registers.
module tile_pin_select #(
  parameter int WIDTH = 1
) (
  input  logic             sel,
  input  logic [WIDTH-1:0] clear,
  input  logic [WIDTH-1:0] set,
  output logic [WIDTH-1:0] y
);

  assign y = sel ? set : clear;

endmodule
