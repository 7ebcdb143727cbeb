// Reset synchronizer
module xct_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] stages;
  logic scan_mode_n;

  // Sample the reset like data: both edges of rst move on clk, and no flop needs an asynchronous clear.
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n_in};
  end

  // Hand the reset pin straight through in scan mode.
  // The select is a kit cell so that synthesis cannot fold the pin into the logic behind it, where case
  // analysis on scan_mode could no longer cut the pin's path in functional mode.
  assign scan_mode_n = !scan_mode;

  AOI22x1_ASAP7_75t_R u_select (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (stages[1]),
    .Y  (rst)
  );

endmodule
