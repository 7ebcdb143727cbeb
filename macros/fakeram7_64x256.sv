// fakeram7_64x256 simulation model

// Read data is registered and holds while ce_in is low. A write stores the word as given and rd_out shows the
// word that was there before the write.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      assert (!$isunknown({we_in, addr_in}));
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
