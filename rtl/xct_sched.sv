// UPWIND-XCT scheduler
module xct_sched
  import xct_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  table_set_t [1:0]        table_sets,
  output logic [4:0]              slot_cycle,
  input  logic                    pic_table_ack,
  input  logic                    pic_parity,
  output logic [1:0]              set_busy,
  input  logic [CTU_ROW_BITS-1:0] written_row,
  input  logic [CTU_COL_BITS-1:0] written_col,
  input  logic                    written_all,
  input  logic                    writing_parity,
  input  logic                    writing_active,
  output logic [CTU_ROW_BITS-1:0] write_limit_row,
  output logic                    write_open,
  output mb_desc_t [LANES-1:0]    lane_mb_in,
  output logic [LANES-1:0]        lane_step_hold,
  output logic [LANES-1:0]        lane_step_advance,
  output logic [LANES-1:0]        lane_step_new,
  input  logic [LANES-1:0]        stage_full_next,
  output logic [LANES-1:0]        lane_busy,
  output logic                    window_busy_lanes
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int LINE_BITS = 14;
  localparam int ROW_BITS = CTU_ROW_BITS;
  localparam int COL_BITS = CTU_COL_BITS;
  localparam int CTU_LEAD = 8;

  // The decision for a slot boundary is spread over the last cycles of the slot. State only changes at the
  // boundary, so each step reads registered values of the step before. The written pointers only move forward
  // inside a picture, so sampling them a few cycles early is safe.
  localparam logic [4:0] SCAN_FIRST = 5'd24;
  localparam logic [4:0] FOOTPRINT_CYCLE = 5'd28;
  localparam logic [4:0] CHECK_CYCLE = 5'd29;
  localparam logic [4:0] DECIDE_CYCLE = 5'd30;

  typedef logic [ROW_BITS-1:0] row_t;
  typedef logic [COL_BITS-1:0] col_t;

  // count slot cycles
  logic boundary;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cycle <= '0;
      boundary <= 1'b0;
    end else begin
      slot_cycle <= slot_cycle + 5'd1;
      boundary <= slot_cycle == DECIDE_CYCLE;
    end
  end

  // hold the state

  // track pictures acked and not fully dispatched
  logic [1:0] pending;
  logic dispatch_parity;
  logic current_parity;

  // track the next row of each rung
  logic [RUNGS-1:0][MB_ROW_BITS-1:0] next_row;
  logic [RUNGS-1:0][LINE_BITS-1:0] next_line;

  // remember the last row of each rung
  logic [RUNGS-1:0] last_valid;
  logic [RUNGS-1:0][LANE_BITS-1:0] last_lane;
  logic [RUNGS-1:0] last_parity;
  logic [RUNGS-1:0][MB_ROW_BITS-1:0] last_mb_y;
  logic [RUNGS-1:0][MB_COL_BITS-1:0] last_x;

  // keep the row each lane is fed from
  logic [LANES-1:0] row_valid;
  logic [LANES-1:0][1:0] row_rung;
  logic [LANES-1:0] row_parity;
  logic [LANES-1:0][MB_ROW_BITS-1:0] row_mb_y;
  logic [LANES-1:0][MB_COL_BITS-1:0] row_next_x;
  logic [LANES-1:0][MB_COL_BITS-1:0] row_last_x;
  logic [LANES-1:0][LINE_BITS-1:0] row_x_end;
  logic [LANES-1:0][6:0] row_ratio_x;
  logic [LANES-1:0][COL_BITS-1:0] row_last_col;
  logic [LANES-1:0][ROW_BITS-1:0] row_top;
  logic [LANES-1:0][ROW_BITS-1:0] row_bottom;
  logic [LANES-1:0] pred_live;
  logic [LANES-1:0][LANE_BITS-1:0] pred_lane;
  logic [LANES-1:0] pred_parity;
  logic [LANES-1:0][MB_ROW_BITS-1:0] pred_mb_y;
  logic [LANES-1:0][MB_COL_BITS-1:0] pred_last_x;

  // keep the stage descriptors
  logic [LANES-1:0] s0_valid;
  logic [LANES-1:0][MB_COL_BITS-1:0] s0_x;
  mb_desc_t [LANES-1:0] s1;
  mb_desc_t [LANES-1:0] s2;
  mb_desc_t [LANES-1:0] s3;

  // select the dispatching tables

  table_set_t dispatch_set;
  row_t dispatch_last_row;
  col_t dispatch_last_col;

  assign dispatch_set = table_sets[dispatch_parity];
  assign dispatch_last_row = row_t'((dispatch_set.source_height - 12'd1) >> 6);
  assign dispatch_last_col = col_t'((dispatch_set.source_width - 12'd1) >> 6);

  // pick the next row in source order

  logic [RUNGS-1:0] eligible;
  logic [1:0] scan_rung;
  logic scan_first;
  logic scan_take;
  logic cand_valid;
  logic [1:0] cand_rung;
  logic [LINE_BITS-1:0] cand_line;
  logic dispatch_empty;

  for (genvar r = 0; r < RUNGS; r++) begin : g_eligible
    assign eligible[r] = pending[dispatch_parity] && dispatch_set.rungs[r].enable
                         && dispatch_set.rungs[r].mb_cols != '0
                         && next_row[r] < dispatch_set.rungs[r].mb_rows;
  end

  // scan one rung per cycle
  assign scan_rung = slot_cycle[1:0];
  assign scan_first = slot_cycle == SCAN_FIRST;
  assign scan_take = eligible[scan_rung] && (scan_first || !cand_valid || next_line[scan_rung] < cand_line);

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      cand_rung <= '0;
      cand_line <= '0;
      dispatch_empty <= 1'b0;
    end else if (slot_cycle[4:2] == SCAN_FIRST[4:2]) begin
      if (scan_take) begin
        cand_valid <= 1'b1;
        cand_rung <= scan_rung;
        cand_line <= next_line[scan_rung];
      end else if (scan_first) begin
        cand_valid <= 1'b0;
      end
      dispatch_empty <= pending[dispatch_parity] && eligible == '0;
    end
  end

  // keep the candidate's ratios and the picture's last CTU, so that the footprint reads only registers
  logic [6:0] cand_ratio_x;
  logic [6:0] cand_ratio_y;
  row_t       cand_last_row;
  col_t       cand_last_col;

  always_ff @(posedge clk) begin
    if (slot_cycle[4:2] == SCAN_FIRST[4:2]) begin
      if (scan_take) begin
        cand_ratio_x <= dispatch_set.rungs[scan_rung].ratio_x;
        cand_ratio_y <= dispatch_set.rungs[scan_rung].ratio_y;
      end
      cand_last_row <= dispatch_last_row;
      cand_last_col <= dispatch_last_col;
    end
  end

  // bound the candidate footprint
  /* verilator lint_off UNUSEDSIGNAL */
  rung_table_t cand_table;
  logic [LINE_BITS-1:0] cand_bottom_line;
  /* verilator lint_on UNUSEDSIGNAL */
  row_t cand_top;
  row_t cand_bottom;
  col_t cand_right;

  assign cand_table = dispatch_set.rungs[cand_rung];
  assign cand_bottom_line = cand_line + LINE_BITS'(cand_ratio_y) - LINE_BITS'(1);

  function automatic row_t clamp_row(input logic [7:0] row, input row_t last);
    return (row > 8'(last)) ? last : row_t'(row);
  endfunction

  function automatic col_t clamp_col(input logic [7:0] col, input col_t last);
    return (col > 8'(last)) ? last : col_t'(col);
  endfunction

  // check written CTUs

  // A picture older than the last acknowledged one is fully written; the input asks for the next tables only
  // after its last CTU is in the window.
  function automatic logic written_upto(input logic parity, input row_t bottom, input logic [COL_BITS:0] col);
    logic same;
    same = parity == current_parity;
    return !same || (writing_parity == parity
                     && (written_all || (writing_active
                                         && (written_row > bottom
                                             || (written_row == bottom && (COL_BITS+1)'(written_col) > col)))));
  endfunction

  // follow each predecessor row

  col_t [LANES-1:0] next_right;
  logic [LANES-1:0][MB_COL_BITS-1:0] wave_need;
  logic [LANES-1:0] feed_ok;
  logic [LANES-1:0] wave_ok;
  logic [LANES-1:0] pred_found;
  logic [LANES-1:0] pred_blocks;
  logic start_ok;

  for (genvar l = 0; l < LANES; l++) begin : g_track
    logic [LANE_BITS-1:0] source;
    logic match_row;
    logic match_s1;
    logic match_s2;
    logic match_s3;
    logic [MB_COL_BITS-1:0] row_low_x;

    assign source = pred_lane[l];

    // S0 advances once no MB of the predecessor row at or left of min(x + 1, last column) is ahead of S3.
    // A row start reads column 0 of the row above while still in S0, in the slot's read cycles, which come
    // before that slot's writes. Below a row one MB wide (wave_need 0), S0 therefore also waits for that MB
    // to leave S3.

    // find predecessor MBs ahead of S3
    assign match_row = row_valid[source] && row_rung[source] == row_rung[l]
                       && row_parity[source] == pred_parity[l] && row_mb_y[source] == pred_mb_y[l];
    assign match_s1 = s1[source].valid && s1[source].rung == row_rung[l]
                      && s1[source].parity == pred_parity[l] && s1[source].mb_y == pred_mb_y[l];
    assign match_s2 = s2[source].valid && s2[source].rung == row_rung[l]
                      && s2[source].parity == pred_parity[l] && s2[source].mb_y == pred_mb_y[l];
    assign row_low_x = s0_valid[source] ? s0_x[source] : row_next_x[source];

    assign match_s3 = s3[source].valid && s3[source].rung == row_rung[l]
                      && s3[source].parity == pred_parity[l] && s3[source].mb_y == pred_mb_y[l];

    assign pred_found[l] = match_row || match_s1 || match_s2 || match_s3;
    assign pred_blocks[l] = (match_row && row_low_x <= wave_need[l])
                            || (match_s1 && s1[source].mb_x <= wave_need[l])
                            || (match_s2 && s2[source].mb_x <= wave_need[l])
                            || (match_s3 && wave_need[l] == '0);
  end

  always_ff @(posedge clk) begin
    if (slot_cycle == FOOTPRINT_CYCLE) begin
      cand_top <= cand_valid ? clamp_row(cand_line[LINE_BITS-1:6], cand_last_row) : '0;
      cand_bottom <= clamp_row(cand_bottom_line[LINE_BITS-1:6], cand_last_row);
      cand_right <= clamp_col(8'((cand_ratio_x - 7'd1) >> 6), cand_last_col);
      for (int l = 0; l < LANES; l++) begin
        next_right[l] <= clamp_col(8'((row_x_end[l] - LINE_BITS'(1)) >> 6), row_last_col[l]);
        wave_need[l] <= (s0_x[l] >= pred_last_x[l]) ? pred_last_x[l] : s0_x[l] + MB_COL_BITS'(1);
      end
    end
    if (rst || (boundary && dispatch_empty)) begin
      cand_top <= '0;
    end
  end

  // A row starts once the writer has finished the bottom CTU row of its first MB or leads it by 8 CTU columns.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_ok <= 1'b0;
      feed_ok <= '0;
      wave_ok <= '0;
    end else if (slot_cycle == CHECK_CYCLE) begin
      start_ok <= cand_valid && written_upto(dispatch_parity, cand_bottom, (COL_BITS+1)'(cand_right) + (COL_BITS+1)'(CTU_LEAD));
      for (int l = 0; l < LANES; l++) begin
        feed_ok[l] <= row_valid[l] && row_next_x[l] <= row_last_x[l]
                      && written_upto(row_parity[l], row_bottom[l], (COL_BITS+1)'(next_right[l]));
        wave_ok[l] <= !pred_live[l] || !pred_blocks[l];
      end
    end
  end

  // decide the boundary

  logic [LANES-1:0] advance;
  logic [LANES-1:0] continue_row;
  logic [LANES-1:0] row_free;
  logic [LANES-1:0] dispatch;
  mb_desc_t [LANES-1:0] mb_next;
  logic [LANES-1:0] dispatched;

  always_comb begin
    dispatch = '0;
    for (int l = 0; l < LANES; l++) begin
      advance[l] = s0_valid[l] && wave_ok[l];
      continue_row[l] = (!s0_valid[l] || advance[l]) && feed_ok[l];
      row_free[l] = !row_valid[l] || (row_next_x[l] > row_last_x[l] && advance[l]);
      mb_next[l].valid = 1'b1;
      mb_next[l].parity = row_parity[l];
      mb_next[l].rung = row_rung[l];
      mb_next[l].mb_x = row_next_x[l];
      mb_next[l].mb_y = row_mb_y[l];
    end

    // start the candidate in the lowest free lane
    for (int l = LANES - 1; l >= 0; l--) begin
      if (start_ok && row_free[l]) begin
        dispatch = '0;
        dispatch[l] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_step_advance <= '0;
      lane_step_new <= '0;
      lane_mb_in <= '0;
      dispatched <= '0;
    end else if (slot_cycle == DECIDE_CYCLE) begin
      lane_step_advance <= advance;
      lane_step_new <= continue_row | dispatch;
      dispatched <= dispatch;
      for (int l = 0; l < LANES; l++) begin
        if (dispatch[l]) begin
          lane_mb_in[l] <= '{valid: 1'b1, parity: dispatch_parity, rung: cand_rung, mb_x: '0,
                             mb_y: next_row[cand_rung]};
        end else begin
          lane_mb_in[l] <= mb_next[l];
        end
      end
    end else if (boundary) begin
      lane_step_advance <= '0;
      lane_step_new <= '0;
      dispatched <= '0;
    end
  end

  // Hold every lane when a record leaving S2 would find its staging full.
  logic hold;

  logic [LANES-1:0] s2_full;

  for (genvar l = 0; l < LANES; l++) begin : g_hold
    assign s2_full[l] = s2[l].valid && stage_full_next[l];
  end

  assign hold = boundary && |s2_full;
  assign lane_step_hold = {LANES{hold}};

  // apply the boundary

  logic step;
  logic any_dispatch;

  assign step = boundary && !hold;
  assign any_dispatch = |dispatched;

  // step the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= '0;
      s0_x <= '0;
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
      row_valid <= '0;
      row_rung <= '0;
      row_parity <= '0;
      row_mb_y <= '0;
      row_next_x <= '0;
      row_last_x <= '0;
      row_x_end <= '0;
      row_ratio_x <= '0;
      row_last_col <= '0;
      row_top <= '0;
      row_bottom <= '0;
      pred_live <= '0;
      pred_lane <= '0;
      pred_parity <= '0;
      pred_mb_y <= '0;
      pred_last_x <= '0;
    end else begin
      // drop finished predecessors
      if (slot_cycle == CHECK_CYCLE) begin
        pred_live <= pred_live & pred_found;
      end

      if (step) begin
        for (int l = 0; l < LANES; l++) begin
          s3[l] <= s2[l];
          s2[l] <= s1[l];
          s1[l] <= '0;
          if (lane_step_advance[l]) begin
            s1[l] <= '{valid: 1'b1, parity: row_parity[l], rung: row_rung[l], mb_x: s0_x[l], mb_y: row_mb_y[l]};
            s0_valid[l] <= 1'b0;
          end
          if (lane_step_new[l]) begin
            s0_valid[l] <= 1'b1;
            s0_x[l] <= lane_mb_in[l].mb_x;
          end

          // Row 0 waits for the last row of its rung in the previous picture, because it overwrites the same
          // neighbor-line entries. A last row of the same parity from an older picture has already finished.
          if (dispatched[l]) begin
            row_valid[l] <= 1'b1;
            row_rung[l] <= cand_rung;
            row_parity[l] <= dispatch_parity;
            row_mb_y[l] <= next_row[cand_rung];
            row_next_x[l] <= MB_COL_BITS'(1);
            row_last_x[l] <= cand_table.mb_cols - MB_COL_BITS'(1);
            row_x_end[l] <= LINE_BITS'({cand_table.ratio_x, 1'b0});
            row_ratio_x[l] <= cand_table.ratio_x;
            row_last_col[l] <= dispatch_last_col;
            row_top[l] <= cand_top;
            row_bottom[l] <= cand_bottom;
            pred_live[l] <= last_valid[cand_rung]
                            && (next_row[cand_rung] != '0 || last_parity[cand_rung] != dispatch_parity);
            pred_lane[l] <= last_lane[cand_rung];
            pred_parity[l] <= last_parity[cand_rung];
            pred_mb_y[l] <= last_mb_y[cand_rung];
            pred_last_x[l] <= last_x[cand_rung];
          end else if (lane_step_new[l]) begin
            row_next_x[l] <= row_next_x[l] + MB_COL_BITS'(1);
            row_x_end[l] <= row_x_end[l] + LINE_BITS'(row_ratio_x[l]);
          end else if (lane_step_advance[l] && row_next_x[l] > row_last_x[l]) begin
            row_valid[l] <= 1'b0;
          end
        end
      end
    end
  end

  // advance rows and pictures
  logic [LANE_BITS-1:0] dispatched_lane;

  always_comb begin
    dispatched_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (dispatched[l]) begin
        dispatched_lane = LANE_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      dispatch_parity <= 1'b0;
      current_parity <= 1'b0;
      next_row <= '0;
      next_line <= '0;
      last_valid <= '0;
      last_lane <= '0;
      last_parity <= '0;
      last_mb_y <= '0;
      last_x <= '0;
    end else begin
      if (pic_table_ack) begin
        pending[pic_parity] <= 1'b1;
        current_parity <= pic_parity;
      end

      if (step && any_dispatch) begin
        next_row[cand_rung] <= next_row[cand_rung] + MB_ROW_BITS'(1);
        next_line[cand_rung] <= next_line[cand_rung] + LINE_BITS'(cand_table.ratio_y);
        last_valid[cand_rung] <= 1'b1;
        last_lane[cand_rung] <= dispatched_lane;
        last_parity[cand_rung] <= dispatch_parity;
        last_mb_y[cand_rung] <= next_row[cand_rung];
        last_x[cand_rung] <= cand_table.mb_cols - MB_COL_BITS'(1);
      end

      // switch to the next picture
      if (boundary && dispatch_empty) begin
        pending[dispatch_parity] <= 1'b0;
        dispatch_parity <= !dispatch_parity;
        next_row <= '0;
        next_line <= '0;
      end
    end
  end

  // report busy sets and lanes

  logic [1:0] parity_in_lanes;
  logic [1:0] parity_feeding;

  always_comb begin
    parity_in_lanes = '0;
    parity_feeding = '0;
    for (int l = 0; l < LANES; l++) begin
      if (row_valid[l]) begin
        parity_feeding[row_parity[l]] = 1'b1;
        parity_in_lanes[row_parity[l]] = 1'b1;
      end
      if (s1[l].valid) begin
        parity_in_lanes[s1[l].parity] = 1'b1;
      end
      if (s2[l].valid) begin
        parity_in_lanes[s2[l].parity] = 1'b1;
      end
      if (s3[l].valid) begin
        parity_in_lanes[s3[l].parity] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_busy <= '0;
    end else begin
      set_busy <= pending | parity_in_lanes;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_busy
    assign lane_busy[l] = s0_valid[l] || s1[l].valid || s2[l].valid || s3[l].valid || lane_step_new[l];
  end

  assign window_busy_lanes = |s0_valid;

  // control window writes

  // Lowest CTU row still to be gathered, per parity: rows in the lanes, the candidate of the dispatching
  // picture, and row 0 for a picture whose rows have not started.
  // The other picture must have gathered everything before the writing picture may write, with one exception:
  // when it only needs its last CTU row and that row sits in the odd half of the window, row 0 of the writing
  // picture can go into the even half.
  row_t [1:0] lane_need_next;
  row_t [1:0] lane_need;
  row_t [1:0] need;
  logic [1:0] needed;
  row_t other_last_row;
  logic other;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lane_need_next[p] = '1;
      for (int l = 0; l < LANES; l++) begin
        if (row_valid[l] && row_parity[l] == p[0] && row_top[l] < lane_need_next[p]) begin
          lane_need_next[p] = row_top[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_need <= '1;
    end else begin
      lane_need <= lane_need_next;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      need[p] = lane_need[p];
      if (pending[p] && dispatch_parity != p[0]) begin
        need[p] = '0;
      end else if (pending[p] && cand_top < lane_need[p]) begin
        need[p] = cand_top;
      end
      needed[p] = pending[p] || parity_feeding[p];
    end
  end

  assign other = !current_parity;
  assign other_last_row = row_t'((table_sets[other].source_height - 12'd1) >> 6);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_limit_row <= '1;
      write_open <= 1'b1;
    end else begin
      if (needed[other]) begin
        write_limit_row <= '0;
      end else if (needed[current_parity]) begin
        write_limit_row <= (need[current_parity] == '1) ? need[current_parity] : need[current_parity] + row_t'(1);
      end else begin
        write_limit_row <= '1;
      end
      write_open <= !pic_table_ack
                    && (!needed[other] || (need[other] == other_last_row && other_last_row[0]));
    end
  end

  // check the scheduler

  // start one row at most
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(dispatched));

  // enter only a free S0
  for (genvar l = 0; l < LANES; l++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     boundary && lane_step_new[l] |-> !s0_valid[l] || lane_step_advance[l]);
  end

  // keep tables of a busy parity
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pic_table_ack |-> !pending[pic_parity]);

endmodule
