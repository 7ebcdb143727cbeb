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
  localparam real PERIOD_NS = 10.0;

  bit  busy = 1'b0;
  longint cycle = 0;
  realtime release_ns = -1000.0;
  realtime access_ns = 0.0;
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

  always @(posedge clk)
    cycle++;

  always @(posedge rst_n)
    release_ns = $realtime;

  // apb_clk edges from the last release of apb_rst_n up to this one
  function automatic int edges_since_release();
    if (!rst_n)
      return 0;
    return int'($floor(($realtime - release_ns) / PERIOD_NS)) + 1;
  endfunction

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

  // Free the bus for the next test of a run. A test stopped inside a transfer leaves psel and the lock set.
  function void restart();
    busy = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    accesses = 0;
  endfunction

  // one transfer; the caller holds the lock
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr);
    int waits;
    int first_access;
    int done_edge;
    bit in_reset;

    @(posedge clk);
    in_reset = !rst_n;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write ? wdata : 32'h0;

    @(posedge clk);
    in_reset |= !rst_n;
    penable <= 1'b1;

    // wait for pready
    waits = 0;
    @(posedge clk);
    first_access = edges_since_release();
    access_ns = $realtime;
    while (!pready && waits < TIMEOUT_CYCLES) begin
      in_reset |= !rst_n;
      access_ns = $realtime;
      waits++;
      @(posedge clk);
    end
    done_edge = edges_since_release();
    rdata = prdata;
    slverr = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    accesses++;

    // One wait state is the rule. An access that meets an APB reset, or the first 3 cycles after one,
    // waits while the synchronized reset still holds, and gets pready by the fifth edge after the release.
    if (!pready)
      error($sformatf("%s of 0x%03h got no pready in %0d cycles", write ? "write" : "read", address, TIMEOUT_CYCLES));
    else if (in_reset || first_access <= 3) begin
      if (done_edge > 5 && done_edge > first_access + 1)
        error($sformatf("%s of 0x%03h after an APB reset took %0d wait states, done %0d cycles after the release",
                        write ? "write" : "read", address, waits, done_edge));
    end else if (waits != 1)
      error($sformatf("%s of 0x%03h took %0d wait states, expected 1", write ? "write" : "read", address, waits));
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
