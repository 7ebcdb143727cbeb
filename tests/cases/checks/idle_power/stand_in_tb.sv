module stand_in_tb;
  logic core_clk = 0, apb_clk = 0, core_rst_n = 0, apb_rst_n = 0;
  logic [127:0] ct_tdata = '0;
  logic ct_tvalid = 0, ct_tlast = 0, ct_tready, mb_tready = 1;
  logic [255:0] mb_tdata;
  logic mb_tvalid, mb_tlast, apb_pready, apb_pslverr, irq;
  logic [2:0] mb_tuser;
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0, apb_prdata;
  logic scan_en = 0, scan_mode = 0;
  logic [15:0] scan_in = '0, scan_out;

  upwind_xct dut (.*);

  always #0.357 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  initial begin
    #100 core_rst_n = 1; apb_rst_n = 1;
    @(negedge core_clk) ct_tvalid = 1;
    repeat (2000) @(posedge core_clk) ct_tdata <= {4{$urandom}};
    $finish;
  end
endmodule
