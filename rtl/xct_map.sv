// Lane area and vector sums
module xct_map
  import xct_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,
  input  logic [511:0]                gather_data,

  input  logic [1:0][7:0][2:0]        slot_count,
  input  logic [1:0][7:0][2:0]        slot_offset,
  input  logic [1:0][7:0]             slot_virtual,
  input  logic [2:0]                  last_position,
  input  logic                        h_valid,
  input  logic                        h_half,

  input  logic                        v_valid,
  input  logic                        v_inject,
  input  logic                        v_capture,
  input  logic                        v_capture_first,
  input  logic [2:0]                  v_count,
  input  logic [2:0]                  v_offset,

  output logic [15:0][1:0][9:0]       area,
  output logic [15:0][1:0][23:0]      sum_x,
  output logic [15:0][1:0][22:0]      sum_y,
  output logic [3:0][11:0]            total,
  output logic [3:0][1:0][4:0]        smallest
);

  // partial sums of one record row per 4x4 column
  typedef struct packed {
    logic [1:0][18:0] x;
    logic [1:0][17:0] y;
    logic [1:0][4:0]  area;
    logic [4:0]       total;
  } column_t;

  typedef struct packed {
    column_t [3:0]         column;
    logic [1:0][1:0][4:0]  smallest;
  } row_t;

  // records of the read, with records right of the picture taken from the last column
  motion_record_t [7:0] record;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (slot_virtual[h_half][p]) begin
        record[p] = gather_data[64 * last_position +: 64];
      end else begin
        record[p] = gather_data[64 * p +: 64];
      end
    end
  end

  // split every record between its two columns and sum per column
  // The left part is offset times the value (or all eight samples); the right part is the rest.
  row_t row_next;
  logic [3:0][1:0][7:0][17:0] term_x;
  logic [3:0][1:0][7:0][16:0] term_y;
  logic [3:0][1:0][7:0][3:0]  term_area;
  logic [3:0][7:0][3:0]       term_total;

  always_comb begin
    row_next = '0;
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 2; s++) begin
        row_next.smallest[l][s] = 5'd16;
      end
    end

    for (int p = 0; p < 8; p++) begin
      logic [2:0] count;
      logic [2:0] offset;
      logic       split;
      count = slot_count[h_half][p];
      offset = slot_offset[h_half][p];
      split = offset != 3'd0;

      for (int l = 0; l < 2; l++) begin
        list_motion_t motion;
        logic [17:0] whole_x;
        logic [16:0] whole_y;
        logic [17:0] left_x;
        logic [16:0] left_y;
        logic [17:0] right_x;
        logic [16:0] right_y;
        logic [3:0]  left_area;
        logic [3:0]  right_area;
        motion = (l == 0) ? record[p].list0 : record[p].list1;
        whole_x = motion.used ? 18'($signed({motion.mvx, 3'd0})) : 18'd0;
        whole_y = motion.used ? 17'($signed({motion.mvy, 3'd0})) : 17'd0;
        left_x = 18'($signed(motion.used ? motion.mvx : 14'd0) * $signed({1'b0, offset}));
        left_y = 17'($signed(motion.used ? motion.mvy : 13'd0) * $signed({1'b0, offset}));
        if (!split) begin
          left_x = whole_x;
          left_y = whole_y;
        end
        right_x = whole_x - left_x;
        right_y = whole_y - left_y;
        left_area = motion.used ? (split ? {1'b0, offset} : 4'd8) : 4'd0;
        right_area = (motion.used && split) ? 4'd8 - {1'b0, offset} : 4'd0;

        for (int c = 0; c < 4; c++) begin
          term_x[c][l][p] = '0;
          term_y[c][l][p] = '0;
          term_area[c][l][p] = '0;
          if (count == 3'(c + 1)) begin
            term_x[c][l][p] = left_x;
            term_y[c][l][p] = left_y;
            term_area[c][l][p] = left_area;
          end else if (count == 3'(c) && split) begin
            term_x[c][l][p] = right_x;
            term_y[c][l][p] = right_y;
            term_area[c][l][p] = right_area;
          end
        end

        // smallest reference per 8x8 column, over records with weight
        for (int s = 0; s < 2; s++) begin
          logic touches;
          touches = (count == 3'(2 * s + 1)) || (count == 3'(2 * s + 2)) ||
                    (split && (count == 3'(2 * s) || count == 3'(2 * s + 1)));
          if (motion.used && touches && {1'b0, motion.ref_index} < row_next.smallest[l][s]) begin
            row_next.smallest[l][s] = {1'b0, motion.ref_index};
          end
        end
      end

      for (int c = 0; c < 4; c++) begin
        term_total[c][p] = '0;
        if (count == 3'(c + 1)) begin
          term_total[c][p] = split ? {1'b0, offset} : 4'd8;
        end else if (count == 3'(c) && split) begin
          term_total[c][p] = 4'd8 - {1'b0, offset};
        end
      end
    end

    // add the eight terms of each column as a tree
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 2; l++) begin
        row_next.column[c].x[l] = 19'(
          (($signed(term_x[c][l][0]) + $signed(term_x[c][l][1])) + ($signed(term_x[c][l][2]) + $signed(term_x[c][l][3]))) +
          (($signed(term_x[c][l][4]) + $signed(term_x[c][l][5])) + ($signed(term_x[c][l][6]) + $signed(term_x[c][l][7]))));
        row_next.column[c].y[l] = 18'(
          (($signed(term_y[c][l][0]) + $signed(term_y[c][l][1])) + ($signed(term_y[c][l][2]) + $signed(term_y[c][l][3]))) +
          (($signed(term_y[c][l][4]) + $signed(term_y[c][l][5])) + ($signed(term_y[c][l][6]) + $signed(term_y[c][l][7]))));
        row_next.column[c].area[l] = 5'(
          ((5'(term_area[c][l][0]) + 5'(term_area[c][l][1])) + (5'(term_area[c][l][2]) + 5'(term_area[c][l][3]))) +
          ((5'(term_area[c][l][4]) + 5'(term_area[c][l][5])) + (5'(term_area[c][l][6]) + 5'(term_area[c][l][7]))));
      end
      row_next.column[c].total = 5'(
        ((5'(term_total[c][0]) + 5'(term_total[c][1])) + (5'(term_total[c][2]) + 5'(term_total[c][3]))) +
        ((5'(term_total[c][4]) + 5'(term_total[c][5])) + (5'(term_total[c][6]) + 5'(term_total[c][7]))));
    end
  end

  row_t row_sums;

  always_ff @(posedge clk) begin
    if (h_valid) begin
      row_sums <= row_next;
    end
  end

  // bottom row of the picture, kept for the rows below it
  row_t bottom_sums;
  row_t bottom_next;

  always_comb begin
    bottom_next = row_sums;
    if (!v_capture_first) begin
      for (int c = 0; c < 4; c++) begin
        for (int l = 0; l < 2; l++) begin
          bottom_next.column[c].x[l] = bottom_sums.column[c].x[l] + row_sums.column[c].x[l];
          bottom_next.column[c].y[l] = bottom_sums.column[c].y[l] + row_sums.column[c].y[l];
          bottom_next.column[c].area[l] = bottom_sums.column[c].area[l] + row_sums.column[c].area[l];
        end
        bottom_next.column[c].total = bottom_sums.column[c].total + row_sums.column[c].total;
      end
      for (int l = 0; l < 2; l++) begin
        for (int s = 0; s < 2; s++) begin
          if (bottom_sums.smallest[l][s] < row_sums.smallest[l][s]) begin
            bottom_next.smallest[l][s] = bottom_sums.smallest[l][s];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v_capture) begin
      bottom_sums <= bottom_next;
    end
  end

  // weight the row by its overlap with each 4x4 row and accumulate
  // As for columns, one product per column gives the upper part and the rest goes below.
  row_t source;
  logic split_row;
  logic [3:0] upper_weight;
  logic [3:0][1:0][22:0] upper_x;
  logic [3:0][1:0][21:0] upper_y;
  logic [3:0][1:0][7:0]  upper_area;
  logic [3:0][1:0][22:0] lower_x;
  logic [3:0][1:0][21:0] lower_y;
  logic [3:0][1:0][7:0]  lower_area;
  logic [1:0][8:0] upper_total;
  logic [1:0][8:0] lower_total;

  always_comb begin
    source = v_inject ? bottom_sums : row_sums;
    split_row = v_offset != 3'd0;
    upper_weight = split_row ? {1'b0, v_offset} : 4'd8;
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 2; l++) begin
        upper_x[c][l] = 23'($signed(source.column[c].x[l]) * $signed({1'b0, upper_weight}));
        upper_y[c][l] = 22'($signed(source.column[c].y[l]) * $signed({1'b0, upper_weight}));
        upper_area[c][l] = 8'(source.column[c].area[l] * upper_weight);
        lower_x[c][l] = 23'({{1{source.column[c].x[l][18]}}, source.column[c].x[l], 3'd0}) - upper_x[c][l];
        lower_y[c][l] = 22'({{1{source.column[c].y[l][17]}}, source.column[c].y[l], 3'd0}) - upper_y[c][l];
        lower_area[c][l] = 8'({source.column[c].area[l], 3'd0}) - upper_area[c][l];
      end
    end
    for (int s = 0; s < 2; s++) begin
      logic [5:0] width;
      width = 6'(source.column[2 * s].total) + 6'(source.column[2 * s + 1].total);
      upper_total[s] = 9'(width * upper_weight);
      lower_total[s] = 9'({width, 3'd0}) - upper_total[s];
    end
  end

  // register the weighted parts, then accumulate in the next cycle
  logic [3:0][1:0][22:0] keep_upper_x;
  logic [3:0][1:0][21:0] keep_upper_y;
  logic [3:0][1:0][7:0]  keep_upper_area;
  logic [3:0][1:0][22:0] keep_lower_x;
  logic [3:0][1:0][21:0] keep_lower_y;
  logic [3:0][1:0][7:0]  keep_lower_area;
  logic [1:0][8:0]       keep_upper_total;
  logic [1:0][8:0]       keep_lower_total;
  logic [1:0][1:0][4:0]  keep_smallest;
  logic                  keep_valid;
  logic [2:0]            keep_count;
  logic                  keep_split;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      keep_valid <= 1'b0;
    end else begin
      keep_valid <= v_valid;
    end
    keep_upper_x <= upper_x;
    keep_upper_y <= upper_y;
    keep_upper_area <= upper_area;
    keep_lower_x <= lower_x;
    keep_lower_y <= lower_y;
    keep_lower_area <= lower_area;
    keep_upper_total <= upper_total;
    keep_lower_total <= lower_total;
    keep_smallest <= source.smallest;
    keep_count <= v_count;
    keep_split <= split_row;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      area <= '0;
      sum_x <= '0;
      sum_y <= '0;
      total <= '0;
      smallest <= {8{5'd16}};
    end else if (keep_valid) begin
      for (int r = 0; r < 4; r++) begin
        logic upper;
        logic lower;
        upper = keep_count == 3'(r + 1);
        lower = keep_count == 3'(r) && keep_split;
        for (int c = 0; c < 4; c++) begin
          for (int l = 0; l < 2; l++) begin
            logic [22:0] add_x;
            logic [21:0] add_y;
            logic [7:0]  add_area;
            add_x = upper ? keep_upper_x[c][l] : (lower ? keep_lower_x[c][l] : 23'd0);
            add_y = upper ? keep_upper_y[c][l] : (lower ? keep_lower_y[c][l] : 22'd0);
            add_area = upper ? keep_upper_area[c][l] : (lower ? keep_lower_area[c][l] : 8'd0);
            sum_x[4 * r + c][l] <= sum_x[4 * r + c][l] + 24'($signed(add_x));
            sum_y[4 * r + c][l] <= sum_y[4 * r + c][l] + 23'($signed(add_y));
            area[4 * r + c][l] <= area[4 * r + c][l] + 10'(add_area);
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        logic upper;
        logic lower;
        upper = keep_count == 3'(2 * (k / 2) + 1) || keep_count == 3'(2 * (k / 2) + 2);
        lower = keep_split && (keep_count == 3'(2 * (k / 2)) || keep_count == 3'(2 * (k / 2) + 1));
        if (keep_count == 3'(2 * (k / 2) + 1) && keep_split) begin
          total[k] <= total[k] + 12'(keep_upper_total[k % 2]) + 12'(keep_lower_total[k % 2]);
        end else if (upper) begin
          total[k] <= total[k] + 12'(keep_upper_total[k % 2]);
        end else if (lower) begin
          total[k] <= total[k] + 12'(keep_lower_total[k % 2]);
        end
        for (int l = 0; l < 2; l++) begin
          if ((upper || lower) && keep_smallest[l][k % 2] < smallest[k][l]) begin
            smallest[k][l] <= keep_smallest[l][k % 2];
          end
        end
      end
    end
  end

endmodule
