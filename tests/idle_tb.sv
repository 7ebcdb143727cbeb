// Idle power bench
`timescale 1ns/1ps
module idle_tb;
  localparam real CORE_HALF_NS = 0.357;
  localparam real APB_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [127:0] ct_tdata = '0;
  logic         ct_tvalid = 1'b0;
  logic         ct_tlast = 1'b0;
  logic         ct_tready;
  logic [255:0] mb_tdata;
  logic         mb_tvalid;
  logic         mb_tlast;
  logic [2:0]   mb_tuser;
  logic         mb_tready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  upwind_xct dut (.*);

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(APB_HALF_NS) apb_clk = ~apb_clk;

  // reset, then leave both streams and APB quiet with the clocks running
  initial begin
    repeat (RESET_CYCLES) @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("IDLE reset released at %0t", $time);
    repeat (IDLE_CYCLES) @(negedge apb_clk);
    $display("IDLE done at %0t", $time);
    $finish;
  end
endmodule
