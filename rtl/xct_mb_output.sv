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
  // mb_tready arrives late in the cycle, so it only selects between two sums here and below.
  logic accept;

  assign accept = mb_tvalid & mb_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (mb_tready) begin
      outstanding <= outstanding + 2'(issue) - 2'(mb_tvalid);
    end else begin
      outstanding <= outstanding + 2'(issue);
    end
  end

  // Mark the beat that arrives from the macro
  logic                 arrive_valid;
  logic [LANE_BITS-1:0] arrive_lane;
  logic [1:0]           arrive_beat;
  logic [255:0]         arrive_data;
  logic [1:0]           arrive_rung;
  logic [1:0]           record_rung;
  logic [3:0]           arrive_user;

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
  assign arrive_user = {arrive_beat == 2'd3, arrive_beat == 2'd0, arrive_rung};

  always_ff @(posedge clk) begin
    if (arrive_valid && arrive_beat == 2'd0) begin
      record_rung <= arrive_data[17:16];
    end
  end

  // Queue every arriving beat until the port takes it
  // The queue head is the beat on the port. Every credit has an entry, so a beat is never refused.
  localparam int QUEUE_BEATS = CREDITS;

  logic [QUEUE_BEATS-1:0][255:0] queue_data;
  logic [QUEUE_BEATS-1:0][3:0]   queue_user;
  logic [1:0]                    queue_head;
  logic [1:0]                    queue_second;
  logic [1:0]                    queue_tail;
  logic [1:0]                    queue_count;

  function automatic logic [1:0] following(input logic [1:0] entry);
    return (entry == 2'(QUEUE_BEATS - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  assign queue_second = following(queue_head);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (arrive_valid) begin
        queue_tail <= following(queue_tail);
      end
      if (accept) begin
        queue_head <= queue_second;
      end
      if (mb_tready) begin
        queue_count <= queue_count + 2'(arrive_valid) - 2'(mb_tvalid);
      end else begin
        queue_count <= queue_count + 2'(arrive_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      queue_data[queue_tail] <= arrive_data;
      queue_user[queue_tail] <= arrive_user;
    end
  end

  // Prepare the beat that stays on the port and the one that follows a transfer
  logic         stay_valid;
  logic [255:0] stay_data;
  logic [3:0]   stay_user;
  logic         next_valid;
  logic [255:0] next_data;
  logic [3:0]   next_user;

  always_comb begin
    stay_valid = queue_count != '0 || arrive_valid;
    stay_data = (queue_count != '0) ? queue_data[queue_head] : arrive_data;
    stay_user = (queue_count != '0) ? queue_user[queue_head] : arrive_valid ? arrive_user : 4'd0;
    next_valid = queue_count >= 2'd2 || arrive_valid;
    next_data = (queue_count >= 2'd2) ? queue_data[queue_second] : arrive_data;
    next_user = (queue_count >= 2'd2) ? queue_user[queue_second] : arrive_valid ? arrive_user : 4'd0;
  end

  // Load the output register every cycle
  // It holds no enable, so no clock gate waits for mb_tready.
  always_ff @(posedge clk) begin
    if (rst) begin
      mb_tvalid <= 1'b0;
    end else begin
      mb_tvalid <= mb_tready ? next_valid : stay_valid;
    end
  end

  always_ff @(posedge clk) begin
    mb_tdata <= mb_tready ? next_data : stay_data;
  end

  // Clear the side-band bits in reset so that no control output is unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      {mb_tlast, mb_tuser} <= '0;
    end else begin
      {mb_tlast, mb_tuser} <= mb_tready ? next_user : stay_user;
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

  // Check the port handshake and the queue
  assert property (@(posedge clk) rst |=> !mb_tvalid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   mb_tvalid && !mb_tready |=> mb_tvalid && $stable(mb_tdata) && $stable(mb_tlast) && $stable(mb_tuser));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) mb_tvalid == (queue_count != '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(arrive_valid && !accept && queue_count == 2'(QUEUE_BEATS)));

endmodule
