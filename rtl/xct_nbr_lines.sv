// Neighbor lines
module xct_nbr_lines
  import xct_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [4:0]             slot_cycle,
  input  logic [LANES-1:0]       nbr_req_valid,
  input  logic [LANES-1:0]       nbr_req_write,
  input  logic [LANES-1:0][1:0]  nbr_req_rung,
  input  logic [LANES-1:0]       nbr_req_odd,
  input  logic [LANES-1:0][7:0]  nbr_req_addr,
  input  logic [LANES-1:0][63:0] nbr_req_wdata,
  output logic [LANES-1:0][63:0] nbr_rdata
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // Pick the one lane that asks
  // Lanes have disjoint windows of the slot, so the valid bits select the request directly.
  logic                 pick_write;
  logic [2:0]           pick_bank;
  logic [7:0]           pick_addr;
  logic [63:0]          pick_wdata;
  logic [LANE_BITS-1:0] pick_lane;

  always_comb begin
    pick_write = 1'b0;
    pick_bank = '0;
    pick_addr = '0;
    pick_wdata = '0;
    pick_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (nbr_req_valid[lane]) begin
        pick_write = pick_write | nbr_req_write[lane];
        pick_bank = pick_bank | {nbr_req_rung[lane], nbr_req_odd[lane]};
        pick_addr = pick_addr | nbr_req_addr[lane];
        pick_wdata = pick_wdata | nbr_req_wdata[lane];
        pick_lane = pick_lane | LANE_BITS'(lane);
      end
    end
  end

  // Register the request
  logic                 request_valid;
  logic                 request_write;
  logic [2:0]           request_bank;
  logic [7:0]           request_addr;
  logic [63:0]          request_wdata;
  logic [LANE_BITS-1:0] request_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= |nbr_req_valid;
    end
    request_write <= pick_write;
    request_bank <= pick_bank;
    request_addr <= pick_addr;
    request_wdata <= pick_wdata;
    request_lane <= pick_lane;
  end

  // Banks
  logic [NBR_BANKS-1:0][63:0] bank_rdata;

  for (genvar bank = 0; bank < NBR_BANKS; bank++) begin : g_bank
    xct_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (request_valid & (request_bank == 3'(bank))),
      .we    (request_write),
      .addr  (request_addr),
      .wdata (request_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // Track the read to the data register
  // Rungs 0 and 1 lie in the south-west corner and rungs 2 and 3 in the north-west, so each corner's
  // pick is registered before one of the two goes to the lane.
  logic                 answer_valid;
  logic [2:0]           answer_bank;
  logic [LANE_BITS-1:0] answer_lane;
  logic                 picked_valid;
  logic                 picked_north;
  logic [LANE_BITS-1:0] picked_lane;
  logic [63:0]          picked_south;
  logic [63:0]          picked_north_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      picked_valid <= 1'b0;
    end else begin
      answer_valid <= request_valid & !request_write;
      picked_valid <= answer_valid;
    end
    answer_bank <= request_bank;
    answer_lane <= request_lane;
    picked_north <= answer_bank[2];
    picked_lane <= answer_lane;
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      picked_south <= bank_rdata[{1'b0, answer_bank[1:0]}];
      picked_north_data <= bank_rdata[{1'b1, answer_bank[1:0]}];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (picked_valid && picked_lane == LANE_BITS'(lane)) begin
        nbr_rdata[lane] <= picked_north ? picked_north_data : picked_south;
      end
    end
  end

  // Check that each lane keeps to its own window
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(nbr_req_valid));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
                     nbr_req_valid[lane] |-> 5'(slot_cycle - 5'(8*lane)) < 5'd8);
  end

endmodule
