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
  localparam int PRICE_CYCLE = FIRST_ISSUE + 3;
  localparam int COST_CYCLE = FIRST_ISSUE + 6;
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

  // stage 2: distances to the available block ports and code length to the predictor
  typedef struct packed {
    logic             avail;
    logic [13:0]      x;
    logic [12:0]      y;
    logic [3:0][13:0] port_x;
    logic [3:0][12:0] port_y;
    logic [3:0]       length_x;
    logic [3:0]       length_y;
  } distance_t;

  // Return the magnitude of a - b, from both differences taken side by side.
  function automatic logic [14:0] distance(input logic [14:0] a, input logic [14:0] b);
    logic [14:0] forward;
    logic [14:0] backward;
    forward = a - b;
    backward = b - a;
    return forward[14] ? backward : forward;
  endfunction

  // Return the bit length of |d| from one difference d.
  // A negative d gives ~d = |d| - 1, which is one bit shorter than |d| only when it is a run of low ones.
  function automatic logic [3:0] signed_length(input logic [14:0] d);
    logic [14:0] complement;
    logic        low_ones;
    complement = d ^ {15{d[14]}};
    low_ones = 1'b1;
    for (int i = 0; i < 14; i++) begin
      if (complement[i + 1] && !complement[i]) begin
        low_ones = 1'b0;
      end
    end
    return bit_length(complement) + 4'(d[14] && low_ones);
  endfunction

  distance_t [1:0][1:0][3:0] distance_next;
  distance_t [1:0][1:0][3:0] spread;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int u = 0; u < 2; u++) begin
        for (int c = 0; c < 4; c++) begin
          logic [14:0] cx;
          logic [14:0] cy;
          cx = {candidate[l][u][c].x[13], candidate[l][u][c].x};
          cy = {{2{candidate[l][u][c].y[12]}}, candidate[l][u][c].y};
          for (int p = 0; p < 4; p++) begin
            distance_next[l][u][c].port_x[p] = '0;
            distance_next[l][u][c].port_y[p] = '0;
            if (port[l][u][p].avail) begin
              distance_next[l][u][c].port_x[p] = 14'(distance(cx, {port[l][u][p].x[13], port[l][u][p].x}));
              distance_next[l][u][c].port_y[p] = 13'(distance(cy, {{2{port[l][u][p].y[12]}}, port[l][u][p].y}));
            end
          end
          distance_next[l][u][c].avail = candidate[l][u][c].avail;
          distance_next[l][u][c].x = candidate[l][u][c].x;
          distance_next[l][u][c].y = candidate[l][u][c].y;
          distance_next[l][u][c].length_x = signed_length(cx - {predictor[l][u].x[13], predictor[l][u].x});
          distance_next[l][u][c].length_y = signed_length(cy - {{2{predictor[l][u].y[12]}}, predictor[l][u].y});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    spread <= distance_next;
  end

  // stage 3: deviation sums and the rate of the code length
  typedef struct packed {
    logic        avail;
    logic [13:0] x;
    logic [12:0] y;
    logic [15:0] upper;
    logic [16:0] whole;
    logic [13:0] bits;
  } measure_t;

  measure_t [1:0][1:0][3:0] measure_next;
  measure_t [1:0][1:0][3:0] measure;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int u = 0; u < 2; u++) begin
        for (int c = 0; c < 4; c++) begin
          logic [7:0][13:0] term;
          logic [4:0]       length;
          for (int p = 0; p < 4; p++) begin
            term[2 * p] = spread[l][u][c].port_x[p];
            term[2 * p + 1] = 14'(spread[l][u][c].port_y[p]);
          end
          measure_next[l][u][c].avail = spread[l][u][c].avail;
          measure_next[l][u][c].x = spread[l][u][c].x;
          measure_next[l][u][c].y = spread[l][u][c].y;
          length = 5'(spread[l][u][c].length_x) + 5'(spread[l][u][c].length_y);
          measure_next[l][u][c].upper = 16'(term[0]) + 16'(term[1]) + 16'(term[2]) + 16'(term[3]);
          measure_next[l][u][c].whole = 17'(term[0]) + 17'(term[1]) + 17'(term[2]) + 17'(term[3]) +
                                        17'(term[4]) + 17'(term[5]) + 17'(term[6]) + 17'(term[7]);
          measure_next[l][u][c].bits = 14'(lambda) * 14'({length, 1'b0} + 6'd2);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    measure <= measure_next;
  end

  // stage 4: costs of every candidate for the unit's partitions and for both units together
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
  logic                     keep_pass;
  logic                     second_pass;

  // decode the passes a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      keep_pass <= 1'b0;
      second_pass <= 1'b0;
    end else begin
      keep_pass <= cycle == 5'(PRICE_CYCLE + 14 - 1);
      second_pass <= cycle == 5'(PRICE_CYCLE + 16 - 1);
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 4; c++) begin
        logic [19:0] deviation;
        for (int u = 0; u < 2; u++) begin
          priced_next[l][u][c].avail = measure[l][u][c].avail;
          priced_next[l][u][c].x = measure[l][u][c].x;
          priced_next[l][u][c].y = measure[l][u][c].y;
          priced_next[l][u][c].upper = saturate(20'(measure[l][u][c].bits), 20'(measure[l][u][c].upper));
          priced_next[l][u][c].whole = saturate(20'(measure[l][u][c].bits), 20'(measure[l][u][c].whole));
        end
        deviation = 20'(measure[l][0][c].whole) + 20'(measure[l][1][c].whole);
        if (second_pass) begin
          deviation = deviation + 20'(first_pass[l][c]);
        end
        joint_next[l][c] = saturate(20'(measure[l][0][c].bits), deviation);
      end
    end
  end

  always_ff @(posedge clk) begin
    priced <= priced_next;
    joint <= joint_next;
    if (keep_pass) begin
      for (int l = 0; l < 2; l++) begin
        for (int c = 0; c < 4; c++) begin
          first_pass[l][c] <= 18'(measure[l][0][c].whole) + 18'(measure[l][1][c].whole);
        end
      end
    end
  end

  // stage 5: choose per partition
  result_t [1:0][1:0] upper_next;
  result_t [1:0][1:0] whole_next;
  result_t [1:0]      joint_next_result;
  result_t [1:0][1:0] upper_best;
  result_t [1:0][1:0] whole_best;
  result_t [1:0]      joint_best;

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
    upper_best <= upper_next;
    whole_best <= whole_next;
    joint_best <= joint_next_result;
  end

  // Return a partition's cost over the lists its 8x8 block uses.
  function automatic logic [17:0] partition_cost(input logic [1:0] lists, input logic [17:0] list0, input logic [17:0] list1);
    return saturate(lists[0] ? 20'(list0) : 20'd0, lists[1] ? 20'(list1) : 20'd0);
  endfunction

  // stage 6: list sums of the partitions of the next decision, two cycles ahead
  // A decision step compares a fresh cost with one that the step before kept, so the sums are taken here
  // and in stage 7, and the decision stage only compares and writes.
  logic [4:0]         decide_early;
  logic [1:0]         k_early;
  logic [4:0]         decide_sum;
  logic               deciding_sum;
  logic [1:0]         k_sum;
  logic [1:0]         cost_lists;
  logic               cost_whole;
  logic               cost_joint;
  logic               add_quarter_sum;
  logic               add_big_sum;

  assign decide_early = cycle - 5'(COST_CYCLE - 2);
  assign k_early = decide_early[3:0] < 4'd12 ? 2'(decide_early[3:0] / 4'd3) : 2'd0;

  // decode the decision step and its operands a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_sum <= '0;
      deciding_sum <= 1'b0;
      k_sum <= '0;
      cost_lists <= '0;
      cost_whole <= 1'b0;
      cost_joint <= 1'b0;
      add_quarter_sum <= 1'b0;
      add_big_sum <= 1'b0;
    end else begin
      decide_sum <= decide_early;
      deciding_sum <= cycle >= 5'(COST_CYCLE - 2) && cycle < 5'(COST_CYCLE - 2 + ISSUES);
      k_sum <= k_early;
      if (decide_early < 5'd12) begin
        cost_lists <= block_use[k_early];
        cost_whole <= decide_early % 5'd3 == 5'd1;
        cost_joint <= 1'b0;
        add_quarter_sum <= decide_early % 5'd3 == 5'd2;
        add_big_sum <= 1'b0;
      end else begin
        cost_lists <= (decide_early == 5'd13) ? block_use[1] : ((decide_early == 5'd15) ? block_use[2] : block_use[0]);
        cost_whole <= 1'b0;
        cost_joint <= 1'b1;
        add_quarter_sum <= 1'b0;
        add_big_sum <= decide_early == 5'd13 || decide_early == 5'd15;
      end
    end
  end

  // add the used lists of each partition
  logic [1:0][18:0] column_next;
  logic [18:0]      eight_next;
  logic [19:0]      quarter_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0][17:0] costs;
      for (int l = 0; l < 2; l++) begin
        costs[l] = cost_whole ? whole_best[l][p].cost : upper_best[l][p].cost;
        if (cost_joint) begin
          costs[l] = (p == 0) ? joint_best[l].cost : 18'd0;
        end
        if (!cost_lists[l]) begin
          costs[l] = '0;
        end
      end
      column_next[p] = 19'(costs[0]) + 19'(costs[1]);
    end
    eight_next = (cost_lists[0] ? 19'(whole_best[0][0].cost) : 19'd0) + (cost_lists[1] ? 19'(whole_best[1][0].cost) : 19'd0);
    quarter_next = '0;
    for (int l = 0; l < 2; l++) begin
      if (cost_lists[l]) begin
        quarter_next = quarter_next + 20'(upper_best[l][0].cost) + 20'(upper_best[l][1].cost);
      end
    end
  end

  typedef struct packed {
    logic [13:0] x;
    logic [12:0] y;
  } motion_t;

  logic [4:0]         decide_ahead;
  logic               deciding_ahead;
  logic [1:0]         k_ahead;
  logic               add_quarter;
  logic               add_big;
  logic [1:0][18:0]   column_sum;
  logic [18:0]        eight_sum;
  logic [19:0]        quarter_sum;
  motion_t [1:0][1:0] upper_ready;
  motion_t [1:0][1:0] whole_ready;
  motion_t [1:0]      joint_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_ahead <= '0;
      deciding_ahead <= 1'b0;
      k_ahead <= '0;
      add_quarter <= 1'b0;
      add_big <= 1'b0;
    end else begin
      decide_ahead <= decide_sum;
      deciding_ahead <= deciding_sum;
      k_ahead <= k_sum;
      add_quarter <= add_quarter_sum;
      add_big <= add_big_sum;
    end
    column_sum <= column_next;
    eight_sum <= eight_next;
    quarter_sum <= quarter_next;
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 2; p++) begin
        upper_ready[l][p] <= {upper_best[l][p].x, upper_best[l][p].y};
        whole_ready[l][p] <= {whole_best[l][p].x, whole_best[l][p].y};
      end
      joint_ready[l] <= {joint_best[l].x, joint_best[l].y};
    end
  end

  // stage 7: saturated step cost, with the cost kept by the step before
  // Every term is at most COST_MAX, so one saturation at the end equals one after each addition.
  logic [20:0] step_sum;
  logic [17:0] step_cost_next;
  logic [17:0] quarter_ahead;
  logic [17:0] big_ahead;

  always_comb begin
    logic [17:0] kept;
    kept = add_quarter ? quarter_ahead : (add_big ? big_ahead : 18'd0);
    step_sum = 21'(kept) + 21'(column_sum[0]) + 21'(column_sum[1]);
    step_cost_next = (step_sum > 21'(COST_MAX)) ? COST_MAX : step_sum[17:0];
  end

  logic [4:0]         decide;
  logic               deciding;
  logic [1:0]         k_step;
  logic [17:0]        step_cost;
  logic [17:0]        eight_cost;
  motion_t [1:0][1:0] upper_result;
  motion_t [1:0][1:0] whole_result;
  motion_t [1:0]      joint_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide <= '0;
      deciding <= 1'b0;
      k_step <= '0;
      step_cost <= '0;
      eight_cost <= '0;
      quarter_ahead <= '0;
      big_ahead <= '0;
    end else begin
      decide <= decide_ahead;
      deciding <= deciding_ahead;
      k_step <= k_ahead;
      step_cost <= step_cost_next;
      eight_cost <= (eight_sum > 19'(COST_MAX)) ? COST_MAX : eight_sum[17:0];
      if (deciding_ahead && decide_ahead < 5'd12 && decide_ahead % 5'd3 == 5'd1) begin
        quarter_ahead <= (quarter_sum > 20'(COST_MAX)) ? COST_MAX : quarter_sum[17:0];
      end
      if (deciding_ahead && (decide_ahead == 5'd12 || decide_ahead == 5'd14)) begin
        big_ahead <= step_cost_next;
      end
    end
    upper_result <= upper_ready;
    whole_result <= whole_ready;
    joint_result <= joint_ready;
  end

  // stage 8: keep the macroblock's best
  logic [3:0][17:0]   sub_cost;
  motion_t [1:0][1:0] quarter_result;
  motion_t [1:0]      big_result;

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

  // add the sub-partition costs, saturated once
  logic [20:0] sub_sum;
  logic [17:0] sub_total;

  assign sub_sum = 21'(sub_cost[0]) + 21'(sub_cost[1]) + 21'(sub_cost[2]) + 21'(sub_cost[3]);
  assign sub_total = (sub_sum > 21'(COST_MAX)) ? COST_MAX : sub_sum[17:0];

  // final vector writes: per 4x4 block a source result and an enable
  logic [15:0]          write;
  motion_t [15:0][1:0]  write_result;

  always_comb begin
    logic [1:0]  k;
    logic [1:0]  kx;
    logic [1:0]  ky;
    write = '0;
    write_result = '0;
    k = k_step;
    kx = {k[0], 1'b0};
    ky = {k[1], 1'b0};
    if (deciding && decide < 5'd12) begin
      case (decide % 5'd3)
        5'd0: begin
          logic wide;
          wide = step_cost < eight_cost;
          for (int dy = 0; dy < 2; dy++) begin
            for (int dx = 0; dx < 2; dx++) begin
              int b;
              b = 4 * (int'(ky) + dy) + int'(kx) + dx;
              write[b] = 1'b1;
              for (int l = 0; l < 2; l++) begin
                write_result[b][l] = wide ? upper_result[l][dy] : whole_result[l][0];
              end
            end
          end
        end
        5'd1: begin
          if (step_cost < sub_cost[k]) begin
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
          if (step_cost < sub_cost[k]) begin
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
      if (same_column[0] && same_column[1] && step_cost <= cost) begin
        for (int b = 0; b < 16; b++) begin
          write[b] = 1'b1;
          for (int l = 0; l < 2; l++) begin
            write_result[b][l] = (b % 4 < 2) ? big_result[l] : joint_result[l];
          end
        end
      end
    end else if (deciding && decide == 5'd15) begin
      if (same_half[0] && same_half[1] && step_cost <= cost) begin
        for (int b = 0; b < 16; b++) begin
          write[b] = 1'b1;
          for (int l = 0; l < 2; l++) begin
            write_result[b][l] = (b < 8) ? big_result[l] : joint_result[l];
          end
        end
      end
    end else if (deciding && decide == 5'd16) begin
      if (same_all && step_cost <= cost) begin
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
      cost <= '0;
      mb_type <= '0;
    end else if (deciding) begin
      logic [1:0] k;
      k = k_step;
      if (decide < 5'd12) begin
        case (decide % 5'd3)
          5'd0: begin
            logic wide;
            wide = step_cost < eight_cost;
            sub_cost[k] <= wide ? step_cost : eight_cost;
            sub_type[k] <= wide ? 2'd1 : 2'd0;
          end
          5'd1: begin
            if (write[{k[1], 1'b0, k[0], 1'b0}]) begin
              sub_cost[k] <= step_cost;
              sub_type[k] <= 2'd2;
            end
            for (int l = 0; l < 2; l++) begin
              quarter_result[l][0] <= upper_result[l][0];
              quarter_result[l][1] <= upper_result[l][1];
            end
          end
          default: begin
            if (write[{k[1], 1'b0, k[0], 1'b0}]) begin
              sub_cost[k] <= step_cost;
              sub_type[k] <= 2'd3;
            end
          end
        endcase
      end else if (decide == 5'd12 || decide == 5'd14) begin
        big_result <= joint_result;
        if (decide == 5'd12) begin
          cost <= sub_total;
          mb_type <= 2'd3;
        end
      end else if (write[0]) begin
        cost <= step_cost;
        if (decide == 5'd13) begin
          mb_type <= 2'd2;
        end else if (decide == 5'd15) begin
          mb_type <= 2'd1;
        end else begin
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
