// Behavioural model of the 512 x 32 dual-port SRAM macro, from its Liberty timing.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [0:511];

  logic        read0;
  logic [8:0]  read0_addr;
  logic        read1;
  logic [8:0]  read1_addr;

  // COLLISION CHECK STATE
  logic        write0_seen;
  logic [8:0]  write0_addr;
  realtime     write0_time;
  realtime     clk0_period;
  realtime     clk0_last;
  realtime     read1_time;
  realtime     clk1_period;
  realtime     clk1_last;

  // FAULT INJECTION
  string       path;
  string       fault_name;
  int          fault_addr;
  int          fault_bit;
  int          fault_value;
  bit          fault_here;

  // true when the path ends in the given instance names, cut at a dot
  // A flat netlist names the macro by one escaped identifier, which a netlist
  // simulation may also prefix (u_u_sram_l2_b1.u_macro), so with the macro's own
  // name the cut at a dot is not required.
  function automatic bit name_ends_with(string raw_name, string suffix, bit at_dot);
    string name;
    int    start;
    name = "";
    for (int index = 0; index < raw_name.len(); index++) begin
      if (raw_name[index] != "\\" && raw_name[index] != " ") begin
        name = {name, string'(raw_name[index])};
      end
    end
    start = name.len() - suffix.len();
    if (suffix.len() == 0 || start < 0) begin
      return 1'b0;
    end
    if (name.substr(start, name.len() - 1) != suffix) begin
      return 1'b0;
    end
    return !at_dot || start == 0 || name[start - 1] == ".";
  endfunction

  initial begin
    path        = $sformatf("%m");
    fault_here  = 1'b0;
    fault_addr  = 0;
    fault_bit   = 0;
    fault_value = 0;
    write0_seen = 1'b0;
    read1       = 1'b0;
    read0       = 1'b0;
    clk0_period = 0;
    clk1_period = 0;
    clk0_last   = -1;
    clk1_last   = -1;
    if ($value$plusargs("sram_fault=%s", fault_name)) begin
      void'($value$plusargs("sram_fault_addr=%d", fault_addr));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      // the wrapper's instance name or the macro's own path may be given
      fault_here = name_ends_with(path, fault_name, 1'b1) ||
                   name_ends_with(path, {fault_name, ".u_macro"}, 1'b0);
      if (fault_here) begin
        $display("%m: stuck-at-%0d on bit %0d of address %0d", fault_value, fault_bit, fault_addr);
      end
    end
  end

  function automatic logic [31:0] read_word(logic [8:0] address);
    logic [31:0] word;
    word = memory[address];
    if (fault_here && int'(address) == fault_addr) begin
      word[fault_bit] = fault_value[0];
    end
    return word;
  endfunction

  // PORT 0, READ-WRITE
  always @(posedge clk0) begin
    clk0_period = next_period(clk0_period, clk0_last, $realtime);
    clk0_last = $realtime;
    read0     = !csb0 && web0;
    read0_addr = addr0;
    if (!csb0 && !web0) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0[i]) begin
          memory[addr0][8*i +: 8] = din0[8*i +: 8];
        end
      end
      write0_seen = 1'b1;
      write0_addr = addr0;
      write0_time = $realtime;
      assert (!(read1 && read1_addr == addr0 && collides(read1_time, clk1_period, $realtime)))
        else $error("%m: port 1 reads address %0d while port 0 writes it, at %0t", addr0, $realtime);
    end else begin
      write0_seen = 1'b0;
    end
  end

  always @(negedge clk0) begin
    if (read0) begin
      dout0 <= read_word(read0_addr);
    end
  end

  // PORT 1, READ
  always @(posedge clk1) begin
    clk1_period = next_period(clk1_period, clk1_last, $realtime);
    clk1_last  = $realtime;
    read1      = !csb1;
    read1_addr = addr1;
    read1_time = $realtime;
    assert (!(read1 && write0_seen && write0_addr == addr1 && collides(write0_time, clk0_period, $realtime)))
      else $error("%m: port 1 reads address %0d while port 0 writes it, at %0t", addr1, $realtime);
  end

  always @(negedge clk1) begin
    if (read1) begin
      dout1 <= read_word(read1_addr);
    end
  end

  // An access holds its port for one period of its clock from its rising edge,
  // and an access of the other port that starts in that window collides. Times
  // are compared to half a picosecond, because a sum of two realtime values can
  // round past an edge that lies exactly one period later. The benches run in
  // 1 ns units, and sign-off's synthesis reads no time literal here.
  localparam real TOLERANCE = 0.0005;

  function automatic bit collides(realtime start, realtime period, realtime now);
    return now > start - TOLERANCE && now < start + period - TOLERANCE;
  endfunction

  // A gap of more than twice the last period is a gated or switched clock at
  // rest, and is not taken as its period.
  function automatic realtime next_period(realtime period, realtime last, realtime now);
    if (last < 0) begin
      return period;
    end
    if (period > 0 && now - last > 2 * period) begin
      return period;
    end
    return now - last;
  endfunction

endmodule
