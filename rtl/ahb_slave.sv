// AHB-Lite slave for the edge windows and the registers, with the SRAM host request bus.
module ahb_slave (
  input  logic             hclk,
  input  logic             h_rst_sync_n,

  // AHB-LITE
  input  logic             ahb_hsel,
  input  logic [14:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,

  // SRAM PORT 0 REQUESTS
  output logic [7:0]       host_en,
  output logic             host_write,
  output logic [3:0]       host_wmask,
  output logic [8:0]       host_addr,
  output logic [31:0]      host_wdata,
  input  logic [7:0][31:0] host_rdata,       // collar capture registers

  // REGISTER FILE
  output logic [5:0]       reg_index,
  output logic             reg_write,
  output logic [23:0]      reg_wdata,
  output logic             reg_write_en,
  input  logic [31:0]      reg_rdata,
  input  logic             reg_error,
  input  logic             reg_wait,
  output logic             bus_error,
  input  logic [7:0]       window_allowed,
  input  logic             refill_wait
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    PHASE_FIRST,
    PHASE_REGISTER,
    PHASE_ERROR,
    PHASE_READ_PINS,
    PHASE_READ_MACRO,
    PHASE_READ_CAPTURE,
    PHASE_READ_DONE
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        data_valid;
  logic        data_write;
  logic [2:0]  data_size;
  logic [14:0] data_addr;
  logic        data_in_reset;
  logic        host_ready;
  logic        window;
  logic [2:0]  sram;
  logic        size_legal;
  logic        register_legal;
  logic        window_error;
  logic [3:0]  byte_mask;
  logic        issue_write;
  logic        issue_read;
  logic        load_register_data;
  logic        load_sram_data;
  logic        load_wdata;

  // HOST READY
  always_ff @(posedge hclk or negedge h_rst_sync_n) begin
    if (!h_rst_sync_n) begin
      host_ready <= 1'b0;
    end else begin
      host_ready <= 1'b1;
    end
  end

  // ADDRESS PHASE
  // No reset here, so a transfer presented while the host logic is still in
  // reset is captured and then held with wait states. data_in_reset marks
  // such a transfer. One captured before the reset is dropped instead, because
  // its master has been reset as well. The bus must present ahb_hready high in
  // at least one cycle while hresetn is low, as an AHB-Lite interconnect does,
  // or these registers keep their power-up state.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      data_valid    <= ahb_hsel & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
      data_write    <= ahb_hwrite;
      data_size     <= ahb_hsize;
      data_addr     <= ahb_haddr;
      data_in_reset <= ~host_ready;
    end
  end

  // DECODE
  assign window = ~data_addr[14];
  assign sram   = data_addr[13:11];

  always_comb begin
    case (data_size)
      3'd0:    size_legal = 1'b1;
      3'd1:    size_legal = ~data_addr[0];
      3'd2:    size_legal = (data_addr[1:0] == 2'b00);
      default: size_legal = 1'b0;
    endcase
  end

  assign register_legal = (data_size == 3'd2) & (data_addr[1:0] == 2'b00) & (data_addr[13:8] == 6'd0);
  assign window_error   = ~size_legal | ~window_allowed[sram];

  always_comb begin
    case (data_size)
      3'd0:    byte_mask = 4'b0001 << data_addr[1:0];
      3'd1:    byte_mask = data_addr[1] ? 4'b1100 : 4'b0011;
      default: byte_mask = 4'b1111;
    endcase
  end

  assign reg_index = data_addr[7:2];
  assign reg_write = data_write;
  assign reg_wdata = host_wdata[23:0];

  // DATA PHASE
  // Window writes complete without a wait state and reach the SRAM one cycle
  // later. Register accesses take one wait state. Window reads take four: the
  // request registers, the macro edge, the collar capture and the read data
  // register.
  always_comb begin
    phase_next         = phase;
    ahb_hreadyout      = 1'b1;
    ahb_hresp          = 1'b0;
    issue_write        = 1'b0;
    issue_read         = 1'b0;
    load_register_data = 1'b0;
    load_sram_data     = 1'b0;
    load_wdata         = 1'b0;
    reg_write_en       = 1'b0;
    bus_error          = 1'b0;
    case (phase)
      PHASE_FIRST: begin
        if (!data_valid) begin
          ahb_hreadyout = 1'b1;
        end else if (!host_ready) begin
          ahb_hreadyout = ~data_in_reset;
        end else if (window ? refill_wait : reg_wait) begin
          ahb_hreadyout = 1'b0;
        end else if (window) begin
          if (window_error) begin
            ahb_hreadyout = 1'b0;
            ahb_hresp     = 1'b1;
            phase_next    = PHASE_ERROR;
          end else if (data_write) begin
            issue_write = 1'b1;
          end else begin
            ahb_hreadyout = 1'b0;
            issue_read    = 1'b1;
            phase_next    = PHASE_READ_PINS;
          end
        end else if (!register_legal) begin
          ahb_hreadyout = 1'b0;
          ahb_hresp     = 1'b1;
          phase_next    = PHASE_ERROR;
        end else begin
          ahb_hreadyout      = 1'b0;
          load_register_data = ~data_write;
          load_wdata         = data_write;
          phase_next         = PHASE_REGISTER;
        end
      end
      PHASE_REGISTER: begin
        if (reg_error) begin
          ahb_hreadyout = 1'b0;
          ahb_hresp     = 1'b1;
          phase_next    = PHASE_ERROR;
        end else begin
          reg_write_en = data_write;
          phase_next   = PHASE_FIRST;
        end
      end
      PHASE_ERROR: begin
        ahb_hresp  = 1'b1;
        bus_error  = 1'b1;
        phase_next = PHASE_FIRST;
      end
      PHASE_READ_PINS: begin
        ahb_hreadyout = 1'b0;
        phase_next    = PHASE_READ_MACRO;
      end
      PHASE_READ_MACRO: begin
        ahb_hreadyout = 1'b0;
        phase_next    = PHASE_READ_CAPTURE;
      end
      PHASE_READ_CAPTURE: begin
        ahb_hreadyout  = 1'b0;
        load_sram_data = 1'b1;
        phase_next     = PHASE_READ_DONE;
      end
      PHASE_READ_DONE: begin
        phase_next = PHASE_FIRST;
      end
      default: begin
        phase_next = PHASE_FIRST;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge h_rst_sync_n) begin
    if (!h_rst_sync_n) begin
      phase <= PHASE_FIRST;
    end else begin
      phase <= phase_next;
    end
  end

  // SRAM REQUEST REGISTERS
  // Requests leave in order through one set of registers, so a read that
  // follows a write to the same word sees the new data. A window write is
  // answered OKAY at the edge that loads it here and reaches its SRAM at the
  // next edge, so these registers have no reset: a host reset between the two
  // edges must not drop the write. No request issues while the host logic is
  // in reset, so they clear at its first hclk edge.
  always_ff @(posedge hclk) begin
    host_en    <= (issue_write | issue_read) ? (8'd1 << sram) : 8'd0;
    host_write <= issue_write;
  end

  always_ff @(posedge hclk) begin
    if (issue_write || issue_read) begin
      host_addr  <= data_addr[10:2];
      host_wmask <= byte_mask;
    end
  end

  // Register writes also take their data through host_wdata, one cycle
  // before the write is applied.
  always_ff @(posedge hclk) begin
    if (issue_write || load_wdata) begin
      host_wdata <= ahb_hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (load_register_data) begin
      ahb_hrdata <= reg_rdata;
    end else if (load_sram_data) begin
      ahb_hrdata <= host_rdata[sram];
    end
  end

endmodule
