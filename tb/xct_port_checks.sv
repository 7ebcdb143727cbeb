// Port protocol assertions
`timescale 1ps/1ps
module xct_port_checks (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         apb_clk,
  input logic         apb_rst_n,
  input logic         ct_tvalid,
  input logic         ct_tready,
  input logic [255:0] mb_tdata,
  input logic         mb_tvalid,
  input logic         mb_tlast,
  input logic [2:0]   mb_tuser,
  input logic         mb_tready,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pready
);

  int    errors = 0;
  string first_error = "";
  longint first_error_ps = 0;

  function void error(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_error_ps = $time;
    end
    if (errors <= 10)
      $display("[%0t] ERROR checks: %s", $realtime, message);
  endfunction

  // edges seen with each reset low
  int core_reset_edges = 0;
  int apb_reset_edges = 0;

  always @(posedge core_clk)
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;

  always @(posedge apb_clk)
    apb_reset_edges <= apb_rst_n ? 0 : apb_reset_edges + 1;

  // The resets pass two synchronizer flip-flops, so the handshake outputs may still move for the first
  // edges after the reset input falls. From the fourth edge on they must be low.
  a_ct_quiet_in_reset: assert property (@(posedge core_clk) core_reset_edges >= 4 |-> !ct_tready)
    else error("assertion a_ct_quiet_in_reset: ct_tready high during a core reset");

  a_mb_quiet_in_reset: assert property (@(posedge core_clk) core_reset_edges >= 4 |-> !mb_tvalid)
    else error("assertion a_mb_quiet_in_reset: mb_tvalid high during a core reset");

  a_ct_no_transfer_in_reset: assert property (@(posedge core_clk) core_reset_edges >= 4 |-> !(ct_tvalid && ct_tready))
    else error("assertion a_ct_no_transfer_in_reset: ct_ beat taken during a core reset");

  a_mb_no_transfer_in_reset: assert property (@(posedge core_clk) core_reset_edges >= 4 |-> !(mb_tvalid && mb_tready))
    else error("assertion a_mb_no_transfer_in_reset: mb_ beat sent during a core reset");

  a_apb_quiet_in_reset: assert property (@(posedge apb_clk) apb_reset_edges >= 4 |-> !apb_pready)
    else error("assertion a_apb_quiet_in_reset: apb_pready high during an APB reset");

  // time of the last rising clock edge and of the last output change, in ps
  longint core_rise = 0;
  longint apb_rise = 0;
  longint ct_tready_change = 0;
  longint mb_tvalid_change = 0;
  longint apb_pready_change = 0;

  always @(posedge core_clk)
    core_rise = $time;

  always @(posedge apb_clk)
    apb_rise = $time;

  always @(posedge ct_tready or negedge ct_tready)
    ct_tready_change <= $time;

  always @(posedge mb_tvalid or negedge mb_tvalid)
    mb_tvalid_change <= $time;

  always @(posedge apb_pready or negedge apb_pready)
    apb_pready_change <= $time;

  a_ct_tready_on_edge: assert property (@(posedge core_clk) ct_tready_change <= core_rise)
    else error($sformatf("assertion a_ct_tready_on_edge: ct_tready changed at %0d ps, last core_clk rise %0d ps",
                         ct_tready_change, core_rise));

  a_mb_tvalid_on_edge: assert property (@(posedge core_clk) mb_tvalid_change <= core_rise)
    else error($sformatf("assertion a_mb_tvalid_on_edge: mb_tvalid changed at %0d ps, last core_clk rise %0d ps",
                         mb_tvalid_change, core_rise));

  a_apb_pready_on_edge: assert property (@(posedge apb_clk) apb_pready_change <= apb_rise)
    else error($sformatf("assertion a_apb_pready_on_edge: apb_pready changed at %0d ps, last apb_clk rise %0d ps",
                         apb_pready_change, apb_rise));

  // record beats hold while the sink stalls
  a_mb_stable: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      mb_tvalid && !mb_tready |=> mb_tvalid && $stable(mb_tdata) && $stable(mb_tuser) && $stable(mb_tlast))
    else error("assertion a_mb_stable: mb_ beat changed or dropped while mb_tready was low");

  // beat position inside the record stream; a core reset starts it over
  int mb_beat = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      mb_beat <= 0;
    else if (mb_tvalid && mb_tready)
      mb_beat <= (mb_beat == 3) ? 0 : mb_beat + 1;
  end

  // Outside resets every record has exactly four beats, so none is lost or split.
  a_record_first_beat: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      mb_tvalid && mb_tready |-> mb_tuser[2] == (mb_beat == 0))
    else error($sformatf("assertion a_record_first_beat: mb_tuser[2] = %b on beat %0d of a record", mb_tuser[2], mb_beat));

  a_record_last_beat: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      mb_tvalid && mb_tready |-> mb_tlast == (mb_beat == 3))
    else error($sformatf("assertion a_record_last_beat: mb_tlast = %b on beat %0d of a record", mb_tlast, mb_beat));

  // no unknown handshake once out of reset
  a_known_handshake: assert property (@(posedge core_clk) core_rst_n && core_reset_edges == 0 |->
      !$isunknown({ct_tready, mb_tvalid}))
    else error("assertion a_known_handshake: ct_tready or mb_tvalid unknown");

endmodule
