// One collared SRAM, the timing fixture of the SRAM pin slack check.
module sram_collar_pair (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        hclk,
  input  logic        h_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        host_en,
  input  logic        host_write,
  input  logic [3:0]  host_wmask,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_active,
  input  logic        bist_clock_select,
  input  logic        bist_port0_en,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data_bit,
  input  logic        bist_port1_en,
  input  logic        bist_compare,
  input  logic        bist_expect_bit,
  input  logic [8:0]  bist_result_addr,
  input  logic        bist_clear,
  output logic        clock_selected_b,
  output logic        fail,
  output logic [8:0]  fail_addr
);

  logic        sram_clk0;
  logic        sram_csb0;
  logic        sram_web0;
  logic [3:0]  sram_wmask0;
  logic [8:0]  sram_addr0;
  logic [31:0] sram_din0;
  logic [31:0] sram_dout0;
  logic        sram_clk1;
  logic        sram_csb1;
  logic [8:0]  sram_addr1;
  logic [31:0] sram_dout1;

  mem_collar u_collar (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_n),
    .hclk              (hclk),
    .h_rst_n           (h_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .host_en           (host_en),
    .host_write        (host_write),
    .host_wmask        (host_wmask),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_rdata        (host_rdata),
    .rd_en             (rd_en),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .bist_active       (bist_active),
    .bist_clock_select (bist_clock_select),
    .bist_port0_en     (bist_port0_en),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data_bit     (bist_data_bit),
    .bist_port1_en     (bist_port1_en),
    .bist_compare      (bist_compare),
    .bist_expect_bit   (bist_expect_bit),
    .bist_result_addr  (bist_result_addr),
    .bist_clear        (bist_clear),
    .clock_selected_b  (clock_selected_b),
    .fail              (fail),
    .fail_addr         (fail_addr),
    .sram_clk0         (sram_clk0),
    .sram_csb0         (sram_csb0),
    .sram_web0         (sram_web0),
    .sram_wmask0       (sram_wmask0),
    .sram_addr0        (sram_addr0),
    .sram_din0         (sram_din0),
    .sram_dout0        (sram_dout0),
    .sram_clk1         (sram_clk1),
    .sram_csb1         (sram_csb1),
    .sram_addr1        (sram_addr1),
    .sram_dout1        (sram_dout1)
  );

  sram_512x32 u_sram (
    .clk0    (sram_clk0),
    .csb0    (sram_csb0),
    .web0    (sram_web0),
    .wmask0  (sram_wmask0),
    .addr0   (sram_addr0),
    .din0    (sram_din0),
    .dout0   (sram_dout0),
    .clk1    (sram_clk1),
    .csb1    (sram_csb1),
    .addr1   (sram_addr1),
    .dout1   (sram_dout1)
  );

endmodule
