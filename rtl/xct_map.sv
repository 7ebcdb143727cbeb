// Lane area and vector sums
module xct_map
  import xct_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        clear,
  input  logic [511:0]                gather_data,

  input  logic [1:0][2:0][7:0]        turn_select,
  input  logic [1:0][2:0]             turn_double,
  input  logic                        h_valid,
  input  logic                        s_valid,

  input  logic                        v_valid,
  input  logic                        v_inject,
  input  logic                        v_capture,
  input  logic                        v_half,
  input  logic [2:0]                  v_count,
  input  logic                        v_split,

  output logic [15:0][1:0][5:0]       area,
  output logic [15:0][1:0][19:0]      sum_x,
  output logic [15:0][1:0][18:0]      sum_y,
  output logic [3:0][1:0][4:0]        smallest
);

  // Sums are kept in units of 4 samples per axis. Every footprint edge falls on a multiple of
  // 4 samples, so a record gives a column 1 or 2 units and a row band 1 or 2 units. A turn
  // brings one record row for one pair of columns, which is one column of 8x8 blocks.
  typedef struct packed {
    logic [1:0][16:0] x;
    logic [1:0][15:0] y;
    logic [1:0][2:0]  area;
  } column_t;

  typedef struct packed {
    logic [1:0][16:0] sum_x;
    logic [1:0][16:0] carry_x;
    logic [1:0][15:0] sum_y;
    logic [1:0][15:0] carry_y;
    logic [1:0][2:0]  area;
  } partial_t;

  // read the three taps of each column
  motion_record_t [1:0][2:0] tap;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 3; j++) begin
        tap[c][j] = '0;
        for (int p = 0; p < 8; p++) begin
          tap[c][j] = tap[c][j] | (gather_data[64 * p +: 64] & {64{turn_select[c][j][p]}});
        end
      end
    end
  end

  // weigh the taps and reduce them to carry-save form
  // The registers after this stage keep the path from the crossbar's gather registers short.
  // The smallest reference of the six weighted taps comes from a thermometer code, whose bit v is
  // set when some tap has a reference of v or less; it is encoded after the registers.
  partial_t [1:0]   partial_next;
  logic [1:0][15:0] reached_next;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [15:0] reached;
      reached = '0;
      for (int n = 0; n < 6; n++) begin
        list_motion_t motion;
        motion = (l == 0) ? tap[n / 3][n % 3].list0 : tap[n / 3][n % 3].list1;
        for (int v = 0; v < 16; v++) begin
          if (motion.used && turn_select[n / 3][n % 3] != '0 && motion.ref_index <= 4'(v)) begin
            reached[v] = 1'b1;
          end
        end
      end
      reached_next[l] = reached;
    end

    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 2; l++) begin
        logic [2:0][16:0] term_x;
        logic [2:0][15:0] term_y;
        logic [2:0][2:0]  term_area;
        for (int j = 0; j < 3; j++) begin
          list_motion_t motion;
          logic [16:0]  single_x;
          logic [15:0]  single_y;
          motion = (l == 0) ? tap[c][j].list0 : tap[c][j].list1;
          single_x = motion.used ? 17'($signed(motion.mvx)) : 17'd0;
          single_y = motion.used ? 16'($signed(motion.mvy)) : 16'd0;
          if (turn_double[c][j]) begin
            term_x[j] = {single_x[15:0], 1'b0};
            term_y[j] = {single_y[14:0], 1'b0};
            term_area[j] = {1'b0, motion.used, 1'b0};
          end else begin
            term_x[j] = single_x;
            term_y[j] = single_y;
            term_area[j] = {2'b0, motion.used};
          end
        end
        partial_next[c].sum_x[l] = term_x[0] ^ term_x[1] ^ term_x[2];
        partial_next[c].carry_x[l] = {(term_x[0][15:0] & term_x[1][15:0]) | (term_x[0][15:0] & term_x[2][15:0]) |
                                      (term_x[1][15:0] & term_x[2][15:0]), 1'b0};
        partial_next[c].sum_y[l] = term_y[0] ^ term_y[1] ^ term_y[2];
        partial_next[c].carry_y[l] = {(term_y[0][14:0] & term_y[1][14:0]) | (term_y[0][14:0] & term_y[2][14:0]) |
                                      (term_y[1][14:0] & term_y[2][14:0]), 1'b0};
        partial_next[c].area[l] = term_area[0] + term_area[1] + term_area[2];
      end
    end
  end

  partial_t [1:0]   partial;
  logic [1:0][15:0] partial_reached;

  always_ff @(posedge clk) begin
    if (h_valid) begin
      partial <= partial_next;
      partial_reached <= reached_next;
    end
  end

  // finish the row sums of the pair into both halves of the band
  // Between row sums the band loads the kept bottom row, so that a virtual row needs no select in the
  // cycle that adds it. A capture in that cycle keeps the captured half in place.
  column_t [3:0]        band;
  logic [1:0][4:0]      row_smallest;
  column_t [3:0]        bottom_columns;
  logic [1:0][1:0][4:0] bottom_smallest;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (s_valid) begin
        for (int l = 0; l < 2; l++) begin
          band[c].x[l] <= partial[c % 2].sum_x[l] + partial[c % 2].carry_x[l];
          band[c].y[l] <= partial[c % 2].sum_y[l] + partial[c % 2].carry_y[l];
          band[c].area[l] <= partial[c % 2].area[l];
        end
      end else if (!(v_capture && v_half == 1'(c / 2))) begin
        band[c] <= bottom_columns[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      for (int l = 0; l < 2; l++) begin
        row_smallest[l] <= 5'd16;
        for (int v = 15; v >= 0; v--) begin
          if (partial_reached[l][v]) begin
            row_smallest[l] <= 5'(v);
          end
        end
      end
    end
  end

  // keep the bottom picture row, both pairs, for the virtual rows below it
  always_ff @(posedge clk) begin
    if (v_capture) begin
      bottom_columns[2 * v_half] <= band[2 * v_half];
      bottom_columns[2 * v_half + 1] <= band[2 * v_half + 1];
      bottom_smallest[v_half] <= row_smallest;
    end
  end

  // take all four columns for a row below the picture, else the pair of this turn
  // A whole record row goes into one 4x4 row at twice its weight, a split one into two rows once.
  logic [3:0]            band_columns;
  logic [1:0][1:0][4:0]  band_smallest;
  logic                  band_split;
  logic [3:0]            band_rows;
  logic [3:0][1:0][19:0] add_x;
  logic [3:0][1:0][18:0] add_y;
  logic [3:0][1:0][5:0]  add_area;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      band_columns[c] = v_inject || v_half == 1'(c / 2);
    end
    for (int s = 0; s < 2; s++) begin
      band_smallest[s] = v_inject ? bottom_smallest[s] : (v_half == 1'(s)) ? row_smallest : {2{5'd16}};
    end
    band_split = v_split;
    for (int r = 0; r < 4; r++) begin
      band_rows[r] = v_valid && (v_count == 3'(r + 1) || (band_split && v_count == 3'(r)));
    end
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 2; l++) begin
        if (band_split) begin
          add_x[c][l] = 20'($signed(band[c].x[l]));
          add_y[c][l] = 19'($signed(band[c].y[l]));
          add_area[c][l] = 6'(band[c].area[l]);
        end else begin
          add_x[c][l] = {{2{band[c].x[l][16]}}, band[c].x[l], 1'b0};
          add_y[c][l] = {{2{band[c].y[l][15]}}, band[c].y[l], 1'b0};
          add_area[c][l] = {2'b0, band[c].area[l], 1'b0};
        end
      end
    end
  end

  // add the band into the 4x4 rows it overlaps
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (rst || clear) begin
          area[4 * r + c] <= '0;
          sum_x[4 * r + c] <= '0;
          sum_y[4 * r + c] <= '0;
        end else if (band_rows[r] && band_columns[c]) begin
          for (int l = 0; l < 2; l++) begin
            sum_x[4 * r + c][l] <= sum_x[4 * r + c][l] + add_x[c][l];
            sum_y[4 * r + c][l] <= sum_y[4 * r + c][l] + add_y[c][l];
            area[4 * r + c][l] <= area[4 * r + c][l] + add_area[c][l];
          end
        end
      end
    end
  end

  // keep the smallest reference of each 8x8 block
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      smallest <= {8{5'd16}};
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 2; l++) begin
          if ((band_rows[2 * (k / 2)] || band_rows[2 * (k / 2) + 1]) && band_smallest[k % 2][l] < smallest[k][l]) begin
            smallest[k][l] <= band_smallest[k % 2][l];
          end
        end
      end
    end
  end

endmodule
