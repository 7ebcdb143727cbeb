// UPWIND-XCT registers and tables
module xct_apb_regs
  import xct_pkg::*;
(
  input  logic             apb_clk,
  input  logic             apb_rst,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             irq,

  input  logic             core_clk,
  input  logic             core_rst,
  output table_set_t [1:0] table_sets,
  output logic             core_enable,
  input  logic             pic_table_req,
  output logic             pic_table_ack,
  output logic             pic_parity,
  input  logic [1:0]       set_busy,
  input  logic             ev_picture,
  input  logic             ev_malformed,
  input  logic [2:0]       ev_saturated,
  input  logic             ev_record
);

  localparam int EVENTS = 3;

  // cross into the core domain
  logic             ctrl_enable;
  logic             commit_req;
  logic             snap_req;
  logic [EVENTS-1:0] event_seen;
  logic             apb_rst_core;
  logic             commit_req_sync;
  logic             snap_req_sync;
  logic [EVENTS-1:0] event_seen_sync;

  xct_sync #(.WIDTH(4 + EVENTS)) u_sync_core (
    .clk (core_clk),
    .d   ({apb_rst, event_seen, snap_req, commit_req, ctrl_enable}),
    .q   ({apb_rst_core, event_seen_sync, snap_req_sync, commit_req_sync, core_enable})
  );

  // cross into the APB domain
  logic             commit_ack;
  logic             snap_ack;
  logic [EVENTS-1:0] event_toggle;
  logic             core_rst_sync;
  logic             commit_ack_sync;
  logic             snap_ack_sync;
  logic [EVENTS-1:0] event_toggle_sync;

  xct_sync #(.WIDTH(3 + EVENTS)) u_sync_apb (
    .clk (apb_clk),
    .d   ({event_toggle, snap_ack, commit_ack, core_rst}),
    .q   ({event_toggle_sync, snap_ack_sync, commit_ack_sync, core_rst_sync})
  );

  // serve the APB side

  // decode the address
  logic access;
  logic write;
  logic [4:0] rung_offset;
  logic [1:0] rung_sel;
  logic in_rung;
  logic sel_ctrl;
  logic sel_status;
  logic sel_irq_status;
  logic sel_irq_enable;
  logic sel_commit;
  logic sel_snapshot;
  logic sel_counter;
  logic sel_source;
  logic sel_geometry;
  logic sel_scale;
  logic sel_cost;
  logic sel_refs0;
  logic sel_refs1;
  logic sel_table;

  assign access = apb_psel && apb_penable && !apb_pready;
  assign write = access && apb_pwrite;

  assign in_rung = apb_paddr[11:10] == 2'b00 && (apb_paddr[9:8] == 2'b01 || apb_paddr[9:8] == 2'b10);
  assign rung_sel = {apb_paddr[9], apb_paddr[7]};
  assign rung_offset = apb_paddr[6:2];

  assign sel_ctrl = apb_paddr[11:2] == 10'h000;
  assign sel_status = apb_paddr[11:2] == 10'h001;
  assign sel_irq_status = apb_paddr[11:2] == 10'h002;
  assign sel_irq_enable = apb_paddr[11:2] == 10'h003;
  assign sel_commit = apb_paddr[11:2] == 10'h004;
  assign sel_snapshot = apb_paddr[11:2] == 10'h005;
  assign sel_counter = apb_paddr[11:4] == 8'h02;
  assign sel_source = apb_paddr[11:2] == 10'h00C;
  assign sel_geometry = in_rung && rung_offset == 5'd0;
  assign sel_scale = in_rung && rung_offset == 5'd1;
  assign sel_cost = in_rung && rung_offset == 5'd2;
  assign sel_refs0 = in_rung && rung_offset[4:3] == 2'b10;
  assign sel_refs1 = in_rung && rung_offset[4:3] == 2'b11;
  assign sel_table = sel_source || sel_geometry || sel_scale || sel_cost || sel_refs0 || sel_refs1;

  // refuse writes during a commit
  logic check_busy;
  logic commit_busy;
  logic table_accept;
  logic commit_write;
  logic snap_write;
  logic refused;

  assign commit_busy = commit_req || commit_ack_sync || check_busy;
  assign refused = (sel_table && commit_busy)
                 || (sel_commit && (commit_busy || core_rst_sync))
                 || (sel_snapshot && core_rst_sync);
  assign commit_write = write && sel_commit && !refused && apb_pwdata[0];
  assign snap_write = write && sel_snapshot && !refused && apb_pwdata[0];

  // Hold the reset for one more cycle. Clock-gate enables take this register instead of apb_rst or
  // core_rst, because the scan bypass of the reset synchronizers puts those on a constrained path, and
  // synthesis then keeps a load multiplexer on every bit behind the enable.
  logic apb_rst_held;

  always_ff @(posedge apb_clk) begin
    apb_rst_held <= apb_rst;
  end

  // Write an accepted table word in the cycle that completes the transfer, while the master still holds
  // its address and data, so that the shadow enables come from a register.
  always_ff @(posedge apb_clk) begin
    table_accept <= write && sel_table && !commit_busy && !apb_rst;
  end

  // write the shadow tables
  // Each word loads straight from apb_pwdata under an enable of its own, which synthesis turns into a
  // clock gate.
  table_set_t shadow;

  always_ff @(posedge apb_clk) begin
    if (table_accept && sel_source) begin
      shadow.source_width <= apb_pwdata[11:0];
      shadow.source_height <= apb_pwdata[27:16];
    end
  end

  for (genvar r = 0; r < RUNGS; r++) begin : g_shadow
    logic rung_write;

    assign rung_write = table_accept && rung_sel == 2'(r);

    always_ff @(posedge apb_clk) begin
      if (rung_write && sel_geometry) begin
        shadow.rungs[r].mb_cols <= apb_pwdata[6:0];
        shadow.rungs[r].mb_rows <= apb_pwdata[14:8];
        shadow.rungs[r].enable <= apb_pwdata[15];
        shadow.rungs[r].ratio_x <= apb_pwdata[22:16];
        shadow.rungs[r].ratio_y <= apb_pwdata[30:24];
      end
      if (rung_write && sel_scale) begin
        shadow.rungs[r].scale_x <= apb_pwdata[8:0];
        shadow.rungs[r].scale_y <= apb_pwdata[24:16];
      end
      if (rung_write && sel_cost) begin
        shadow.rungs[r].lambda <= apb_pwdata[7:0];
        shadow.rungs[r].mvy_limit <= apb_pwdata[19:8];
      end
    end

    for (genvar n = 0; n < 8; n++) begin : g_refs
      always_ff @(posedge apb_clk) begin
        if (rung_write && sel_refs0 && rung_offset[2:0] == 3'(n)) begin
          shadow.rungs[r].refs0[2 * n] <= {apb_pwdata[11:8], apb_pwdata[7:0]};
          shadow.rungs[r].refs0[2 * n + 1] <= {apb_pwdata[27:24], apb_pwdata[23:16]};
        end
        if (rung_write && sel_refs1 && rung_offset[2:0] == 3'(n)) begin
          shadow.rungs[r].refs1[2 * n] <= {apb_pwdata[11:8], apb_pwdata[7:0]};
          shadow.rungs[r].refs1[2 * n + 1] <= {apb_pwdata[27:24], apb_pwdata[23:16]};
        end
      end
    end
  end

  // Take every read of the shadow from its complement, which is what the kit's flops drive. The kept
  // wire stops synthesis from rebuilding the true value with an inverter on each of the 1,828 bits.
  (* keep *) table_set_t shadow_complement;
  table_set_t shadow_value;

  assign shadow_complement = ~shadow;
  assign shadow_value = ~shadow_complement;

  // check one rung per cycle
  // Whole inverse ratios from 2 to 6 keep every MB row within two CTU rows, so the check only refuses
  // other ratios on an enabled rung.
  logic [RUNGS-1:0] rung_fails;
  logic [1:0] check_rung;
  logic fail_rung;

  function automatic logic whole_ratio(input logic [6:0] ratio);
    return ratio[3:0] == 4'd0 && ratio[6:4] >= 3'd2 && ratio[6:4] <= 3'd6;
  endfunction

  for (genvar r = 0; r < RUNGS; r++) begin : g_check
    assign rung_fails[r] = shadow_value.rungs[r].enable
                           && !(whole_ratio(shadow_value.rungs[r].ratio_x) && whole_ratio(shadow_value.rungs[r].ratio_y));
  end

  assign fail_rung = rung_fails[check_rung];

  // run control and status
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;
  logic check_fail;
  logic snap_pending;
  logic snap_launch;

  assign check_fail = check_busy && !core_rst_sync && fail_rung;
  assign irq_set = {check_fail, (event_toggle_sync ^ event_seen) & {EVENTS{!core_rst_sync}}};
  assign irq_clear = (write && sel_irq_status) ? apb_pwdata[3:0] : 4'd0;
  assign snap_launch = (snap_write || snap_pending) && !snap_req && !snap_ack_sync;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      ctrl_enable <= 1'b0;
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
      snap_req <= 1'b0;
      snap_pending <= 1'b0;
    end else begin
      if (write && sel_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (write && sel_irq_enable) begin
        irq_enable <= apb_pwdata[3:0];
      end
      if (irq_set != '0 || irq_clear != '0) begin
        irq_status <= (irq_status & ~irq_clear) | irq_set;
      end
      irq <= |(irq_status & irq_enable);

      // request a snapshot
      snap_pending <= (snap_write || snap_pending) && !snap_launch;
      if (snap_launch) begin
        snap_req <= 1'b1;
      end else if (snap_ack_sync) begin
        snap_req <= 1'b0;
      end
    end
  end

  // step the check
  // The check and the commit request ignore the APB reset, so that a commit written before it is kept
  // whether or not the core copied it. The check pauses during that reset, which holds IRQ_STATUS clear.
  // Only the core reset clears them, at power-up too.
  always_ff @(posedge apb_clk) begin
    if (core_rst_sync) begin
      check_busy <= 1'b0;
    end else if (!apb_rst) begin
      if (commit_write) begin
        check_busy <= 1'b1;
        check_rung <= '0;
      end else if (check_busy) begin
        check_rung <= check_rung + 2'd1;
        if (fail_rung || check_rung == 2'd3) begin
          check_busy <= 1'b0;
        end
      end
    end
  end

  // A core reset drops a queued commit, so the next picture needs a fresh one.
  always_ff @(posedge apb_clk) begin
    if (core_rst_sync || (commit_req && commit_ack_sync)) begin
      commit_req <= 1'b0;
    end else if (check_busy && !apb_rst && !fail_rung && check_rung == 2'd3) begin
      commit_req <= 1'b1;
    end
  end

  // Acknowledge each event toggle at once; the core merges events while one is in flight.
  always_ff @(posedge apb_clk) begin
    event_seen <= event_toggle_sync;
  end

  // select read data
  // The hold registers belong to the core domain. They change only in the core cycle after a SNAPSHOT
  // request arrives, which software reads at least 4 apb_clk cycles later, and while both resets are
  // asserted, when no read completes.
  logic [3:0][31:0] hold_counts;
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (sel_ctrl) begin
      read_data[0] = ctrl_enable;
    end
    if (sel_status) begin
      read_data[2:0] = {check_busy, core_rst_sync, commit_req || commit_ack_sync};
    end
    if (sel_irq_status) begin
      read_data[3:0] = irq_status;
    end
    if (sel_irq_enable) begin
      read_data[3:0] = irq_enable;
    end
    if (sel_counter) begin
      read_data = hold_counts[apb_paddr[3:2]];
    end
    if (sel_source) begin
      read_data = {4'd0, shadow_value.source_height, 4'd0, shadow_value.source_width};
    end

    // OR in the rung word under a one-hot select
    for (int r = 0; r < RUNGS; r++) begin
      rung_table_t word;
      logic [31:0] pick;
      word = shadow_value.rungs[r];

      pick = {32{in_rung && rung_sel == 2'(r) && rung_offset == 5'd0}};
      read_data |= pick & {1'b0, word.ratio_y, 1'b0, word.ratio_x, word.enable, word.mb_rows, 1'b0, word.mb_cols};
      pick = {32{in_rung && rung_sel == 2'(r) && rung_offset == 5'd1}};
      read_data |= pick & {7'd0, word.scale_y, 7'd0, word.scale_x};
      pick = {32{in_rung && rung_sel == 2'(r) && rung_offset == 5'd2}};
      read_data |= pick & {12'd0, word.mvy_limit, word.lambda};
      for (int n = 0; n < 8; n++) begin
        pick = {32{in_rung && rung_sel == 2'(r) && rung_offset == 5'(16 + n)}};
        read_data |= pick & {4'd0, word.refs0[2 * n + 1], 4'd0, word.refs0[2 * n]};
        pick = {32{in_rung && rung_sel == 2'(r) && rung_offset == 5'(24 + n)}};
        read_data |= pick & {4'd0, word.refs1[2 * n + 1], 4'd0, word.refs1[2 * n]};
      end
    end
  end

  // answer after one wait state
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access && apb_pwrite && refused;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst_held || (access && !apb_pwrite)) begin
      apb_prdata <= apb_rst ? '0 : read_data;
    end
  end

  // serve the core side

  // copy the shadow at a picture start
  // A set is held inverted, so that it loads the shadow flops' output as it is and drives table_sets
  // without an inverter. A reset only marks both sets empty, which clears table_sets with no reset term
  // on the stored bits.
  table_set_t [1:0] tables_inverted;
  logic [1:0] set_valid;
  logic next_parity;
  logic take;

  assign take = pic_table_req && commit_req_sync && !commit_ack && !set_busy[next_parity];

  for (genvar p = 0; p < 2; p++) begin : g_set
    always_ff @(posedge core_clk) begin
      if (take && next_parity == p[0]) begin
        tables_inverted[p] <= shadow_complement;
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        set_valid[p] <= 1'b0;
      end else if (take && next_parity == p[0]) begin
        set_valid[p] <= 1'b1;
      end
    end

    assign table_sets[p] = set_valid[p] ? ~tables_inverted[p] : '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      next_parity <= 1'b0;
      pic_table_ack <= 1'b0;
      pic_parity <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      pic_table_ack <= take;
      if (take) begin
        pic_parity <= next_parity;
        next_parity <= !next_parity;
        commit_ack <= 1'b1;
      end else if (!commit_req_sync) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // count events
  // Counters and snapshot load only on an event, a snapshot or a reset. The reset reaches their enables
  // through core_rst_held, so they clear from the second reset cycle to the first cycle after it, when the
  // event inputs are still cleared.
  logic core_rst_held;
  logic clear_counts;
  logic [3:0][31:0] counts;
  logic [3:0] counting;
  logic [3:0][2:0] steps;

  always_ff @(posedge core_clk) begin
    core_rst_held <= core_rst;
  end

  assign clear_counts = core_rst || core_rst_held;
  assign counting = {ev_malformed, ev_saturated != 3'd0, ev_picture, ev_record};
  assign steps = {3'd1, ev_saturated, 3'd1, 3'd1};

  for (genvar c = 0; c < 4; c++) begin : g_count
    always_ff @(posedge core_clk) begin
      if (core_rst_held || counting[c]) begin
        counts[c] <= clear_counts ? '0 : counts[c] + 32'(steps[c]);
      end
    end
  end

  // copy the counts on a snapshot request
  logic snap_take;

  assign snap_take = snap_req_sync && !snap_ack;

  // Run the snapshot handshake through a core reset, so that a request copies the counts exactly once, in
  // the core cycle after it arrives. The snapshot clears only while both resets are asserted, as at
  // power-up, so that no COUNT read can meet the change. The APB reset also settles snap_ack at power-up.
  logic snap_clear;

  assign snap_clear = core_rst && apb_rst_core;

  always_ff @(posedge core_clk) begin
    snap_ack <= snap_req_sync;
  end

  always_ff @(posedge core_clk) begin
    if (snap_clear || snap_take) begin
      hold_counts <= snap_clear ? '0 : counts;
    end
  end

  // toggle per reported event
  logic [EVENTS-1:0] event_in;
  logic [EVENTS-1:0] event_pending;
  logic [EVENTS-1:0] event_fire;

  assign event_in = {ev_saturated != 3'd0, ev_malformed, ev_picture};
  assign event_fire = (event_pending | event_in) & ~(event_toggle ^ event_seen_sync);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_pending <= '0;
      event_toggle <= '0;
    end else begin
      event_pending <= (event_pending | event_in) & ~event_fire;
      event_toggle <= event_toggle ^ event_fire;
    end
  end

  // check the handshakes

  // freeze the shadow while committing
  assert property (@(posedge apb_clk) (commit_req || commit_ack_sync) |=> $stable(shadow));

  // raise after the last acknowledge
  assert property (@(posedge apb_clk) disable iff (apb_rst !== 1'b0) $rose(commit_req) |-> $past(!commit_ack_sync));

  // drop on acknowledge or reset
  assert property (@(posedge apb_clk) $fell(commit_req) |-> $past(commit_ack_sync || apb_rst || core_rst_sync));

  // queue nothing in core reset
  assert property (@(posedge apb_clk) disable iff (apb_rst !== 1'b0) core_rst_sync |=> !$rose(commit_req));

  // follow the request
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) $rose(commit_ack) |-> $past(commit_req_sync));
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) $fell(commit_ack) |-> $past(!commit_req_sync));

  // replace only idle tables
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) pic_table_ack |-> $past(!set_busy[next_parity] && pic_table_req));

  // copy once per request
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) pic_table_ack |=> !pic_table_ack);

endmodule
