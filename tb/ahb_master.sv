// AHB-Lite master and response checker of the top-level testbench.
module ahb_master
  import car_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [14:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  int            errors;
  int            max_waits;
  bit            busy;
  bit            checking;         // idle checks of hreadyout, from the first reset on
  tb_random      noise;

  ahb_transfer_t pending[$];       // not yet in an address phase
  ahb_result_t   finished[$];
  ahb_transfer_t address_transfer;
  ahb_transfer_t data_transfer;
  ahb_result_t   answer;
  bit            address_on_bus;
  longint        address_since;    // rising edges seen when the address phase was driven
  bit            data_open;        // a transfer of ours is in its data phase
  bit            advance;          // the coming rising edge ends the data phase
  bit            error_first;
  int            waits;
  longint        edges;
  logic [14:0]   previous_address;
  logic          previous_write;
  event          start_request;    // run() asks for the first address phase

  // The bus has one slave, so hready follows it only while it holds our data phase.
  assign hready = data_open ? hreadyout : 1'b1;

  initial begin
    errors         = 0;
    max_waits      = 400;
    busy           = 1'b0;
    checking       = 1'b0;
    noise          = new(1);
    address_on_bus = 1'b0;
    data_open      = 1'b0;
    advance        = 1'b1;
    error_first    = 1'b0;
    waits          = 0;
    edges          = 0;
    hsel           = 1'b0;
    haddr          = '0;
    htrans         = HTRANS_IDLE;
    hwrite         = 1'b0;
    hsize          = HSIZE_WORD;
    hwdata         = '0;
  end

  always @(posedge hclk) edges <= edges + 1;

  function automatic void report(string text);
    errors++;
    $display("ERROR: %0.3f ns AHB: %s", $realtime / 1ns, text);
  endfunction

  // IDLE BUS
  // Between transfers the address lines carry noise and hsel may be high with
  // IDLE, which the slave must answer with a zero-wait OKAY.
  function automatic void drive_idle();
    logic [31:0] value;
    value  = noise.next();
    htrans = HTRANS_IDLE;
    hsel   = value[31];
    hwrite = value[30];
    hsize  = HSIZE_WORD;
    haddr  = value[14:0];
  endfunction

  function automatic void drive_address(ahb_transfer_t transfer);
    bit sequential;
    sequential       = data_open && transfer.write == previous_write && transfer.address == previous_address + 15'd4;
    hsel             = 1'b1;
    htrans           = sequential ? HTRANS_SEQ : HTRANS_NONSEQ;
    hwrite           = transfer.write;
    hsize            = transfer.size;
    haddr            = transfer.address;
    address_transfer = transfer;
    address_on_bus   = 1'b1;
    address_since    = edges;
    previous_address = transfer.address;
    previous_write   = transfer.write;
  endfunction

  function automatic void abort_all();
    ahb_result_t result;
    int          count;
    count = pending.size() + (address_on_bus ? 1 : 0) + (data_open ? 1 : 0);
    result.rdata   = 'x;
    result.error   = 1'b0;
    result.aborted = 1'b1;
    result.waits   = waits;
    repeat (count) finished.push_back(result);
    pending.delete();
    address_on_bus = 1'b0;
    data_open      = 1'b0;
    advance        = 1'b1;
    error_first    = 1'b0;
    waits          = 0;
    drive_idle();
  endfunction

  // TRANSFER ENGINE
  // Signals change in the low half of hclk and the slave's answer is read
  // there, so both are stable at the rising edge. hresetn ends every transfer
  // still open, and those come back aborted.
  initial begin
    forever begin
      @(negedge hclk);

      if (hresetn !== 1'b1) begin
        if (address_on_bus || data_open || pending.size() > 0) abort_all();
        else drive_idle();
        continue;
      end

      // what the last rising edge took
      if (advance) begin
        if (data_open) begin
          finished.push_back(answer);
          error_first = 1'b0;
          waits       = 0;
          data_open   = 1'b0;
        end
        if (address_on_bus && address_since < edges) begin
          data_transfer  = address_transfer;
          address_on_bus = 1'b0;
          data_open      = 1'b1;
          hwdata         = data_transfer.write ? data_transfer.wdata : noise.next();
        end else begin
          hwdata = noise.next();
        end
      end

      // address phase for the next rising edge
      if (!address_on_bus && pending.size() > 0) drive_address(pending.pop_front());
      else if (!address_on_bus) drive_idle();

      // the slave's answer for the data phase
      advance = 1'b1;
      if (data_open) begin
        if (hreadyout === 1'b0) begin
          advance = 1'b0;
          if (hresp === 1'b1) begin
            if (error_first) report("ERROR first cycle repeated");
            error_first = 1'b1;
          end else if (hresp === 1'b0) begin
            if (error_first) report("ERROR response without its second cycle");
            waits++;
          end else begin
            report($sformatf("hresp is %b", hresp));
          end
          if (waits > max_waits) begin
            report($sformatf("transfer at 0x%04h held for %0d wait states", data_transfer.address, waits));
            waits = 0;
          end
        end else if (hreadyout === 1'b1) begin
          if (hresp === 1'b1 && !error_first) report("ERROR response without its first cycle");
          if (hresp === 1'b0 && error_first) report("ERROR response without its second cycle");
          if (hresp !== 1'b0 && hresp !== 1'b1) report($sformatf("hresp is %b", hresp));
          answer.rdata   = hrdata;
          answer.error   = error_first;
          answer.aborted = 1'b0;
          answer.waits   = waits;
        end else begin
          advance = 1'b0;
          report($sformatf("hreadyout is %b in a data phase", hreadyout));
        end
      end else if (checking) begin
        if (hreadyout !== 1'b1) report($sformatf("hreadyout is %b with no data phase open", hreadyout));
        if (hresp !== 1'b0) report($sformatf("hresp is %b with no data phase open", hresp));
      end
    end
  end

  // FIRST ADDRESS PHASE
  // Called in the low half of hclk on an idle bus, run() has the first address
  // phase driven at once, so it meets the next rising edge (the first edge after
  // a reset release, for instance). The caller is a class method, and Verilator
  // reevaluates logic fed by these outputs only on the events of the module
  // processes that write them, so a write from the caller between clock edges
  // was missed by flops behind a multiplexer. This process drives the bus instead.
  initial begin
    forever begin
      @(start_request);
      if (hclk === 1'b0 && hresetn === 1'b1 && !address_on_bus && !data_open && pending.size() > 0) begin
        drive_address(pending.pop_front());
      end
    end
  end

  // Transfers in order, pipelined.
  task automatic run(input ahb_transfer_t transfers[$], output ahb_result_t results[$]);
    if (busy) report("two callers at once");
    busy = 1'b1;
    finished.delete();
    foreach (transfers[i]) pending.push_back(transfers[i]);
    -> start_request;
    while (finished.size() < transfers.size()) @(negedge hclk);
    results = finished;
    finished.delete();
    busy = 1'b0;
  endtask

  task automatic single(input logic write, input logic [14:0] address, input logic [2:0] size,
                        input logic [31:0] wdata, output ahb_result_t result);
    ahb_transfer_t transfers[$];
    ahb_result_t   results[$];
    ahb_transfer_t transfer;
    transfer.write   = write;
    transfer.address = address;
    transfer.size    = size;
    transfer.wdata   = wdata;
    transfers.push_back(transfer);
    run(transfers, results);
    result = results[0];
  endtask

endmodule
