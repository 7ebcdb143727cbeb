// Evaluator 4x4 pick under an inverted register output
module pick_parity_check (
  input logic                 clk,
  input logic                 rst,
  input logic [4:0]           slot_cycle,
  input logic [3:0]           sum_small,
  input logic [2:0][1:0][1:0] partition_pick,
  input logic                 deciding,
  input logic [1:0]           decide_kind,
  input logic [1:0]           decide_block,
  input logic [3:0][1:0][1:0] square_pick
);

  // Model square_pick[2][0][1] with its register output inverted. The hold path reads that output too, so
  // the held bit toggles every cycle.
  logic inverted_bit;

  always_ff @(posedge clk) begin
    inverted_bit <= sum_small[2] ? partition_pick[2][0][1] : !inverted_bit;
  end

  // history
  logic       first = 1'b1;
  logic       last_rst;
  logic [4:0] last_slot;
  logic [1:0] loads;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    last_rst <= rst;
    last_slot <= slot_cycle;
    loads <= {loads[0], sum_small[2]};
  end

  // lane clock: consecutive slot cycles, or a restart in cycle 31
  logic environment;

  assign environment = first ? rst : rst || slot_cycle == 5'd31 || (!last_rst && slot_cycle == last_slot + 5'd1);

  // Each decision reads the bit two edges after its load, and gets the unmutated pick.
  logic read_two_after_load;
  logic pick_matches;

  assign read_two_after_load = first || !deciding || loads == 2'b10;
  assign pick_matches = first || !deciding || !inverted_bit == square_pick[2][0][1];

  // cover point: block 2 chooses the 4x4 split
  logic square_decided;

  assign square_decided = !first && deciding && decide_kind == 2'd3 && decide_block == 2'd2;

endmodule

bind xct_mode_eval pick_parity_check u_pick_check (
  .clk            (clk),
  .rst            (rst),
  .slot_cycle     (slot_cycle),
  .sum_small      (sum_small),
  .partition_pick (partition_pick),
  .deciding       (deciding),
  .decide_kind    (decide_kind),
  .decide_block   (decide_block),
  .square_pick    (square_pick)
);
