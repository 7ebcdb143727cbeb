// Lane record and neighbor pack
module xct_pack
  import xct_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [4:0]                  slot_cycle,
  input  logic                        step,

  input  logic                        row_start,
  input  logic [1:0]                  row_start_rung,
  input  mb_desc_t                    desc1,
  input  mb_desc_t                    desc2,
  input  mb_desc_t                    desc3,
  input  logic [2:0]                  top_reads,

  input  logic [15:0][1:0][13:0]      final_x,
  input  logic [15:0][1:0][12:0]      final_y,
  input  logic [1:0]                  mb_type,
  input  logic [3:0][1:0]             sub_type,
  input  logic [COST_BITS-1:0]        cost,
  input  logic [3:0][1:0]             eval_use,
  input  logic [3:0][1:0][3:0]        eval_target_ref,
  input  logic                        eval_intra,

  output logic [5:0][1:0]             top_avail,
  output logic [5:0][1:0][13:0]       top_x,
  output logic [5:0][1:0][12:0]       top_y,
  output logic [3:0][1:0]             left_avail,
  output logic [3:0][1:0][13:0]       left_x,
  output logic [3:0][1:0][12:0]       left_y,

  output logic                        nbr_req_valid,
  output logic                        nbr_req_write,
  output logic [1:0]                  nbr_req_rung,
  output logic                        nbr_req_odd,
  output logic [7:0]                  nbr_req_addr,
  output logic [63:0]                 nbr_req_wdata,
  input  logic [63:0]                 nbr_rdata,

  output logic                        rec_valid,
  output logic [1:0]                  rec_beat,
  output logic [255:0]                rec_data
);

  // count the slot locally, registered
  logic [4:0] cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
    end else begin
      cycle <= slot_cycle + 5'd1;
    end
  end

  // Each lane owns eight cycles of the slot on the neighbor line: four reads, then four writes.
  localparam int NBR_WINDOW = 8;
  localparam int NBR_FIRST = NBR_WINDOW * LANE;

  // Return true when two descriptors are neighbors in one macroblock row, a left of b.
  function automatic logic left_of(input mb_desc_t a, input mb_desc_t b);
    return a.valid && b.valid && a.rung == b.rung && a.parity == b.parity && a.mb_y == b.mb_y &&
           a.mb_x + 7'd1 == b.mb_x;
  endfunction

  // macroblock in S3
  logic [3:0][1:0]      pack_use;
  logic [3:0][1:0][3:0] pack_ref;
  logic                 pack_intra;
  logic [1:0]           pack_type;
  logic [3:0][1:0]      pack_sub;
  logic [COST_BITS-1:0] pack_cost;
  motion_record_t [3:0] bottom;
  logic                 sent;

  always_ff @(posedge clk) begin
    if (step) begin
      pack_use <= eval_use;
      pack_ref <= eval_target_ref;
      pack_intra <= eval_intra;
      pack_type <= mb_type;
      pack_sub <= sub_type;
      pack_cost <= cost;
      for (int x = 0; x < 4; x++) begin
        for (int l = 0; l < 2; l++) begin
          list_motion_t entry;
          entry.used = !eval_intra && eval_use[2 + x / 2][l];
          entry.ref_index = entry.used ? eval_target_ref[2 + x / 2][l] : 4'd0;
          entry.mvx = entry.used ? final_x[12 + x][l] : 14'd0;
          entry.mvy = entry.used ? final_y[12 + x][l] : 13'd0;
          if (l == 0) begin
            bottom[x].list0 <= entry;
          end else begin
            bottom[x].list1 <= entry;
          end
        end
      end
    end
  end

  // record of the S3 macroblock, sent as four beats at the start of the slot
  // The final vectors are read from the evaluator before its next macroblock overwrites them.
  logic [1023:0] record;

  always_comb begin
    record = '0;
    record[6:0] = desc3.mb_x;
    record[14:8] = desc3.mb_y;
    record[17:16] = desc3.rung;
    record[18] = desc3.parity;
    record[19] = pack_intra;
    if (!pack_intra) begin
      record[21:20] = pack_type;
      for (int k = 0; k < 4; k++) begin
        record[22 + 2 * k +: 2] = (pack_type == 2'd3) ? pack_sub[k] : 2'd0;
        record[30 + 2 * k +: 2] = pack_use[k];
        for (int l = 0; l < 2; l++) begin
          record[38 + 4 * (2 * k + l) +: 4] = pack_ref[k][l];
        end
      end
      record[87:70] = pack_cost;
      for (int b = 0; b < 16; b++) begin
        record[128 + 54 * b +: 14] = final_x[b][0];
        record[142 + 54 * b +: 13] = final_y[b][0];
        record[155 + 54 * b +: 14] = final_x[b][1];
        record[169 + 54 * b +: 13] = final_y[b][1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      sent <= 1'b0;
    end else begin
      rec_valid <= 1'b0;
      if (step) begin
        sent <= 1'b0;
      end else if (desc3.valid && !sent && cycle < 5'd4) begin
        rec_valid <= 1'b1;
        if (cycle == 5'd3) begin
          sent <= 1'b1;
        end
      end
    end
  end

  // load the beat without reset, only when one is sent
  // The beat and the neighbor-line entries are held inverted. The kit's flop has only an inverting
  // output, so a register that copies another one in the same polarity costs an inverter on each bit.
  logic [255:0] rec_data_inverted;

  always_ff @(posedge clk) begin
    if (!step && desc3.valid && !sent && cycle < 5'd4) begin
      rec_beat <= cycle[1:0];
      rec_data_inverted <= ~record[256 * cycle[1:0] +: 256];
    end
  end

  assign rec_data = ~rec_data_inverted;

  // right column kept as the next macroblock's left neighbors
  logic [3:0][1:0] kept_used;
  mb_desc_t        kept_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_desc <= '0;
      kept_used <= '0;
    end else if (step && desc2.valid) begin
      kept_desc <= desc2;
      for (int y = 0; y < 4; y++) begin
        for (int l = 0; l < 2; l++) begin
          kept_used[y][l] <= !eval_intra && eval_use[2 * (y / 2) + 1][l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && desc2.valid) begin
      for (int y = 0; y < 4; y++) begin
        for (int l = 0; l < 2; l++) begin
          left_x[y][l] <= final_x[4 * y + 3][l];
          left_y[y][l] <= final_y[4 * y + 3][l];
        end
      end
    end
  end

  // decide the left neighbors at the step, from the state the step leaves
  // The lane moves desc1 into desc2 at every step, so desc1 is the next S2 macroblock here.
  always_ff @(posedge clk) begin
    if (rst) begin
      left_avail <= '0;
    end else if (step) begin
      mb_desc_t        next_desc;
      logic [3:0][1:0] next_used;
      next_desc = kept_desc;
      next_used = kept_used;
      if (desc2.valid) begin
        next_desc = desc2;
        for (int y = 0; y < 4; y++) begin
          for (int l = 0; l < 2; l++) begin
            next_used[y][l] = !eval_intra && eval_use[2 * (y / 2) + 1][l];
          end
        end
      end
      for (int y = 0; y < 4; y++) begin
        for (int l = 0; l < 2; l++) begin
          left_avail[y][l] <= left_of(next_desc, desc1) && next_used[y][l];
        end
      end
    end
  end

  // neighbor line requests: reads for S1 (and column 0 for a row start in S0), then writes for S3
  logic [2:0]  window;
  logic        in_window;
  logic [2:0]  reads;
  logic        early_read;
  logic [8:0]  column;
  logic [2:0]  destination;

  always_comb begin
    window = 3'(cycle - 5'(NBR_FIRST));
    in_window = 5'(cycle - 5'(NBR_FIRST)) < 5'(NBR_WINDOW);
    reads = top_reads;
    early_read = row_start;

    nbr_req_valid = 1'b0;
    nbr_req_write = 1'b0;
    nbr_req_rung = '0;
    column = '0;
    nbr_req_wdata = '0;
    destination = 3'd7;
    if (in_window && window < 3'd4) begin
      if (window < reads) begin
        nbr_req_valid = 1'b1;
        nbr_req_rung = desc1.rung;
        column = {desc1.mb_x, 2'd0} + 9'd1 + 9'(window);
        destination = window;
      end else if (window == reads && early_read) begin
        nbr_req_valid = 1'b1;
        nbr_req_rung = row_start_rung;
        column = '0;
        destination = 3'd4;
      end
    end else if (in_window && desc3.valid) begin
      nbr_req_valid = 1'b1;
      nbr_req_write = 1'b1;
      nbr_req_rung = desc3.rung;
      column = {desc3.mb_x, 2'd0} + 9'(window[1:0]);
      nbr_req_wdata = bottom[window[1:0]];
    end
    nbr_req_odd = column[0];
    nbr_req_addr = column[8:1];
  end

  // read data returns four cycles after the request
  logic [3:0][2:0]      returning;
  motion_record_t [3:0] staged_inverted;
  motion_record_t [3:0] staged;
  motion_record_t       start_entry_inverted;
  motion_record_t       start_entry_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      returning <= {4{3'd7}};
    end else begin
      returning[0] <= destination;
      returning[1] <= returning[0];
      returning[2] <= returning[1];
      returning[3] <= returning[2];
    end
  end

  always_ff @(posedge clk) begin
    if (returning[3] < 3'd4) begin
      staged_inverted[returning[3][1:0]] <= ~nbr_rdata;
    end
    if (returning[3] == 3'd4) begin
      start_entry_inverted <= ~nbr_rdata;
    end
    if (step) begin
      start_entry_s1 <= ~start_entry_inverted;
    end
  end

  assign staged = ~staged_inverted;

  // top row of the S2 macroblock: two entries carried from the macroblock to the left, four read
  motion_record_t [5:0] top_entry;
  logic [5:0]           top_valid;
  motion_record_t [5:0] next_entry;
  logic [5:0]           next_valid;
  mb_desc_t             top_desc;

  always_comb begin
    next_entry = top_entry;
    next_valid = '0;
    if (desc1.mb_x == '0) begin
      next_entry[1] = start_entry_s1;
      next_valid[1] = desc1.mb_y != '0;
    end else if (left_of(top_desc, desc1)) begin
      next_entry[0] = top_entry[4];
      next_entry[1] = top_entry[5];
      next_valid[0] = top_valid[4];
      next_valid[1] = top_valid[5];
    end
    for (int i = 0; i < 4; i++) begin
      next_entry[2 + i] = staged[i];
      next_valid[2 + i] = 3'(i) < reads;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_desc <= '0;
      top_valid <= '0;
    end else if (step && desc1.valid) begin
      top_desc <= desc1;
      top_valid <= next_valid;
    end
  end

  // Keep the reset out of the entries' enable, so that synthesis gates their clock. Entries that load in
  // a reset stay unused, because top_valid clears.
  always_ff @(posedge clk) begin
    if (step && desc1.valid) begin
      top_entry <= next_entry;
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      top_avail[i][0] = top_valid[i] && top_entry[i].list0.used;
      top_avail[i][1] = top_valid[i] && top_entry[i].list1.used;
      top_x[i][0] = top_entry[i].list0.mvx;
      top_y[i][0] = top_entry[i].list0.mvy;
      top_x[i][1] = top_entry[i].list1.mvx;
      top_y[i][1] = top_entry[i].list1.mvy;
    end
  end

  // Check that a row start in S0 leaves a window cycle for its early read
  a_early_read : assert property (@(posedge clk) disable iff (rst)
                                  in_window && window == 3'd0 && early_read && desc1.valid |-> reads < 3'd4);

endmodule
