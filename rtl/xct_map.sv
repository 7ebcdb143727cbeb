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

  output logic [15:0][1:0][5:0]       area,
  output logic [15:0][1:0][19:0]      sum_x,
  output logic [15:0][1:0][18:0]      sum_y,
  output logic [3:0][1:0][4:0]        smallest
);

  // Sums are kept in units of 4 samples per axis. Every footprint edge falls on a multiple of
  // 4 samples, so a record gives a column 1 or 2 units and a row band 1 or 2 units.
  typedef struct packed {
    logic [1:0][16:0] x;
    logic [1:0][15:0] y;
    logic [1:0][2:0]  area;
  } column_t;

  typedef struct packed {
    column_t [3:0]         column;
    logic [1:0][1:0][4:0]  smallest;
  } row_t;

  // replace records right of the picture by the last column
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

  // split each record between its columns and add per column
  row_t row_next;
  logic [3:0][1:0][7:0][16:0] term_x;
  logic [3:0][1:0][7:0][15:0] term_y;
  logic [3:0][1:0][7:0][2:0]  term_area;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < 2; s++) begin
        row_next.smallest[l][s] = 5'd16;
      end
    end

    for (int p = 0; p < 8; p++) begin
      logic [2:0] count;
      logic       split;
      count = slot_count[h_half][p];
      split = slot_offset[h_half][p] != 3'd0;

      for (int l = 0; l < 2; l++) begin
        list_motion_t motion;
        logic [16:0]  single_x;
        logic [15:0]  single_y;
        motion = (l == 0) ? record[p].list0 : record[p].list1;
        single_x = motion.used ? 17'($signed(motion.mvx)) : 17'd0;
        single_y = motion.used ? 16'($signed(motion.mvy)) : 16'd0;

        for (int c = 0; c < 4; c++) begin
          logic left;
          logic right;
          left = count == 3'(c + 1);
          right = count == 3'(c) && split;
          term_x[c][l][p] = '0;
          term_y[c][l][p] = '0;
          term_area[c][l][p] = '0;
          if (left && !split) begin
            term_x[c][l][p] = {single_x[15:0], 1'b0};
            term_y[c][l][p] = {single_y[14:0], 1'b0};
            term_area[c][l][p] = {1'b0, motion.used, 1'b0};
          end else if (left || right) begin
            term_x[c][l][p] = single_x;
            term_y[c][l][p] = single_y;
            term_area[c][l][p] = {2'b0, motion.used};
          end
        end

        // track the smallest reference per 8x8 column over records with weight
        for (int s = 0; s < 2; s++) begin
          logic touches;
          touches = (count == 3'(2 * s + 1)) || (count == 3'(2 * s + 2)) ||
                    (split && (count == 3'(2 * s) || count == 3'(2 * s + 1)));
          if (motion.used && touches && {1'b0, motion.ref_index} < row_next.smallest[l][s]) begin
            row_next.smallest[l][s] = {1'b0, motion.ref_index};
          end
        end
      end
    end

    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 2; l++) begin
        row_next.column[c].x[l] = ((term_x[c][l][0] + term_x[c][l][1]) + (term_x[c][l][2] + term_x[c][l][3])) +
                                  ((term_x[c][l][4] + term_x[c][l][5]) + (term_x[c][l][6] + term_x[c][l][7]));
        row_next.column[c].y[l] = ((term_y[c][l][0] + term_y[c][l][1]) + (term_y[c][l][2] + term_y[c][l][3])) +
                                  ((term_y[c][l][4] + term_y[c][l][5]) + (term_y[c][l][6] + term_y[c][l][7]));
        row_next.column[c].area[l] = ((term_area[c][l][0] + term_area[c][l][1]) + (term_area[c][l][2] + term_area[c][l][3])) +
                                     ((term_area[c][l][4] + term_area[c][l][5]) + (term_area[c][l][6] + term_area[c][l][7]));
      end
    end
  end

  row_t row_sums;

  always_ff @(posedge clk) begin
    if (h_valid) begin
      row_sums <= row_next;
    end
  end

  // keep the bottom picture row for the virtual rows below it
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

  // register the row that goes into the blocks
  row_t       band;
  logic       band_valid;
  logic [2:0] band_count;
  logic       band_split;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= v_valid;
    end
    band <= v_inject ? bottom_sums : row_sums;
    band_count <= v_count;
    band_split <= v_offset != 3'd0;
  end

  // add the row into the 4x4 rows it overlaps, doubled for a whole record row
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      area <= '0;
      sum_x <= '0;
      sum_y <= '0;
      smallest <= {8{5'd16}};
    end else if (band_valid) begin
      for (int r = 0; r < 4; r++) begin
        logic upper;
        logic lower;
        logic twice;
        upper = band_count == 3'(r + 1);
        lower = band_count == 3'(r) && band_split;
        twice = upper && !band_split;
        for (int c = 0; c < 4; c++) begin
          for (int l = 0; l < 2; l++) begin
            logic [19:0] add_x;
            logic [18:0] add_y;
            logic [5:0]  add_area;
            add_x = '0;
            add_y = '0;
            add_area = '0;
            if (twice) begin
              add_x = {{2{band.column[c].x[l][16]}}, band.column[c].x[l], 1'b0};
              add_y = {{2{band.column[c].y[l][15]}}, band.column[c].y[l], 1'b0};
              add_area = {2'b0, band.column[c].area[l], 1'b0};
            end else if (upper || lower) begin
              add_x = 20'($signed(band.column[c].x[l]));
              add_y = 19'($signed(band.column[c].y[l]));
              add_area = 6'(band.column[c].area[l]);
            end
            sum_x[4 * r + c][l] <= sum_x[4 * r + c][l] + add_x;
            sum_y[4 * r + c][l] <= sum_y[4 * r + c][l] + add_y;
            area[4 * r + c][l] <= area[4 * r + c][l] + add_area;
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        logic touches;
        touches = band_count == 3'(2 * (k / 2) + 1) || band_count == 3'(2 * (k / 2) + 2) ||
                  (band_split && (band_count == 3'(2 * (k / 2)) || band_count == 3'(2 * (k / 2) + 1)));
        for (int l = 0; l < 2; l++) begin
          if (touches && band.smallest[l][k % 2] < smallest[k][l]) begin
            smallest[k][l] <= band.smallest[l][k % 2];
          end
        end
      end
    end
  end

endmodule
