// Lane mode evaluation
module xct_mode_eval
  import xct_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [4:0]                  slot_cycle,
  input  logic                        load,

  input  logic [15:0][1:0][13:0]      mapped_x,
  input  logic [15:0][1:0][12:0]      mapped_y,
  input  logic [3:0][1:0]             use_lists,
  input  logic [3:0][1:0][3:0]        source_ref,
  input  logic [3:0][1:0][3:0]        target_ref,
  input  logic                        intra,
  input  logic [7:0]                  lambda,

  input  logic [5:0][1:0]             top_avail,
  input  logic [5:0][1:0][13:0]       top_x,
  input  logic [5:0][1:0][12:0]       top_y,
  input  logic [3:0][1:0]             left_avail,
  input  logic [3:0][1:0][13:0]       left_x,
  input  logic [3:0][1:0][12:0]       left_y,

  output logic [15:0][1:0][13:0]      final_x,
  output logic [15:0][1:0][12:0]      final_y,
  output logic [1:0]                  mb_type,
  output logic [3:0][1:0]             sub_type,
  output logic [COST_BITS-1:0]        cost,
  output logic [3:0][1:0]             eval_use,
  output logic [3:0][1:0][3:0]        eval_target_ref,
  output logic                        eval_intra
);

  localparam int POSITIONS = 26;
  localparam logic [4:0] NONE = 5'd31;
  localparam logic [17:0] COST_MAX = 18'h3FFFF;

  // Steps are issued in slot cycles 0 to 23, and the 16x16 class comes last, so the macroblock choice
  // in cycle 28 reads its cost from stage 4. Its writes land in cycles 29 and 30.
  localparam int STEPS = 24;
  localparam int WIDE_DECISION = 28;

  typedef struct packed {
    logic [13:0] x;
    logic [12:0] y;
  } motion_t;

  // Positions of one class: partitions with the same top-left corner and width.
  typedef struct packed {
    logic [4:0]      own;
    logic [4:0]      left;
    logic [4:0]      above;
    logic [4:0]      right;
    logic [4:0]      corner;
  } class_t;

  typedef struct packed {
    logic [17:0] cost;
    logic [1:0]  pick;
  } choice_t;

  // Return the position code of 4x4 position (x, y) relative to the macroblock:
  // 0-15 inside, 16-19 left column, 20-25 top row from x = -1, NONE otherwise.
  function automatic logic [4:0] position(input int x, input int y);
    if (x >= 0 && x <= 3 && y >= 0 && y <= 3) begin
      return 5'(4 * y + x);
    end
    if (x == -1 && y >= 0 && y <= 3) begin
      return 5'(16 + y);
    end
    if (y == -1 && x >= -1 && x <= 4) begin
      return 5'(21 + x);
    end
    return NONE;
  endfunction

  // Return the positions of class c. Classes 6k to 6k + 5 are the 8x8, lower 8x4, left and right 4x8,
  // and lower-left and lower-right 4x4 classes of 8x8 block k, 24 and 25 the upper and lower 16-wide ones.
  function automatic class_t class_of(input int c);
    class_t result;
    int px;
    int py;
    int pw;
    int kx;
    int ky;
    kx = 2 * ((c / 6) % 2);
    ky = 2 * ((c / 6) / 2);
    case (c % 6)
      0: begin px = kx;     py = ky;     pw = 2; end
      1: begin px = kx;     py = ky + 1; pw = 2; end
      2: begin px = kx;     py = ky;     pw = 1; end
      3: begin px = kx + 1; py = ky;     pw = 1; end
      4: begin px = kx;     py = ky + 1; pw = 1; end
      default: begin px = kx + 1; py = ky + 1; pw = 1; end
    endcase
    if (c >= 24) begin
      px = 0;
      py = (c == 24) ? 0 : 2;
      pw = 4;
    end
    result.own = position(px, py);
    result.left = position(px - 1, py);
    result.above = position(px, py - 1);
    result.right = position(px + pw, py - 1);
    result.corner = position(px - 1, py - 1);
    return result;
  endfunction

  // Return the class of the block unit at issue step s. Each 8x8 block takes its 8x8 class (twice for
  // blocks 0 and 1, whose second step covers the 8x16 half below), its lower 8x4 class and its left and
  // right 4x8 classes; the lower and upper 16-wide classes follow.
  function automatic int block_class(input int s);
    case (s)
      0, 1: return 0;
      2: return 1;
      3: return 2;
      4: return 3;
      5, 6: return 6;
      7: return 7;
      8: return 8;
      9: return 9;
      10: return 12;
      11: return 13;
      12: return 14;
      13: return 15;
      14: return 18;
      15: return 19;
      16: return 20;
      17: return 21;
      18, 19: return 25;
      default: return 24;
    endcase
  endfunction

  // Return the block ports of the block unit at issue step s.
  function automatic logic [3:0][4:0] block_ports(input int s);
    logic [3:0][4:0] result;
    int c;
    int kx;
    int ky;
    int row;
    result = {4{NONE}};
    c = block_class(s);
    kx = 2 * ((c / 6) % 2);
    ky = 2 * ((c / 6) / 2) + ((s == 1 || s == 6) ? 2 : 0);
    if (s < 18) begin
      case (c % 6)
        0: begin
          result[0] = position(kx, ky);
          result[1] = position(kx + 1, ky);
          result[2] = position(kx, ky + 1);
          result[3] = position(kx + 1, ky + 1);
        end
        1: begin
          result[0] = position(kx, ky + 1);
          result[1] = position(kx + 1, ky + 1);
        end
        2: begin
          result[0] = position(kx, ky);
          result[1] = position(kx, ky + 1);
        end
        default: begin
          result[0] = position(kx + 1, ky);
          result[1] = position(kx + 1, ky + 1);
        end
      endcase
    end else begin
      row = (s < 20) ? s - 16 : s - 20;
      for (int p = 0; p < 4; p++) begin
        result[p] = position(p, row);
      end
    end
    return result;
  endfunction

  // Return whether issue step s starts a class of the block unit.
  function automatic logic block_first(input int s);
    return s != 1 && s != 6 && s != 19 && s != 21 && s != 22 && s != 23;
  endfunction

  // Return the 4x4 partition that the small unit takes at issue step s, 4k + j for quarter j of
  // 8x8 block k, or -1. It finishes each 8x8 block at the same step as the block unit.
  function automatic int small_slot(input int s);
    if (s >= 1 && s <= 4) begin
      return s - 1;
    end
    if (s >= 6 && s <= 17) begin
      return s - 2;
    end
    return -1;
  endfunction

  // Return the class of the small unit at issue step s.
  function automatic int small_class(input int s);
    return 6 * (small_slot(s) / 4) + 2 + small_slot(s) % 4;
  endfunction

  // Return the block port of the small unit at issue step s.
  function automatic logic [4:0] small_port(input int s);
    int k;
    int j;
    if (small_slot(s) < 0) begin
      return NONE;
    end
    k = small_slot(s) / 4;
    j = small_slot(s) % 4;
    return position(2 * (k % 2) + j % 2, 2 * (k / 2) + j / 2);
  endfunction

  // Return the 8x8 block of the small unit's partition at issue step s.
  function automatic logic [1:0] small_block(input int s);
    if (s <= 5) begin
      return 2'd0;
    end
    if (s <= 9) begin
      return 2'd1;
    end
    return (s <= 13) ? 2'd2 : 2'd3;
  endfunction

  // Return the 8x8 block whose lists the block unit's partitions at issue step s use.
  function automatic logic [1:0] block_lists_of(input int s);
    if (s >= 18) begin
      return (s < 20) ? 2'd2 : 2'd0;
    end
    return 2'(block_class(s) / 6);
  endfunction

  // Return the median of three signed values.
  function automatic logic [1:0] median_of(input logic ab, input logic bc, input logic ac);
    if (ab) begin
      return bc ? 2'd1 : (ac ? 2'd2 : 2'd0);
    end
    return ac ? 2'd0 : (bc ? 2'd2 : 2'd1);
  endfunction

  // Return the cheapest available candidate, the earlier one on a tie.
  // All six comparisons run side by side, so the choice is one comparison deep.
  function automatic logic [1:0] cheapest(input logic [3:0][17:0] costs, input logic [3:0] avail);
    logic [3:0][3:0] below;
    logic            first;
    logic            second;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        below[i][j] = avail[i] && (!avail[j] || costs[i] < costs[j]);
      end
    end
    first = below[1][0];
    second = below[3][2];
    case ({second, first})
      2'b00: return below[2][0] ? 2'd2 : 2'd0;
      2'b01: return below[2][1] ? 2'd2 : 2'd1;
      2'b10: return below[3][0] ? 2'd3 : 2'd0;
      default: return below[3][1] ? 2'd3 : 2'd1;
    endcase
  endfunction

  // Return a value saturated to the cost range.
  function automatic logic [17:0] saturate(input logic [19:0] value);
    return (value[19:18] != 2'd0) ? COST_MAX : value[17:0];
  endfunction

  // Return the vector that a one-hot select picks, or zero.
  function automatic motion_t pick_vector(input logic [POSITIONS-1:0] one_hot, input motion_t [POSITIONS-1:0] vectors);
    motion_t result;
    result = '0;
    for (int i = 0; i < POSITIONS; i++) begin
      result = result | (one_hot[i] ? vectors[i] : '0);
    end
    return result;
  endfunction

  // count the slot locally, registered
  logic [4:0] cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
    end else begin
      cycle <= slot_cycle + 5'd1;
    end
  end

  // inputs of the macroblock in S2
  motion_t [15:0][1:0]  block_vector;
  logic [3:0][1:0]      block_use;
  logic [3:0][1:0][3:0] block_source;
  logic [7:0]           rate_lambda;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_use <= '0;
      block_source <= '0;
      eval_target_ref <= '0;
      eval_intra <= 1'b0;
    end else if (load) begin
      block_use <= use_lists;
      block_source <= source_ref;
      eval_target_ref <= target_ref;
      eval_intra <= intra;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int b = 0; b < 16; b++) begin
        for (int l = 0; l < 2; l++) begin
          block_vector[b][l] <= {mapped_x[b][l], mapped_y[b][l]};
        end
      end
    end
  end

  // The lane moves lambda at the same edge as load, so it is taken one cycle later.
  always_ff @(posedge clk) begin
    if (cycle == 5'd0) begin
      rate_lambda <= lambda;
    end
  end

  assign eval_use = block_use;

  // vectors and availability of all positions
  motion_t [1:0][POSITIONS-1:0] position_vector;
  logic [1:0][POSITIONS-1:0]    position_avail;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 16; b++) begin
        position_vector[l][b] = block_vector[b][l];
        position_avail[l][b] = block_use[{b[3], b[1]}][l];
      end
      for (int y = 0; y < 4; y++) begin
        position_vector[l][16 + y] = {left_x[y][l], left_y[y][l]};
        position_avail[l][16 + y] = left_avail[y][l];
      end
      for (int x = 0; x < 6; x++) begin
        position_vector[l][20 + x] = {top_x[x][l], top_y[x][l]};
        position_avail[l][20 + x] = top_avail[x][l];
      end
    end
  end

  // stage tags: the issue step that each stage holds
  // Step s is issued in cycle s; stage i works on it in cycle s + i.
  localparam int TAGS = 8;
  logic [STEPS-1:0]      issue;
  logic [TAGS-1:0]       tag_valid;
  logic [TAGS-1:0][4:0]  tag_step;
  logic [4:0]            next_cycle;

  assign next_cycle = cycle + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= '0;
      tag_valid <= '0;
    end else begin
      for (int s = 0; s < STEPS; s++) begin
        issue[s] <= next_cycle == 5'(s);
      end
      tag_valid <= {tag_valid[TAGS-2:0], next_cycle < 5'(STEPS)};
    end
    tag_step <= {tag_step[TAGS-2:0], next_cycle};
  end

  // stage 0: one-hot selects of each unit's roles, gated by availability
  // Roles 0 to 3 are the block ports, 4 to 6 the left, above and diagonal candidates. A block port or
  // candidate that the list does not use reads as zero, which is what the predictor takes for it.
  logic [1:0][1:0][6:0][POSITIONS-1:0] select;
  logic                                first_step;

  always_comb begin
    select = '0;
    first_step = 1'b0;
    for (int s = 0; s < STEPS; s++) begin
      for (int u = 0; u < 2; u++) begin
        class_t          setup;
        logic [3:0][4:0] ports;
        logic            taken;
        taken = issue[s] && (u == 0 || small_slot(s) >= 0);
        setup = class_of((u == 0) ? block_class(s) : small_class(s));
        ports = (u == 0) ? block_ports(s) : {{3{NONE}}, small_port(s)};
        for (int l = 0; l < 2; l++) begin
          for (int p = 0; p < 4; p++) begin
            if (ports[p] != NONE) begin
              select[u][l][p][ports[p]] = select[u][l][p][ports[p]] | (taken && position_avail[l][ports[p]]);
            end
          end
          select[u][l][4][setup.left] = select[u][l][4][setup.left] | (taken && position_avail[l][setup.left]);
          select[u][l][5][setup.above] = select[u][l][5][setup.above] |
                                         (taken && position_avail[l][setup.above]);
          if (setup.right != NONE) begin
            select[u][l][6][setup.right] = select[u][l][6][setup.right] |
                                           (taken && position_avail[l][setup.right]);
            select[u][l][6][setup.corner] = select[u][l][6][setup.corner] |
                                            (taken && !position_avail[l][setup.right] &&
                                             position_avail[l][setup.corner]);
          end else begin
            select[u][l][6][setup.corner] = select[u][l][6][setup.corner] |
                                            (taken && position_avail[l][setup.corner]);
          end
        end
      end
      if (block_first(s)) begin
        first_step = first_step | issue[s];
      end
    end
  end

  // Candidate 0 is the class's own mapped vector, which is always block port 0 at the class's first step.
  // The block unit keeps it for the later steps of its class.
  motion_t [1:0][1:0][3:0] port;
  motion_t [1:0][1:0][3:1] neighbor;
  logic [1:0][1:0][3:0]    candidate_avail;
  motion_t [1:0]           block_own;

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int l = 0; l < 2; l++) begin
        for (int p = 0; p < 4; p++) begin
          port[u][l][p] <= pick_vector(select[u][l][p], position_vector[l]);
        end
        for (int c = 1; c < 4; c++) begin
          neighbor[u][l][c] <= pick_vector(select[u][l][3 + c], position_vector[l]);
          candidate_avail[u][l][c] <= select[u][l][3 + c] != '0;
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      candidate_avail[1][l][0] <= select[1][l][0] != '0;
      if (first_step) begin
        block_own[l] <= pick_vector(select[0][l][0], position_vector[l]);
        candidate_avail[0][l][0] <= select[0][l][0] != '0;
      end
    end
  end

  // stage 1: block distances and code lengths to the predictor
  // A distance keeps the one's complement of a negative difference and its sign, which the sum adds back.
  // The code lengths of the left, above and diagonal candidates come from the predictor's pairwise
  // differences. The own candidate is block port 0 at a class's first step, so its differences to the
  // three neighbors are the distances of port 0.
  typedef struct packed {
    logic [13:0] x;
    logic [12:0] y;
    logic        x_sign;
    logic        y_sign;
  } spread_t;

  function automatic spread_t spread(input motion_t a, input motion_t b);
    spread_t     result;
    logic [14:0] dx;
    logic [13:0] dy;
    dx = {a.x[13], a.x} - {b.x[13], b.x};
    dy = {a.y[12], a.y} - {b.y[12], b.y};
    result.x = dx[13:0] ^ {14{dx[14]}};
    result.y = dy[12:0] ^ {13{dy[13]}};
    result.x_sign = dx[14];
    result.y_sign = dy[13];
    return result;
  endfunction

  // Return |dx| + |dy| of a distance.
  function automatic logic [14:0] port_distance(input spread_t term);
    return 15'(term.x) + 15'(term.y) + 15'(term.x_sign) + 15'(term.y_sign);
  endfunction

  // Return the bit length of |d| from its one's complement form.
  // A negative d gives ~d = |d| - 1, which is one bit shorter than |d| only when it is a run of low ones.
  function automatic logic [3:0] magnitude_length(input logic [13:0] complement, input logic negative);
    logic       low_ones;
    logic [3:0] length;
    low_ones = 1'b1;
    length = '0;
    for (int i = 0; i < 14; i++) begin
      if (i < 13 && complement[i + 1] && !complement[i]) begin
        low_ones = 1'b0;
      end
      if (complement[i]) begin
        length = 4'(i + 1);
      end
    end
    return length + 4'(negative && low_ones);
  endfunction

  // Return the code lengths of the four candidates of one component, from the three neighbors' values
  // and the own candidate's lengths to each of them.
  function automatic logic [3:0][3:0] code_lengths(input logic [14:0] left, input logic [14:0] above,
                                                   input logic [14:0] diagonal, input logic [2:0][3:0] own);
    logic [3:0][3:0] result;
    logic [14:0]     left_above;
    logic [14:0]     above_diagonal;
    logic [14:0]     left_diagonal;
    logic [3:0]      length_la;
    logic [3:0]      length_ad;
    logic [3:0]      length_ld;
    left_above = left - above;
    above_diagonal = above - diagonal;
    left_diagonal = left - diagonal;
    length_la = magnitude_length(left_above[13:0] ^ {14{left_above[14]}}, left_above[14]);
    length_ad = magnitude_length(above_diagonal[13:0] ^ {14{above_diagonal[14]}}, above_diagonal[14]);
    length_ld = magnitude_length(left_diagonal[13:0] ^ {14{left_diagonal[14]}}, left_diagonal[14]);
    case (median_of(left_above[14], above_diagonal[14], left_diagonal[14]))
      2'd0: result = {length_ld, length_la, 4'd0, own[0]};
      2'd1: result = {length_ad, 4'd0, length_la, own[1]};
      default: result = {4'd0, length_ad, length_ld, own[2]};
    endcase
    return result;
  endfunction

  logic [1:0][3:0][3:0][14:0] block_distance;
  logic [1:0][3:1][14:0]      small_distance;
  logic [1:0][1:0][3:0][4:0]  rate_count;
  logic [1:0][1:0][3:0]       priced_avail;
  logic                       rate_first;

  always_ff @(posedge clk) begin
    rate_first <= first_step;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int u = 0; u < 2; u++) begin
        motion_t [3:0]   candidate;
        spread_t [3:1]   own_term;
        logic [2:0][3:0] own_x;
        logic [2:0][3:0] own_y;
        logic [3:0][3:0] length_x;
        logic [3:0][3:0] length_y;
        candidate[0] = (u == 0) ? block_own[l] : port[1][l][0];
        for (int c = 1; c < 4; c++) begin
          candidate[c] = neighbor[u][l][c];
          own_term[c] = spread(candidate[c], port[u][l][0]);
          own_x[c - 1] = magnitude_length(own_term[c].x, own_term[c].x_sign);
          own_y[c - 1] = magnitude_length({1'b0, own_term[c].y}, own_term[c].y_sign);
        end
        length_x = code_lengths({candidate[1].x[13], candidate[1].x}, {candidate[2].x[13], candidate[2].x},
                                {candidate[3].x[13], candidate[3].x}, own_x);
        length_y = code_lengths({{2{candidate[1].y[12]}}, candidate[1].y}, {{2{candidate[2].y[12]}}, candidate[2].y},
                                {{2{candidate[3].y[12]}}, candidate[3].y}, own_y);
        // The block unit prices a class once, at its first step, while port 0 is the own candidate; its
        // class sum takes the rate then, so later steps add none.
        for (int c = 0; c < 4; c++) begin
          rate_count[l][u][c] <= (u == 1 || rate_first) ? 5'(length_x[c]) + 5'(length_y[c]) + 5'd1 : 5'd0;
        end
        priced_avail[l][u] <= candidate_avail[u][l];
      end
      for (int c = 0; c < 4; c++) begin
        motion_t candidate;
        candidate = (c == 0) ? block_own[l] : neighbor[0][l][c];
        for (int p = 0; p < 4; p++) begin
          block_distance[l][c][p] <= port_distance(spread(candidate, port[0][l][p]));
        end
      end
      // the own candidate is the small unit's port, so its distance is zero
      for (int c = 1; c < 4; c++) begin
        small_distance[l][c] <= port_distance(spread(neighbor[1][l][c], port[1][l][0]));
      end
    end
  end

  // stage 2: candidate costs, rate added and saturated
  // The block unit sums a class over its steps, rate included: the upper 16-wide class over four rows,
  // the lower over two, and the 8x8 classes of blocks 0 and 1 over the 8x16 half below them.
  logic [1:0][3:0][19:0]     block_sum;
  logic [1:0][3:0][17:0]     near_cost;
  logic [1:0][3:0][17:0]     whole_cost;
  logic [1:0][3:0][17:0]     one_cost;
  logic [1:0][1:0][3:0]      choice_avail;
  logic                      sum_clear;

  // Clear the sums after the last step of a class, decoded a cycle ahead, so that the clear stays off
  // the adders' inputs.
  always_ff @(posedge clk) begin
    sum_clear <= tag_step[1] == 5'(STEPS - 1) || block_first(int'(tag_step[1]) + 1);
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 4; c++) begin
        logic [19:0]      block_rate;
        logic [19:0]      small_rate;
        logic [19:0]      total;
        logic [3:0][14:0] block_term;
        block_term = block_distance[l][c];
        block_rate = 20'(rate_lambda) * 20'({rate_count[l][0][c], 1'b0});
        small_rate = 20'(rate_lambda) * 20'({rate_count[l][1][c], 1'b0});
        total = block_rate + block_sum[l][c] + 20'(block_term[0]) + 20'(block_term[1]) + 20'(block_term[2]) +
                20'(block_term[3]);
        block_sum[l][c] <= sum_clear ? 20'd0 : total;
        near_cost[l][c] <= saturate(block_rate + 20'(block_term[0]) + 20'(block_term[1]));
        whole_cost[l][c] <= saturate(total);
        one_cost[l][c] <= saturate(small_rate + ((c == 0) ? 20'd0 : 20'(small_distance[l][c])));
      end
      choice_avail[l] <= priced_avail[l];
    end
  end

  // stage 3: cheapest candidate of each partition and list
  // Partitions 0 and 1 are the block unit's upper two ports and all its ports, 2 the small unit's port.
  choice_t [1:0][2:0] choice;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      logic [1:0] pick;
      pick = cheapest(near_cost[l], choice_avail[l][0]);
      choice[l][0] <= {near_cost[l][pick], pick};
      pick = cheapest(whole_cost[l], choice_avail[l][0]);
      choice[l][1] <= {whole_cost[l][pick], pick};
      pick = cheapest(one_cost[l], choice_avail[l][1]);
      choice[l][2] <= {one_cost[l][pick], pick};
    end
  end

  // stage 4: partition costs over the lists their 8x8 block uses
  logic [2:0][17:0]      partition_cost;
  logic [2:0][1:0][1:0]  partition_pick;
  logic [1:0]            block_lists;
  logic [1:0]            small_lists;

  // look up the lists of each unit's 8x8 block a cycle ahead
  always_ff @(posedge clk) begin
    block_lists <= block_use[block_lists_of(int'(tag_step[3]))];
    small_lists <= block_use[small_block(int'(tag_step[3]))];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      logic [1:0] lists;
      lists = (i < 2) ? block_lists : small_lists;
      partition_cost[i] <= saturate((lists[0] ? 20'(choice[0][i].cost) : 20'd0) +
                                    (lists[1] ? 20'(choice[1][i].cost) : 20'd0));
      partition_pick[i] <= {choice[1][i].pick, choice[0][i].pick};
    end
  end

  // stage 5: sub-partition sums
  // Both units finish 8x8 block k at the same step, so one set of sums serves every block.
  logic [17:0]          eight_cost;
  logic [17:0]          wide_cost;
  logic [17:0]          column_cost;
  logic [17:0]          square_cost;
  logic [1:0][1:0]      eight_pick;
  logic [1:0][1:0]      upper_pick;
  logic [1:0][1:0]      lower_pick;
  logic [1:0][1:0]      left_pair_pick;
  logic [1:0][1:0]      right_pair_pick;
  logic [3:0][1:0][1:0] square_pick;
  logic [17:0]          cost_16x8;
  logic [17:0]          cost_8x16;
  logic [1:0][1:0][1:0] pick_16x8;
  logic [1:0][1:0][1:0] pick_8x16;
  logic [3:0]           sum_block;
  logic [3:0]           sum_wide;
  logic [3:0]           sum_small;

  // decode the sums of each step a cycle ahead
  always_ff @(posedge clk) begin
    int step;
    step = int'(tag_step[4]);
    sum_block <= '0;
    sum_wide <= '0;
    sum_small <= '0;
    if (tag_valid[4]) begin
      if (step < 18 && step != 1 && step != 6) begin
        sum_block[block_class(step) % 6] <= 1'b1;
      end
      sum_wide <= {step == 21, step == 19, step == 6, step == 1};
      if (small_slot(step) >= 0) begin
        sum_small[small_slot(step) % 4] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_block[0]) begin
      eight_cost <= partition_cost[1];
      wide_cost <= partition_cost[0];
      eight_pick <= partition_pick[1];
      upper_pick <= partition_pick[0];
    end
    if (sum_block[1]) begin
      wide_cost <= saturate(20'(wide_cost) + 20'(partition_cost[0]));
      lower_pick <= partition_pick[0];
    end
    if (sum_block[2]) begin
      column_cost <= partition_cost[0];
      left_pair_pick <= partition_pick[0];
    end
    if (sum_block[3]) begin
      column_cost <= saturate(20'(column_cost) + 20'(partition_cost[0]));
      right_pair_pick <= partition_pick[0];
    end
    if (sum_wide[0]) begin
      cost_8x16 <= partition_cost[1];
      pick_8x16[0] <= partition_pick[1];
    end
    if (sum_wide[1]) begin
      cost_8x16 <= saturate(20'(cost_8x16) + 20'(partition_cost[1]));
      pick_8x16[1] <= partition_pick[1];
    end
    if (sum_wide[2]) begin
      cost_16x8 <= partition_cost[1];
      pick_16x8[1] <= partition_pick[1];
    end
    if (sum_wide[3]) begin
      cost_16x8 <= saturate(20'(cost_16x8) + 20'(partition_cost[1]));
      pick_16x8[0] <= partition_pick[1];
    end
    for (int j = 0; j < 4; j++) begin
      if (sum_small[j]) begin
        square_cost <= (j == 0) ? partition_cost[2] : saturate(20'(square_cost) + 20'(partition_cost[2]));
        square_pick[j] <= partition_pick[2];
      end
    end
  end

  // stage 6: sub-partition choice of 8x8 block k, in cycles 10, 15, 19 and 23
  logic [3:0][17:0]     sub_cost;
  logic [3:0][1:0][1:0] plan_pick;
  logic                 deciding;
  logic [1:0]           decide_block;
  logic [1:0]           decide_kind;
  logic [3:0][17:0]     decide_costs;

  always_comb begin
    deciding = tag_valid[6] && small_slot(int'(tag_step[6])) % 4 == 3;
    decide_block = 2'(small_slot(int'(tag_step[6])) / 4);
    decide_costs = {square_cost, column_cost, wide_cost, eight_cost};
    decide_kind = cheapest(decide_costs, 4'hF);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sub_type <= '0;
    end else if (deciding) begin
      sub_type[decide_block] <= decide_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (deciding) begin
      sub_cost[decide_block] <= decide_costs[decide_kind];
      case (decide_kind)
        2'd0: plan_pick <= {4{eight_pick}};
        2'd1: plan_pick <= {lower_pick, lower_pick, upper_pick, upper_pick};
        2'd2: plan_pick <= {right_pair_pick, left_pair_pick, right_pair_pick, left_pair_pick};
        default: plan_pick <= square_pick;
      endcase
    end
  end

  // 8x8 total, one sub-partition a cycle after its decision
  logic [17:0] eight_total;
  logic        totalling;
  logic [1:0]  total_block;

  always_ff @(posedge clk) begin
    totalling <= deciding;
    total_block <= decide_block;
    if (totalling) begin
      eight_total <= saturate(20'(total_block == 2'd0 ? 18'd0 : eight_total) + 20'(sub_cost[total_block]));
    end
  end

  // macroblock choice, in order 16x16, 16x8, 8x16 and 8x8, the earlier on a tie
  // The 16x16 cost is stage 4's result of the last step.
  logic [1:0] same_half;
  logic [1:0] same_column;
  logic       same_all;

  always_ff @(posedge clk) begin
    same_half[0] <= block_use[0] == block_use[1] && block_source[0] == block_source[1];
    same_half[1] <= block_use[2] == block_use[3] && block_source[2] == block_source[3];
    same_column[0] <= block_use[0] == block_use[2] && block_source[0] == block_source[2];
    same_column[1] <= block_use[1] == block_use[3] && block_source[1] == block_source[3];
    same_all <= block_use[0] == block_use[1] && block_source[0] == block_source[1] &&
                block_use[2] == block_use[3] && block_source[2] == block_source[3] &&
                block_use[0] == block_use[2] && block_source[0] == block_source[2];
  end

  logic [3:0][17:0] wide_costs;
  logic [3:0]       wide_valid;
  logic [1:0]       wide_kind;

  always_comb begin
    wide_costs = {eight_total, cost_8x16, cost_16x8, partition_cost[1]};
    wide_valid = {1'b1, same_column[0] && same_column[1], same_half[0] && same_half[1], same_all};
    wide_kind = cheapest(wide_costs, wide_valid);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cost <= '0;
      mb_type <= '0;
    end else if (cycle == 5'(WIDE_DECISION)) begin
      cost <= wide_costs[wide_kind];
      mb_type <= wide_kind;
    end
  end

  // final vector writes: one class, pick and block set a cycle, through one bus per list
  // Block k's four blocks are written from two cycles after its decision, one a cycle; a macroblock-level
  // choice rewrites them in the two cycles after its own.
  logic [4:0]           write_class;
  logic [1:0][1:0]      write_pick;
  logic [15:0]          write_enable;
  logic [1:0]           write_lists;

  // Return the 8x8 block and quarter written in cycle w as {valid, block, quarter}, from the decisions
  // in cycles 10, 15, 19 and 23.
  function automatic logic [4:0] write_slot(input logic [4:0] w);
    if (w >= 5'd12 && w <= 5'd15) begin
      return {1'b1, 2'd0, 2'(w - 5'd12)};
    end
    if (w >= 5'd17 && w <= 5'd28) begin
      return {1'b1, 2'((w - 5'd13) >> 2), 2'(w - 5'd13)};
    end
    return '0;
  endfunction

  always_ff @(posedge clk) begin
    logic [4:0] slot;
    logic [1:0] block;
    logic [1:0] quarter;
    slot = write_slot(next_cycle);
    block = slot[3:2];
    quarter = slot[1:0];
    write_enable <= '0;
    write_class <= '0;
    write_pick <= '0;
    write_lists <= '0;
    if (slot[4]) begin
      write_enable[4 * (2 * block[1] + quarter[1]) + 2 * block[0] + quarter[0]] <= 1'b1;
      write_pick <= plan_pick[quarter];
      write_lists <= block_use[block];
      case (sub_type[block])
        2'd0: write_class <= 5'(6 * block);
        2'd1: write_class <= 5'(6 * block + (quarter[1] ? 1 : 0));
        2'd2: write_class <= 5'(6 * block + (quarter[0] ? 3 : 2));
        default: write_class <= 5'(6 * block + 2 + quarter);
      endcase
    end else if (cycle == 5'(WIDE_DECISION)) begin
      case (wide_kind)
        2'd0: begin
          write_enable <= 16'hFFFF;
          write_class <= 5'd24;
          write_pick <= partition_pick[1];
          write_lists <= block_use[0];
        end
        2'd1: begin
          write_enable <= 16'h00FF;
          write_class <= 5'd24;
          write_pick <= pick_16x8[0];
          write_lists <= block_use[0];
        end
        2'd2: begin
          write_enable <= 16'h3333;
          write_class <= 5'd0;
          write_pick <= pick_8x16[0];
          write_lists <= block_use[0];
        end
        default: begin
        end
      endcase
    end else if (cycle == 5'(WIDE_DECISION + 1)) begin
      case (mb_type)
        2'd1: begin
          write_enable <= 16'hFF00;
          write_class <= 5'd25;
          write_pick <= pick_16x8[1];
          write_lists <= block_use[2];
        end
        2'd2: begin
          write_enable <= 16'hCCCC;
          write_class <= 5'd6;
          write_pick <= pick_8x16[1];
          write_lists <= block_use[1];
        end
        default: begin
        end
      endcase
    end
  end

  // fetch the written candidate; a list the blocks do not use reads as zero
  logic [1:0][POSITIONS-1:0] fetch;
  motion_t [1:0]             write_vector;

  always_comb begin
    fetch = '0;
    for (int c = 0; c < 26; c++) begin
      class_t setup;
      setup = class_of(c);
      for (int l = 0; l < 2; l++) begin
        if (write_class == 5'(c) && write_lists[l]) begin
          case (write_pick[l])
            2'd0: fetch[l][setup.own] = 1'b1;
            2'd1: fetch[l][setup.left] = 1'b1;
            2'd2: fetch[l][setup.above] = 1'b1;
            default: begin
              if (setup.right != NONE && position_avail[l][setup.right]) begin
                fetch[l][setup.right] = 1'b1;
              end else begin
                fetch[l][setup.corner] = 1'b1;
              end
            end
          endcase
        end
      end
    end
    for (int l = 0; l < 2; l++) begin
      write_vector[l] = pick_vector(fetch[l], position_vector[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (write_enable[b]) begin
        for (int l = 0; l < 2; l++) begin
          final_x[b][l] <= write_vector[l].x;
          final_y[b][l] <= write_vector[l].y;
        end
      end
    end
  end

  // Check that the last write lands inside the slot
  a_inside_slot : assert property (@(posedge clk) disable iff (rst) write_enable != '0 |-> cycle < 5'd31);

endmodule
