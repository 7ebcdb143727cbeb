// UPWIND-XCT top
module upwind_xct
  import xct_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic [127:0] ct_tdata,
  input  logic         ct_tvalid,
  input  logic         ct_tlast,
  output logic         ct_tready,

  output logic [255:0] mb_tdata,
  output logic         mb_tvalid,
  output logic         mb_tlast,
  output logic [2:0]   mb_tuser,
  input  logic         mb_tready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int GROUP_BITS = (GROUPS > 4) ? 3 : 2;

  // resets
  logic core_rst;
  logic apb_rst;

  xct_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  xct_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  // first-level clock branches
  logic gclk_input;
  logic gclk_window;
  logic gclk_xbar;
  logic gclk_sched;
  logic gclk_nbr;
  logic gclk_output;
  logic [LANES-1:0] gclk_lane;

  logic input_busy;
  logic window_busy;
  logic output_busy;
  logic [LANES-1:0] lane_busy;

  // Wake the input unit a cycle after a beat is offered, from a register, to keep the port off the gate enable
  logic ct_waiting;

  always_ff @(posedge gclk_sched) begin
    ct_waiting <= ct_tvalid;
  end

  xct_clock_gate u_gate_input (
    .clk         (core_clk),
    .enable      (ct_waiting | input_busy | core_rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_input)
  );

  xct_clock_gate u_gate_window (
    .clk         (core_clk),
    .enable      (window_busy | core_rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_window)
  );

  xct_clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (output_busy | core_rst),
    .test_enable (scan_en),
    .gated_clk   (gclk_output)
  );

  // always-on branches sit behind the same gate cell for balance
  xct_clock_gate u_gate_xbar (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (gclk_xbar)
  );

  xct_clock_gate u_gate_sched (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (gclk_sched)
  );

  xct_clock_gate u_gate_nbr (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (gclk_nbr)
  );

  // registers and table sets
  table_set_t [1:0] table_sets;
  logic core_enable;
  logic pic_table_req;
  logic pic_table_ack;
  logic pic_parity;
  logic [1:0] set_busy;
  logic ev_picture;
  logic ev_malformed;
  logic [2:0] ev_saturated;
  logic ev_record;

  xct_apb_regs u_regs (
    .apb_clk       (apb_clk),
    .apb_rst       (apb_rst),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .core_clk      (gclk_sched),
    .core_rst      (core_rst),
    .table_sets    (table_sets),
    .core_enable   (core_enable),
    .pic_table_req (pic_table_req),
    .pic_table_ack (pic_table_ack),
    .pic_parity    (pic_parity),
    .set_busy      (set_busy),
    .ev_picture    (ev_picture),
    .ev_malformed  (ev_malformed),
    .ev_saturated  (ev_saturated),
    .ev_record     (ev_record)
  );

  // input unit
  logic                      wr_req;
  logic [GROUP_BITS-1:0]     wr_group;
  logic [WINDOW_ADDR_BITS-1:0] wr_addr;
  logic [511:0]              wr_data;
  logic                      wr_grant;
  logic [CTU_ROW_BITS-1:0]   written_row;
  logic [CTU_COL_BITS-1:0]   written_col;
  logic                      written_all;
  logic                      writing_parity;
  logic                      writing_active;
  logic [CTU_ROW_BITS-1:0]   write_limit_row;
  logic                      write_open;

  xct_ct_input u_input (
    .clk             (gclk_input),
    .rst             (core_rst),
    .ct_tdata        (ct_tdata),
    .ct_tvalid       (ct_tvalid),
    .ct_tlast        (ct_tlast),
    .ct_tready       (ct_tready),
    .core_enable     (core_enable),
    .table_sets      (table_sets),
    .pic_table_req   (pic_table_req),
    .pic_table_ack   (pic_table_ack),
    .pic_parity      (pic_parity),
    .wr_req          (wr_req),
    .wr_group        (wr_group),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_grant        (wr_grant),
    .written_row     (written_row),
    .written_col     (written_col),
    .written_all     (written_all),
    .writing_parity  (writing_parity),
    .writing_active  (writing_active),
    .write_limit_row (write_limit_row),
    .write_open      (write_open),
    .ev_picture      (ev_picture),
    .ev_malformed    (ev_malformed),
    .ev_saturated    (ev_saturated),
    .busy            (input_busy)
  );

  // scheduler
  logic [4:0] slot_cycle;
  mb_desc_t [LANES-1:0] lane_mb_in;
  logic [LANES-1:0] lane_step_hold;
  logic [LANES-1:0] lane_step_advance;
  logic [LANES-1:0] lane_step_new;
  logic [LANES-1:0] stage_full_next;
  logic window_busy_lanes;

  xct_sched u_sched (
    .clk               (gclk_sched),
    .rst               (core_rst),
    .table_sets        (table_sets),
    .slot_cycle        (slot_cycle),
    .pic_table_ack     (pic_table_ack),
    .pic_parity        (pic_parity),
    .set_busy          (set_busy),
    .written_row       (written_row),
    .written_col       (written_col),
    .written_all       (written_all),
    .writing_parity    (writing_parity),
    .writing_active    (writing_active),
    .write_limit_row   (write_limit_row),
    .write_open        (write_open),
    .lane_mb_in        (lane_mb_in),
    .lane_step_hold    (lane_step_hold),
    .lane_step_advance (lane_step_advance),
    .lane_step_new     (lane_step_new),
    .stage_full_next   (stage_full_next),
    .lane_busy         (lane_busy),
    .window_busy_lanes (window_busy_lanes)
  );

  // window and crossbar
  logic [WINDOW_BANKS-1:0] bank_rd_en;
  logic [WINDOW_BANKS-1:0][WINDOW_ADDR_BITS-1:0] bank_rd_addr;
  logic [WINDOW_BANKS-1:0][127:0] bank_rd_data;
  logic [LANES-1:0][3:0] lane_rd_en;
  logic [LANES-1:0][3:0][WINDOW_ADDR_BITS-1:0] lane_rd_addr;
  logic [LANES-1:0][511:0] gather_data;

  assign window_busy = window_busy_lanes | wr_req | (|bank_rd_en);

  xct_window u_window (
    .clk          (gclk_window),
    .rst          (core_rst),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .wr_req       (wr_req),
    .wr_group     (wr_group),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant)
  );

  xct_xbar u_xbar (
    .clk          (gclk_xbar),
    .rst          (core_rst),
    .slot_cycle   (slot_cycle),
    .lane_rd_en   (lane_rd_en),
    .lane_rd_addr (lane_rd_addr),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .gather_data  (gather_data)
  );

  // neighbor lines
  logic [LANES-1:0]       nbr_req_valid;
  logic [LANES-1:0]       nbr_req_write;
  logic [LANES-1:0][1:0]  nbr_req_rung;
  logic [LANES-1:0]       nbr_req_odd;
  logic [LANES-1:0][7:0]  nbr_req_addr;
  logic [LANES-1:0][63:0] nbr_req_wdata;
  logic [LANES-1:0][63:0] nbr_rdata;

  xct_nbr_lines u_nbr (
    .clk           (gclk_nbr),
    .rst           (core_rst),
    .slot_cycle    (slot_cycle),
    .nbr_req_valid (nbr_req_valid),
    .nbr_req_write (nbr_req_write),
    .nbr_req_rung  (nbr_req_rung),
    .nbr_req_odd   (nbr_req_odd),
    .nbr_req_addr  (nbr_req_addr),
    .nbr_req_wdata (nbr_req_wdata),
    .nbr_rdata     (nbr_rdata)
  );

  // lanes and staging
  logic [LANES-1:0]        rec_valid;
  logic [LANES-1:0][1:0]   rec_beat;
  logic [LANES-1:0][255:0] rec_data;
  logic [LANES-1:0]        stage_not_empty;
  logic [LANES-1:0]        stage_rd_en;
  logic [LANES-1:0][1:0]   stage_rd_beat;
  logic [LANES-1:0]        stage_rd_ready;
  logic [LANES-1:0][255:0] stage_rd_data;
  logic [LANES-1:0]        stage_pop;
  logic                    output_busy_unit;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    xct_clock_gate u_gate_lane (
      .clk         (core_clk),
      .enable      (lane_busy[lane] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (gclk_lane[lane])
    );

    xct_lane #(.LANE(lane)) u_lane (
      .clk           (gclk_lane[lane]),
      .rst           (core_rst),
      .slot_cycle    (slot_cycle),
      .table_sets    (table_sets),
      .mb_in         (lane_mb_in[lane]),
      .step_hold     (lane_step_hold[lane]),
      .step_advance  (lane_step_advance[lane]),
      .step_new      (lane_step_new[lane]),
      .rd_en         (lane_rd_en[lane]),
      .rd_addr       (lane_rd_addr[lane]),
      .gather_data   (gather_data[lane]),
      .nbr_req_valid (nbr_req_valid[lane]),
      .nbr_req_write (nbr_req_write[lane]),
      .nbr_req_rung  (nbr_req_rung[lane]),
      .nbr_req_odd   (nbr_req_odd[lane]),
      .nbr_req_addr  (nbr_req_addr[lane]),
      .nbr_req_wdata (nbr_req_wdata[lane]),
      .nbr_rdata     (nbr_rdata[lane]),
      .rec_valid     (rec_valid[lane]),
      .rec_beat      (rec_beat[lane]),
      .rec_data      (rec_data[lane])
    );

    xct_stage u_stage (
      .clk             (gclk_output),
      .rst             (core_rst),
      .rec_valid       (rec_valid[lane]),
      .rec_beat        (rec_beat[lane]),
      .rec_data        (rec_data[lane]),
      .full_next       (stage_full_next[lane]),
      .not_empty       (stage_not_empty[lane]),
      .rd_en           (stage_rd_en[lane]),
      .rd_beat         (stage_rd_beat[lane]),
      .rd_ready        (stage_rd_ready[lane]),
      .rd_data         (stage_rd_data[lane]),
      .pop             (stage_pop[lane])
    );
  end

  // record output
  xct_mb_output u_output (
    .clk             (gclk_output),
    .rst             (core_rst),
    .stage_not_empty (stage_not_empty),
    .stage_rd_en     (stage_rd_en),
    .stage_rd_beat   (stage_rd_beat),
    .stage_rd_ready  (stage_rd_ready),
    .stage_rd_data   (stage_rd_data),
    .stage_pop       (stage_pop),
    .mb_tdata        (mb_tdata),
    .mb_tvalid       (mb_tvalid),
    .mb_tlast        (mb_tlast),
    .mb_tuser        (mb_tuser),
    .mb_tready       (mb_tready),
    .ev_record       (ev_record),
    .busy            (output_busy_unit)
  );

  assign output_busy = output_busy_unit | (|stage_not_empty) | (|rec_valid);

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
