// Coding-tree input
module xct_ct_input
  import xct_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                ct_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        ct_tvalid,
  input  logic                        ct_tlast,
  output logic                        ct_tready,
  input  logic                        core_enable,
  input  table_set_t [1:0]            table_sets,
  output logic                        pic_table_req,
  input  logic                        pic_table_ack,
  input  logic                        pic_parity,
  output logic                        wr_req,
  output logic [$clog2(GROUPS)-1:0]   wr_group,
  output logic [WINDOW_ADDR_BITS-1:0] wr_addr,
  output logic [511:0]                wr_data,
  input  logic                        wr_grant,
  output logic [CTU_ROW_BITS-1:0]     written_row,
  output logic [CTU_COL_BITS-1:0]     written_col,
  output logic                        written_all,
  output logic                        writing_parity,
  output logic                        writing_active,
  input  logic [CTU_ROW_BITS-1:0]     write_limit_row,
  input  logic                        write_open,
  output logic                        ev_picture,
  output logic                        ev_malformed,
  output logic [2:0]                  ev_saturated,
  output logic                        busy
);

  typedef enum logic [1:0] {
    IDLE,
    TABLES,
    WAIT,
    FLUSH
  } state_t;

  localparam logic [1:0] KIND_PICTURE = 2'd0;
  localparam logic [1:0] KIND_CTU = 2'd1;
  localparam logic [1:0] KIND_PU = 2'd2;

  // Port register
  // Only the fields that some beat kind defines are kept.
  logic                    beat_valid;
  logic                    beat_last;
  logic [1:0]              kind;
  logic [3:0]              pu_x;
  logic [3:0]              pu_y;
  logic [3:0]              pu_w;
  logic [3:0]              pu_h;
  logic [9:0]              pu_lists;
  logic [63:0]             pu_vectors;
  logic [CTU_COL_BITS-1:0] beat_col;
  logic [CTU_ROW_BITS-1:0] beat_row;
  logic                    take;
  state_t                  state;
  state_t                  state_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (ct_tvalid && ct_tready) begin
      beat_valid <= 1'b1;
    end else if (take) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ct_tvalid && ct_tready) begin
      beat_last <= ct_tlast;
      kind <= ct_tdata[127:126];
      pu_x <= ct_tdata[125:122];
      pu_y <= ct_tdata[121:118];
      pu_w <= ct_tdata[117:114];
      pu_h <= ct_tdata[113:110];
      pu_lists <= ct_tdata[109:100];
      pu_vectors <= ct_tdata[95:32];
      beat_col <= ct_tdata[5:0];
      beat_row <= ct_tdata[13:8];
    end
  end

  // Close the port behind a picture beat at once, so no beat of the picture is taken before its tables
  logic picture_arrives;

  assign picture_arrives = (ct_tvalid && ct_tready && ct_tdata[127:126] == 2'd0) || (beat_valid && kind == 2'd0);

  // Offer a beat only when the next cycle consumes whatever the register holds.
  // Ready follows a waiting beat, so the port is closed while the unit's clock is gated off.
  always_ff @(posedge clk) begin
    if (rst) begin
      ct_tready <= 1'b0;
    end else begin
      ct_tready <= core_enable && state_next == IDLE && !picture_arrives && ct_tvalid;
    end
  end

  // Picture geometry
  // Keep the last CTU position from the copy on, which takes the table read and the subtraction off the
  // beat decode. The picture's table set stays busy, so it cannot change before the picture ends.
  logic [CTU_COL_BITS-1:0] last_col;
  logic [CTU_ROW_BITS-1:0] last_row;
  logic                    tables_taken;

  assign tables_taken = state == TABLES && pic_table_ack;

  always_ff @(posedge clk) begin
    if (tables_taken) begin
      last_col <= CTU_COL_BITS'((table_sets[pic_parity].source_width - 12'd1) >> 6);
      last_row <= CTU_ROW_BITS'((table_sets[pic_parity].source_height - 12'd1) >> 6);
    end
  end

  // Current CTU and the one after it
  logic                    picture_open;
  logic                    ctu_open;
  logic                    ctu_beyond;
  logic [CTU_COL_BITS-1:0] ctu_col;
  logic [CTU_ROW_BITS-1:0] ctu_row;
  logic [CTU_COL_BITS-1:0] following_col;
  logic [CTU_ROW_BITS-1:0] following_row;
  logic                    at_last_ctu;

  assign at_last_ctu = ctu_col == last_col && ctu_row == last_row;
  assign following_col = ctu_col == last_col ? '0 : ctu_col + 1'b1;
  assign following_row = ctu_col == last_col ? ctu_row + 1'b1 : ctu_row;

  // Decode the beat
  logic [4:0] pu_right;
  logic [4:0] pu_bottom;

  assign pu_right = {1'b0, pu_x} + {1'b0, pu_w};
  assign pu_bottom = {1'b0, pu_y} + {1'b0, pu_h};

  // Sort the beat into actions
  logic drop;
  logic misplaced;
  logic ctu_first;
  logic ctu_next;
  logic pu_take;
  logic pu_write;
  logic picture_start;
  logic picture_end;

  always_comb begin
    drop = 1'b0;
    misplaced = 1'b0;
    unique case (kind)
      KIND_PICTURE: begin
        drop = picture_open;
      end
      KIND_CTU: begin
        drop = !picture_open || (ctu_open && at_last_ctu);
        if (ctu_open) begin
          misplaced = beat_col != following_col || beat_row != following_row;
        end else begin
          misplaced = beat_col != '0 || beat_row != '0;
        end
      end
      KIND_PU: begin
        drop = !picture_open || !ctu_open || pu_right[4] || pu_bottom[4];
      end
      default: begin
        drop = 1'b1;
      end
    endcase
  end

  assign take = beat_valid && state == IDLE;
  assign picture_start = take && kind == KIND_PICTURE && !drop;
  assign ctu_first = take && kind == KIND_CTU && !drop && !ctu_open;
  assign ctu_next = take && kind == KIND_CTU && !drop && ctu_open;
  assign pu_take = take && kind == KIND_PU && !drop;
  assign pu_write = pu_take && !ctu_beyond;
  assign picture_end = take && beat_last && picture_open;

  // Decide the flush and table steps
  logic end_pending;
  logic next_pending;
  logic [2:0] flush_row;
  logic flush_done;
  logic flush_allowed;

  assign flush_allowed = write_open && ctu_row <= write_limit_row;
  assign flush_done = state == FLUSH && wr_grant && flush_row == 3'd7;

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (picture_start) begin
          state_next = TABLES;
        end else if (ctu_next || (picture_end && (ctu_open || ctu_first))) begin
          state_next = WAIT;
        end
      end
      TABLES: begin
        if (pic_table_ack) begin
          state_next = IDLE;
        end
      end
      WAIT: begin
        if (flush_allowed) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_done) begin
          state_next = next_pending && end_pending ? WAIT : IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Finish a picture that has no CTU left to flush
  logic finish;

  assign finish = (picture_end && !ctu_open && !ctu_first)
                | (state == TABLES && pic_table_ack && end_pending)
                | (flush_done && !next_pending);

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      picture_open <= 1'b0;
      ctu_open <= 1'b0;
      end_pending <= 1'b0;
      next_pending <= 1'b0;
      flush_row <= '0;
      written_row <= '0;
      written_col <= '0;
      written_all <= 1'b0;
      writing_parity <= 1'b0;
      writing_active <= 1'b0;
      ctu_beyond <= 1'b0;
    end else begin
      state <= state_next;

      // Open a picture once its tables are in place
      if (picture_start) begin
        end_pending <= beat_last;
      end
      if (tables_taken) begin
        writing_parity <= pic_parity;
        picture_open <= 1'b1;
        writing_active <= 1'b1;
        written_row <= '0;
        written_col <= '0;
        written_all <= 1'b0;
        ctu_open <= 1'b0;
      end

      // Open the first CTU at once, later ones after the flush
      if (ctu_first) begin
        ctu_open <= 1'b1;
        ctu_col <= '0;
        ctu_row <= '0;
      end
      if (ctu_next) begin
        next_pending <= 1'b1;
      end
      if (ctu_next || picture_end) begin
        end_pending <= beat_last;
      end

      // Keep the PUs that follow a CTU beat beyond the last CTU out of the buffer
      if (take && kind == KIND_CTU && picture_open && ctu_open && at_last_ctu) begin
        ctu_beyond <= 1'b1;
      end
      if (tables_taken) begin
        ctu_beyond <= 1'b0;
      end

      // Step through the eight record rows
      if (state == WAIT) begin
        flush_row <= '0;
      end
      if (state == FLUSH && wr_grant) begin
        flush_row <= flush_row + 3'd1;
      end
      if (flush_done) begin
        written_col <= following_col;
        written_row <= following_row;
        if (next_pending) begin
          next_pending <= 1'b0;
          ctu_col <= following_col;
          ctu_row <= following_row;
        end
      end

      // Close the picture
      if (finish) begin
        picture_open <= 1'b0;
        ctu_open <= 1'b0;
        end_pending <= 1'b0;
        written_all <= 1'b1;
        writing_active <= 1'b0;
      end
    end
  end

  assign pic_table_req = state == TABLES;

  // Build the record of a PU with saturated vectors
  function automatic logic clips_x(logic [16-MVX_BITS:0] high);
    return high != '0 && high != '1;
  endfunction

  function automatic logic clips_y(logic [16-MVY_BITS:0] high);
    return high != '0 && high != '1;
  endfunction

  function automatic logic [MVX_BITS-1:0] clip_x(logic [15:0] value);
    if (clips_x(value[15:MVX_BITS-1])) begin
      return value[15] ? {1'b1, {(MVX_BITS-1){1'b0}}} : {1'b0, {(MVX_BITS-1){1'b1}}};
    end
    return value[MVX_BITS-1:0];
  endfunction

  function automatic logic [MVY_BITS-1:0] clip_y(logic [15:0] value);
    if (clips_y(value[15:MVY_BITS-1])) begin
      return value[15] ? {1'b1, {(MVY_BITS-1){1'b0}}} : {1'b0, {(MVY_BITS-1){1'b1}}};
    end
    return value[MVY_BITS-1:0];
  endfunction

  motion_record_t pu_record;
  logic [3:0]     clipped;

  assign pu_record.list0.used = pu_lists[9];
  assign pu_record.list0.ref_index = pu_lists[8:5];
  assign pu_record.list0.mvx = clip_x(pu_vectors[63:48]);
  assign pu_record.list0.mvy = clip_y(pu_vectors[47:32]);
  assign pu_record.list1.used = pu_lists[4];
  assign pu_record.list1.ref_index = pu_lists[3:0];
  assign pu_record.list1.mvx = clip_x(pu_vectors[31:16]);
  assign pu_record.list1.mvy = clip_y(pu_vectors[15:0]);

  assign clipped[0] = pu_lists[9] && clips_x(pu_vectors[63:48+MVX_BITS-1]);
  assign clipped[1] = pu_lists[9] && clips_y(pu_vectors[47:32+MVY_BITS-1]);
  assign clipped[2] = pu_lists[4] && clips_x(pu_vectors[31:16+MVX_BITS-1]);
  assign clipped[3] = pu_lists[4] && clips_y(pu_vectors[15:MVY_BITS-1]);

  // Mark the records whose centre lies in the PU
  // The centre of record column i is 4-sample column 2i+1.
  logic [7:0] column_hit;
  logic [7:0] row_hit;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      column_hit[index] = {1'b0, pu_x} <= 5'(2*index + 1) && 5'(2*index + 1) <= pu_right;
      row_hit[index] = {1'b0, pu_y} <= 5'(2*index + 1) && 5'(2*index + 1) <= pu_bottom;
    end
  end

  // CTU buffer
  // Only the used bits are cleared at a new CTU, because an unused list is never read.
  motion_record_t [7:0][7:0] records;
  logic ctu_clear;

  assign ctu_clear = ctu_first || (flush_done && next_pending);

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 8; column++) begin
        if (ctu_clear) begin
          records[row][column].list0.used <= 1'b0;
          records[row][column].list1.used <= 1'b0;
        end else if (pu_write && row_hit[row] && column_hit[column]) begin
          records[row][column].list0.used <= pu_record.list0.used;
          records[row][column].list1.used <= pu_record.list1.used;
        end
        if (pu_write && row_hit[row] && column_hit[column]) begin
          records[row][column].list0.ref_index <= pu_record.list0.ref_index;
          records[row][column].list0.mvx <= pu_record.list0.mvx;
          records[row][column].list0.mvy <= pu_record.list0.mvy;
          records[row][column].list1.ref_index <= pu_record.list1.ref_index;
          records[row][column].list1.mvx <= pu_record.list1.mvx;
          records[row][column].list1.mvy <= pu_record.list1.mvy;
        end
      end
    end
  end

  // Window write of one record row
  logic [1:0] window_quarter;

  assign window_quarter = {ctu_row[0], flush_row[2]};
  assign wr_req = state == FLUSH;
  assign wr_addr = {window_quarter, ctu_col};

  // The row to write is registered ahead of its grant, so the window's write data come from flops.
  // The records do not change while the unit waits or flushes.
  logic [511:0] flush_data;

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      flush_data <= records[0];
    end else if (state == FLUSH && wr_grant) begin
      flush_data <= records[3'(flush_row + 3'd1)];
    end
  end

  assign wr_data = flush_data;

  always_comb begin
    wr_group = '0;
    wr_group[1:0] = flush_row[1:0];
  end

  // Events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_picture <= 1'b0;
      ev_malformed <= 1'b0;
      ev_saturated <= '0;
    end else begin
      ev_picture <= finish;
      ev_malformed <= take && (drop || (kind == KIND_CTU && misplaced));
      ev_saturated <= pu_take ? 3'(clipped[0]) + 3'(clipped[1]) + 3'(clipped[2]) + 3'(clipped[3]) : 3'd0;
    end
  end

  // Keep the clock while a beat, a step, an event or a change of ct_tready is due
  // One register marks any event, so that the gate enable does not decode the event outputs.
  logic event_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_due <= 1'b0;
    end else begin
      event_due <= finish || (take && (drop || (kind == KIND_CTU && misplaced))) || (pu_take && clipped != '0);
    end
  end

  assign busy = beat_valid || state != IDLE || event_due || ct_tready;

  // Check the beat handshake and the table request
  assert property (@(posedge clk) rst |=> !ct_tready);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ct_tvalid && ct_tready |-> !beat_valid || take);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) pic_table_ack |-> pic_table_req);

endmodule
