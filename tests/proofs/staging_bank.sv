// Staging bank stand-in
// Read data takes any value, and changes only on an access.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] any_word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= any_word;
    end
  end

endmodule
