// Top entries loaded at every step
module top_entry_check
  import xct_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic [4:0]           slot_cycle,
  input logic                 step,
  input mb_desc_t             desc1,
  input mb_desc_t             desc2,
  input logic [2:0]           top_reads,
  input mb_desc_t             top_desc,
  input logic [5:0]           top_valid,
  input motion_record_t [5:0] top_entry,
  input motion_record_t [3:0] staged,
  input motion_record_t       start_entry_s1,
  input logic [3:0][2:0]      returning
);

  function automatic logic left_of(input mb_desc_t a, input mb_desc_t b);
    return a.valid && b.valid && a.rung == b.rung && a.parity == b.parity && a.mb_y == b.mb_y &&
           a.mb_x + 7'd1 == b.mb_x;
  endfunction

  // Model the entries with desc1.valid taken as 1 in their load enable, so that they also load when no
  // macroblock enters S2.
  motion_record_t [5:0] every_step_entry;
  motion_record_t [5:0] every_step_next;

  always_comb begin
    every_step_next = every_step_entry;
    if (desc1.mb_x == '0) begin
      every_step_next[1] = start_entry_s1;
    end else if (left_of(top_desc, desc1)) begin
      every_step_next[0] = every_step_entry[4];
      every_step_next[1] = every_step_entry[5];
    end
    for (int i = 0; i < 4; i++) begin
      every_step_next[2 + i] = staged[i];
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      every_step_entry <= every_step_next;
    end
  end

  // history
  logic       first = 1'b1;
  logic       last_rst;
  logic       last_step;
  logic [4:0] last_slot;
  mb_desc_t   last_desc1;
  mb_desc_t   last_desc2;
  logic [2:0] last_reads;
  logic       after_bubble = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    last_rst <= rst;
    last_step <= step;
    last_slot <= slot_cycle;
    last_desc1 <= desc1;
    last_desc2 <= desc2;
    last_reads <= top_reads;
    if (rst) begin
      after_bubble <= 1'b0;
    end else if (step) begin
      after_bubble <= top_desc.valid && !desc1.valid;
    end
  end

  // The lane around the pack: descriptors and the read count move only at a step, in slot cycle 31, and
  // S1 reads the line only for a macroblock. The lane clock runs in consecutive cycles, or restarts in
  // cycle 31 after a gap in which S1 held no macroblock.
  logic consecutive;
  logic environment;

  assign consecutive = !last_rst && slot_cycle == last_slot + 5'd1;

  always_comb begin
    environment = 1'b1;
    if (first && !rst) environment = 1'b0;
    if (step && slot_cycle != 5'd31) environment = 1'b0;
    if (!first && !rst && !consecutive && (slot_cycle != 5'd31 || desc1.valid)) environment = 1'b0;
    if (!desc1.valid && top_reads != '0) environment = 1'b0;
    if (!first && last_rst && (desc1 != '0 || desc2 != '0 || top_reads != '0)) environment = 1'b0;
    if (!first && !last_rst && !last_step && (desc1 != last_desc1 || desc2 != last_desc2 || top_reads != last_reads)) begin
      environment = 1'b0;
    end
    if (!first && !last_rst && last_step && desc2 != last_desc1) environment = 1'b0;
  end

  // An S2 macroblock sees the same entries wherever they are valid.
  logic s2_entries_match;

  always_comb begin
    s2_entries_match = 1'b1;
    for (int i = 0; i < 6; i++) begin
      if (!first && desc2.valid && top_valid[i] && every_step_entry[i] != top_entry[i]) begin
        s2_entries_match = 1'b0;
      end
    end
  end

  // invariants that carry the claim
  logic reads_settled;

  always_comb begin
    reads_settled = first || ((top_desc.valid || top_valid == '0) &&
                              (!top_desc.valid || every_step_entry[5:2] == top_entry[5:2]) &&
                              (!top_desc.valid || desc1.valid || staged == top_entry[5:2]));
    for (int k = 0; k < 4; k++) begin
      if (!first && returning[k] < 3'd4 && !desc1.valid) begin
        reads_settled = 1'b0;
      end
    end
  end

  // cover point: a macroblock takes its left neighbor's entries after a step with S1 empty
  logic carry_after_bubble;

  assign carry_after_bubble = !first && !rst && step && desc1.valid && left_of(top_desc, desc1) && top_valid[5] &&
                              after_bubble;

endmodule

bind xct_pack top_entry_check u_entry_check (
  .clk            (clk),
  .rst            (rst),
  .slot_cycle     (slot_cycle),
  .step           (step),
  .desc1          (desc1),
  .desc2          (desc2),
  .top_reads      (top_reads),
  .top_desc       (top_desc),
  .top_valid      (top_valid),
  .top_entry      (top_entry),
  .staged         (staged),
  .start_entry_s1 (start_entry_s1),
  .returning      (returning)
);
