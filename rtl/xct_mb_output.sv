// Record output
module xct_mb_output
  import xct_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [LANES-1:0]        stage_not_empty,
  output logic [LANES-1:0]        stage_rd_en,
  output logic [LANES-1:0][1:0]   stage_rd_beat,
  input  logic [LANES-1:0]        stage_rd_ready,
  input  logic [LANES-1:0][255:0] stage_rd_data,
  output logic [LANES-1:0]        stage_pop,
  output logic [255:0]            mb_tdata,
  output logic                    mb_tvalid,
  output logic                    mb_tlast,
  output logic [2:0]              mb_tuser,
  input  logic                    mb_tready,
  output logic                    ev_record,
  output logic                    busy
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Three beats in flight keep one beat per cycle on the port: a read issued in cycle t reaches the output
  // register at t+2, and its credit returns at t+3 because mb_tready never feeds the read decision.
  localparam int CREDITS = 3;
  localparam int BUFFER_BEATS = CREDITS - 1;

  // Pick the next lane round robin
  logic [LANE_BITS-1:0] last_lane;
  logic                 pick_valid;
  logic [LANE_BITS-1:0] pick_lane;

  always_comb begin
    pick_valid = 1'b0;
    pick_lane = last_lane;
    for (int offset = LANES; offset >= 1; offset--) begin
      int lane;
      lane = int'(last_lane) + offset;
      if (lane >= LANES) begin
        lane = lane - LANES;
      end
      if (stage_not_empty[lane]) begin
        pick_valid = 1'b1;
        pick_lane = LANE_BITS'(lane);
      end
    end
  end

  // Read the beats of one record in order
  logic                 reading;
  logic [LANE_BITS-1:0] read_lane;
  logic [1:0]           read_beat;
  logic [1:0]           outstanding;
  logic [LANE_BITS-1:0] current_lane;
  logic [1:0]           current_beat;
  logic                 current_valid;
  logic                 room;
  logic                 issue;

  assign current_lane = reading ? read_lane : pick_lane;
  assign current_beat = reading ? read_beat : 2'd0;
  assign current_valid = reading | pick_valid;
  assign room = outstanding < 2'(CREDITS);
  assign issue = current_valid && room && stage_rd_ready[current_lane];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stage_rd_en[lane] = current_valid && room && current_lane == LANE_BITS'(lane);
      stage_rd_beat[lane] = current_beat;
      stage_pop[lane] = issue && current_beat == 2'd3 && current_lane == LANE_BITS'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      last_lane <= LANE_BITS'(LANES - 1);
    end else if (issue) begin
      reading <= current_beat != 2'd3;
      read_lane <= current_lane;
      read_beat <= current_beat + 2'd1;
      if (current_beat == 2'd3) begin
        last_lane <= current_lane;
      end
    end
  end

  // Track beats issued and not yet taken
  logic accept;

  assign accept = mb_tvalid & mb_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(issue) - 2'(accept);
    end
  end

  // Mark the beat that arrives from the macro
  logic                 arrive_valid;
  logic [LANE_BITS-1:0] arrive_lane;
  logic [1:0]           arrive_beat;
  logic [255:0]         arrive_data;
  logic [1:0]           arrive_rung;
  logic [1:0]           record_rung;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= issue;
    end
    if (issue) begin
      arrive_lane <= current_lane;
      arrive_beat <= current_beat;
    end
  end

  assign arrive_data = stage_rd_data[arrive_lane];

  // Take the rung from beat 0 for the whole record
  assign arrive_rung = arrive_beat == 2'd0 ? arrive_data[17:16] : record_rung;

  always_ff @(posedge clk) begin
    if (arrive_valid && arrive_beat == 2'd0) begin
      record_rung <= arrive_data[17:16];
    end
  end

  // Buffer beats while the port is stalled
  logic [BUFFER_BEATS-1:0][255:0] buffer_data;
  logic [BUFFER_BEATS-1:0][3:0]   buffer_user;
  logic [$clog2(BUFFER_BEATS)-1:0] buffer_head;
  logic [$clog2(BUFFER_BEATS)-1:0] buffer_tail;
  logic [$clog2(BUFFER_BEATS):0]   buffer_count;
  logic                            load;
  logic                            buffer_pull;
  logic                            buffer_push;
  logic [3:0]                      arrive_user;

  assign arrive_user = {arrive_beat == 2'd3, arrive_beat == 2'd0, arrive_rung};
  assign load = !mb_tvalid | mb_tready;
  assign buffer_pull = load && buffer_count != '0;
  assign buffer_push = arrive_valid && !(load && buffer_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_pull) begin
        buffer_head <= buffer_head + 1'b1;
      end
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 1'b1;
      end
      buffer_count <= buffer_count + ($clog2(BUFFER_BEATS)+1)'(buffer_push)
                                   - ($clog2(BUFFER_BEATS)+1)'(buffer_pull);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_data[buffer_tail] <= arrive_data;
      buffer_user[buffer_tail] <= arrive_user;
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      mb_tvalid <= 1'b0;
    end else if (load) begin
      mb_tvalid <= buffer_count != '0 || arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pull) begin
      mb_tdata <= buffer_data[buffer_head];
    end else if (load && arrive_valid) begin
      mb_tdata <= arrive_data;
    end
  end

  // Clear the side-band bits in reset so that no control output is unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      {mb_tlast, mb_tuser} <= '0;
    end else if (buffer_pull) begin
      {mb_tlast, mb_tuser} <= buffer_user[buffer_head];
    end else if (load && arrive_valid) begin
      {mb_tlast, mb_tuser} <= arrive_user;
    end
  end

  // Report accepted records
  // Hold busy through the event pulse, or a gated clock would leave it set.
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_record <= 1'b0;
    end else begin
      ev_record <= accept & mb_tlast;
    end
  end

  assign busy = outstanding != '0 || ev_record;

  // Check the port handshake and the buffer
  assert property (@(posedge clk) rst |=> !mb_tvalid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   mb_tvalid && !mb_tready |=> mb_tvalid && $stable(mb_tdata) && $stable(mb_tlast) && $stable(mb_tuser));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !(buffer_push && !buffer_pull && buffer_count == ($clog2(BUFFER_BEATS)+1)'(BUFFER_BEATS)));

endmodule
