// Lane vector scaling
module xct_mv_scale
  import xct_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [4:0]                  slot_cycle,
  input  logic                        load,

  input  logic [15:0][1:0][5:0]       area,
  input  logic [15:0][1:0][19:0]      sum_x,
  input  logic [15:0][1:0][18:0]      sum_y,
  input  logic [3:0][1:0][4:0]        smallest,

  input  logic [2:0]                  units_x,
  input  logic [2:0]                  units_y,
  input  logic [MB_COL_BITS-1:0]      mb_x,
  input  logic [MB_ROW_BITS-1:0]      mb_y,
  input  logic [MB_COL_BITS-1:0]      mb_cols,
  input  logic [MB_ROW_BITS-1:0]      mb_rows,
  input  logic [8:0]                  scale_x,
  input  logic [8:0]                  scale_y,
  input  logic [11:0]                 mvy_limit,
  input  ref_entry_t [1:0][15:0]      refs,

  output logic [15:0][1:0][13:0]      mapped_x,
  output logic [15:0][1:0][12:0]      mapped_y,
  output logic [3:0][1:0]             use_lists,
  output logic [3:0][1:0][3:0]        source_ref,
  output logic [3:0][1:0][3:0]        target_ref,
  output logic                        intra
);

  localparam int DIVIDE_STAGES = 7;
  localparam int FIRST_ISSUE = 3;
  localparam int ISSUES = 16;

  // Return the 4x4 block index of member n (raster) of 8x8 block k.
  function automatic logic [3:0] member(input logic [1:0] k, input logic [1:0] n);
    return {k[1], n[1], k[0], n[0]};
  endfunction

  // Take two restoring division steps. The remainder stays below the divisor, at most 288.
  function automatic logic [22:0] divide_steps(input logic [8:0] remainder, input logic [13:0] bits,
                                               input logic [8:0] divisor);
    logic [9:0] trial;
    for (int step = 0; step < 2; step++) begin
      trial = {remainder, bits[13]};
      if (trial >= {1'b0, divisor}) begin
        trial = trial - {1'b0, divisor};
        bits = {bits[12:0], 1'b1};
      end else begin
        bits = {bits[12:0], 1'b0};
      end
      remainder = trial[8:0];
    end
    return {remainder, bits};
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

  // sums of the macroblock in S1
  logic [15:0][1:0][5:0]  block_area;
  logic [15:0][1:0][19:0] block_x;
  logic [15:0][1:0][18:0] block_y;
  logic [3:0][1:0][4:0]   block_smallest;

  always_ff @(posedge clk) begin
    if (load) begin
      block_area <= area;
      block_x <= sum_x;
      block_y <= sum_y;
      block_smallest <= smallest;
    end
  end

  // list use per 8x8 block, in cycle 1
  // The footprint of an 8x8 block is 4 * units_x * units_y units of 16 samples.
  logic [3:0][1:0] list_used;
  logic [7:0]      total;

  always_comb begin
    total = {6'(units_x) * 6'(units_y), 2'b00};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_used <= '0;
      intra <= 1'b0;
    end else if (cycle == 5'd1) begin
      logic [3:0][1:0] used;
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 2; l++) begin
          logic [7:0] sum;
          sum = '0;
          for (int n = 0; n < 4; n++) begin
            sum = sum + 8'(block_area[member(2'(k), 2'(n))][l]);
          end
          used[k][l] = {sum, 1'b0} >= {1'b0, total};
        end
      end
      list_used <= used;
      intra <= used == '0;
    end
  end

  // coded use and references, in cycle 2
  // An 8x8 block that uses neither list in an inter macroblock is coded as list 0, reference 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      use_lists <= '0;
      source_ref <= '0;
      target_ref <= '0;
    end else if (cycle == 5'd2) begin
      for (int k = 0; k < 4; k++) begin
        logic [1:0] coded;
        coded = list_used[k];
        if (intra) begin
          coded = 2'b00;
        end else if (coded == 2'b00) begin
          coded = 2'b01;
        end
        use_lists[k] <= coded;
        for (int l = 0; l < 2; l++) begin
          logic [3:0] index;
          index = list_used[k][l] ? block_smallest[k][l][3:0] : 4'd0;
          source_ref[k][l] <= coded[l] ? index : 4'd0;
          target_ref[k][l] <= coded[l] ? refs[l][index].target_ref : 4'd0;
        end
      end
    end
  end

  // issue order: two blocks of one 8x8 block and list per cycle
  logic [3:0] issue;
  logic       issuing;
  logic [1:0] issue_block;
  logic       issue_list;
  logic       issue_row;

  // decode the issue step a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else begin
      issuing <= cycle >= 5'(FIRST_ISSUE - 1) && cycle < 5'(FIRST_ISSUE + ISSUES - 1);
    end
    issue <= 4'(cycle - 5'(FIRST_ISSUE - 1));
  end

  always_comb begin
    issue_block = issue[3:2];
    issue_list = issue[1];
    issue_row = issue[0];
  end

  // 8x8 sums of the block and list being issued, a cycle ahead
  // The block and list of these sums are decoded one more cycle ahead.
  logic [7:0]  eight_area;
  logic [21:0] eight_x;
  logic [20:0] eight_y;
  logic [1:0]  ahead_block;
  logic        ahead_list;

  always_ff @(posedge clk) begin
    logic [3:1] ahead;
    ahead = 3'((cycle - 5'(FIRST_ISSUE - 2)) >> 1);
    ahead_block <= ahead[3:2];
    ahead_list <= ahead[1];
  end

  always_ff @(posedge clk) begin
    logic [7:0]  sum_area;
    logic [21:0] sum_x8;
    logic [20:0] sum_y8;
    sum_area = '0;
    sum_x8 = '0;
    sum_y8 = '0;
    for (int n = 0; n < 4; n++) begin
      sum_area = sum_area + 8'(block_area[member(ahead_block, 2'(n))][ahead_list]);
      sum_x8 = sum_x8 + 22'($signed(block_x[member(ahead_block, 2'(n))][ahead_list]));
      sum_y8 = sum_y8 + 21'($signed(block_y[member(ahead_block, 2'(n))][ahead_list]));
    end
    eight_area <= sum_area;
    eight_x <= sum_x8;
    eight_y <= sum_y8;
  end

  // select the numerator and denominator of each issued block
  typedef struct packed {
    logic        valid;
    logic        mapped;
    logic [3:0]  block;
    logic        list;
  } item_t;

  typedef struct packed {
    logic [21:0] numerator_x;
    logic [20:0] numerator_y;
    logic [7:0]  denominator;
  } operand_t;

  item_t    [1:0] select_item;
  operand_t [1:0] select_operand;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      logic [3:0]  block;
      logic [21:0] numerator_x;
      logic [20:0] numerator_y;
      logic [7:0]  denominator;
      block = member(issue_block, {issue_row, 1'(j)});
      if (block_area[block][issue_list] != 6'd0) begin
        denominator = 8'(block_area[block][issue_list]);
        numerator_x = 22'($signed(block_x[block][issue_list]));
        numerator_y = 21'($signed(block_y[block][issue_list]));
      end else begin
        denominator = eight_area;
        numerator_x = eight_x;
        numerator_y = eight_y;
      end
      select_item[j].valid <= issuing && !rst;
      select_item[j].mapped <= list_used[issue_block][issue_list] && !intra;
      select_item[j].block <= block;
      select_item[j].list <= issue_list;
      select_operand[j].numerator_x <= numerator_x;
      select_operand[j].numerator_y <= numerator_y;
      select_operand[j].denominator <= denominator;
    end
  end

  // divider pipeline, two quotient bits per stage
  // The quotient is at most 8192, so the top of the dividend already lies below the divisor.
  typedef struct packed {
    logic        negative_x;
    logic        negative_y;
    logic [8:0]  remainder_x;
    logic [13:0] bits_x;
    logic [8:0]  remainder_y;
    logic [13:0] bits_y;
    logic [8:0]  divisor;
  } divide_t;

  item_t   [DIVIDE_STAGES:0][1:0] item;
  divide_t [DIVIDE_STAGES:0][1:0] divide;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s <= DIVIDE_STAGES; s++) begin
        for (int j = 0; j < 2; j++) begin
          item[s][j].valid <= 1'b0;
        end
      end
    end else begin
      item[0] <= select_item;
      for (int s = 0; s < DIVIDE_STAGES; s++) begin
        item[s + 1] <= item[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      logic        negative_x;
      logic        negative_y;
      logic [23:0] twice_x;
      logic [23:0] twice_y;
      logic [22:0] dividend_x;
      logic [22:0] dividend_y;
      negative_x = select_operand[j].numerator_x[21];
      negative_y = select_operand[j].numerator_y[20];
      twice_x = {select_operand[j].numerator_x[21], select_operand[j].numerator_x, 1'b0};
      twice_y = {{2{select_operand[j].numerator_y[20]}}, select_operand[j].numerator_y, 1'b0};

      // add the doubled magnitude to the denominator with one adder
      if (negative_x) begin
        dividend_x = 23'(24'(select_operand[j].denominator) - twice_x);
      end else begin
        dividend_x = 23'(24'(select_operand[j].denominator) + twice_x);
      end
      if (negative_y) begin
        dividend_y = 23'(24'(select_operand[j].denominator) - twice_y);
      end else begin
        dividend_y = 23'(24'(select_operand[j].denominator) + twice_y);
      end
      divide[0][j].negative_x <= negative_x;
      divide[0][j].negative_y <= negative_y;
      divide[0][j].remainder_x <= dividend_x[22:14];
      divide[0][j].bits_x <= dividend_x[13:0];
      divide[0][j].remainder_y <= dividend_y[22:14];
      divide[0][j].bits_y <= dividend_y[13:0];
      divide[0][j].divisor <= {select_operand[j].denominator, 1'b0};
    end
    for (int s = 0; s < DIVIDE_STAGES; s++) begin
      for (int j = 0; j < 2; j++) begin
        logic [22:0] step_x;
        logic [22:0] step_y;
        step_x = divide_steps(divide[s][j].remainder_x, divide[s][j].bits_x, divide[s][j].divisor);
        step_y = divide_steps(divide[s][j].remainder_y, divide[s][j].bits_y, divide[s][j].divisor);
        divide[s + 1][j].negative_x <= divide[s][j].negative_x;
        divide[s + 1][j].negative_y <= divide[s][j].negative_y;
        divide[s + 1][j].remainder_x <= step_x[22:14];
        divide[s + 1][j].bits_x <= step_x[13:0];
        divide[s + 1][j].remainder_y <= step_y[22:14];
        divide[s + 1][j].bits_y <= step_y[13:0];
        divide[s + 1][j].divisor <= divide[s][j].divisor;
      end
    end
  end

  // scale factor Q * P of the 8x8 block and list leaving the divider
  // Both issued blocks share the 8x8 block and list, so one factor serves both. The product takes two
  // cycles: the low and the signed high nibble of the factor, then their sum.
  logic signed [7:0]  factor;
  logic [12:0]        part_low_x;
  logic [12:0]        part_low_y;
  logic [12:0]        part_high_x;
  logic [12:0]        part_high_y;
  logic signed [16:0] product_x;
  logic signed [16:0] product_y;

  always_ff @(posedge clk) begin
    logic [3:0] index;
    index = source_ref[{item[DIVIDE_STAGES - 2][0].block[3], item[DIVIDE_STAGES - 2][0].block[1]}]
                      [item[DIVIDE_STAGES - 2][0].list];
    factor <= $signed(refs[item[DIVIDE_STAGES - 2][0].list][index].poc_factor);
    part_low_x <= {4'd0, scale_x} * {9'd0, factor[3:0]};
    part_low_y <= {4'd0, scale_y} * {9'd0, factor[3:0]};
    part_high_x <= $signed({4'd0, scale_x}) * 13'($signed(factor[7:4]));
    part_high_y <= $signed({4'd0, scale_y}) * 13'($signed(factor[7:4]));
    product_x <= $signed({4'd0, part_low_x} + {part_high_x, 4'd0});
    product_y <= $signed({4'd0, part_low_y} + {part_high_y, 4'd0});
  end

  // sign the mean
  item_t [1:0]       mean_item;
  logic  [1:0][14:0] mean_x;
  logic  [1:0][14:0] mean_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      mean_item <= '0;
    end else begin
      mean_item <= item[DIVIDE_STAGES];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      mean_x[j] <= divide[DIVIDE_STAGES][j].negative_x ? -{1'b0, divide[DIVIDE_STAGES][j].bits_x}
                                                       : {1'b0, divide[DIVIDE_STAGES][j].bits_x};
      mean_y[j] <= divide[DIVIDE_STAGES][j].negative_y ? -{1'b0, divide[DIVIDE_STAGES][j].bits_y}
                                                       : {1'b0, divide[DIVIDE_STAGES][j].bits_y};
    end
  end

  // multiply the mean by the factor in two halves, then add them
  item_t [1:0]              low_item;
  logic  [1:0][23:0]        low_x;
  logic  [1:0][23:0]        low_y;
  logic  [1:0][22:0]        high_x;
  logic  [1:0][22:0]        high_y;
  item_t [1:0]              sum_item;
  logic  [1:0][31:0]        scaled_x;
  logic  [1:0][31:0]        scaled_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_item <= '0;
      sum_item <= '0;
    end else begin
      low_item <= mean_item;
      sum_item <= low_item;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      low_x[j] <= 24'($signed(mean_x[j]) * $signed({1'b0, product_x[8:0]}));
      low_y[j] <= 24'($signed(mean_y[j]) * $signed({1'b0, product_y[8:0]}));
      high_x[j] <= 23'($signed(mean_x[j]) * $signed(product_x[16:9]));
      high_y[j] <= 23'($signed(mean_y[j]) * $signed(product_y[16:9]));
      scaled_x[j] <= 32'($signed(low_x[j])) + (32'($signed(high_x[j])) << 9);
      scaled_y[j] <= 32'($signed(low_y[j])) + (32'($signed(high_y[j])) << 9);
    end
  end

  // clip bounds of the blocks in the adder stage
  typedef struct packed {
    logic signed [17:0] low_x;
    logic signed [17:0] high_x;
    logic signed [17:0] low_y;
    logic signed [17:0] high_y;
  } bound_t;

  bound_t [1:0] bound;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      logic signed [17:0] column;
      logic signed [17:0] row;
      column = $signed({7'd0, mb_x, 4'd0}) + $signed({14'd0, low_item[j].block[1:0], 2'd0});
      row = $signed({7'd0, mb_y, 4'd0}) + $signed({14'd0, low_item[j].block[3:2], 2'd0});
      bound[j].low_x <= -18'sd8192;
      if (-((column + 18'sd16) <<< 2) > -18'sd8192) begin
        bound[j].low_x <= -((column + 18'sd16) <<< 2);
      end
      bound[j].high_x <= 18'sd8191;
      if ((($signed({7'd0, mb_cols, 4'd0}) + 18'sd12 - column) <<< 2) < 18'sd8191) begin
        bound[j].high_x <= ($signed({7'd0, mb_cols, 4'd0}) + 18'sd12 - column) <<< 2;
      end
      bound[j].low_y <= -$signed({6'd0, mvy_limit});
      if (-((row + 18'sd16) <<< 2) > -$signed({6'd0, mvy_limit})) begin
        bound[j].low_y <= -((row + 18'sd16) <<< 2);
      end
      bound[j].high_y <= $signed({6'd0, mvy_limit});
      if ((($signed({7'd0, mb_rows, 4'd0}) + 18'sd12 - row) <<< 2) < $signed({6'd0, mvy_limit})) begin
        bound[j].high_y <= ($signed({7'd0, mb_rows, 4'd0}) + 18'sd12 - row) <<< 2;
      end
    end
  end

  // round, clip to the padded picture and the rung's limits, and keep
  // Adding 8192, less one for a negative value, then shifting rounds halves away from zero.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (sum_item[j].valid) begin
        logic signed [31:0] biased_x;
        logic signed [31:0] biased_y;
        logic signed [17:0] round_x;
        logic signed [17:0] round_y;
        logic signed [17:0] low_bound_x;
        logic signed [17:0] high_bound_x;
        logic signed [17:0] low_bound_y;
        logic signed [17:0] high_bound_y;
        biased_x = $signed(scaled_x[j]) + 32'sd8192 - 32'(scaled_x[j][31]);
        biased_y = $signed(scaled_y[j]) + 32'sd8192 - 32'(scaled_y[j][31]);
        round_x = 18'(biased_x >>> 14);
        round_y = 18'(biased_y >>> 14);
        low_bound_x = bound[j].low_x;
        high_bound_x = bound[j].high_x;
        low_bound_y = bound[j].low_y;
        high_bound_y = bound[j].high_y;
        if (round_x < low_bound_x) begin
          round_x = low_bound_x;
        end
        if (round_x > high_bound_x) begin
          round_x = high_bound_x;
        end
        if (round_y < low_bound_y) begin
          round_y = low_bound_y;
        end
        if (round_y > high_bound_y) begin
          round_y = high_bound_y;
        end
        if (!sum_item[j].mapped) begin
          round_x = '0;
          round_y = '0;
        end
        mapped_x[sum_item[j].block][sum_item[j].list] <= 14'(round_x);
        mapped_y[sum_item[j].block][sum_item[j].list] <= 13'(round_y);
      end
    end
  end

endmodule
