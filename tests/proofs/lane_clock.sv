// Lane clock restarts
module lane_clock_check
  import xct_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic [4:0]       slot_cycle,
  input logic [LANES-1:0] lane_busy
);

  // history
  logic             first = 1'b1;
  logic             last_rst;
  logic [LANES-1:0] last_busy;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    last_rst <= rst;
    last_busy <= lane_busy;
  end

  logic environment;

  assign environment = !first || rst;

  // A lane clock edge outside a reset follows the edge of the cycle before, or falls in slot cycle 31. The
  // cover point is a lane clock that starts again.
  logic lanes_continue;
  logic lane_restarts;

  always_comb begin
    lanes_continue = 1'b1;
    lane_restarts = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (!first && !rst && lane_busy[l] && slot_cycle != 5'd31 && !(last_busy[l] && !last_rst)) begin
        lanes_continue = 1'b0;
      end
      if (!first && !rst && lane_busy[l] && !last_busy[l]) begin
        lane_restarts = 1'b1;
      end
    end
  end

endmodule

bind xct_sched lane_clock_check u_lane_check (
  .clk        (clk),
  .rst        (rst),
  .slot_cycle (slot_cycle),
  .lane_busy  (lane_busy)
);
