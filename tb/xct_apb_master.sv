// APB3 master
`timescale 1ns/1ps
module xct_apb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 64;

  bit  busy = 1'b0;
  longint cycle = 0;
  longint release_cycle = 0;
  int  accesses = 0;

  int    errors = 0;
  string first_error = "";
  longint first_error_ps = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      release_cycle = cycle;
  end

  function void error(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_error_ps = longint'($realtime * 1000.0);
    end
    if (errors <= 10)
      $display("[%0t] ERROR apb: %s", $realtime, message);
  endfunction

  // take the bus for a sequence of accesses
  task automatic lock();
    while (busy)
      @(posedge clk);
    busy = 1'b1;
  endtask

  task automatic unlock();
    busy = 1'b0;
  endtask

  // one transfer; the caller holds the lock
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr);
    int waits;
    bit early;

    @(posedge clk);
    early = (cycle - release_cycle) < 4;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? wdata : 32'h0;

    @(posedge clk);
    penable <= 1'b1;

    // wait for pready
    waits = 0;
    @(posedge clk);
    while (!pready && waits < TIMEOUT_CYCLES) begin
      waits++;
      @(posedge clk);
    end
    rdata = prdata;
    slverr = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    accesses++;

    // One wait state is the rule. Right after an APB reset the register block can still be held
    // by its reset synchronizer, so a few more are allowed there.
    if (!pready)
      error($sformatf("%s of 0x%03h got no pready in %0d cycles", write ? "write" : "read", address, TIMEOUT_CYCLES));
    else if (!early && waits != 1)
      error($sformatf("%s of 0x%03h took %0d wait states, expected 1", write ? "write" : "read", address, waits));
    else if (early && waits > 4)
      error($sformatf("%s of 0x%03h after reset took %0d wait states", write ? "write" : "read", address, waits));
    if (!write && $isunknown(rdata))
      error($sformatf("read of 0x%03h returned unknown bits %h", address, rdata));
    if ($isunknown(slverr))
      error($sformatf("pslverr unknown on access to 0x%03h", address));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output bit slverr);
    logic [31:0] unused;
    lock();
    transfer(1'b1, address, wdata, unused, slverr);
    unlock();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output bit slverr);
    lock();
    transfer(1'b0, address, 32'h0, rdata, slverr);
    unlock();
  endtask

endmodule
