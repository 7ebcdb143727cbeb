// Output branch on an ungated clock
module output_idle
  import xct_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [LANES-1:0]        rec_valid,
  input  logic [LANES-1:0][1:0]   rec_beat,
  input  logic [LANES-1:0][255:0] rec_data,
  input  logic                    mb_tready
);

  logic [LANES-1:0]        stage_full_next;
  logic [LANES-1:0]        stage_not_empty;
  logic [LANES-1:0]        stage_rd_en;
  logic [LANES-1:0][1:0]   stage_rd_beat;
  logic [LANES-1:0]        stage_rd_ready;
  logic [LANES-1:0][255:0] stage_rd_data;
  logic [LANES-1:0]        stage_pop;
  logic [255:0]            mb_tdata;
  logic                    mb_tvalid;
  logic                    mb_tlast;
  logic [2:0]              mb_tuser;
  logic                    ev_record;
  logic                    output_busy_unit;

  xct_stage u_stage0 (
    .clk (clk), .rst (rst), .rec_valid (rec_valid[0]), .rec_beat (rec_beat[0]), .rec_data (rec_data[0]),
    .full_next (stage_full_next[0]), .not_empty (stage_not_empty[0]), .rd_en (stage_rd_en[0]),
    .rd_beat (stage_rd_beat[0]), .rd_ready (stage_rd_ready[0]), .rd_data (stage_rd_data[0]), .pop (stage_pop[0])
  );

  xct_stage u_stage1 (
    .clk (clk), .rst (rst), .rec_valid (rec_valid[1]), .rec_beat (rec_beat[1]), .rec_data (rec_data[1]),
    .full_next (stage_full_next[1]), .not_empty (stage_not_empty[1]), .rd_en (stage_rd_en[1]),
    .rd_beat (stage_rd_beat[1]), .rd_ready (stage_rd_ready[1]), .rd_data (stage_rd_data[1]), .pop (stage_pop[1])
  );

  xct_mb_output u_output (
    .clk (clk), .rst (rst), .stage_not_empty (stage_not_empty), .stage_rd_en (stage_rd_en),
    .stage_rd_beat (stage_rd_beat), .stage_rd_ready (stage_rd_ready), .stage_rd_data (stage_rd_data),
    .stage_pop (stage_pop), .mb_tdata (mb_tdata), .mb_tvalid (mb_tvalid), .mb_tlast (mb_tlast),
    .mb_tuser (mb_tuser), .mb_tready (mb_tready), .ev_record (ev_record), .busy (output_busy_unit)
  );

  // enable of the branch's clock gate in the top
  logic enable;

  assign enable = output_busy_unit | (|stage_not_empty) | (|rec_valid) | rst;

  // every register of the branch, and the banks' read data
  logic [1060:0] output_state;
  logic [1059:0] stage_state;
  logic [3:0]    bank_access;

  assign output_state = {u_output.last_lane, u_output.reading, u_output.read_lane, u_output.read_beat,
                         u_output.outstanding, u_output.arrive_valid, u_output.arrive_lane, u_output.arrive_beat,
                         u_output.record_rung, u_output.queue_head, u_output.queue_tail, u_output.queue_count,
                         u_output.queue_data, u_output.queue_user, mb_tvalid, mb_tdata, mb_tlast, mb_tuser, ev_record};
  assign stage_state = {u_stage0.write_slot, u_stage0.read_slot, u_stage0.stored, u_stage0.record_open,
                        u_stage0.read_bank, u_stage0.bank_rdata,
                        u_stage1.write_slot, u_stage1.read_slot, u_stage1.stored, u_stage1.record_open,
                        u_stage1.read_bank, u_stage1.bank_rdata};
  assign bank_access = {u_stage1.bank_write | u_stage1.bank_read, u_stage0.bank_write | u_stage0.bank_read};

  // history
  logic                  first = 1'b1;
  logic                  last_rst;
  logic [1:0]            reset_cycles = 2'd0;
  logic                  last_idle;
  logic [LANES-1:0]      last_valid;
  logic [LANES-1:0][1:0] last_beat;
  logic [1060:0]         last_output_state;
  logic [1059:0]         last_stage_state;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    last_rst <= rst;
    reset_cycles <= !rst ? 2'd0 : (reset_cycles == 2'd2) ? 2'd2 : reset_cycles + 2'd1;
    last_idle <= !enable;
    last_valid <= rec_valid;
    last_beat <= rec_beat;
    last_output_state <= output_state;
    last_stage_state <= stage_state;
  end

  // Inputs: a core reset of two cycles or more. A lane sends a record's four beats in consecutive cycles,
  // starts one only with room in its staging, and a reset clears its beat register.
  logic environment;

  always_comb begin
    environment = 1'b1;
    if (first && !rst) environment = 1'b0;
    if (!first && last_rst && reset_cycles == 2'd1 && !rst) environment = 1'b0;
    if (!first && last_rst && rec_valid != '0) environment = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (rec_valid[l] && rec_beat[l] != 2'd0 && !(!first && last_valid[l] && last_beat[l] == rec_beat[l] - 2'd1)) begin
        environment = 1'b0;
      end
      if (!first && !last_rst && last_valid[l] && last_beat[l] != 2'd3 &&
          !(rec_valid[l] && rec_beat[l] == last_beat[l] + 2'd1)) begin
        environment = 1'b0;
      end
      if (rec_valid[l] && rec_beat[l] == 2'd0 && stage_full_next[l]) begin
        environment = 1'b0;
      end
    end
  end

  // An edge that the gate would suppress changes nothing, and no bank is accessed then.
  logic idle_edge_holds;
  logic idle_banks_quiet;

  assign idle_edge_holds = first || !last_idle || (output_state == last_output_state && stage_state == last_stage_state);
  assign idle_banks_quiet = enable || bank_access == '0;

  // invariants that carry the claim
  logic [1:0][6:0] stage_fill;
  logic            counts_agree;
  logic            idle_port_settled;

  assign stage_fill = {7'(u_stage1.stored) + 7'(u_stage1.record_open), 7'(u_stage0.stored) + 7'(u_stage0.record_open)};
  assign counts_agree = first ||
                        (3'(u_output.outstanding) == 3'(u_output.queue_count) + 3'(u_output.arrive_valid) &&
                         mb_tvalid == (u_output.queue_count != '0) &&
                         (!u_output.reading || (u_output.read_lane ? u_stage1.stored : u_stage0.stored) != '0) &&
                         stage_fill[0] <= 7'd32 && stage_fill[1] <= 7'd32);
  assign idle_port_settled = first || enable || (mb_tdata == u_output.arrive_data && {mb_tlast, mb_tuser} == 4'd0);

  // cover points: idle after a record from lane 1 has left, and a wake-up by a record write
  logic record_sent = 1'b0;
  logic idle_after_record;
  logic wake_on_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_sent <= 1'b0;
    end else if (ev_record && u_output.last_lane == 1'b1) begin
      record_sent <= 1'b1;
    end
  end

  assign idle_after_record = !first && last_idle && !enable && !mb_tready && record_sent;
  assign wake_on_record = !first && last_idle && enable && !rst && rec_valid[1];

endmodule
