// Coding-tree stream source
`timescale 1ns/1ps
module xct_ct_source
  import xct_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] ct_tdata,
  output logic         ct_tvalid,
  output logic         ct_tlast,
  input  logic         ct_tready
);

  logic [128:0] beats [$];
  xct_random rng = new(1);

  int  gap_percent = 0;
  int  gap_max = 8;
  bit  hold = 1'b0;
  int  gap_left = 0;

  int  pushed = 0;
  int  taken = 0;
  int  pictures_taken = 0;
  longint cycle = 0;
  longint last_take_cycle = 0;
  longint first_take_cycle = -1;

  initial begin
    ct_tdata = '0;
    ct_tvalid = 1'b0;
    ct_tlast = 1'b0;
  end

  function void set_seed(int unsigned seed);
    rng = new(seed);
  endfunction

  function void push(logic [128:0] beat);
    beats.push_back(beat);
    pushed++;
  endfunction

  function bit idle();
    return beats.size() == 0 && !ct_tvalid;
  endfunction

  // drop everything queued, for a core reset
  function void flush();
    beats.delete();
    ct_tvalid = 1'b0;
    gap_left = 0;
    pushed = 0;
    taken = 0;
    pictures_taken = 0;
  endfunction

  // return to the state at time 0 for the next test of a run
  function void restart();
    flush();
    ct_tdata = '0;
    ct_tlast = 1'b0;
    gap_percent = 0;
    gap_max = 8;
    hold = 1'b0;
    cycle = 0;
    last_take_cycle = 0;
    first_take_cycle = -1;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // count the beat taken at this edge; ct_tready means nothing while the reset input is low
    if (rst_n && ct_tvalid && ct_tready) begin
      taken++;
      last_take_cycle = cycle;
      if (first_take_cycle < 0)
        first_take_cycle = cycle;
      if (ct_tdata[127:126] == 2'd0)
        pictures_taken++;
      if (beats.size() > 0)
        void'(beats.pop_front());
    end

    // present the next beat unless one is still waiting
    if (!(ct_tvalid && !ct_tready)) begin
      if (!rst_n || hold || beats.size() == 0) begin
        ct_tvalid <= 1'b0;
      end else if (gap_left > 0) begin
        gap_left--;
        ct_tvalid <= 1'b0;
      end else begin
        ct_tvalid <= 1'b1;
        {ct_tlast, ct_tdata} <= beats[0];
        if (gap_percent > 0 && rng.chance(gap_percent))
          gap_left = rng.range(1, gap_max);
      end
    end
  end

endmodule
