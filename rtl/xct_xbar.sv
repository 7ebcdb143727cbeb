// Window crossbar
module xct_xbar
  import xct_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic [4:0]                                    slot_cycle,
  input  logic [LANES-1:0][3:0]                         lane_rd_en,
  input  logic [LANES-1:0][3:0][WINDOW_ADDR_BITS-1:0]   lane_rd_addr,
  output logic [WINDOW_BANKS-1:0]                       bank_rd_en,
  output logic [WINDOW_BANKS-1:0][WINDOW_ADDR_BITS-1:0] bank_rd_addr,
  input  logic [WINDOW_BANKS-1:0][127:0]                bank_rd_data,
  output logic [LANES-1:0][511:0]                       gather_data
);

  localparam int BANK_GROUPS = WINDOW_BANKS / 4;

  // Group owned by each lane, this cycle and next
  logic [4:0] next_cycle;
  logic [LANES-1:0][2:0] group_now;
  logic [LANES-1:0][2:0] group_next;

  assign next_cycle = slot_cycle + 5'd1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_now[lane] = 3'((int'(slot_cycle) + lane) % GROUPS);
      group_next[lane] = 3'((int'(next_cycle) + lane) % GROUPS);
    end
  end

  // Select the owner's request per bank
  logic [WINDOW_BANKS-1:0] request_en;
  logic [WINDOW_BANKS-1:0][WINDOW_ADDR_BITS-1:0] request_addr;

  always_comb begin
    request_en = '0;
    request_addr = '0;
    for (int group = 0; group < BANK_GROUPS; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (group_next[lane] == 3'(group)) begin
          for (int word = 0; word < 4; word++) begin
            request_en[4*group + word] = request_en[4*group + word] | lane_rd_en[lane][word];
            request_addr[4*group + word] = request_addr[4*group + word] | lane_rd_addr[lane][word];
          end
        end
      end
    end
  end

  // Register the bank requests
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_rd_en <= '0;
    end else begin
      bank_rd_en <= request_en;
    end
  end

  always_ff @(posedge clk) begin
    bank_rd_addr <= request_addr;
  end

  // Follow each read to its gather register
  logic [LANES-1:0][3:0] gather_load;
  logic [LANES-1:0][1:0] gather_group;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        gather_load[lane] <= '0;
      end else if (group_now[lane] < 3'(BANK_GROUPS)) begin
        gather_load[lane] <= bank_rd_en[4*group_now[lane][1:0] +: 4];
      end else begin
        gather_load[lane] <= '0;
      end
      gather_group[lane] <= group_now[lane][1:0];
    end
  end

  // Capture the macro words of the group read
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < 4; word++) begin
        if (gather_load[lane][word]) begin
          gather_data[lane][128*word +: 128] <= bank_rd_data[4*gather_group[lane] + word];
        end
      end
    end
  end

  // Check that lanes ask only for a group they will own
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) |lane_rd_en[lane] |-> group_next[lane] < 3'(BANK_GROUPS));
  end

endmodule
