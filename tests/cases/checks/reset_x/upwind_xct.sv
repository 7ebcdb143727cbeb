module upwind_xct (
  input logic core_clk,
  input logic core_rst_n,
  input logic apb_clk,
  input logic apb_rst_n,
  input logic [127:0] ct_tdata,
  input logic ct_tvalid,
  input logic ct_tlast,
  output logic ct_tready,
  output logic [255:0] mb_tdata,
  output logic mb_tvalid,
  output logic mb_tlast,
  output logic [2:0] mb_tuser,
  input logic mb_tready,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,
  input logic scan_en,
  input logic scan_mode,
  input logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_rst_q;
  logic apb_rst_q;
  logic pending;

  always_ff @(posedge core_clk) core_rst_q <= ~core_rst_n;
  always_ff @(posedge apb_clk) apb_rst_q <= ~apb_rst_n;

  // status bit with no reset: irq stays unknown
  always_ff @(posedge apb_clk) if (apb_psel && apb_penable && apb_pwrite) pending <= apb_pwdata[0];

  always_ff @(posedge core_clk) begin
    ct_tready <= ~core_rst_q;
    mb_tvalid <= 1'b0;
    mb_tlast  <= 1'b0;
    mb_tuser  <= 3'b000;
  end

  always_ff @(posedge apb_clk) begin
    apb_pready  <= ~apb_rst_q & apb_psel & ~apb_penable;
    apb_pslverr <= 1'b0;
  end

  assign irq = pending;
  assign apb_prdata = '0;
  assign mb_tdata = '0;
  assign scan_out = '0;

endmodule
