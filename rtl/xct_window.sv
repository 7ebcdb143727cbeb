// Source window
module xct_window
  import xct_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic [WINDOW_BANKS-1:0]                        bank_rd_en,
  input  logic [WINDOW_BANKS-1:0][WINDOW_ADDR_BITS-1:0]  bank_rd_addr,
  output logic [WINDOW_BANKS-1:0][127:0]                 bank_rd_data,
  input  logic                                           wr_req,
  input  logic [$clog2(GROUPS)-1:0]                      wr_group,
  input  logic [WINDOW_ADDR_BITS-1:0]                    wr_addr,
  input  logic [511:0]                                   wr_data,
  output logic                                           wr_grant
);

  localparam int BANK_GROUPS = WINDOW_BANKS / 4;

  // Find groups with a read
  logic [BANK_GROUPS-1:0] group_read;

  always_comb begin
    for (int group = 0; group < BANK_GROUPS; group++) begin
      group_read[group] = |bank_rd_en[4*group +: 4];
    end
  end

  // Grant the write to a free group
  assign wr_grant = wr_req & !group_read[wr_group[1:0]];

  // Banks
  for (genvar bank = 0; bank < WINDOW_BANKS; bank++) begin : g_bank
    logic write;

    assign write = wr_grant & (wr_group[1:0] == 2'(bank / 4));

    xct_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_rd_en[bank] | write),
      .we    (write),
      .addr  (write ? wr_addr : bank_rd_addr[bank]),
      .wdata (wr_data[128*(bank%4) +: 128]),
      .rdata (bank_rd_data[bank])
    );

    // Check that no bank is read and written at once
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write && bank_rd_en[bank]));
  end

  // Check the write request protocol
  assert property (@(posedge clk) disable iff (rst !== 1'b0) wr_req |-> int'(wr_group) < BANK_GROUPS);

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   wr_req && !wr_grant |=> wr_req && $stable(wr_group) && $stable(wr_addr) && $stable(wr_data));

endmodule
