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

  output logic                        ref_list,
  output logic [3:0]                  ref_index,
  input  ref_entry_t                  ref_entry,

  output logic [15:0][1:0][13:0]      mapped_x,
  output logic [15:0][1:0][12:0]      mapped_y,
  output logic [3:0][1:0]             use_lists,
  output logic [3:0][1:0][3:0]        source_ref,
  output logic [3:0][1:0][3:0]        target_ref,
  output logic                        intra
);

  localparam int DIVIDE_STAGES = 7;
  localparam int FIRST_ISSUE = 2;
  localparam int LAST_ISSUE = 17;

  // Return the 4x4 block index of member n (raster) of 8x8 block k.
  function automatic logic [3:0] member(input logic [1:0] k, input logic [1:0] n);
    return {k[1], n[1], k[0], n[0]};
  endfunction

  // Take two restoring division steps at once. The trial 4r + 2 bits is compared with the divisor, twice
  // and three times the divisor in parallel. The remainder stays below the divisor, at most 288.
  function automatic logic [22:0] divide_steps(input logic [8:0] remainder, input logic [13:0] bits,
                                               input logic [8:0] divisor, input logic [10:0] triple);
    logic [10:0] trial;
    logic [11:0] less_one;
    logic [11:0] less_two;
    logic [11:0] less_three;
    trial = {remainder, bits[13:12]};
    less_one = {1'b0, trial} - {3'd0, divisor};
    less_two = {1'b0, trial} - {2'd0, divisor, 1'b0};
    less_three = {1'b0, trial} - {1'b0, triple};
    if (!less_three[11]) begin
      return {less_three[8:0], bits[11:0], 2'd3};
    end else if (!less_two[11]) begin
      return {less_two[8:0], bits[11:0], 2'd2};
    end else if (!less_one[11]) begin
      return {less_one[8:0], bits[11:0], 2'd1};
    end
    return {trial[8:0], bits[11:0], 2'd0};
  endfunction

  // Add three vectors into carry-save form, carry above sum.
  function automatic logic [59:0] carry_save(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    logic [29:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[28:0], 1'b0, a ^ b ^ c};
  endfunction

  // Return scale times magnitude as two rows in carry-save form.
  function automatic logic [59:0] factor_rows(input logic [8:0] scale, input logic [7:0] magnitude);
    logic [29:0] rows [20];
    logic [59:0] level;
    for (int k = 0; k < 8; k++) begin
      rows[k] = magnitude[k] ? 30'(scale) << k : 30'd0;
    end
    level = carry_save(rows[0], rows[1], rows[2]);
    rows[8] = level[29:0];
    rows[9] = level[59:30];
    level = carry_save(rows[3], rows[4], rows[5]);
    rows[10] = level[29:0];
    rows[11] = level[59:30];
    level = carry_save(rows[8], rows[9], rows[10]);
    rows[12] = level[29:0];
    rows[13] = level[59:30];
    level = carry_save(rows[11], rows[6], rows[7]);
    rows[14] = level[29:0];
    rows[15] = level[59:30];
    level = carry_save(rows[12], rows[13], rows[14]);
    rows[16] = level[29:0];
    rows[17] = level[59:30];
    level = carry_save(rows[16], rows[17], rows[15]);
    rows[18] = level[29:0];
    rows[19] = level[59:30];
    return {rows[19], rows[18]};
  endfunction

  // Return quotient times factor plus the rounding half as two rows in carry-save form.
  function automatic logic [59:0] product_rows(input logic [13:0] quotient, input logic [15:0] factor);
    logic [29:0] rows [47];
    logic [59:0] level;
    for (int k = 0; k < 16; k++) begin
      rows[k] = factor[k] ? 30'(quotient) << k : 30'd0;
    end
    rows[16] = 30'd8192;
    level = carry_save(rows[0], rows[1], rows[2]);
    rows[17] = level[29:0];
    rows[18] = level[59:30];
    level = carry_save(rows[3], rows[4], rows[5]);
    rows[19] = level[29:0];
    rows[20] = level[59:30];
    level = carry_save(rows[6], rows[7], rows[8]);
    rows[21] = level[29:0];
    rows[22] = level[59:30];
    level = carry_save(rows[9], rows[10], rows[11]);
    rows[23] = level[29:0];
    rows[24] = level[59:30];
    level = carry_save(rows[12], rows[13], rows[14]);
    rows[25] = level[29:0];
    rows[26] = level[59:30];
    level = carry_save(rows[17], rows[18], rows[19]);
    rows[27] = level[29:0];
    rows[28] = level[59:30];
    level = carry_save(rows[20], rows[21], rows[22]);
    rows[29] = level[29:0];
    rows[30] = level[59:30];
    level = carry_save(rows[23], rows[24], rows[25]);
    rows[31] = level[29:0];
    rows[32] = level[59:30];
    level = carry_save(rows[26], rows[15], rows[16]);
    rows[33] = level[29:0];
    rows[34] = level[59:30];
    level = carry_save(rows[27], rows[28], rows[29]);
    rows[35] = level[29:0];
    rows[36] = level[59:30];
    level = carry_save(rows[30], rows[31], rows[32]);
    rows[37] = level[29:0];
    rows[38] = level[59:30];
    level = carry_save(rows[35], rows[36], rows[37]);
    rows[39] = level[29:0];
    rows[40] = level[59:30];
    level = carry_save(rows[38], rows[33], rows[34]);
    rows[41] = level[29:0];
    rows[42] = level[59:30];
    level = carry_save(rows[39], rows[40], rows[41]);
    rows[43] = level[29:0];
    rows[44] = level[59:30];
    level = carry_save(rows[43], rows[44], rows[42]);
    rows[45] = level[29:0];
    rows[46] = level[59:30];
    return {rows[46], rows[45]};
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

  // footprint of an 8x8 block and clip terms of the macroblock, in cycle 0
  // The footprint of an 8x8 block is 4 * units_x * units_y units of 16 samples. The clip terms are
  // 4 * (16 + position) on the low side and 4 * (16 * size + 12 - position) on the high side.
  logic [7:0]         total;
  logic signed [15:0] low_x;
  logic signed [15:0] high_x;
  logic signed [15:0] low_y;
  logic signed [15:0] high_y;

  always_ff @(posedge clk) begin
    if (cycle == 5'd0) begin
      total <= {6'(units_x) * 6'(units_y), 2'b00};
      low_x <= $signed({3'd0, mb_x, 6'd0}) + 16'sd64;
      high_x <= $signed({3'd0, mb_cols, 6'd0}) - $signed({3'd0, mb_x, 6'd0}) + 16'sd48;
      low_y <= $signed({3'd0, mb_y, 6'd0}) + 16'sd64;
      high_y <= $signed({3'd0, mb_rows, 6'd0}) - $signed({3'd0, mb_y, 6'd0}) + 16'sd48;
    end
  end

  // list use per 8x8 block, in cycle 1
  logic [3:0][1:0] list_used;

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

  // coded use and source references, in cycle 2
  // An 8x8 block that uses neither list in an inter macroblock is coded as list 0, reference 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      use_lists <= '0;
      source_ref <= '0;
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
          source_ref[k][l] <= (coded[l] && list_used[k][l]) ? block_smallest[k][l][3:0] : 4'd0;
        end
      end
    end
  end

  // read one 8x8 block and list every two cycles, with its 8x8 sums
  // Group g is block g / 2 and list g % 2. Its four blocks are picked in cycle 2g, with the select
  // registered a cycle ahead, and summed in cycle 2g + 1.
  typedef struct packed {
    logic [5:0]  area;
    logic [19:0] x;
    logic [18:0] y;
  } sums_t;

  logic [7:0]       group_select;
  sums_t [3:0]      picked;
  logic [2:0]       picked_group;
  logic [2:0]       group;
  sums_t [3:0]      group_sums;
  logic [3:0]       group_empty;
  logic [7:0]       eight_area;
  logic [21:0]      eight_x;
  logic [20:0]      eight_y;

  always_ff @(posedge clk) begin
    logic [4:0] next;
    next = cycle + 5'd1;
    for (int g = 0; g < 8; g++) begin
      group_select[g] <= next == 5'(2 * g);
    end
  end

  always_ff @(posedge clk) begin
    if (cycle[0] == 1'b0 && cycle <= 5'd14) begin
      sums_t [3:0] chosen;
      chosen = '0;
      for (int g = 0; g < 8; g++) begin
        for (int n = 0; n < 4; n++) begin
          sums_t one;
          one.area = block_area[member(2'(g / 2), 2'(n))][g % 2];
          one.x = block_x[member(2'(g / 2), 2'(n))][g % 2];
          one.y = block_y[member(2'(g / 2), 2'(n))][g % 2];
          chosen[n] = chosen[n] | (one & {$bits(sums_t){group_select[g]}});
        end
      end
      picked <= chosen;
      picked_group <= cycle[3:1];
    end
  end

  always_ff @(posedge clk) begin
    if (cycle[0] == 1'b1 && cycle <= 5'd15) begin
      logic [7:0]  total_area;
      logic [21:0] total_x;
      logic [20:0] total_y;
      total_area = '0;
      total_x = '0;
      total_y = '0;
      for (int n = 0; n < 4; n++) begin
        total_area = total_area + 8'(picked[n].area);
        total_x = total_x + 22'($signed(picked[n].x));
        total_y = total_y + 21'($signed(picked[n].y));
        group_empty[n] <= picked[n].area == 6'd0;
      end
      group <= picked_group;
      group_sums <= picked;
      eight_area <= total_area;
      eight_x <= total_x;
      eight_y <= total_y;
    end
  end

  // issue two blocks of the group each cycle, the top pair first
  // A block without area of the list takes the means of its 8x8 block.
  typedef struct packed {
    logic       valid;
    logic [2:0] group;
    logic       half;
  } tag_t;

  typedef struct packed {
    logic        negative_x;
    logic        negative_y;
    logic [8:0]  remainder_x;
    logic [13:0] bits_x;
    logic [8:0]  remainder_y;
    logic [13:0] bits_y;
    logic [8:0]  divisor;
    logic [10:0] triple;
  } divide_t;

  logic issuing;
  logic issue_half;

  always_ff @(posedge clk) begin
    logic [4:0] next;
    next = cycle + 5'd1;
    if (rst) begin
      issuing <= 1'b0;
    end else begin
      issuing <= next >= 5'(FIRST_ISSUE) && next <= 5'(LAST_ISSUE);
    end
    issue_half <= next[0] == 1'b0;
  end

  tag_t    [DIVIDE_STAGES:0]      tag;
  divide_t [DIVIDE_STAGES:0][1:0] divide;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s <= DIVIDE_STAGES; s++) begin
        tag[s].valid <= 1'b0;
      end
    end else begin
      tag[0].valid <= issuing;
      for (int s = 0; s < DIVIDE_STAGES; s++) begin
        tag[s + 1].valid <= tag[s].valid;
      end
    end
    tag[0].group <= group;
    tag[0].half <= issue_half;
    for (int s = 0; s < DIVIDE_STAGES; s++) begin
      tag[s + 1].group <= tag[s].group;
      tag[s + 1].half <= tag[s].half;
    end
  end

  // form the rounded dividend 2|S| + A over the divisor 2A with one adder per component
  // The quotient is at most 8192, so the top of the dividend already lies below the divisor.
  divide_t [1:0] start;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      sums_t       own;
      logic [7:0]  denominator;
      logic [21:0] numerator_x;
      logic [20:0] numerator_y;
      logic [23:0] twice_x;
      logic [23:0] twice_y;
      logic [22:0] dividend_x;
      logic [22:0] dividend_y;
      own = group_sums[{issue_half, 1'(j)}];
      if (!group_empty[{issue_half, 1'(j)}]) begin
        denominator = 8'(own.area);
        numerator_x = 22'($signed(own.x));
        numerator_y = 21'($signed(own.y));
      end else begin
        denominator = eight_area;
        numerator_x = eight_x;
        numerator_y = eight_y;
      end
      twice_x = {numerator_x[21], numerator_x, 1'b0};
      twice_y = {{2{numerator_y[20]}}, numerator_y, 1'b0};
      dividend_x = numerator_x[21] ? 23'(24'(denominator) - twice_x) : 23'(24'(denominator) + twice_x);
      dividend_y = numerator_y[20] ? 23'(24'(denominator) - twice_y) : 23'(24'(denominator) + twice_y);
      start[j].negative_x = numerator_x[21];
      start[j].negative_y = numerator_y[20];
      start[j].remainder_x = dividend_x[22:14];
      start[j].bits_x = dividend_x[13:0];
      start[j].remainder_y = dividend_y[22:14];
      start[j].bits_y = dividend_y[13:0];
      start[j].divisor = {denominator, 1'b0};
      start[j].triple = 11'({denominator, 1'b0}) + 11'({denominator, 2'b0});
    end
  end

  // divider pipeline, two quotient bits per stage
  always_ff @(posedge clk) begin
    divide[0] <= start;
    for (int s = 0; s < DIVIDE_STAGES; s++) begin
      for (int j = 0; j < 2; j++) begin
        logic [22:0] step_x;
        logic [22:0] step_y;
        step_x = divide_steps(divide[s][j].remainder_x, divide[s][j].bits_x, divide[s][j].divisor,
                              divide[s][j].triple);
        step_y = divide_steps(divide[s][j].remainder_y, divide[s][j].bits_y, divide[s][j].divisor,
                              divide[s][j].triple);
        divide[s + 1][j].negative_x <= divide[s][j].negative_x;
        divide[s + 1][j].negative_y <= divide[s][j].negative_y;
        divide[s + 1][j].remainder_x <= step_x[22:14];
        divide[s + 1][j].bits_x <= step_x[13:0];
        divide[s + 1][j].remainder_y <= step_y[22:14];
        divide[s + 1][j].bits_y <= step_y[13:0];
        divide[s + 1][j].divisor <= divide[s][j].divisor;
        divide[s + 1][j].triple <= divide[s][j].triple;
      end
    end
  end

  // look up the reference of the group five stages before the divider ends
  // The index, the table entry, its magnitude, the factor Q times P in carry-save form and the factor
  // are each registered, so that the factors meet the group's quotients. The target reference goes to the
  // evaluator with the coded use.
  tag_t               lookup;
  logic               poc_negative;
  logic [7:0]         poc_magnitude;
  logic [7:0]         poc_factor;
  logic               part_negative;
  logic [59:0]        part_x;
  logic [59:0]        part_y;
  logic               factor_negative;
  logic [15:0]        factor_x;
  logic [15:0]        factor_y;
  logic [3:0]         entry_target;

  always_ff @(posedge clk) begin
    tag_t ask;
    ask = tag[DIVIDE_STAGES - 5];
    if (rst) begin
      lookup.valid <= 1'b0;
    end else begin
      lookup.valid <= ask.valid;
    end
    lookup.group <= ask.group;
    lookup.half <= ask.half;
    ref_list <= ask.group[0];
    ref_index <= source_ref[ask.group[2:1]][ask.group[0]];
  end

  always_ff @(posedge clk) begin
    logic signed [7:0] poc;
    poc_factor <= ref_entry.poc_factor;
    entry_target <= ref_entry.target_ref;
    poc = $signed(poc_factor);
    poc_negative <= poc < 0;
    poc_magnitude <= (poc < 0) ? 8'(-poc) : 8'(poc);
    part_negative <= poc_negative;
    part_x <= factor_rows(scale_x, poc_magnitude);
    part_y <= factor_rows(scale_y, poc_magnitude);
    factor_negative <= part_negative;
    factor_x <= 16'(part_x[29:0] + part_x[59:30]);
    factor_y <= 16'(part_y[29:0] + part_y[59:30]);
  end

  tag_t entry_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_tag.valid <= 1'b0;
    end else begin
      entry_tag.valid <= lookup.valid;
    end
    entry_tag.group <= lookup.group;
    entry_tag.half <= lookup.half;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target_ref <= '0;
    end else if (entry_tag.valid) begin
      target_ref[entry_tag.group[2:1]][entry_tag.group[0]] <= use_lists[entry_tag.group[2:1]][entry_tag.group[0]]
                                                              ? entry_target : 4'd0;
    end
  end

  // multiply each quotient by the factor into carry-save form, with the rounding half
  typedef struct packed {
    logic        negative_x;
    logic        negative_y;
    logic [59:0] saved_x;
    logic [59:0] saved_y;
  } saved_t;

  tag_t            saved_tag;
  saved_t    [1:0] saved;

  always_ff @(posedge clk) begin
    if (rst) begin
      saved_tag.valid <= 1'b0;
    end else begin
      saved_tag.valid <= tag[DIVIDE_STAGES].valid;
    end
    saved_tag.group <= tag[DIVIDE_STAGES].group;
    saved_tag.half <= tag[DIVIDE_STAGES].half;
    for (int j = 0; j < 2; j++) begin
      saved[j].negative_x <= divide[DIVIDE_STAGES][j].negative_x ^ factor_negative;
      saved[j].negative_y <= divide[DIVIDE_STAGES][j].negative_y ^ factor_negative;
      saved[j].saved_x <= product_rows(divide[DIVIDE_STAGES][j].bits_x, factor_x);
      saved[j].saved_y <= product_rows(divide[DIVIDE_STAGES][j].bits_y, factor_y);
    end
  end

  // add the two rows, and pick the clip bound on the side of the sign
  // Every low bound is at most 0 and every high bound at least 0, so clipping acts on the magnitude.
  typedef struct packed {
    logic        negative_x;
    logic        negative_y;
    logic [15:0] magnitude_x;
    logic [15:0] magnitude_y;
    logic [13:0] bound_x;
    logic [13:0] bound_y;
  } round_t;

  tag_t            round_tag;
  round_t    [1:0] rounded;

  // Return the smaller of a bound term and a limit.
  function automatic logic [13:0] limit_to(input logic signed [15:0] term, input logic [13:0] limit);
    return (term < $signed({2'b00, limit})) ? 14'(term) : limit;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      round_tag.valid <= 1'b0;
    end else begin
      round_tag.valid <= saved_tag.valid;
    end
    round_tag.group <= saved_tag.group;
    round_tag.half <= saved_tag.half;
    for (int j = 0; j < 2; j++) begin
      logic [29:0]        sum_x_term;
      logic [29:0]        sum_y_term;
      logic signed [15:0] column;
      logic signed [15:0] row;
      column = $signed({10'd0, saved_tag.group[1], 1'(j), 4'd0});
      row = $signed({10'd0, saved_tag.group[2], saved_tag.half, 4'd0});
      sum_x_term = saved[j].saved_x[29:0] + saved[j].saved_x[59:30];
      sum_y_term = saved[j].saved_y[29:0] + saved[j].saved_y[59:30];
      rounded[j].negative_x <= saved[j].negative_x;
      rounded[j].negative_y <= saved[j].negative_y;
      rounded[j].magnitude_x <= sum_x_term[29:14];
      rounded[j].magnitude_y <= sum_y_term[29:14];
      rounded[j].bound_x <= saved[j].negative_x ? limit_to(low_x + column, 14'd8192)
                                                : limit_to(high_x - column, 14'd8191);
      rounded[j].bound_y <= saved[j].negative_y ? limit_to(low_y + row, {2'd0, mvy_limit})
                                                : limit_to(high_y - row, {2'd0, mvy_limit});
    end
  end

  // clip, sign and keep
  // Block j of a pair always lies in column parity j, so each vector has one source. The magnitude and
  // the bound are signed before the compare picks one.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (round_tag.valid) begin
        logic [1:0]  block8;
        logic        list;
        logic [13:0] signed_x;
        logic [12:0] signed_y;
        logic [13:0] bound_x;
        logic [12:0] bound_y;
        logic        keep;
        block8 = round_tag.group[2:1];
        list = round_tag.group[0];
        signed_x = rounded[j].negative_x ? -rounded[j].magnitude_x[13:0] : rounded[j].magnitude_x[13:0];
        signed_y = rounded[j].negative_y ? -rounded[j].magnitude_y[12:0] : rounded[j].magnitude_y[12:0];
        bound_x = rounded[j].negative_x ? -rounded[j].bound_x : rounded[j].bound_x;
        bound_y = rounded[j].negative_y ? 13'(-rounded[j].bound_y) : 13'(rounded[j].bound_y);
        keep = list_used[block8][list] && !intra;
        mapped_x[member(block8, {round_tag.half, 1'(j)})][list] <=
          !keep ? 14'd0 : (rounded[j].magnitude_x < {2'd0, rounded[j].bound_x}) ? signed_x : bound_x;
        mapped_y[member(block8, {round_tag.half, 1'(j)})][list] <=
          !keep ? 13'd0 : (rounded[j].magnitude_y < {2'd0, rounded[j].bound_y}) ? signed_y : bound_y;
      end
    end
  end

endmodule
