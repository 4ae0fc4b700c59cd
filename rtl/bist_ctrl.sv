// March C- sequencer that tests all eight SRAMs at once through their collars.
module bist_ctrl
  import car_pkg::*;
(
  input  logic              pix_clk,
  input  logic              pix_rst_n,
  input  logic              bist_start,         // pulse
  input  logic              pixel_idle,         // no tile active and no bank owned
  input  logic [SRAMS-1:0]  clock_selected_b,   // from each collar
  input  logic [SRAMS-1:0]  bist_fail,          // from each collar
  output logic              bist_busy,
  output logic              bist_done,          // at least one run finished
  output logic [SRAMS-1:0]  bist_pass,          // done and not failed
  output logic              bist_refused,       // pulse
  output logic [SRAMS-1:0]  bist_active,        // one copy for each collar
  output logic              bist_clock_select,
  output logic              bist_port0_en,
  output logic              bist_write,
  output logic [8:0]        bist_addr,
  output logic              bist_data_bit,
  output logic              bist_port1_en,
  output logic              bist_compare,
  output logic              bist_expect_bit,
  output logic [8:0]        bist_result_addr,
  output logic              bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    SWITCH_IN,
    MARCH,
    DRAIN,
    SWITCH_OUT
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  state_t      state;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second_op;
  logic [2:0]  drain_count;
  logic        busy_q;
  logic        done_q;
  logic        refused_q;
  // The active flag is held in one equal register for each collar, so every copy can sit
  // beside the input multiplexers that it selects instead of one register driving all eight.
  logic [SRAMS-1:0] active_q;
  logic        clock_select_q;
  logic        clear_q;

  logic        op_write;
  logic        op_data;
  logic        descending;
  logic        two_ops;
  logic        last_op_of_address;
  logic        last_address;

  logic        port0_en_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic        data_q;
  logic        port1_en_q;
  logic        read_stage1_q;
  logic        expect_stage1_q;
  logic [8:0]  addr_stage1_q;
  logic        compare_q;
  logic        expect_q;
  logic [8:0]  addr_stage2_q;
  logic [8:0]  result_addr_q;
  logic [SRAMS-1:0] pass_q;

  // MARCH C- ELEMENTS
  // 0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0), 5 up (r0).
  // Data 0 is the all-zeros word and data 1 the all-ones word.
  always_comb begin
    two_ops    = element != 3'd0 && element != LAST_ELEMENT;
    descending = element == 3'd3 || element == 3'd4;
    if (element == 3'd0) begin
      op_write = 1'b1;
      op_data  = 1'b0;
    end else if (element == LAST_ELEMENT) begin
      op_write = 1'b0;
      op_data  = 1'b0;
    end else begin
      op_write = second_op;
      op_data  = second_op ^ !element[0];
    end
    last_op_of_address = !two_ops || second_op;
    last_address       = descending ? address == 9'd0 : address == 9'd511;
  end

  // SEQUENCE
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      state          <= IDLE;
      element        <= '0;
      address        <= '0;
      second_op      <= 1'b0;
      drain_count    <= '0;
      busy_q         <= 1'b0;
      done_q         <= 1'b0;
      refused_q      <= 1'b0;
      active_q       <= '0;
      clock_select_q <= 1'b0;
      clear_q        <= 1'b0;
    end else begin
      refused_q <= 1'b0;
      clear_q   <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_start && pixel_idle) begin
            state          <= SWITCH_IN;
            busy_q         <= 1'b1;
            active_q       <= '1;
            clock_select_q <= 1'b1;
          end else if (bist_start) begin
            refused_q <= 1'b1;
          end
        end

        SWITCH_IN: begin
          if (&clock_selected_b) begin
            state     <= MARCH;
            clear_q   <= 1'b1;
            element   <= '0;
            address   <= '0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          if (!last_op_of_address) begin
            second_op <= 1'b1;
          end else if (!last_address) begin
            second_op <= 1'b0;
            address   <= descending ? address - 9'd1 : address + 9'd1;
          end else if (element != LAST_ELEMENT) begin
            second_op <= 1'b0;
            element   <= element + 3'd1;
            address   <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
          end else begin
            state       <= DRAIN;
            drain_count <= '0;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_CYCLES - 3'd1) begin
            state          <= SWITCH_OUT;
            clock_select_q <= 1'b0;
          end
        end

        SWITCH_OUT: begin
          if (!(|clock_selected_b)) begin
            state    <= IDLE;
            busy_q   <= 1'b0;
            done_q   <= 1'b1;
            active_q <= '0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PORT COMMANDS
  // Port 1 reads the same address only while port 0 reads, and is deselected
  // whenever port 0 writes, so the two ports never meet on one address.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      port0_en_q <= 1'b0;
      port1_en_q <= 1'b0;
      write_q    <= 1'b0;
    end else begin
      port0_en_q <= state == MARCH;
      port1_en_q <= state == MARCH && !op_write;
      write_q    <= state == MARCH && op_write;
    end
  end

  always_ff @(posedge pix_clk) begin
    addr_q <= address;
    data_q <= op_data;
  end

  // COMPARE PIPELINE
  // The collars' capture registers hold the read data two cycles after the
  // command register, and their comparators one cycle after that.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      read_stage1_q <= 1'b0;
      compare_q     <= 1'b0;
    end else begin
      read_stage1_q <= port1_en_q;
      compare_q     <= read_stage1_q;
    end
  end

  always_ff @(posedge pix_clk) begin
    expect_stage1_q <= data_q;
    addr_stage1_q   <= addr_q;
    expect_q        <= expect_stage1_q;
    addr_stage2_q   <= addr_stage1_q;
    result_addr_q   <= addr_stage2_q;
  end

  // PASS BITS
  // The host reads the pass bits beside the collars' fail bits. Both are registers that the
  // pixel reset clears at once, so no read taken while the host side still sees the pixel
  // side running shows a pass that the reset has not cleared as well.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pass_q <= '0;
    end else begin
      pass_q <= {SRAMS{done_q}} & ~bist_fail;
    end
  end

  // OUTPUTS
  assign bist_busy         = busy_q;
  assign bist_done         = done_q;
  assign bist_pass         = pass_q;
  assign bist_refused      = refused_q;
  assign bist_active       = active_q;
  assign bist_clock_select = clock_select_q;
  assign bist_clear        = clear_q;
  assign bist_port0_en     = port0_en_q;
  assign bist_write        = write_q;
  assign bist_addr         = addr_q;
  assign bist_data_bit     = data_q;
  assign bist_port1_en     = port1_en_q;
  assign bist_compare      = compare_q;
  assign bist_expect_bit   = expect_q;
  assign bist_result_addr  = result_addr_q;

endmodule
