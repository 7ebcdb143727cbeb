// Lane vector scaling
module xct_mv_scale
  import xct_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [4:0]                  slot_cycle,
  input  logic                        load,

  input  logic [15:0][1:0][9:0]       area,
  input  logic [15:0][1:0][23:0]      sum_x,
  input  logic [15:0][1:0][22:0]      sum_y,
  input  logic [3:0][11:0]            total,
  input  logic [3:0][1:0][4:0]        smallest,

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
  localparam int FIRST_ISSUE = 2;
  localparam int ISSUES = 16;

  // Return the 4x4 block index of member n (raster) of 8x8 block k.
  function automatic logic [3:0] member(input logic [1:0] k, input logic [1:0] n);
    return {k[1], n[1], k[0], n[0]};
  endfunction

  // Take two steps of restoring division: remainder, then dividend bits shifting out as quotient
  // bits shift in.
  function automatic logic [26:0] divide_steps(input logic [12:0] remainder, input logic [13:0] bits,
                                               input logic [12:0] divisor);
    logic [13:0] trial;
    for (int step = 0; step < 2; step++) begin
      trial = {remainder, bits[13]};
      if (trial >= {1'b0, divisor}) begin
        trial = trial - {1'b0, divisor};
        bits = {bits[12:0], 1'b1};
      end else begin
        bits = {bits[12:0], 1'b0};
      end
      remainder = trial[12:0];
    end
    return {remainder, bits};
  endfunction

  // sums of the macroblock in S1
  logic [15:0][1:0][9:0]  block_area;
  logic [15:0][1:0][23:0] block_x;
  logic [15:0][1:0][22:0] block_y;
  logic [3:0][11:0]       block_total;
  logic [3:0][1:0][4:0]   block_smallest;

  always_ff @(posedge clk) begin
    if (load) begin
      block_area <= area;
      block_x <= sum_x;
      block_y <= sum_y;
      block_total <= total;
      block_smallest <= smallest;
    end
  end

  // list use per 8x8 block, in cycle 0
  logic [3:0][1:0] list_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_used <= '0;
      intra <= 1'b0;
    end else if (slot_cycle == 5'd0) begin
      logic [3:0][1:0] used;
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 2; l++) begin
          logic [11:0] sum;
          sum = '0;
          for (int n = 0; n < 4; n++) begin
            sum = sum + 12'(block_area[member(2'(k), 2'(n))][l]);
          end
          used[k][l] = {sum, 1'b0} >= {1'b0, block_total[k]};
        end
      end
      list_used <= used;
      intra <= used == '0;
    end
  end

  // coded use and references, in cycle 1
  // An 8x8 block that uses neither list in an inter macroblock is coded as list 0, reference 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      use_lists <= '0;
      source_ref <= '0;
      target_ref <= '0;
    end else if (slot_cycle == 5'd1) begin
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

  // 8x8 sums of the 8x8 block being issued, one block every four cycles, in two steps
  logic [1:0][1:0][10:0] pair_area;
  logic [1:0][1:0][24:0] pair_x;
  logic [1:0][1:0][23:0] pair_y;
  logic [1:0][11:0] eight_area;
  logic [1:0][25:0] eight_x;
  logic [1:0][24:0] eight_y;

  always_ff @(posedge clk) begin
    if (slot_cycle[1:0] == 2'd0 && slot_cycle < 5'd16) begin
      for (int l = 0; l < 2; l++) begin
        for (int h = 0; h < 2; h++) begin
          pair_area[l][h] <= 11'(block_area[member(slot_cycle[3:2], 2'(2 * h))][l]) +
                             11'(block_area[member(slot_cycle[3:2], 2'(2 * h + 1))][l]);
          pair_x[l][h] <= 25'($signed(block_x[member(slot_cycle[3:2], 2'(2 * h))][l])) +
                          25'($signed(block_x[member(slot_cycle[3:2], 2'(2 * h + 1))][l]));
          pair_y[l][h] <= 24'($signed(block_y[member(slot_cycle[3:2], 2'(2 * h))][l])) +
                          24'($signed(block_y[member(slot_cycle[3:2], 2'(2 * h + 1))][l]));
        end
      end
    end
    if (slot_cycle[1:0] == 2'd1 && slot_cycle < 5'd16) begin
      for (int l = 0; l < 2; l++) begin
        eight_area[l] <= 12'(pair_area[l][0]) + 12'(pair_area[l][1]);
        eight_x[l] <= 26'($signed(pair_x[l][0])) + 26'($signed(pair_x[l][1]));
        eight_y[l] <= 25'($signed(pair_y[l][0])) + 25'($signed(pair_y[l][1]));
      end
    end
  end

  // issue two blocks of one list per cycle into the dividers
  typedef struct packed {
    logic        valid;
    logic        mapped;
    logic [3:0]  block;
    logic        list;
  } item_t;

  typedef struct packed {
    logic        negative_x;
    logic        negative_y;
    logic [12:0] remainder_x;
    logic [13:0] bits_x;
    logic [12:0] remainder_y;
    logic [13:0] bits_y;
    logic [12:0] divisor;
  } divide_t;

  logic [3:0]           issue;
  logic                 issuing;
  item_t [1:0]          item_next;
  divide_t [1:0]        divide_next;

  always_comb begin
    issue = 4'(slot_cycle - 5'(FIRST_ISSUE));
    issuing = slot_cycle >= 5'(FIRST_ISSUE) && slot_cycle < 5'(FIRST_ISSUE + ISSUES);
    for (int j = 0; j < 2; j++) begin
      logic [3:0]  block;
      logic        list;
      logic [11:0] denominator;
      logic [25:0] numerator_x;
      logic [24:0] numerator_y;
      logic [24:0] magnitude_x;
      logic [24:0] magnitude_y;
      logic [25:0] dividend_x;
      logic [25:0] dividend_y;
      list = issue[1];
      block = member(issue[3:2], {issue[0], 1'(j)});
      if (block_area[block][list] != 10'd0) begin
        denominator = 12'(block_area[block][list]);
        numerator_x = 26'($signed(block_x[block][list]));
        numerator_y = 25'($signed(block_y[block][list]));
      end else begin
        denominator = eight_area[list];
        numerator_x = eight_x[list];
        numerator_y = eight_y[list];
      end
      magnitude_x = numerator_x[25] ? 25'(-numerator_x) : numerator_x[24:0];
      magnitude_y = numerator_y[24] ? 25'(-numerator_y) : numerator_y;
      dividend_x = {magnitude_x, 1'b0} + 26'(denominator);
      dividend_y = {magnitude_y, 1'b0} + 26'(denominator);
      item_next[j].valid = issuing;
      item_next[j].mapped = list_used[issue[3:2]][list] && !intra;
      item_next[j].block = block;
      item_next[j].list = list;
      divide_next[j].negative_x = numerator_x[25];
      divide_next[j].negative_y = numerator_y[24];
      divide_next[j].remainder_x = 13'(dividend_x[25:14]);
      divide_next[j].bits_x = dividend_x[13:0];
      divide_next[j].remainder_y = 13'(dividend_y[25:14]);
      divide_next[j].bits_y = dividend_y[13:0];
      divide_next[j].divisor = {denominator, 1'b0};
    end
  end

  // divider pipeline, two quotient bits per stage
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
      item[0] <= item_next;
      for (int s = 0; s < DIVIDE_STAGES; s++) begin
        item[s + 1] <= item[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    divide[0] <= divide_next;
    for (int s = 0; s < DIVIDE_STAGES; s++) begin
      for (int j = 0; j < 2; j++) begin
        logic [26:0] step_x;
        logic [26:0] step_y;
        step_x = divide_steps(divide[s][j].remainder_x, divide[s][j].bits_x, divide[s][j].divisor);
        step_y = divide_steps(divide[s][j].remainder_y, divide[s][j].bits_y, divide[s][j].divisor);
        divide[s + 1][j].negative_x <= divide[s][j].negative_x;
        divide[s + 1][j].negative_y <= divide[s][j].negative_y;
        divide[s + 1][j].remainder_x <= step_x[26:14];
        divide[s + 1][j].bits_x <= step_x[13:0];
        divide[s + 1][j].remainder_y <= step_y[26:14];
        divide[s + 1][j].bits_y <= step_y[13:0];
        divide[s + 1][j].divisor <= divide[s][j].divisor;
      end
    end
  end

  // scale by the rung's vector scale, then by the POC factor
  item_t [1:0]             scale_item;
  logic  [1:0][23:0]       scaled_x;
  logic  [1:0][22:0]       scaled_y;
  item_t [1:0]             poc_item;
  logic  [1:0][31:0]       poc_x;
  logic  [1:0][30:0]       poc_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_item <= '0;
      poc_item <= '0;
    end else begin
      scale_item <= item[DIVIDE_STAGES];
      poc_item <= scale_item;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      logic signed [14:0] mean_x;
      logic signed [14:0] mean_y;
      logic signed [7:0]  factor;
      logic [3:0]         index;
      mean_x = divide[DIVIDE_STAGES][j].negative_x ? -$signed({1'b0, divide[DIVIDE_STAGES][j].bits_x})
                                                   : $signed({1'b0, divide[DIVIDE_STAGES][j].bits_x});
      mean_y = divide[DIVIDE_STAGES][j].negative_y ? -$signed({1'b0, divide[DIVIDE_STAGES][j].bits_y})
                                                   : $signed({1'b0, divide[DIVIDE_STAGES][j].bits_y});
      scaled_x[j] <= 24'(mean_x * $signed({1'b0, scale_x}));
      scaled_y[j] <= 23'(mean_y * $signed({1'b0, scale_y}));
      index = source_ref[{scale_item[j].block[3], scale_item[j].block[1]}][scale_item[j].list];
      factor = $signed(refs[scale_item[j].list][index].poc_factor);
      poc_x[j] <= 32'($signed(scaled_x[j]) * factor);
      poc_y[j] <= 31'($signed(scaled_y[j]) * factor);
    end
  end

  // round, clip to the padded picture and the rung's limits, and keep
  // Rounding adds half of 2^14 to the magnitude, so halves go away from zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      mapped_x <= '0;
      mapped_y <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (poc_item[j].valid) begin
          logic [31:0]        magnitude_x;
          logic [30:0]        magnitude_y;
          logic signed [18:0] round_x;
          logic signed [18:0] round_y;
          logic signed [18:0] low_x;
          logic signed [18:0] high_x;
          logic signed [18:0] low_y;
          logic signed [18:0] high_y;
          logic signed [18:0] limit;
          logic signed [18:0] column;
          logic signed [18:0] row;
          magnitude_x = poc_x[j][31] ? 32'(-poc_x[j]) : poc_x[j];
          magnitude_y = poc_y[j][30] ? 31'(-poc_y[j]) : poc_y[j];
          round_x = 19'((magnitude_x + 32'd8192) >> 14);
          round_y = 19'((magnitude_y + 31'd8192) >> 14);
          if (poc_x[j][31]) begin
            round_x = -round_x;
          end
          if (poc_y[j][30]) begin
            round_y = -round_y;
          end
          column = $signed({8'd0, mb_x, 4'd0}) + $signed({15'd0, poc_item[j].block[1:0], 2'd0});
          row = $signed({8'd0, mb_y, 4'd0}) + $signed({15'd0, poc_item[j].block[3:2], 2'd0});
          limit = $signed({7'd0, mvy_limit});
          low_x = -19'sd8192;
          if (-((column + 19'sd16) <<< 2) > low_x) begin
            low_x = -((column + 19'sd16) <<< 2);
          end
          high_x = 19'sd8191;
          if ((($signed({8'd0, mb_cols, 4'd0}) + 19'sd12 - column) <<< 2) < high_x) begin
            high_x = ($signed({8'd0, mb_cols, 4'd0}) + 19'sd12 - column) <<< 2;
          end
          low_y = -limit;
          if (-((row + 19'sd16) <<< 2) > low_y) begin
            low_y = -((row + 19'sd16) <<< 2);
          end
          high_y = limit;
          if ((($signed({8'd0, mb_rows, 4'd0}) + 19'sd12 - row) <<< 2) < high_y) begin
            high_y = ($signed({8'd0, mb_rows, 4'd0}) + 19'sd12 - row) <<< 2;
          end
          if (round_x < low_x) begin
            round_x = low_x;
          end
          if (round_x > high_x) begin
            round_x = high_x;
          end
          if (round_y < low_y) begin
            round_y = low_y;
          end
          if (round_y > high_y) begin
            round_y = high_y;
          end
          if (!poc_item[j].mapped) begin
            round_x = '0;
            round_y = '0;
          end
          mapped_x[poc_item[j].block][poc_item[j].list] <= 14'(round_x);
          mapped_y[poc_item[j].block][poc_item[j].list] <= 13'(round_y);
        end
      end
    end
  end

endmodule
