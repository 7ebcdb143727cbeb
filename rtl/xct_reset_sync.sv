// Reset synchronizer
module xct_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stages;

  // Sample the reset like data: both edges of rst move on clk, and no flop needs an asynchronous clear.
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n_in};
  end

  // Hand the reset pin straight through in scan mode
  assign rst = scan_mode ? !rst_n_in : !stages[1];

endmodule
