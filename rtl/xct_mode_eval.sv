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

  // count the slot locally, registered
  logic [4:0] cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
    end else begin
      cycle <= slot_cycle + 5'd1;
    end
  end

  localparam int FIRST_ISSUE = 1;
  localparam int ISSUES = 17;
  localparam logic [4:0] NONE = 5'd31;
  localparam logic [17:0] COST_MAX = 18'h3FFFF;

  typedef struct packed {
    logic        avail;
    logic [13:0] x;
    logic [12:0] y;
  } vector_t;

  typedef struct packed {
    logic [4:0]      own;
    logic [4:0]      left;
    logic [4:0]      above;
    logic [4:0]      right;
    logic [4:0]      corner;
    logic [3:0][4:0] port;
  } unit_config_t;

  typedef struct packed {
    logic [17:0] cost;
    logic [13:0] x;
    logic [12:0] y;
  } result_t;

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

  // Return the candidate positions and block ports of unit u at issue step s.
  function automatic unit_config_t unit_config(input int s, input int u);
    unit_config_t result;
    int px;
    int py;
    int pw;
    int kx;
    int ky;
    result.port = {4{NONE}};
    px = 0;
    py = 0;
    pw = 4;
    if (s < 12) begin
      kx = 2 * ((s / 3) % 2);
      ky = 2 * ((s / 3) / 2);
      case (s % 3)
        0: begin
          px = kx;
          py = ky + u;
          pw = 2;
          result.port[0] = position(kx, ky + u);
          result.port[1] = position(kx + 1, ky + u);
          if (u == 0) begin
            result.port[2] = position(kx, ky + 1);
            result.port[3] = position(kx + 1, ky + 1);
          end
        end
        1: begin
          px = kx + u;
          py = ky;
          pw = 1;
          result.port[0] = position(kx + u, ky);
          result.port[2] = position(kx + u, ky + 1);
        end
        default: begin
          px = kx + u;
          py = ky + 1;
          pw = 1;
          result.port[0] = position(kx + u, ky + 1);
        end
      endcase
    end else if (s < 14) begin
      px = 2 * (s - 12);
      py = 0;
      pw = 2;
      result.port[0] = position(px, 2 * u);
      result.port[1] = position(px + 1, 2 * u);
      result.port[2] = position(px, 2 * u + 1);
      result.port[3] = position(px + 1, 2 * u + 1);
    end else begin
      px = 0;
      py = (s == 15) ? 2 : 0;
      pw = 4;
      for (int i = 0; i < 4; i++) begin
        result.port[i] = position(i, ((s == 14) ? 0 : 2) + u);
      end
    end
    result.own = position(px, py);
    result.left = position(px - 1, py);
    result.above = position(px, py - 1);
    result.right = position(px + pw, py - 1);
    result.corner = position(px - 1, py - 1);
    return result;
  endfunction

  // Return the median of three signed values.
  // The three comparisons run side by side to keep the first stage short.
  function automatic logic [13:0] median(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic ab;
    logic bc;
    logic ac;
    ab = $signed(a) < $signed(b);
    bc = $signed(b) < $signed(c);
    ac = $signed(a) < $signed(c);
    if (ab) begin
      return bc ? b : (ac ? c : a);
    end
    return ac ? a : (bc ? c : b);
  endfunction

  // Return the bit length of a magnitude.
  function automatic logic [3:0] bit_length(input logic [14:0] magnitude);
    logic [3:0] length;
    length = '0;
    for (int i = 0; i < 15; i++) begin
      if (magnitude[i]) begin
        length = 4'(i + 1);
      end
    end
    return length;
  endfunction

  // Return the cheapest available candidate, the earlier one on a tie.
  function automatic logic [1:0] cheapest(input logic [3:0][17:0] costs, input logic [3:0] avail);
    logic [1:0]  first;
    logic [1:0]  second;
    logic [17:0] first_cost;
    logic [17:0] second_cost;
    logic        first_avail;
    logic        second_avail;
    first = (avail[1] && (!avail[0] || costs[1] < costs[0])) ? 2'd1 : 2'd0;
    second = (avail[3] && (!avail[2] || costs[3] < costs[2])) ? 2'd3 : 2'd2;
    first_cost = costs[first];
    second_cost = costs[second];
    first_avail = avail[first];
    second_avail = avail[second];
    return (second_avail && (!first_avail || second_cost < first_cost)) ? second : first;
  endfunction

  // Return a + b saturated to the cost range.
  function automatic logic [17:0] saturate(input logic [19:0] a, input logic [19:0] b);
    logic [20:0] sum;
    sum = 21'(a) + 21'(b);
    return (sum > 21'(COST_MAX)) ? COST_MAX : sum[17:0];
  endfunction

  // inputs of the macroblock in S2
  logic [15:0][1:0][13:0] block_x;
  logic [15:0][1:0][12:0] block_y;
  logic [3:0][1:0]        block_use;
  logic [3:0][1:0][3:0]   block_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_use <= '0;
      block_source <= '0;
      eval_target_ref <= '0;
      eval_intra <= 1'b0;
    end else if (load) begin
      block_x <= mapped_x;
      block_y <= mapped_y;
      block_use <= use_lists;
      block_source <= source_ref;
      eval_target_ref <= target_ref;
      eval_intra <= intra;
    end
  end

  assign eval_use = block_use;

  // stage 1: candidates, predictor and block ports of each unit
  // The issue step is kept one-hot, a cycle ahead, so the position selects decode from a register.
  logic [ISSUES-1:0] issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= '0;
    end else begin
      for (int s = 0; s < ISSUES; s++) begin
        issue[s] <= cycle == 5'(FIRST_ISSUE + s - 1);
      end
    end
  end

  vector_t [1:0][25:0]     position_vector;
  vector_t [1:0][1:0][3:0] candidate_next;
  vector_t [1:0][1:0]      predictor_next;
  vector_t [1:0][1:0][3:0] port_next;

  // vectors of all positions, inside, left column and top row
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < 16; b++) begin
        position_vector[l][b].avail = block_use[{b[3], b[1]}][l];
        position_vector[l][b].x = block_x[b][l];
        position_vector[l][b].y = block_y[b][l];
      end
      for (int y = 0; y < 4; y++) begin
        position_vector[l][16 + y].avail = left_avail[y][l];
        position_vector[l][16 + y].x = left_x[y][l];
        position_vector[l][16 + y].y = left_y[y][l];
      end
      for (int x = 0; x < 6; x++) begin
        position_vector[l][20 + x].avail = top_avail[x][l];
        position_vector[l][20 + x].x = top_x[x][l];
        position_vector[l][20 + x].y = top_y[x][l];
      end
    end
  end

  // one-hot position selects of every role of each unit at this issue step
  // Roles 0 to 4 are own, left, above, right and corner; roles 5 to 8 are the block ports.
  logic [1:0][8:0][25:0] select;

  always_comb begin
    select = '0;
    for (int u = 0; u < 2; u++) begin
      for (int s = 0; s < ISSUES; s++) begin
        unit_config_t setup;
        logic [8:0][4:0] code;
        setup = unit_config(s, u);
        code = {setup.port[3], setup.port[2], setup.port[1], setup.port[0],
                setup.corner, setup.right, setup.above, setup.left, setup.own};
        for (int role = 0; role < 9; role++) begin
          if (code[role] != NONE && issue[s]) begin
            select[u][role][code[role]] = 1'b1;
          end
        end
      end
    end
  end

  // Return the vector that a one-hot select picks, or zero.
  function automatic vector_t pick_vector(input logic [25:0] one_hot, input vector_t [25:0] vectors);
    vector_t result;
    result = '0;
    for (int i = 0; i < 26; i++) begin
      result = result | (one_hot[i] ? vectors[i] : '0);
    end
    return result;
  endfunction

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int l = 0; l < 2; l++) begin
        vector_t own;
        vector_t left;
        vector_t above;
        vector_t right;
        vector_t corner;
        vector_t diagonal;
        own = pick_vector(select[u][0], position_vector[l]);
        left = pick_vector(select[u][1], position_vector[l]);
        above = pick_vector(select[u][2], position_vector[l]);
        right = pick_vector(select[u][3], position_vector[l]);
        corner = pick_vector(select[u][4], position_vector[l]);
        diagonal = right.avail ? right : corner;
        candidate_next[l][u][0] = own;
        candidate_next[l][u][1] = left;
        candidate_next[l][u][2] = above;
        candidate_next[l][u][3] = diagonal;
        if (!left.avail) begin
          left = '0;
        end
        if (!above.avail) begin
          above = '0;
        end
        if (!diagonal.avail) begin
          diagonal = '0;
        end
        predictor_next[l][u].avail = 1'b1;
        predictor_next[l][u].x = median(left.x, above.x, diagonal.x);
        predictor_next[l][u].y = 13'(median(14'($signed(left.y)), 14'($signed(above.y)), 14'($signed(diagonal.y))));
        for (int p = 0; p < 4; p++) begin
          port_next[l][u][p] = pick_vector(select[u][5 + p], position_vector[l]);
          port_next[l][u][p].avail = select[u][5 + p] != '0;
        end
      end
    end
  end

  vector_t [1:0][1:0][3:0] candidate;
  vector_t [1:0][1:0]      predictor;
  vector_t [1:0][1:0][3:0] port;

  always_ff @(posedge clk) begin
    candidate <= candidate_next;
    predictor <= predictor_next;
    port <= port_next;
  end

  // stage 2: deviations over the block ports and the code length to the predictor
  typedef struct packed {
    logic        avail;
    logic [13:0] x;
    logic [12:0] y;
    logic [15:0] upper;
    logic [16:0] whole;
    logic [4:0]  length;
  } measure_t;

  measure_t [1:0][1:0][3:0] measure_next;
  measure_t [1:0][1:0][3:0] measure;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int u = 0; u < 2; u++) begin
        for (int c = 0; c < 4; c++) begin
          logic [3:0][14:0] deviation;
          logic signed [14:0] dx;
          logic signed [14:0] dy;
          for (int p = 0; p < 4; p++) begin
            logic signed [14:0] ex;
            logic signed [14:0] ey;
            ex = $signed({candidate[l][u][c].x[13], candidate[l][u][c].x}) - $signed({port[l][u][p].x[13], port[l][u][p].x});
            ey = $signed({{2{candidate[l][u][c].y[12]}}, candidate[l][u][c].y}) -
                 $signed({{2{port[l][u][p].y[12]}}, port[l][u][p].y});
            ex = (ex < 0) ? -ex : ex;
            ey = (ey < 0) ? -ey : ey;
            deviation[p] = port[l][u][p].avail ? 15'(ex) + 15'(ey) : 15'd0;
          end
          dx = $signed({candidate[l][u][c].x[13], candidate[l][u][c].x}) -
               $signed({predictor[l][u].x[13], predictor[l][u].x});
          dy = $signed({{2{candidate[l][u][c].y[12]}}, candidate[l][u][c].y}) -
               $signed({{2{predictor[l][u].y[12]}}, predictor[l][u].y});
          dx = (dx < 0) ? -dx : dx;
          dy = (dy < 0) ? -dy : dy;
          measure_next[l][u][c].avail = candidate[l][u][c].avail;
          measure_next[l][u][c].x = candidate[l][u][c].x;
          measure_next[l][u][c].y = candidate[l][u][c].y;
          measure_next[l][u][c].upper = 16'(deviation[0]) + 16'(deviation[1]);
          measure_next[l][u][c].whole = 17'(deviation[0]) + 17'(deviation[1]) + 17'(deviation[2]) + 17'(deviation[3]);
          measure_next[l][u][c].length = 5'(bit_length(dx)) + 5'(bit_length(dy));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    measure <= measure_next;
  end

  // stage 3: costs of every candidate for the unit's partitions and for both units together
  // The 16x16 partition takes two passes; the first pass's deviations are kept per candidate.
  typedef struct packed {
    logic        avail;
    logic [13:0] x;
    logic [12:0] y;
    logic [17:0] upper;
    logic [17:0] whole;
  } priced_t;

  priced_t [1:0][1:0][3:0] priced_next;
  priced_t [1:0][1:0][3:0] priced;
  logic    [1:0][3:0][17:0] joint_next;
  logic    [1:0][3:0][17:0] joint;
  logic    [1:0][3:0][17:0] first_pass;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 4; c++) begin
        logic [19:0] deviation;
        for (int u = 0; u < 2; u++) begin
          logic [13:0] bits;
          bits = 14'(lambda) * 14'({measure[l][u][c].length, 1'b0} + 6'd2);
          priced_next[l][u][c].avail = measure[l][u][c].avail;
          priced_next[l][u][c].x = measure[l][u][c].x;
          priced_next[l][u][c].y = measure[l][u][c].y;
          priced_next[l][u][c].upper = saturate(20'(bits), 20'(measure[l][u][c].upper));
          priced_next[l][u][c].whole = saturate(20'(bits), 20'(measure[l][u][c].whole));
        end
        deviation = 20'(measure[l][0][c].whole) + 20'(measure[l][1][c].whole);
        if (cycle == 5'(FIRST_ISSUE + 2 + 16)) begin
          deviation = deviation + 20'(first_pass[l][c]);
        end
        joint_next[l][c] = saturate(20'(14'(lambda) * 14'({measure[l][0][c].length, 1'b0} + 6'd2)), deviation);
      end
    end
  end

  always_ff @(posedge clk) begin
    priced <= priced_next;
    joint <= joint_next;
    if (cycle == 5'(FIRST_ISSUE + 2 + 14)) begin
      for (int l = 0; l < 2; l++) begin
        for (int c = 0; c < 4; c++) begin
          first_pass[l][c] <= 18'(measure[l][0][c].whole) + 18'(measure[l][1][c].whole);
        end
      end
    end
  end

  // stage 4: choose per partition
  result_t [1:0][1:0] upper_next;
  result_t [1:0][1:0] whole_next;
  result_t [1:0]      joint_next_result;
  result_t [1:0][1:0] upper_result;
  result_t [1:0][1:0] whole_result;
  result_t [1:0]      joint_result;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int u = 0; u < 2; u++) begin
        logic [3:0][17:0] costs;
        logic [3:0]       avail;
        logic [1:0]       pick;
        for (int c = 0; c < 4; c++) begin
          costs[c] = priced[l][u][c].upper;
          avail[c] = priced[l][u][c].avail;
        end
        pick = cheapest(costs, avail);
        upper_next[l][u] = {priced[l][u][pick].upper, priced[l][u][pick].x, priced[l][u][pick].y};
        for (int c = 0; c < 4; c++) begin
          costs[c] = priced[l][u][c].whole;
        end
        pick = cheapest(costs, avail);
        whole_next[l][u] = {priced[l][u][pick].whole, priced[l][u][pick].x, priced[l][u][pick].y};
      end
      begin
        logic [3:0]  avail;
        logic [1:0]  pick;
        for (int c = 0; c < 4; c++) begin
          avail[c] = priced[l][0][c].avail;
        end
        pick = cheapest(joint[l], avail);
        joint_next_result[l] = {joint[l][pick], priced[l][0][pick].x, priced[l][0][pick].y};
      end
    end
  end

  always_ff @(posedge clk) begin
    upper_result <= upper_next;
    whole_result <= whole_next;
    joint_result <= joint_next_result;
  end

  // Return a partition's cost over the lists its 8x8 block uses.
  function automatic logic [17:0] partition_cost(input logic [1:0] lists, input logic [17:0] list0, input logic [17:0] list1);
    return saturate(lists[0] ? 20'(list0) : 20'd0, lists[1] ? 20'(list1) : 20'd0);
  endfunction

  // stage 5: keep the macroblock's best
  logic [4:0] decide;
  logic       deciding;

  assign decide = cycle - 5'(FIRST_ISSUE + 4);
  assign deciding = cycle >= 5'(FIRST_ISSUE + 4) && cycle < 5'(FIRST_ISSUE + 4 + ISSUES);

  logic [3:0][17:0] sub_cost;
  logic [17:0]      quarter_cost;
  result_t [1:0][1:0] quarter_result;
  logic [17:0]      big_cost;
  result_t [1:0]    big_result;

  logic [1:0] same_half;
  logic [1:0] same_column;
  logic       same_all;

  always_comb begin
    same_half[0] = block_use[0] == block_use[1] && block_source[0] == block_source[1];
    same_half[1] = block_use[2] == block_use[3] && block_source[2] == block_source[3];
    same_column[0] = block_use[0] == block_use[2] && block_source[0] == block_source[2];
    same_column[1] = block_use[1] == block_use[3] && block_source[1] == block_source[3];
    same_all = same_half[0] && same_half[1] && same_column[0];
  end

  // final vector writes: per 4x4 block a source result and an enable
  logic [15:0]          write;
  result_t [15:0][1:0]  write_result;

  always_comb begin
    logic [1:0]  k;
    logic [1:0]  kx;
    logic [1:0]  ky;
    logic [17:0] candidate_cost;
    write = '0;
    write_result = '0;
    k = decide[3:0] < 4'd12 ? 2'(decide[3:0] / 4'd3) : 2'd0;
    kx = {k[0], 1'b0};
    ky = {k[1], 1'b0};
    candidate_cost = '0;
    if (deciding && decide < 5'd12) begin
      case (decide % 5'd3)
        5'd0: begin
          logic [17:0] eight;
          logic [17:0] wide;
          eight = partition_cost(block_use[k], whole_result[0][0].cost, whole_result[1][0].cost);
          wide = saturate(20'(partition_cost(block_use[k], upper_result[0][0].cost, upper_result[1][0].cost)),
                          20'(partition_cost(block_use[k], upper_result[0][1].cost, upper_result[1][1].cost)));
          for (int dy = 0; dy < 2; dy++) begin
            for (int dx = 0; dx < 2; dx++) begin
              int b;
              b = 4 * (int'(ky) + dy) + int'(kx) + dx;
              write[b] = 1'b1;
              for (int l = 0; l < 2; l++) begin
                write_result[b][l] = (wide < eight) ? upper_result[l][dy] : whole_result[l][0];
              end
            end
          end
        end
        5'd1: begin
          candidate_cost = saturate(20'(partition_cost(block_use[k], whole_result[0][0].cost, whole_result[1][0].cost)),
                                    20'(partition_cost(block_use[k], whole_result[0][1].cost, whole_result[1][1].cost)));
          if (candidate_cost < sub_cost[k]) begin
            for (int dy = 0; dy < 2; dy++) begin
              for (int dx = 0; dx < 2; dx++) begin
                int b;
                b = 4 * (int'(ky) + dy) + int'(kx) + dx;
                write[b] = 1'b1;
                for (int l = 0; l < 2; l++) begin
                  write_result[b][l] = whole_result[l][dx];
                end
              end
            end
          end
        end
        default: begin
          candidate_cost = saturate(20'(quarter_cost),
                                    20'(saturate(20'(partition_cost(block_use[k], upper_result[0][0].cost, upper_result[1][0].cost)),
                                                 20'(partition_cost(block_use[k], upper_result[0][1].cost, upper_result[1][1].cost)))));
          if (candidate_cost < sub_cost[k]) begin
            for (int dy = 0; dy < 2; dy++) begin
              for (int dx = 0; dx < 2; dx++) begin
                int b;
                b = 4 * (int'(ky) + dy) + int'(kx) + dx;
                write[b] = 1'b1;
                for (int l = 0; l < 2; l++) begin
                  write_result[b][l] = (dy == 0) ? quarter_result[l][dx] : upper_result[l][dx];
                end
              end
            end
          end
        end
      endcase
    end else if (deciding && decide == 5'd13) begin
      candidate_cost = saturate(20'(big_cost), 20'(partition_cost(block_use[1], joint_result[0].cost, joint_result[1].cost)));
      if (same_column[0] && same_column[1] && candidate_cost <= cost) begin
        for (int b = 0; b < 16; b++) begin
          write[b] = 1'b1;
          for (int l = 0; l < 2; l++) begin
            write_result[b][l] = (b % 4 < 2) ? big_result[l] : joint_result[l];
          end
        end
      end
    end else if (deciding && decide == 5'd15) begin
      candidate_cost = saturate(20'(big_cost), 20'(partition_cost(block_use[2], joint_result[0].cost, joint_result[1].cost)));
      if (same_half[0] && same_half[1] && candidate_cost <= cost) begin
        for (int b = 0; b < 16; b++) begin
          write[b] = 1'b1;
          for (int l = 0; l < 2; l++) begin
            write_result[b][l] = (b < 8) ? big_result[l] : joint_result[l];
          end
        end
      end
    end else if (deciding && decide == 5'd16) begin
      candidate_cost = partition_cost(block_use[0], joint_result[0].cost, joint_result[1].cost);
      if (same_all && candidate_cost <= cost) begin
        for (int b = 0; b < 16; b++) begin
          write[b] = 1'b1;
          for (int l = 0; l < 2; l++) begin
            write_result[b][l] = joint_result[l];
          end
        end
      end
    end
  end

  // sub-partition and macroblock choices
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_cost <= '0;
      sub_type <= '0;
      quarter_cost <= '0;
      big_cost <= '0;
      cost <= '0;
      mb_type <= '0;
    end else if (deciding) begin
      logic [1:0] k;
      k = decide[3:0] < 4'd12 ? 2'(decide[3:0] / 4'd3) : 2'd0;
      if (decide < 5'd12) begin
        case (decide % 5'd3)
          5'd0: begin
            logic [17:0] eight;
            logic [17:0] wide;
            eight = partition_cost(block_use[k], whole_result[0][0].cost, whole_result[1][0].cost);
            wide = saturate(20'(partition_cost(block_use[k], upper_result[0][0].cost, upper_result[1][0].cost)),
                            20'(partition_cost(block_use[k], upper_result[0][1].cost, upper_result[1][1].cost)));
            sub_cost[k] <= (wide < eight) ? wide : eight;
            sub_type[k] <= (wide < eight) ? 2'd1 : 2'd0;
          end
          5'd1: begin
            if (write[{k[1], 1'b0, k[0], 1'b0}]) begin
              sub_cost[k] <= saturate(20'(partition_cost(block_use[k], whole_result[0][0].cost, whole_result[1][0].cost)),
                                      20'(partition_cost(block_use[k], whole_result[0][1].cost, whole_result[1][1].cost)));
              sub_type[k] <= 2'd2;
            end
            quarter_cost <= saturate(20'(partition_cost(block_use[k], upper_result[0][0].cost, upper_result[1][0].cost)),
                                     20'(partition_cost(block_use[k], upper_result[0][1].cost, upper_result[1][1].cost)));
            for (int l = 0; l < 2; l++) begin
              quarter_result[l][0] <= upper_result[l][0];
              quarter_result[l][1] <= upper_result[l][1];
            end
          end
          default: begin
            if (write[{k[1], 1'b0, k[0], 1'b0}]) begin
              sub_cost[k] <= saturate(20'(quarter_cost),
                                      20'(saturate(20'(partition_cost(block_use[k], upper_result[0][0].cost, upper_result[1][0].cost)),
                                                   20'(partition_cost(block_use[k], upper_result[0][1].cost, upper_result[1][1].cost)))));
              sub_type[k] <= 2'd3;
            end
          end
        endcase
      end else if (decide == 5'd12 || decide == 5'd14) begin
        big_cost <= partition_cost(block_use[0], joint_result[0].cost, joint_result[1].cost);
        big_result <= joint_result;
        if (decide == 5'd12) begin
          cost <= saturate(20'(saturate(20'(sub_cost[0]), 20'(sub_cost[1]))),
                           20'(saturate(20'(sub_cost[2]), 20'(sub_cost[3]))));
          mb_type <= 2'd3;
        end
      end else if (write[0]) begin
        if (decide == 5'd13) begin
          cost <= saturate(20'(big_cost), 20'(partition_cost(block_use[1], joint_result[0].cost, joint_result[1].cost)));
          mb_type <= 2'd2;
        end else if (decide == 5'd15) begin
          cost <= saturate(20'(big_cost), 20'(partition_cost(block_use[2], joint_result[0].cost, joint_result[1].cost)));
          mb_type <= 2'd1;
        end else begin
          cost <= partition_cost(block_use[0], joint_result[0].cost, joint_result[1].cost);
          mb_type <= 2'd0;
        end
      end
    end
  end

  // final vectors, zero for a list the 8x8 block does not use
  always_ff @(posedge clk) begin
    if (rst) begin
      final_x <= '0;
      final_y <= '0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (write[b]) begin
          for (int l = 0; l < 2; l++) begin
            final_x[b][l] <= block_use[{b[3], b[1]}][l] ? write_result[b][l].x : 14'd0;
            final_y[b][l] <= block_use[{b[3], b[1]}][l] ? write_result[b][l].y : 13'd0;
          end
        end
      end
    end
  end

  // Check that the evaluation ends inside the slot
  a_inside_slot : assert property (@(posedge clk) disable iff (rst) deciding |-> cycle < 5'd31);

endmodule
