// Record staging FIFO
module xct_stage
  import xct_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rec_valid,
  input  logic [1:0]   rec_beat,
  input  logic [255:0] rec_data,
  output logic         full_next,
  output logic         not_empty,
  input  logic         rd_en,
  input  logic [1:0]   rd_beat,
  output logic         rd_ready,
  output logic [255:0] rd_data,
  input  logic         pop
);

  localparam int SLOT_BITS = $clog2(STAGE_RECORDS);

  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS:0]   stored;
  logic                 record_open;

  // Let the lane write win the bank
  logic [1:0] bank_write;
  logic [1:0] bank_read;

  assign rd_ready = !(rec_valid && rec_beat[0] == rd_beat[0]);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = rec_valid && rec_beat[0] == 1'(bank);
      bank_read[bank] = rd_en && rd_ready && rd_beat[0] == 1'(bank);
    end
  end

  // Banks
  logic [1:0][255:0] bank_rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    xct_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (bank_write[bank] | bank_read[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_write[bank] ? {write_slot, rec_beat[1]} : {read_slot, rd_beat[1]}),
      .wdata (rec_data),
      .rdata (bank_rdata[bank])
    );
  end

  // Steer read data from the bank just read
  logic read_bank;

  always_ff @(posedge clk) begin
    if (rd_en && rd_ready) begin
      read_bank <= rd_beat[0];
    end
  end

  assign rd_data = bank_rdata[read_bank];

  // Count records
  logic start;
  logic commit;

  assign start = rec_valid && rec_beat == 2'd0;
  assign commit = rec_valid && rec_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      read_slot <= '0;
      stored <= '0;
      record_open <= 1'b0;
    end else begin
      if (commit) begin
        write_slot <= write_slot + 1'b1;
      end
      if (pop) begin
        read_slot <= read_slot + 1'b1;
      end
      stored <= stored + (SLOT_BITS+1)'(commit) - (SLOT_BITS+1)'(pop);
      if (start) begin
        record_open <= 1'b1;
      end else if (commit) begin
        record_open <= 1'b0;
      end
    end
  end

  // Count the record being written as taken
  assign full_next = stored + (SLOT_BITS+1)'(record_open) == (SLOT_BITS+1)'(STAGE_RECORDS);
  assign not_empty = stored != '0;

  // Check beat order, room and drain
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> !full_next);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) start |-> !record_open);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) rec_valid && rec_beat != 2'd0 |-> record_open);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) rd_en |-> not_empty);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> not_empty);

endmodule
