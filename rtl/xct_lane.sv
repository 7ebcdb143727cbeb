// Mapping lane
module xct_lane
  import xct_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [4:0]                       slot_cycle,
  input  table_set_t [1:0]                 table_sets,
  input  mb_desc_t                         mb_in,
  input  logic                             step_hold,
  input  logic                             step_advance,
  input  logic                             step_new,

  output logic [3:0]                       rd_en,
  output logic [3:0][WINDOW_ADDR_BITS-1:0] rd_addr,
  input  logic [511:0]                     gather_data,

  output logic                             nbr_req_valid,
  output logic                             nbr_req_write,
  output logic [1:0]                       nbr_req_rung,
  output logic                             nbr_req_odd,
  output logic [7:0]                       nbr_req_addr,
  output logic [63:0]                      nbr_req_wdata,
  input  logic [63:0]                      nbr_rdata,

  output logic                             rec_valid,
  output logic [1:0]                       rec_beat,
  output logic [255:0]                     rec_data
);

  // stage descriptors, moved at the slot boundary
  mb_desc_t desc0;
  mb_desc_t desc1;
  mb_desc_t desc2;
  mb_desc_t desc3;
  logic     boundary;
  logic     step;
  logic     gathering;

  assign boundary = slot_cycle == 5'(SLOT_CYCLES - 1);
  assign step = boundary && !step_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc0 <= '0;
      desc1 <= '0;
      desc2 <= '0;
      desc3 <= '0;
      gathering <= 1'b0;
    end else begin
      if (step) begin
        desc3 <= desc2;
        desc2 <= desc1;
        desc1 <= step_advance ? desc0 : '0;
        if (step_new) begin
          desc0 <= mb_in;
        end else if (step_advance) begin
          desc0 <= '0;
        end
      end
      if (boundary) begin
        gathering <= step && step_new && mb_in.valid;
      end
    end
  end

  // tables of each stage's picture and rung, loaded with the descriptor and moved with it
  // A table set is only written while no macroblock of its parity is in the lane, so the copies
  // stay valid for the whole stage.
  logic [6:0]             ratio_x0;
  logic [6:0]             ratio_y0;
  logic [8:0]             source_columns;
  logic [8:0]             source_rows;
  logic [2:0]             units_x1;
  logic [2:0]             units_y1;
  logic [MB_COL_BITS-1:0] mb_cols0;
  logic [MB_COL_BITS-1:0] mb_cols;
  logic [2:0]             top_reads;
  logic [MB_ROW_BITS-1:0] mb_rows;
  logic [8:0]             scale_x;
  logic [8:0]             scale_y;
  logic [11:0]            mvy_limit;
  logic [7:0]             lambda1;
  logic [7:0]             lambda;

  always_ff @(posedge clk) begin
    if (step && step_new) begin
      ratio_x0 <= table_sets[mb_in.parity].rungs[mb_in.rung].ratio_x;
      ratio_y0 <= table_sets[mb_in.parity].rungs[mb_in.rung].ratio_y;
      source_columns <= table_sets[mb_in.parity].source_width[11:3];
      source_rows <= table_sets[mb_in.parity].source_height[11:3];
      mb_cols0 <= table_sets[mb_in.parity].rungs[mb_in.rung].mb_cols;
    end
    if (step && step_advance) begin
      units_x1 <= ratio_x0[6:4];
      units_y1 <= ratio_y0[6:4];
      mb_cols <= mb_cols0;
      mb_rows <= table_sets[desc0.parity].rungs[desc0.rung].mb_rows;
      scale_x <= table_sets[desc0.parity].rungs[desc0.rung].scale_x;
      scale_y <= table_sets[desc0.parity].rungs[desc0.rung].scale_y;
      mvy_limit <= table_sets[desc0.parity].rungs[desc0.rung].mvy_limit;
      lambda1 <= table_sets[desc0.parity].rungs[desc0.rung].lambda;
    end
    if (step) begin
      lambda <= lambda1;
    end
  end

  // count the neighbor-line entries above the next S1 macroblock at the step, up to four
  // The count is needed from the first cycle of the slot, so it comes from S0's registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      top_reads <= '0;
    end else if (step) begin
      logic [8:0] columns_left;
      columns_left = {mb_cols0, 2'd0} - 9'd1 - {desc0.mb_x, 2'd0};
      top_reads <= '0;
      if (step_advance && desc0.valid && desc0.mb_y != '0) begin
        top_reads <= (columns_left < 9'd4) ? 3'(columns_left) : 3'd4;
      end
    end
  end

  // S0: window reads and sums
  logic [1:0][2:0][7:0] turn_select;
  logic [1:0][2:0]      turn_double;
  logic                 h_valid;
  logic                 s_valid;
  logic                 v_valid;
  logic                 v_inject;
  logic                 v_capture;
  logic                 v_half;
  logic [2:0]           v_count;
  logic                 v_split;

  xct_gather #(.LANE(LANE)) u_gather (
    .clk             (clk),
    .rst             (rst),
    .slot_cycle      (slot_cycle),
    .active          (gathering),
    .mb_x            (desc0.mb_x),
    .mb_y            (desc0.mb_y),
    .ratio_x         (ratio_x0),
    .ratio_y         (ratio_y0),
    .source_columns  (source_columns),
    .source_rows     (source_rows),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .turn_select     (turn_select),
    .turn_double     (turn_double),
    .h_valid         (h_valid),
    .s_valid         (s_valid),
    .v_valid         (v_valid),
    .v_inject        (v_inject),
    .v_capture       (v_capture),
    .v_half          (v_half),
    .v_count         (v_count),
    .v_split         (v_split)
  );

  logic [15:0][1:0][5:0]  area;
  logic [15:0][1:0][19:0] sum_x;
  logic [15:0][1:0][18:0] sum_y;
  logic [3:0][1:0][4:0]   smallest;

  xct_map u_map (
    .clk             (clk),
    .rst             (rst),
    .clear           (step && step_new),
    .gather_data     (gather_data),
    .turn_select     (turn_select),
    .turn_double     (turn_double),
    .h_valid         (h_valid),
    .s_valid         (s_valid),
    .v_valid         (v_valid),
    .v_inject        (v_inject),
    .v_capture       (v_capture),
    .v_half          (v_half),
    .v_count         (v_count),
    .v_split         (v_split),
    .area            (area),
    .sum_x           (sum_x),
    .sum_y           (sum_y),
    .smallest        (smallest)
  );

  // S1: mapped vectors
  logic [15:0][1:0][13:0] mapped_x;
  logic [15:0][1:0][12:0] mapped_y;
  logic [3:0][1:0]        use_lists;
  logic [3:0][1:0][3:0]   source_ref;
  logic [3:0][1:0][3:0]   target_ref;
  logic                   intra;
  logic                   ref_list;
  logic [3:0]             ref_index;
  ref_entry_t             ref_entry;

  // one reference entry of the S1 macroblock's table, as the scaler asks for it
  // The rung's two lists are copied when the macroblock enters S1, so the lookup reads only the index.
  ref_entry_t [1:0][15:0] refs1;

  always_ff @(posedge clk) begin
    if (step && step_advance) begin
      refs1[0] <= table_sets[desc0.parity].rungs[desc0.rung].refs0;
      refs1[1] <= table_sets[desc0.parity].rungs[desc0.rung].refs1;
    end
  end

  assign ref_entry = refs1[ref_list][ref_index];

  xct_mv_scale u_mv_scale (
    .clk        (clk),
    .rst        (rst),
    .slot_cycle (slot_cycle),
    .load       (step && step_advance),
    .area       (area),
    .sum_x      (sum_x),
    .sum_y      (sum_y),
    .smallest   (smallest),
    .units_x    (units_x1),
    .units_y    (units_y1),
    .mb_x       (desc1.mb_x),
    .mb_y       (desc1.mb_y),
    .mb_cols    (mb_cols),
    .mb_rows    (mb_rows),
    .scale_x    (scale_x),
    .scale_y    (scale_y),
    .mvy_limit  (mvy_limit),
    .ref_list   (ref_list),
    .ref_index  (ref_index),
    .ref_entry  (ref_entry),
    .mapped_x   (mapped_x),
    .mapped_y   (mapped_y),
    .use_lists  (use_lists),
    .source_ref (source_ref),
    .target_ref (target_ref),
    .intra      (intra)
  );

  // S2: partition choice
  logic [5:0][1:0]        top_avail;
  logic [5:0][1:0][13:0]  top_x;
  logic [5:0][1:0][12:0]  top_y;
  logic [3:0][1:0]        left_avail;
  logic [3:0][1:0][13:0]  left_x;
  logic [3:0][1:0][12:0]  left_y;
  logic [15:0][1:0][13:0] final_x;
  logic [15:0][1:0][12:0] final_y;
  logic [1:0]             mb_type;
  logic [3:0][1:0]        sub_type;
  logic [COST_BITS-1:0]   cost;
  logic [3:0][1:0]        eval_use;
  logic [3:0][1:0][3:0]   eval_target_ref;
  logic                   eval_intra;

  xct_mode_eval u_mode_eval (
    .clk             (clk),
    .rst             (rst),
    .slot_cycle      (slot_cycle),
    .load            (step),
    .mapped_x        (mapped_x),
    .mapped_y        (mapped_y),
    .use_lists       (use_lists),
    .source_ref      (source_ref),
    .target_ref      (target_ref),
    .intra           (intra),
    .lambda          (lambda),
    .top_avail       (top_avail),
    .top_x           (top_x),
    .top_y           (top_y),
    .left_avail      (left_avail),
    .left_x          (left_x),
    .left_y          (left_y),
    .final_x         (final_x),
    .final_y         (final_y),
    .mb_type         (mb_type),
    .sub_type        (sub_type),
    .cost            (cost),
    .eval_use        (eval_use),
    .eval_target_ref (eval_target_ref),
    .eval_intra      (eval_intra)
  );

  // S3: record, neighbor line and kept neighbors
  xct_pack #(.LANE(LANE)) u_pack (
    .clk             (clk),
    .rst             (rst),
    .slot_cycle      (slot_cycle),
    .step            (step),
    .row_start       (desc0.valid && desc0.mb_x == '0 && desc0.mb_y != '0),
    .row_start_rung  (desc0.rung),
    .desc1           (desc1),
    .desc2           (desc2),
    .desc3           (desc3),
    .top_reads       (top_reads),
    .final_x         (final_x),
    .final_y         (final_y),
    .mb_type         (mb_type),
    .sub_type        (sub_type),
    .cost            (cost),
    .eval_use        (eval_use),
    .eval_target_ref (eval_target_ref),
    .eval_intra      (eval_intra),
    .top_avail       (top_avail),
    .top_x           (top_x),
    .top_y           (top_y),
    .left_avail      (left_avail),
    .left_x          (left_x),
    .left_y          (left_y),
    .nbr_req_valid   (nbr_req_valid),
    .nbr_req_write   (nbr_req_write),
    .nbr_req_rung    (nbr_req_rung),
    .nbr_req_odd     (nbr_req_odd),
    .nbr_req_addr    (nbr_req_addr),
    .nbr_req_wdata   (nbr_req_wdata),
    .nbr_rdata       (nbr_rdata),
    .rec_valid       (rec_valid),
    .rec_beat        (rec_beat),
    .rec_data        (rec_data)
  );

  // Check that a new macroblock only enters an empty or advancing S0
  a_new_entry : assert property (@(posedge clk) disable iff (rst)
                                 step && step_new |-> !desc0.valid || step_advance);

endmodule
