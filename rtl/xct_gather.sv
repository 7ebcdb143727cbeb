// Lane window gather
module xct_gather
  import xct_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [4:0]            slot_cycle,
  input  logic                  active,
  input  logic [MB_COL_BITS-1:0] mb_x,
  input  logic [MB_ROW_BITS-1:0] mb_y,
  input  logic [6:0]            ratio_x,
  input  logic [6:0]            ratio_y,
  input  logic [8:0]            source_columns,
  input  logic [8:0]            source_rows,

  output logic [3:0]            rd_en,
  output logic [3:0][7:0]       rd_addr,

  output logic [1:0][2:0][7:0]  turn_select,
  output logic [1:0][2:0]       turn_double,

  output logic                  h_valid,
  output logic                  s_valid,

  output logic                  v_valid,
  output logic                  v_inject,
  output logic                  v_capture,
  output logic                  v_half,
  output logic [2:0]            v_count,
  output logic                  v_split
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

  localparam int FIRST_TURN = 2;
  localparam int LAST_TURN = 25;

  // Return how many of the five boundaries lie at or before record row offset, and the offset of the next
  // one when it falls inside that record row. The row starts on a multiple of 8 samples, so the next
  // boundary lies inside it when their upper bits agree.
  function automatic logic [5:0] span_share(input logic [4:0][7:0] bound, input logic [4:0] offset);
    logic [2:0] count;
    logic [2:0] part;
    logic [7:0] next;
    count = '0;
    for (int i = 0; i < 5; i++) begin
      if (bound[i] <= {offset, 3'd0}) begin
        count = count + 3'd1;
      end
    end
    part = '0;
    next = 8'd255;
    for (int i = 0; i < 5; i++) begin
      if (count == 3'(i)) begin
        next = bound[i];
      end
    end
    if (count < 3'd5 && next[7:3] == offset) begin
      part = next[2:0];
    end
    return {count, part};
  endfunction

  // footprint of the macroblock, registered in cycle 0
  // Inverse ratios are whole (16 units of 16 samples per unit), so the footprint starts on a record row and
  // a word, its rows are units_y * 2 record rows, and boundary i of a column pair lies 4 * units * i
  // samples into it, plus 8 when the pair starts in the middle of a word.
  logic [2:0]  units_x;
  logic [2:0]  units_y;
  logic [10:0] base_row;
  logic [10:0] end_row;
  logic [10:0] picture_last_row;
  logic [1:0][9:0] base_word;

  assign units_x = ratio_x[6:4];
  assign units_y = ratio_y[6:4];

  // boundaries relative to the first record row and to each pair's first word
  // The row boundaries are registered in cycle 1, because the virtual rows' shares start from them.
  logic [1:0][2:0][7:0] col_rel;
  logic [4:0][7:0]      row_rel;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 3; i++) begin
        col_rel[h][i] = 8'(8'd4 * 8'(units_x) * 8'(i)) + ((units_x[0] && h == 1) ? 8'd8 : 8'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cycle == 5'd1) begin
      for (int i = 0; i < 5; i++) begin
        row_rel[i] <= 8'(8'd4 * 8'(units_y) * 8'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cycle == 5'd0) begin
      base_row <= 11'(12'(mb_y) * 12'(units_y) * 12'd2);
      end_row <= 11'(12'(8'(mb_y) + 8'd1) * 12'(units_y) * 12'd2 - 12'd1);
      picture_last_row <= 11'(source_rows) - 11'd1;
      for (int h = 0; h < 2; h++) begin
        base_word[h] <= 10'((12'(mb_x) * 12'(units_x) * 12'd4 + 12'(2 * h) * 12'(units_x)) >> 2);
      end
    end
  end

  // geometry registered in cycle 1
  // Every record row is read in two turns, one for each pair of 4x4 columns. The four words of each
  // pair are addressed here, so that a turn only picks its row.
  logic [1:0][9:0]      first_word;
  logic [8:0]           last_col;
  logic [10:0]      first_row;
  logic [10:0]      bottom_row;
  logic [3:0][10:0] group_top;
  logic [3:0][2:0]  group_rows;
  logic [3:0]       virtual_rows;
  logic [1:0][3:0][5:0] pair_word;
  logic [1:0][3:0]      pair_read;

  logic [10:0] read_top;
  logic [10:0] read_bottom;
  logic [10:0] next_virtual_first;
  logic [3:0][10:0] next_group_top;
  logic [3:0][2:0]  next_group_rows;
  logic [8:0] next_last_col;
  logic [9:0] next_last_word;

  always_comb begin
    read_top = (base_row < picture_last_row) ? base_row : picture_last_row;
    read_bottom = (end_row < picture_last_row) ? end_row : picture_last_row;
    next_virtual_first = (base_row > picture_last_row) ? base_row : picture_last_row + 11'd1;

    // count each group's rows, bottom first
    for (int g = 0; g < 4; g++) begin
      logic [1:0] down;
      down = 2'(read_bottom - 11'(g));
      next_group_top[g] = read_bottom - 11'(down);
      next_group_rows[g] = '0;
      if (read_bottom >= 11'(down) && next_group_top[g] >= read_top) begin
        next_group_rows[g] = 3'(((next_group_top[g] - read_top) >> 2) + 11'd1);
      end
    end

    // A word right of the picture reads the last word, in the bank where that lies.
    next_last_col = source_columns - 9'd1;
    next_last_word = 10'(next_last_col[8:1]);
  end

  always_ff @(posedge clk) begin
    if (cycle == 5'd1) begin
      first_word <= base_word;
      last_col <= next_last_col;
      first_row <= base_row;
      bottom_row <= read_bottom;
      group_top <= next_group_top;
      group_rows <= next_group_rows;
      virtual_rows <= (end_row >= next_virtual_first) ? 4'(end_row - next_virtual_first + 11'd1) : 4'd0;
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < 4; i++) begin
          logic [9:0] word;
          word = base_word[h] + 10'(2'(2'(i) - base_word[h][1:0]));
          pair_read[h][i] <= word <= next_last_word || 2'(i) == next_last_word[1:0];
          pair_word[h][i] <= (word > next_last_word) ? 6'(next_last_word[7:2]) : 6'(word[7:2]);
        end
      end
    end
  end

  // column taps of each pair, registered in cycle 2
  // A target column takes at most three consecutive records, so three taps cover it. A record
  // right of the picture reads the last column, and a tap weighs 0, 1 or 2 units of 4 samples.
  logic [1:0][1:0][2:0][2:0] tap_position;
  logic [1:0][1:0][2:0][1:0] tap_weight;

  always_ff @(posedge clk) begin
    if (cycle == 5'd2) begin
      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < 2; c++) begin
          for (int j = 0; j < 3; j++) begin
            logic [4:0] record;
            logic [8:0] low;
            logic [8:0] high;
            record = 5'(col_rel[h][c][7:3]) + 5'(j);
            low = {1'b0, record, 3'd0};
            high = low + 9'd8;
            if (low < {1'b0, col_rel[h][c]}) begin
              low = {1'b0, col_rel[h][c]};
            end
            if (high > {1'b0, col_rel[h][c + 1]}) begin
              high = {1'b0, col_rel[h][c + 1]};
            end
            tap_weight[h][c][j] <= (high > low) ? 2'((high - low) >> 2) : 2'd0;
            if (({first_word[h], 1'b0} + 11'(record)) > 11'(last_col)) begin
              tap_position[h][c][j] <= last_col[2:0];
            end else begin
              tap_position[h][c][j] <= 3'(record) + {first_word[h][1:0], 1'b0};
            end
          end
        end
      end
    end
  end

  // group, turn and turn window of the next cycle, registered
  // Groups change every cycle, so the turn read here is not the one that this cycle advances.
  logic [3:0][2:0] turn;
  logic [2:0]      group;
  logic            turn_open;
  logic [2:0]      turn_now;

  always_ff @(posedge clk) begin
    logic [4:0] next;
    logic [2:0] next_group;
    next = slot_cycle + 5'd1;
    next_group = 3'((32'(next) + 32'd1 + 32'(LANE)) % GROUPS);
    if (rst) begin
      group <= '0;
      turn_open <= 1'b0;
      turn_now <= '0;
    end else begin
      group <= next_group;
      turn_open <= active && next >= 5'(FIRST_TURN) && next <= 5'(LAST_TURN) && next_group < 3'd4;
      turn_now <= (cycle == 5'd0) ? 3'd0 : turn[next_group[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cycle == 5'd0) begin
      turn <= '0;
    end else if (turn_open) begin
      turn[group[1:0]] <= turn_now + 3'd1;
    end
  end

  // request of this turn
  logic [1:0]  turn_row;
  logic        turn_half;
  logic        request;
  logic [10:0] row;

  always_comb begin
    turn_row = turn_now[2:1];
    turn_half = turn_now[0];
    request = turn_open && {1'b0, turn_row} < group_rows[group[1:0]];
    row = group_top[group[1:0]] - {7'd0, turn_row, 2'd0};
    for (int i = 0; i < 4; i++) begin
      rd_en[i] = request && pair_read[turn_half][i];
      rd_addr[i] = {row[3:2], pair_word[turn_half][i]};
    end
  end

  // row shares
  // A request's offset from the first row is registered a cycle after the request, and its share a cycle
  // after that.
  logic [10:0] request_row;
  logic        request_inside;
  logic [4:0]  request_offset;
  logic [5:0]  row_share;
  logic [5:0]  virtual_share;
  logic        virtual_split;
  logic [4:0]  virtual_offset;
  logic [3:0]  virtual_left;

  always_ff @(posedge clk) begin
    request_row <= row;
    request_inside <= request_row >= first_row;
    request_offset <= 5'(request_row - first_row);
  end

  assign row_share = request_inside ? span_share(row_rel, request_offset) : 6'd0;

  // meta pipeline: request, two cycles in flight, data, carry-save sums, row sums, vertical stage
  typedef struct packed {
    logic       valid;
    logic       half;
    logic       bottom;
    logic       bottom_last;
    logic [5:0] share;
    logic       split;
  } meta_t;

  meta_t meta_request;
  meta_t [4:0] meta;

  always_comb begin
    meta_request.valid = request;
    meta_request.half = turn_half;
    meta_request.bottom = row == bottom_row;
    meta_request.bottom_last = (row == bottom_row) && turn_half;
    meta_request.share = '0;
    meta_request.split = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= '0;
    end else begin
      meta[0] <= meta_request;
      meta[1] <= meta[0];
      meta[2] <= meta[1];
      meta[2].share <= row_share;
      meta[2].split <= row_share[2:0] != 3'd0;
      meta[3] <= meta[2];
      meta[4] <= meta[3];
    end
  end

  // virtual rows below the picture reuse the bottom row's partial sums
  // The injection is decided a cycle ahead from the next state, so that the map sees a register.
  logic       bottom_ready;
  logic       inject;
  logic       ready_next;
  logic [3:0] left_next;

  always_comb begin
    ready_next = bottom_ready || (meta[4].valid && meta[4].bottom_last);
    left_next = virtual_left;
    if (cycle == 5'd2) begin
      left_next = virtual_rows;
    end else if (inject) begin
      left_next = virtual_left - 4'd1;
    end
    if (cycle == 5'd0) begin
      ready_next = 1'b0;
      left_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bottom_ready <= 1'b0;
      virtual_left <= '0;
      inject <= 1'b0;
    end else begin
      bottom_ready <= ready_next;
      virtual_left <= left_next;
      inject <= active && cycle < 5'd29 && ready_next && left_next != 4'd0 && !meta[3].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cycle == 5'd0) begin
      virtual_offset <= '0;
      virtual_share <= '0;
      virtual_split <= 1'b0;
    end else if (cycle == 5'd1) begin
      virtual_offset <= 5'(next_virtual_first - base_row);
    end else if (cycle == 5'd2 || inject) begin
      logic [5:0] share;
      share = span_share(row_rel, virtual_offset);
      virtual_offset <= virtual_offset + 5'd1;
      virtual_share <= share;
      virtual_split <= share[2:0] != 3'd0;
    end
  end

  // decode the taps of the arriving half a cycle early
  always_ff @(posedge clk) begin
    if (meta[1].valid) begin
      for (int c = 0; c < 2; c++) begin
        for (int j = 0; j < 3; j++) begin
          for (int p = 0; p < 8; p++) begin
            turn_select[c][j][p] <= tap_weight[meta[1].half][c][j] != 2'd0 && tap_position[meta[1].half][c][j] == 3'(p);
          end
          turn_double[c][j] <= tap_weight[meta[1].half][c][j][1];
        end
      end
    end
  end

  always_comb begin
    h_valid = meta[2].valid;
    s_valid = meta[3].valid;
    v_valid = meta[4].valid | inject;
    v_inject = inject;
    v_capture = meta[4].valid & meta[4].bottom;
    v_half = meta[4].half;
    v_count = inject ? virtual_share[5:3] : meta[4].share[5:3];
    v_split = inject ? virtual_split : meta[4].split;
  end

  // Check that reads stay in the owned group and that the gather ends inside the slot
  a_turn_group : assert property (@(posedge clk) disable iff (rst) request |-> row[1:0] == group[1:0]);
  a_rows_read : assert property (@(posedge clk) disable iff (rst)
                                 active && cycle == 5'(LAST_TURN + 1) |->
                                 (4'(turn[0]) >= 4'(group_rows[0]) << 1) &&
                                 (4'(turn[1]) >= 4'(group_rows[1]) << 1) &&
                                 (4'(turn[2]) >= 4'(group_rows[2]) << 1) &&
                                 (4'(turn[3]) >= 4'(group_rows[3]) << 1));
  a_virtual_done : assert property (@(posedge clk) disable iff (rst)
                                    active && cycle == 5'd30 |-> virtual_left == 4'd0);

endmodule
