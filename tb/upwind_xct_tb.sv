// UPWIND-XCT testbench
`timescale 1ns/1ps
module upwind_xct_tb;
  import xct_pkg::*;
  import xct_tb_pkg::*;

  // register map
  localparam logic [11:0] CTRL            = 12'h000;
  localparam logic [11:0] STATUS          = 12'h004;
  localparam logic [11:0] IRQ_STATUS      = 12'h008;
  localparam logic [11:0] IRQ_ENABLE      = 12'h00C;
  localparam logic [11:0] COMMIT          = 12'h010;
  localparam logic [11:0] SNAPSHOT        = 12'h014;
  localparam logic [11:0] COUNT_RECORDS   = 12'h020;
  localparam logic [11:0] COUNT_PICTURES  = 12'h024;
  localparam logic [11:0] COUNT_SATURATED = 12'h028;
  localparam logic [11:0] COUNT_MALFORMED = 12'h02C;
  localparam logic [11:0] SOURCE_SIZE     = 12'h030;
  localparam logic [11:0] RUNG_BASE       = 12'h100;

  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 80.0;

  // clocks and resets
  real core_period_ns = 0.714;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // top-level ports
  logic [127:0] ct_tdata;
  logic         ct_tvalid;
  logic         ct_tlast;
  logic         ct_tready;
  logic [255:0] mb_tdata;
  logic         mb_tvalid;
  logic         mb_tlast;
  logic [2:0]   mb_tuser;
  logic         mb_tready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  logic          record_valid;
  logic [1023:0] record_data;

  upwind_xct dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .ct_tdata    (ct_tdata),
    .ct_tvalid   (ct_tvalid),
    .ct_tlast    (ct_tlast),
    .ct_tready   (ct_tready),
    .mb_tdata    (mb_tdata),
    .mb_tvalid   (mb_tvalid),
    .mb_tlast    (mb_tlast),
    .mb_tuser    (mb_tuser),
    .mb_tready   (mb_tready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  xct_ct_source u_source (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .ct_tdata  (ct_tdata),
    .ct_tvalid (ct_tvalid),
    .ct_tlast  (ct_tlast),
    .ct_tready (ct_tready)
  );

  xct_mb_sink u_sink (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .mb_tdata     (mb_tdata),
    .mb_tvalid    (mb_tvalid),
    .mb_tlast     (mb_tlast),
    .mb_tuser     (mb_tuser),
    .mb_tready    (mb_tready),
    .record_valid (record_valid),
    .record_data  (record_data)
  );

  xct_apb_master u_apb (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  xct_scoreboard u_scoreboard (
    .clk          (core_clk),
    .record_valid (record_valid),
    .record_data  (record_data)
  );

  xct_port_checks u_checks (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .ct_tvalid   (ct_tvalid),
    .ct_tready   (ct_tready),
    .mb_tdata    (mb_tdata),
    .mb_tvalid   (mb_tvalid),
    .mb_tlast    (mb_tlast),
    .mb_tuser    (mb_tuser),
    .mb_tready   (mb_tready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pready  (apb_pready)
  );

  // run settings
  string test_list = "workload";
  string tests [$];
  string test_name = "";
  string case_dir = "tests/cases";
  string case_name = "";
  int unsigned seed = 1;
  xct_random rng = new(1);

  // error collection
  int    errors = 0;
  string first_error = "";
  longint first_error_ps = 0;

  function void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_error_ps = longint'($realtime * 1000.0);
    end
    if (errors <= 10)
      $display("[%0t] ERROR: %s", $realtime, message);
  endfunction

  function int total_errors();
    return errors + u_sink.errors + u_apb.errors + u_scoreboard.errors + u_checks.errors;
  endfunction

  function automatic string earliest_error(output longint at_ps);
    string text = first_error;
    longint at = (errors > 0) ? first_error_ps : 64'h7FFF_FFFF_FFFF_FFFF;
    if (u_sink.errors > 0 && u_sink.first_error_ps < at) begin
      text = u_sink.first_error;
      at = u_sink.first_error_ps;
    end
    if (u_apb.errors > 0 && u_apb.first_error_ps < at) begin
      text = u_apb.first_error;
      at = u_apb.first_error_ps;
    end
    if (u_scoreboard.errors > 0 && u_scoreboard.first_error_ps < at) begin
      text = u_scoreboard.first_error;
      at = u_scoreboard.first_error_ps;
    end
    if (u_checks.errors > 0 && u_checks.first_error_ps < at) begin
      text = u_checks.first_error;
      at = u_checks.first_error_ps;
    end
    at_ps = at;
    return text;
  endfunction

  // note when each test starts, to name the test of the first error
  longint test_start_ps [$];

  function automatic string test_at(longint at_ps);
    string name = "";
    foreach (test_start_ps[i])
      if (test_start_ps[i] <= at_ps)
        name = tests[i];
    return name;
  endfunction

  // print the scoreboard counts
  function automatic void report_records();
    $display("[%0t] records matched %0d, mismatched %0d, dropped by resets %0d, cut %0d",
             $realtime, u_scoreboard.matched, u_scoreboard.mismatched, u_scoreboard.dropped, u_sink.cut_records);
  endfunction

  task automatic finish_run();
    int total;
    string text;
    longint at_ps;
    total = total_errors();
    $display("[%0t] tests started: %0d of %0d", $realtime, test_start_ps.size(), tests.size());
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      text = earliest_error(at_ps);
      if (test_at(at_ps) != "")
        text = {text, " (test ", test_at(at_ps), ")"};
      $display("BENCH FAIL: %0d errors, first: %s", total, text);
    end
    $finish;
  endtask

  // clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.001 * ((phase_seed * 2654435761) % 10000));
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // core cycle count
  longint core_cycles = 0;
  realtime core_release_ns = 0.0;

  always @(posedge core_rst_n)
    core_release_ns = $realtime;

  always @(posedge core_clk)
    core_cycles++;

  // A picture beat opens a picture only while none is open; ct_tlast on any beat closes it. The input
  // takes the picture beat and holds the next one back until the picture's commit has been copied.
  // The copy cannot come before the commit's check of 4 apb_clk cycles has ended, 3 cycles after
  // the COMMIT write completes.
  int  commits_written = 0;
  realtime commit_done_ns = 0.0;
  int  pictures_started = 0;
  bit  picture_open = 1'b0;
  bit  tables_due = 1'b0;
  bit  tables_ready = 1'b0;
  bit  check_commit_credit = 1'b0;
  int  pause_sink_at_picture = -1;

  wire picture_starts = ct_tvalid && ct_tready && ct_tdata[127:126] == 2'd0 && !picture_open;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      picture_open <= 1'b0;
      pictures_started <= 0;
      tables_due <= 1'b0;
    end else if (ct_tvalid && ct_tready) begin
      tables_due <= picture_starts;
      if (picture_starts) begin
        picture_open <= !ct_tlast;
        pictures_started <= pictures_started + 1;
        if (pictures_started == pause_sink_at_picture) begin
          u_sink.pause = 1'b1;
          pause_sink_at_picture = -1;
        end
      end else if (ct_tlast) begin
        picture_open <= 1'b0;
      end
    end
  end

  always @(negedge core_clk)
    tables_ready = commits_written > pictures_started ||
                   (commits_written == pictures_started && $realtime - commit_done_ns >= 3.0 * APB_PERIOD_NS);

  a_beat_waits_for_tables: assert property (@(posedge core_clk) disable iff (!core_rst_n || !check_commit_credit)
      ct_tvalid && ct_tready && tables_due |-> tables_ready)
    else fail($sformatf("assertion a_beat_waits_for_tables: beat behind picture %0d taken with %0d commits, the last %0.1f ns ago",
                        $sampled(pictures_started) - 1, $sampled(commits_written), $realtime - commit_done_ns));

  // count a commit that the block accepted
  function void note_commit();
    commits_written++;
    commit_done_ns = $realtime;
  endfunction

  // APB access helpers
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    bit slverr;
    u_apb.write(address, data, slverr);
    if (slverr != expect_error)
      fail($sformatf("write 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, address, slverr, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    u_apb.read(address, data, slverr);
    if (slverr)
      fail($sformatf("read of 0x%03h returned pslverr", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = 32'hFFFF_FFFF,
                            input string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%sregister 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, want, mask));
  endtask

  task automatic apb_wait(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // wait for the commit check to end; returns STATUS
  task automatic wait_check_done(output logic [31:0] status);
    int polls = 0;
    reg_read(STATUS, status);
    while (status[2] && polls < 400) begin
      reg_read(STATUS, status);
      polls++;
    end
    if (status[2])
      fail("STATUS[2] (table check busy) stayed set for over 1,000 apb_clk cycles");
  endtask

  // snapshot the counters and compare the ones given
  task automatic check_counters(input int records, input int pictures, input int saturated = -1, input int malformed = -1);
    logic [31:0] value;
    reg_write(SNAPSHOT, 32'h1);
    apb_wait(8);
    reg_read(COUNT_RECORDS, value);
    if (records >= 0 && value != records)
      fail($sformatf("COUNT_RECORDS is %0d, %0d records were seen on mb_", value, records));
    reg_read(COUNT_PICTURES, value);
    if (pictures >= 0 && value != pictures)
      fail($sformatf("COUNT_PICTURES is %0d, expected %0d", value, pictures));
    reg_read(COUNT_SATURATED, value);
    if (saturated >= 0 && value != saturated)
      fail($sformatf("COUNT_SATURATED is %0d, expected %0d", value, saturated));
    reg_read(COUNT_MALFORMED, value);
    if (malformed >= 0 && value != malformed)
      fail($sformatf("COUNT_MALFORMED is %0d, expected %0d", value, malformed));
    $display("[%0t] counters checked: records %0d, pictures %0d", $realtime, records, pictures);
  endtask

  // case files
  typedef logic [139:0] command_t;
  command_t stim [$];
  int info [string];

  function automatic string case_path(string name, string kind);
    return {case_dir, "/", name, ".", kind};
  endfunction

  task automatic load_stim(input string name);
    int fd;
    int status;
    command_t command;
    stim.delete();
    fd = $fopen(case_path(name, "stim.hex"), "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", case_path(name, "stim.hex")));
      return;
    end
    while (!$feof(fd)) begin
      status = $fscanf(fd, "%h\n", command);
      if (status != 1)
        break;
      stim.push_back(command);
    end
    $fclose(fd);
  endtask

  task automatic load_info(input string name);
    int fd;
    string line;
    string key;
    int value;
    info.delete();
    fd = $fopen(case_path(name, "info"), "r");
    if (fd == 0)
      return;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s = %d", key, value) == 2)
        info[key] = value;
    end
    $fclose(fd);
  endtask

  function automatic int info_value(string key, int otherwise = -1);
    return info.exists(key) ? info[key] : otherwise;
  endfunction

  // Load a case: commands, information and expected records. Records of a case that starts on an
  // odd picture since the last core reset carry the other parity.
  task automatic load_case(input string name);
    int count;
    load_stim(name);
    load_info(name);
    count = u_scoreboard.load(case_path(name, "expect.hex"), u_scoreboard.pictures % 2);
    $display("[%0t] case %s: %0d commands, %0d records expected", $realtime, name, stim.size(), count);
    if (stim.size() == 0 || count == 0)
      fail($sformatf("case %s is empty or missing", name));
  endtask

  function automatic bit is_table_or_commit(logic [11:0] address);
    return address == COMMIT || address == SOURCE_SIZE || address >= RUNG_BASE;
  endfunction

  function automatic int picture_beats_in_stim();
    int count = 0;
    foreach (stim[i])
      if (stim[i][139:136] == 4'd1 && stim[i][127:126] == 2'd0)
        count++;
    return count;
  endfunction

  // player settings
  bit  player_abort = 1'b0;
  bit  relaxed_wait = 1'b0;
  int  hold_commit_index = -1;
  bit  held_commit_active = 1'b0;
  bit  busy_probe = 1'b0;
  int  busy_probe_picture = 0;
  int  busy_events = 0;
  int  commit_holds = 0;
  int  picture_beats_pushed = 0;

  task automatic stim_commit(input logic [31:0] data);
    bit slverr;
    u_apb.write(COMMIT, data, slverr);
    if (slverr) begin
      fail($sformatf("COMMIT from the case refused with pslverr"));
      return;
    end
    note_commit();
    if (relaxed_wait && commits_written >= 2)
      pause_sink_at_picture = commits_written - 1;

    // a commit while two pictures still hold their table sets
    if (busy_probe) begin
      if (u_scoreboard.picture_left(busy_probe_picture - 2) > 0 && u_scoreboard.picture_left(busy_probe_picture - 1) > 0) begin
        busy_events++;
        $display("[%0t] commit for picture %0d written while pictures %0d and %0d still have records to send",
                 $realtime, busy_probe_picture, busy_probe_picture - 2, busy_probe_picture - 1);
      end
      busy_probe = 1'b0;
      u_sink.pause = 1'b0;
    end
  endtask

  // Hold a picture's table writes and commit back until its picture beat has been taken and has
  // waited 300 core cycles, so that the tables in place when the beat arrived are not the picture's.
  logic [43:0] held_writes [$];

  task automatic held_commit();
    int pictures_before;
    int beats_at_picture;
    logic [31:0] status;
    int polls = 0;
    pictures_before = u_source.pictures_taken;
    while (u_source.pictures_taken == pictures_before && !player_abort)
      @(posedge core_clk);
    beats_at_picture = u_source.taken;
    core_wait(300);
    $display("[%0t] picture beat taken with no commit; %0d beats taken behind it in 300 cycles", $realtime,
             u_source.taken - beats_at_picture);

    // tables, commit, then the copy
    foreach (held_writes[i]) begin
      if (held_writes[i][43:32] == COMMIT)
        stim_commit(held_writes[i][31:0]);
      else
        reg_write(held_writes[i][43:32], held_writes[i][31:0]);
    end
    held_writes.delete();
    wait_check_done(status);
    while (status[0] && polls < 200 && !player_abort) begin
      reg_read(STATUS, status);
      polls++;
    end
    if (status[0])
      fail($sformatf("held commit not copied after its picture beat (STATUS 0x%08h)", status));
    else
      $display("[%0t] held commit copied, %0d beats taken behind the picture beat", $realtime,
               u_source.taken - beats_at_picture);
    commit_holds++;
    held_commit_active = 1'b0;
  endtask

  task automatic join_held_commit();
    while (held_commit_active && !player_abort)
      @(posedge apb_clk);
  endtask

  // op 3: the core took every beat sent so far and no commit is pending
  task automatic wait_commit_taken();
    logic [31:0] status;
    longint last_taken;
    longint idle = 0;
    int polls = 0;
    last_taken = u_source.taken;
    while (!player_abort && idle < 60000 &&
           (relaxed_wait ? u_source.pictures_taken < picture_beats_pushed : !u_source.idle())) begin
      @(posedge core_clk);
      idle = (u_source.taken == last_taken) ? idle + 1 : 0;
      last_taken = u_source.taken;
    end
    if (player_abort)
      return;
    if (idle >= 60000)
      fail($sformatf("input stalled for 60,000 cycles with beats waiting (%0d taken)", u_source.taken));
    reg_read(STATUS, status);
    while ((status[0] || status[2]) && !player_abort && polls < 500) begin
      apb_wait(4);
      reg_read(STATUS, status);
      polls++;
    end
    if (polls >= 500)
      fail($sformatf("commit still pending after every beat was taken (STATUS 0x%08h)", status));
  endtask

  // Play commands from index first on. skip_tables drops table and commit writes before the first beat,
  // for a replay after a reset that kept a pending commit. stop_beats ends the play after that many
  // beats. Returns the index of the next command.
  task automatic play(input int first = 0, input bit skip_tables = 1'b0, input int stop_beats = -1,
                      output int next, input int last = -1, input int beats_from = 0);
    logic [139:0] command;
    int beats_sent = 0;
    next = first;
    while (next < stim.size() && (last < 0 || next < last) && !player_abort) begin
      command = stim[next];
      next++;
      case (command[139:136])
        4'd1: begin
          skip_tables = 1'b0;
          if (next - 1 < beats_from)
            continue;
          u_source.push(command[128:0]);
          beats_sent++;
          if (command[127:126] == 2'd0)
            picture_beats_pushed++;
          if (stop_beats >= 0 && beats_sent >= stop_beats)
            return;
        end
        4'd2: begin
          if (skip_tables && is_table_or_commit(command[43:32]))
            continue;

          // defer the held picture's tables and commit
          if (commits_written == hold_commit_index && commit_holds == 0 && !held_commit_active) begin
            held_writes.push_back(command[43:0]);
            if (command[43:32] == COMMIT && command[0]) begin
              held_commit_active = 1'b1;
              fork
                held_commit();
              join_none
            end
            continue;
          end

          join_held_commit();
          if (command[43:32] == COMMIT && command[0]) begin
            stim_commit(command[31:0]);
          end else begin
            reg_write(command[43:32], command[31:0]);
          end
        end
        4'd3: begin
          join_held_commit();
          wait_commit_taken();
          if (relaxed_wait && u_sink.pause) begin
            busy_probe = 1'b1;
            busy_probe_picture = commits_written;
          end
        end
        4'd0:
          return;
        default:
          fail($sformatf("unknown command %h at line %0d", command, next));
      endcase
    end
  endtask

  // wait until every expected record arrived, or until records stop coming
  task automatic wait_records(input int idle_limit = 60000);
    longint last_count;
    longint idle = 0;
    longint last_taken;
    last_count = u_sink.records;
    last_taken = u_source.taken;
    while (u_scoreboard.outstanding > 0 && idle < idle_limit && total_errors() < 20) begin
      @(posedge core_clk);
      if (u_sink.records != last_count || u_source.taken != last_taken) begin
        last_count = u_sink.records;
        last_taken = u_source.taken;
        idle = 0;
      end else begin
        idle++;
      end
    end
    if (u_scoreboard.outstanding > 0) begin
      fail($sformatf("%0d expected records never arrived", u_scoreboard.outstanding));
      u_scoreboard.report_missing();
    end
  endtask

  task automatic run_case(input string name, input bit skip_tables = 1'b0);
    int next;
    load_case(name);
    play(0, skip_tables, -1, next);
    join_held_commit();
    wait_records();
  endtask

  // reset pulses
  task automatic begin_reset(input bit core, input bit apb);
    if (core) begin
      player_abort = 1'b1;
      u_scoreboard.ignore = 1'b1;
      u_source.flush();
      core_rst_n = 1'b0;
    end
    if (apb)
      apb_rst_n = 1'b0;
  endtask

  task automatic end_reset(input bit core, input bit apb);
    if (core) begin
      core_rst_n = 1'b1;
      u_scoreboard.flush();
      u_scoreboard.ignore = 1'b0;
      picture_beats_pushed = 0;
      commits_written = 0;
    end
    if (apb)
      apb_rst_n = 1'b1;
  endtask

  task automatic pulse_reset(input bit core, input bit apb, input real length_ns);
    begin_reset(core, apb);
    #(length_ns);
    end_reset(core, apb);
  endtask

  // After a reset, get the control registers back. The first access goes out in the first apb_clk
  // cycle after the reset ends.
  task automatic restore_control(input logic [31:0] irq_enable = 32'h0);
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, 32'h1, "after reset: ");
    if (irq_enable != 0)
      reg_write(IRQ_ENABLE, irq_enable);
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(20 * APB_PERIOD_NS);
    apb_rst_n = 1'b1;
    #(1.3);
    core_rst_n = 1'b1;
    apb_wait(4);
    core_wait(8);
  endtask

  task automatic print_cycles(input longint from_cycle);
    $display("FIGURE cycles %0d", core_cycles - from_cycle);
  endtask

  // size the watchdog at about twice each test's simulated time
  function automatic real watchdog_us(string name);
    real limit = 200.0;
    if (name == "workload" || name == "edge")
      limit = 800.0;
    else if (name == "resets" || name == "commit_resets")
      limit = 100.0;
    void'($value$plusargs("timeout_us=%f", limit));
    return limit;
  endfunction

  realtime test_deadline_ns = 0.0;

  // stop at the watchdog or once errors pile up
  initial begin
    forever begin
      #(1000.0);
      if (total_errors() >= 20) begin
        $display("[%0t] too many errors, stopping", $realtime);
        report_records();
        finish_run();
      end
      if (test_deadline_ns > 0.0 && $realtime >= test_deadline_ns) begin
        fail($sformatf("watchdog: test %s not finished after %0.0f us", test_name, watchdog_us(test_name)));
        report_records();
        finish_run();
      end
    end
  end

  function automatic string pick_case(string otherwise);
    return (case_name != "") ? case_name : otherwise;
  endfunction

  // index of the first command that matches op and, for writes, the address
  function automatic int find_command(int from, logic [3:0] op, logic [11:0] address = 12'h0);
    for (int i = from; i < stim.size(); i++)
      if (stim[i][139:136] == op && (op != 4'd2 || stim[i][43:32] == address))
        return i;
    return -1;
  endfunction

  function automatic int first_picture_beats();
    int count = 0;
    int pictures = 0;
    foreach (stim[i]) begin
      if (stim[i][139:136] == 4'd1) begin
        if (stim[i][127:126] == 2'd0)
          pictures++;
        if (pictures > 1)
          break;
        count++;
      end
    end
    return count;
  endfunction

  // push the beats ahead of the first wait, so that they are offered at once; returns where play resumes
  function automatic int prefetch_beats(int from);
    int i;
    for (i = from; i < stim.size(); i++) begin
      if (stim[i][139:136] == 4'd3 || stim[i][139:136] == 4'd0)
        break;
      if (stim[i][139:136] == 4'd1) begin
        u_source.push(stim[i][128:0]);
        if (stim[i][127:126] == 2'd0)
          picture_beats_pushed++;
      end
    end
    return i;
  endfunction

  task automatic check_irq(input bit want, input string what);
    apb_wait(3);
    if (irq !== want)
      fail($sformatf("irq is %b %s, expected %b", irq, what, want));
  endtask

  task automatic finish_case_checks(input longint start_cycle);
    print_cycles(start_cycle);
    check_counters(u_sink.records, u_scoreboard.pictures, info_value("saturated"), info_value("malformed"));
  endtask

  // workload: sustained traffic, figures
  task automatic test_workload();
    string name;
    longint start_cycle;
    int first;
    int last;
    real per_mb;
    name = pick_case("workload");
    check_commit_credit = 1'b1;
    u_sink.log_cycles = 1'b1;
    reg_write(CTRL, 32'h1);
    start_cycle = core_cycles;
    run_case(name);

    // Throughput is taken over the middle half of the first picture's records, away from both ends.
    first = u_scoreboard.picture_records[0] / 4;
    last = 3 * u_scoreboard.picture_records[0] / 4;
    $display("FIGURE lanes %0d", LANES);
    if (last - first < 1000 || last >= u_sink.record_cycles.size()) begin
      fail($sformatf("workload has %0d records in its first picture, too few to measure cycles per macroblock",
                     u_scoreboard.picture_records[0]));
    end else begin
      per_mb = real'(u_sink.record_cycles[last] - u_sink.record_cycles[first]) / real'(last - first);
      $display("FIGURE cycles_per_mb %0.3f", per_mb);
    end
    if (u_scoreboard.pictures > 0 && u_source.first_take_cycle >= 0)
      $display("FIGURE cycles_per_picture %0.1f",
               real'(u_sink.last_record_cycle - u_source.first_take_cycle) / real'(u_scoreboard.pictures));
    finish_case_checks(start_cycle);
  endtask

  // backpressure: gaps on ct_, long stalls on mb_, then the stall case
  task automatic test_backpressure();
    string name;
    longint start_cycle;
    name = pick_case("small");
    check_commit_credit = 1'b1;
    u_source.gap_percent = 25;
    u_source.gap_max = 24;
    u_sink.ready_mode = 2;
    u_sink.stretch_max = 3000;
    reg_write(CTRL, 32'h1);
    start_cycle = core_cycles;
    run_case(name);
    for (int r = 0; r < 4; r++) begin
      if (u_scoreboard.picture_bottom_row[r] < 1)
        fail($sformatf("case %s gives rung %0d fewer than two macroblock rows", name, r));
    end
    $display("[%0t] sink stalls: %0d beats over %0d cycles", $realtime, u_sink.beats, core_cycles - start_cycle);
    run_stall_case();
    finish_case_checks(start_cycle);
  endtask

  // wait until the input has taken no beat for the given number of cycles
  task automatic wait_input_stopped(input int quiet, output longint taken);
    int idle;
    idle = 0;
    taken = u_source.taken;
    while (idle < quiet) begin
      @(posedge core_clk);
      idle = (u_source.taken == taken) ? idle + 1 : 0;
      taken = u_source.taken;
    end
  endtask

  // Stop the sink before the stall case and wait for the input to stop. The stagings and lanes then hold
  // enough macroblocks that the input must have taken at least the case's figure for this number of lanes.
  // Later stops last until the input stops again, so the lanes hold on the second picture's upper rows and
  // again near its bottom.
  task automatic stall_sink(input longint first_beat, input longint first_record);
    longint taken;
    longint target;
    int stall_beats;
    stall_beats = info_value($sformatf("stall_beats_lanes_%0d", LANES));
    wait_input_stopped(3000, taken);
    if (stall_beats <= 0)
      fail($sformatf("stall case gives no stall_beats_lanes_%0d", LANES));
    else if (taken - first_beat < stall_beats)
      fail($sformatf("with mb_ stopped the input took %0d beats of the stall case, at least %0d expected",
                     taken - first_beat, stall_beats));
    else
      $display("[%0t] with mb_ stopped the input took %0d beats of the stall case, at least %0d expected", $realtime,
               taken - first_beat, stall_beats);
    if (u_sink.records != first_record)
      fail($sformatf("%0d records taken while the sink was stopped", u_sink.records - first_record));
    u_sink.pause = 1'b0;

    // hold the lane in the second picture
    for (int stop = 1; info.exists($sformatf("hold_%0d", stop)); stop++) begin
      target = first_record + info_value("stall_records") + info_value($sformatf("hold_%0d", stop));
      while (u_sink.records < target)
        @(posedge core_clk);
      u_sink.pause = 1'b1;
      wait_input_stopped(1500, taken);
      u_sink.pause = 1'b0;
      $display("[%0t] sink stopped after record %0d of the stall case until the input stopped", $realtime,
               target - first_record);
    end
  endtask

  // the stall case, with the sink stopped from its start
  task automatic run_stall_case();
    int next;
    longint first_beat;
    longint first_record;
    load_case("stall");
    first_beat = u_source.taken;
    first_record = u_sink.records;
    u_sink.pause = 1'b1;
    fork
      stall_sink(first_beat, first_record);
      begin
        play(0, 1'b0, -1, next);
        join_held_commit();
      end
    join
    wait_records();
  endtask

  // tables: the case twice, a held commit, a commit while both table sets are busy
  task automatic test_tables();
    string name;
    longint start_cycle;
    int next;
    name = pick_case("tables");
    check_commit_credit = 1'b1;
    relaxed_wait = 1'b1;
    hold_commit_index = 1;
    u_sink.ready_mode = 1;
    u_sink.ready_percent = 60;
    reg_write(CTRL, 32'h1);
    start_cycle = core_cycles;

    for (int pass = 0; pass < 2; pass++) begin
      load_case(name);
      play(0, 1'b0, -1, next);
      join_held_commit();
      wait_commit_taken();
      if (u_sink.pause) begin
        busy_probe = 1'b1;
        busy_probe_picture = commits_written;
      end
    end
    u_sink.pause = 1'b0;
    pause_sink_at_picture = -1;
    wait_records();

    if (commit_holds != 1)
      fail("the held commit was never exercised");
    if (busy_events == 0)
      fail("no commit was written while two pictures held both table sets");
    finish_case_checks(start_cycle);
  endtask

  // Stop the sink at every tenth of the first picture's records, each time long enough for the staging to
  // fill and the lanes to hold for a few slots, so that holds meet every rung and the bottom rows.
  task automatic hold_sink_in_picture(input int cycles);
    int target;
    while (u_scoreboard.pictures == 0)
      @(posedge core_clk);
    for (int tenth = 1; tenth < 10; tenth++) begin
      target = u_scoreboard.picture_records[0] * tenth / 10;
      while (u_sink.records < target)
        @(posedge core_clk);
      u_sink.pause = 1'b1;
      core_wait(cycles);
      u_sink.pause = 1'b0;
      $display("[%0t] sink held for %0d cycles from record %0d, %0d beats waiting on ct_", $realtime, cycles, target,
               u_source.beats.size());
    end
  endtask

  // bottom rows: full-height pictures
  task automatic test_bottom();
    string name;
    longint start_cycle;
    name = pick_case("edge");
    check_commit_credit = 1'b1;
    u_sink.ready_mode = 1;
    u_sink.ready_percent = 90;
    reg_write(CTRL, 32'h1);
    start_cycle = core_cycles;
    fork
      hold_sink_in_picture(1400);
    join_none
    run_case(name);
    if (u_scoreboard.pictures < 2)
      fail($sformatf("case %s has %0d pictures, two are needed", name, u_scoreboard.pictures));
    for (int p = 0; p < u_scoreboard.pictures; p++) begin
      for (int r = 0; r < 4; r++) begin
        if (u_scoreboard.picture_bottom_row[4*p + r] >= 0) begin
          $display("[%0t] picture %0d rung %0d: bottom row %0d, %0d records checked", $realtime, p, r,
                   u_scoreboard.picture_bottom_row[4*p + r], u_scoreboard.bottom_checked[4*p + r]);
          if (u_scoreboard.bottom_checked[4*p + r] == 0)
            fail($sformatf("no bottom-row record of picture %0d rung %0d was checked", p, r));
        end
      end
    end
    finish_case_checks(start_cycle);
  endtask

  // replay a case after a core reset, which dropped any commit not yet copied
  task automatic replay_after_core_reset(input string name, input bit prefetch);
    logic [31:0] status;
    int next;
    int resume;
    load_case(name);
    player_abort = 1'b0;
    resume = prefetch ? prefetch_beats(0) : 0;
    restore_control();
    wait_check_done(status);
    if (status[0])
      fail($sformatf("commit still pending after a core reset (STATUS 0x%08h)", status));
    play(0, 1'b0, -1, next, -1, resume);
    join_held_commit();
    wait_records();
    $display("[%0t] replay of %s checked, %0d records matched so far", $realtime, name, u_scoreboard.matched);
  endtask

  // position in the case being played
  longint play_first_beat = 0;
  longint play_first_record = 0;
  int play_records = 0;

  task automatic start_traffic_count();
    play_first_beat = u_source.taken;
    play_first_record = u_sink.records;
    play_records = u_scoreboard.outstanding;
  endtask

  function automatic int mid_traffic_target();
    return int'(play_first_record) + play_records * rng.range(15, 40) / 100;
  endfunction

  // wait until the given number of records has left and no commit is in flight
  task automatic wait_mid_picture(input int records_target);
    while (u_sink.records < records_target)
      @(posedge core_clk);
    while (commits_written > pictures_started)
      @(posedge core_clk);
  endtask

  // wait until the sink has just taken a record's first beat
  task automatic wait_record_started();
    do
      @(negedge core_clk);
    while (u_sink.beat_index != 1);
  endtask

  function automatic string traffic_position();
    return $sformatf("%0d beats and %0d of %0d records into the case, %0d beats waiting", u_source.taken - play_first_beat,
                     u_sink.records - play_first_record, play_records, u_source.beats.size());
  endfunction

  // A core reset that falls inside a record must cut it, and the sink must count the cut.
  task automatic core_reset_in_record(input bit apb);
    int cut;
    cut = u_sink.cut_records;
    wait_record_started();
    #(0.001 * rng.range(0, 700));
    $display("[%0t] %s after %s", $realtime, apb ? "core and APB resets" : "core reset", traffic_position());
    pulse_reset(1'b1, apb, RESET_MIN_NS);
    if (u_sink.cut_records != cut + 1)
      fail($sformatf("a core reset inside a record cut %0d records, expected 1", u_sink.cut_records - cut));
  endtask

  task automatic scenario_core_reset_mid_traffic(input string name);
    int next;
    int target;
    $display("[%0t] scenario: core reset in mid-traffic, %0.0f ns", $realtime, RESET_MIN_NS);
    load_case(name);
    start_traffic_count();
    target = mid_traffic_target();
    fork
      play(0, 1'b0, -1, next);
      begin
        wait_mid_picture(target);
        core_reset_in_record(1'b0);
      end
    join
    replay_after_core_reset(name, 1'b1);
  endtask

  task automatic scenario_apb_reset_mid_traffic(input string name);
    int next;
    int target;
    int taken;
    logic [31:0] data;
    bit slverr;
    $display("[%0t] scenario: APB reset in mid-traffic, %0.0f ns", $realtime, RESET_MIN_NS);
    load_case(name);
    start_traffic_count();
    target = mid_traffic_target();
    fork
      play(0, 1'b0, -1, next);
      begin
        wait_mid_picture(target);
        u_apb.lock();
        $display("[%0t] APB reset after %s", $realtime, traffic_position());
        pulse_reset(1'b0, 1'b1, RESET_MIN_NS);

        // first access in the first cycle after the reset; CTRL is back to 0
        u_apb.transfer(1'b0, CTRL, 32'h0, data, slverr);
        if (data[0] !== 1'b0 || slverr)
          fail($sformatf("CTRL reads 0x%08h (pslverr %0d) right after an APB reset", data, slverr));
        u_apb.transfer(1'b0, IRQ_ENABLE, 32'h0, data, slverr);
        if (data[3:0] !== 4'h0)
          fail($sformatf("IRQ_ENABLE reads 0x%08h after an APB reset", data));
        if (irq !== 1'b0)
          fail("irq high after an APB reset");

        // the input takes nothing while CTRL[0] is clear
        core_wait(40);
        taken = u_source.taken;
        core_wait(400);
        if (!u_source.idle() && u_source.taken != taken)
          fail($sformatf("%0d beats taken while CTRL[0] was clear", u_source.taken - taken));
        u_apb.transfer(1'b1, CTRL, 32'h1, data, slverr);
        u_apb.unlock();
      end
    join
    join_held_commit();
    wait_records();
    $display("[%0t] case %s checked across the APB reset", $realtime, name);
  endtask

  task automatic scenario_both_resets(input string name);
    int next;
    int target;
    $display("[%0t] scenario: core and APB resets together in mid-traffic", $realtime);
    load_case(name);
    start_traffic_count();
    target = mid_traffic_target();
    fork
      play(0, 1'b0, -1, next);
      begin
        wait_mid_picture(target);
        u_apb.lock();
        core_reset_in_record(1'b1);
        u_apb.unlock();
      end
    join
    replay_after_core_reset(name, 1'b1);
  endtask

  task automatic scenario_idle_gated_reset(input string name);
    int next;
    longint records;
    int quiet;
    $display("[%0t] scenario: core reset while idle in mid-picture", $realtime);
    load_case(name);
    play(0, 1'b0, first_picture_beats() / 2, next);
    while (!u_source.idle())
      @(posedge core_clk);

    // let the block drain and gate its clocks
    quiet = 0;
    records = u_sink.records;
    while (quiet < 1000) begin
      @(posedge core_clk);
      quiet = (u_sink.records == records) ? quiet + 1 : 0;
      records = u_sink.records;
    end
    $display("[%0t] idle after %0d beats and %0d records", $realtime, u_source.taken, u_sink.records);
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    replay_after_core_reset(name, 1'b0);
  endtask

  // a COMMIT or SNAPSHOT write whose access edge is at the given place around a core reset release
  task automatic probe_core_release(input logic [11:0] address, input logic [31:0] data, input bit refuse,
                                    input string what);
    logic [31:0] unused;
    bit slverr;
    u_apb.transfer(1'b1, address, data, unused, slverr);
    if (slverr != refuse)
      fail($sformatf("%s write %0.1f ns after the core reset released: pslverr %0d, expected %0d", what,
                     u_apb.access_ns - core_release_ns, slverr, refuse));
    else
      $display("[%0t] %s write %0.1f ns after the core reset released: %s", $realtime, what,
               u_apb.access_ns - core_release_ns, refuse ? "refused" : "accepted");
  endtask

  // a core reset released 1 ns ahead of an apb_clk edge; returns two edges later
  task automatic release_before_edge();
    begin_reset(1'b1, 1'b0);
    apb_wait(10);
    @(posedge apb_clk);
    #(APB_PERIOD_NS - 1.0);
    end_reset(1'b1, 1'b0);
    apb_wait(2);
  endtask

  task automatic scenario_apb_during_core_reset(input string name);
    logic [31:0] data;
    logic [31:0] size;
    $display("[%0t] scenario: APB accesses during a core reset", $realtime);
    begin_reset(1'b1, 1'b0);
    apb_wait(6);
    reg_expect(STATUS, 32'h2, 32'h2, "during a core reset: ");
    reg_write(SNAPSHOT, 32'h1, 1'b1);
    reg_write(COMMIT, 32'h1, 1'b1);
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, 32'h1, "during a core reset: ");
    reg_read(SOURCE_SIZE, size);
    reg_write(SOURCE_SIZE, size);
    reg_expect(SOURCE_SIZE, size, 32'h0FFF_0FFF, "during a core reset: ");
    reg_read(COUNT_RECORDS, data);
    reg_read(IRQ_STATUS, data);

    // release 1 ns into the access phase of a SNAPSHOT write: refused
    u_apb.lock();
    fork
      probe_core_release(SNAPSHOT, 32'h1, 1'b1, "SNAPSHOT");
      begin
        @(posedge apb_penable);
        #(1.0);
        end_reset(1'b1, 1'b0);
      end
    join

    // release 1 ns ahead of an edge; the access edge 4 cycles on is the first that must go through
    release_before_edge();
    probe_core_release(SNAPSHOT, 32'h1, 1'b0, "SNAPSHOT");

    // the same for COMMIT, with a write of 0 that queues nothing where it goes through
    begin_reset(1'b1, 1'b0);
    apb_wait(10);
    fork
      probe_core_release(COMMIT, 32'h1, 1'b1, "COMMIT");
      begin
        @(posedge apb_penable);
        #(1.0);
        end_reset(1'b1, 1'b0);
      end
    join
    release_before_edge();
    probe_core_release(COMMIT, 32'h0, 1'b0, "COMMIT");
    u_apb.unlock();

    apb_wait(10);
    reg_expect(STATUS, 32'h0, 32'h7, "after a core reset: ");
    check_counters(0, 0, 0, 0);
    replay_after_core_reset(name, 1'b0);
  endtask

  // resets: each alone, both together, idle, APB during core reset
  task automatic test_resets();
    string name;
    longint start_cycle;
    name = pick_case("short");
    u_source.gap_percent = 10;
    u_sink.ready_mode = 1;
    u_sink.ready_percent = 80;
    reg_write(CTRL, 32'h1);
    start_cycle = core_cycles;
    scenario_core_reset_mid_traffic(name);
    scenario_apb_reset_mid_traffic(name);
    scenario_both_resets(name);
    scenario_idle_gated_reset(name);
    scenario_apb_during_core_reset(name);
    print_cycles(start_cycle);
  endtask

  // wait until the input has taken more than the given number of beats
  task automatic wait_beats_taken(input int beats, input int cycles, output bit taken);
    int waited = 0;
    while (u_source.taken <= beats && waited < cycles) begin
      @(posedge core_clk);
      waited++;
    end
    taken = u_source.taken > beats;
  endtask

  // Clear a lost commit's case with a core reset. A picture beat waiting for the commit would otherwise hold
  // the input for good, and the scenarios after it could not run.
  task automatic recover_lost_commit();
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    player_abort = 1'b0;
    apb_wait(8);
  endtask

  // reset at one phase of the commit handshake: 0 during the check, 1 while pending, 2 at the copy

  task automatic scenario_commit_phase(input string name, input bit core, input int phase);
    string phase_name;
    int commit_at;
    int resume;
    int next;
    logic [31:0] status;
    bit slverr;
    bit copied;
    int beats_before;
    string reset_name;
    phase_name = "copy";
    if (phase == 0)
      phase_name = "check";
    else if (phase == 1)
      phase_name = "pending";
    reset_name = "APB";
    if (core)
      reset_name = "core";
    $display("[%0t] scenario: %s reset during the commit %s", $realtime, reset_name, phase_name);
    load_case(name);
    commit_at = find_command(0, 4'd2, COMMIT);
    if (commit_at < 0) begin
      fail($sformatf("case %s has no commit", name));
      return;
    end

    // tables, then the commit; for the copy phase the picture beat is already taken and waits
    play(0, 1'b0, -1, next, commit_at);
    beats_before = u_source.taken;
    resume = (phase == 2) ? prefetch_beats(commit_at + 1) : commit_at + 1;
    u_apb.write(COMMIT, stim[commit_at][31:0], slverr);
    if (slverr)
      fail("COMMIT refused at the start of a commit-phase scenario");
    note_commit();
    if (phase == 1) begin
      wait_check_done(status);
      if (!status[0])
        fail("STATUS[0] clear after a passing check with no picture beat sent");
    end

    // The copy follows the 4-cycle check by a few core cycles. An APB reset takes hold two apb_clk
    // edges after its pin falls, so it starts two cycles earlier to land at the same point.
    if (phase == 2)
      #((core ? 3.0 : 1.0) * APB_PERIOD_NS + 0.001 * rng.range(0, 4000));
    pulse_reset(core, !core, RESET_MIN_NS);

    if (core) begin
      replay_after_core_reset(name, 1'b0);
      return;
    end

    // APB reset: the commit carries on and the picture copies it as without the reset, so COMMIT is not
    // written again
    restore_control();
    wait_check_done(status);
    if (phase < 2 && !status[0]) begin
      fail($sformatf("commit lost to an APB reset in the commit %s (STATUS 0x%08h)", phase_name, status));
      recover_lost_commit();
      return;
    end
    if (phase == 2) begin
      wait_beats_taken(beats_before + 1, 3000, copied);
      if (!copied) begin
        fail($sformatf("commit lost to an APB reset at the copy, no beat behind the picture beat taken (STATUS 0x%08h)",
                       status));
        recover_lost_commit();
        return;
      end
    end
    $display("[%0t] the commit was kept across the APB reset", $realtime);
    player_abort = 1'b0;
    play(commit_at + 1, 1'b0, -1, next, -1, resume);
    join_held_commit();
    wait_records();
    $display("[%0t] case %s checked after the %s-phase APB reset", $realtime, name, phase_name);
  endtask

  task automatic test_commit_resets();
    string name;
    longint start_cycle;
    name = pick_case("short");
    reg_write(CTRL, 32'h1);
    start_cycle = core_cycles;
    for (int phase = 0; phase < 3; phase++) begin
      scenario_commit_phase(name, 1'b1, phase);
      scenario_commit_phase(name, 1'b0, phase);
    end
    print_cycles(start_cycle);
  endtask

  // first interrupt of each event
  logic [2:0] events_cleared = 3'b000;

  task automatic clear_first_events();
    logic [31:0] data;
    while (events_cleared != 3'b111 && !player_abort) begin
      @(posedge apb_clk);
      if (irq !== 1'b1)
        continue;
      reg_read(IRQ_STATUS, data);
      data[31:3] = '0;
      data[2:0] = data[2:0] & ~events_cleared;
      if (data == 0)
        continue;
      reg_write(IRQ_STATUS, data);
      events_cleared = events_cleared | data[2:0];
      reg_write(IRQ_ENABLE, {29'h0, ~events_cleared});
      $display("[%0t] event bits 0b%03b cleared at their first interrupt", $realtime, data[2:0]);
    end
  endtask

  // edge: saturated vectors and malformed beats
  task automatic test_edge();
    string name;
    longint start_cycle;
    int saturated;
    int malformed;
    logic [31:0] data;
    name = pick_case("edge");
    reg_write(CTRL, 32'h1);
    reg_write(IRQ_ENABLE, 32'h7);
    start_cycle = core_cycles;
    fork
      clear_first_events();
    join_none
    run_case(name);
    if (events_cleared != 3'b111)
      fail($sformatf("only events 0b%03b were seen and cleared while the case ran", events_cleared));
    reg_write(IRQ_ENABLE, 32'hF);
    saturated = info_value("saturated");
    malformed = info_value("malformed");
    if (saturated < 0 || malformed < 0)
      fail($sformatf("case %s gives no saturated or malformed count", name));
    if (saturated == 0 || malformed == 0)
      fail($sformatf("case %s has %0d saturated and %0d malformed, both must occur", name, saturated, malformed));
    check_counters(u_sink.records, u_scoreboard.pictures, saturated, malformed);

    // status bits, then clear them one by one
    reg_read(IRQ_STATUS, data);
    if (data[2:0] !== {saturated > 0, malformed > 0, 1'b1})
      fail($sformatf("IRQ_STATUS is 0x%08h after the edge case", data));
    check_irq(1'b1, "with status bits set and enabled");
    reg_write(IRQ_STATUS, 32'h2);
    reg_expect(IRQ_STATUS, {29'h0, saturated > 0, 1'b0, 1'b1}, 32'hF, "after clearing bit 1: ");
    reg_write(IRQ_STATUS, 32'h5);
    reg_expect(IRQ_STATUS, 32'h0, 32'hF, "after clearing all: ");
    check_irq(1'b0, "after clearing every status bit");

    // run the cost case, whose 16x16 candidates reach the cost limit
    run_case("cost");
    if (info_value("saturated") != 0 || info_value("malformed") != 0)
      fail("cost case must add no saturated or malformed count");
    print_cycles(start_cycle);
    check_counters(u_sink.records, u_scoreboard.pictures, saturated, malformed);
  endtask

  // one rung's tables: geometry, scale, cost and identity reference lists
  task automatic write_rung(input int r, input int cols, input int rows, input bit enable, input int ratio_x, input int ratio_y);
    logic [11:0] base;
    base = RUNG_BASE + 12'(r * 'h80);
    reg_write(base, {1'b0, 7'(ratio_y), 1'b0, 7'(ratio_x), enable, 7'(rows), 1'b0, 7'(cols)});
    reg_write(base + 12'h4, {7'h0, 9'((4096 + ratio_y / 2) / ratio_y), 7'h0, 9'((4096 + ratio_x / 2) / ratio_x)});
    reg_write(base + 12'h8, {12'h0, 12'd512, 8'd4});
    for (int n = 0; n < 8; n++) begin
      reg_write(base + 12'h40 + 12'(4*n), {4'h0, 4'(2*n + 1), 8'd64, 4'h0, 4'(2*n), 8'd64});
      reg_write(base + 12'h60 + 12'(4*n), {4'h0, 4'(2*n + 1), 8'd64, 4'h0, 4'(2*n), 8'd64});
    end
  endtask

  // commit, wait for the check and compare the outcome; also checks the check time and the interrupt
  task automatic commit_expect(input bit refuse, input string what);
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] size;
    longint started;
    bit slverr;
    reg_expect(IRQ_STATUS, 32'h0, 32'h8, {what, ": before commit: "});
    reg_read(SOURCE_SIZE, size);
    started = u_apb.cycle;
    reg_write(COMMIT, 32'h1);

    // A table write right behind the commit is refused while the check runs or the commit pends. Only a
    // refused commit whose check already ended lets it through.
    u_apb.write(SOURCE_SIZE, size ^ 32'h0000_0008, slverr);
    wait_check_done(status);
    if (u_apb.cycle - started > 330)
      fail($sformatf("%s: table check took %0d apb_clk cycles", what, u_apb.cycle - started));
    reg_read(IRQ_STATUS, irq_status);
    if (irq_status[3] != refuse || status[0] == refuse)
      fail($sformatf("%s: IRQ_STATUS 0x%08h STATUS 0x%08h, commit should be %s", what, irq_status, status,
                     refuse ? "refused" : "accepted"));
    if (!slverr && !refuse)
      fail($sformatf("%s: table write during a passing commit not refused", what));
    reg_expect(SOURCE_SIZE, slverr ? size : size ^ 32'h0000_0008, 32'h0FFF_0FFF, {what, ": table write behind commit: "});
    if (!slverr)
      reg_write(SOURCE_SIZE, size);
    if (refuse) begin
      check_irq(1'b1, {what, ": after a refused commit"});
      reg_write(IRQ_STATUS, 32'h8);
      check_irq(1'b0, {what, ": after clearing IRQ_STATUS[3]"});
    end
    $display("[%0t] %s: commit %s", $realtime, what, irq_status[3] ? "refused" : "accepted");
  endtask

  // geometry: a macroblock row over three CTU rows, or a ratio that is not whole, is refused
  task automatic test_geometry();
    longint start_cycle;
    logic [31:0] data;
    start_cycle = core_cycles;

    // the generated case: a refused commit, then a good one and its picture
    run_case("refuse");
    reg_read(IRQ_STATUS, data);
    if (data[3] !== 1'b1)
      fail($sformatf("IRQ_STATUS 0x%08h after the refuse case, bit 3 should be set", data));
    if (info_value("refused_commits") != 1)
      fail("refuse case gives no refused commit");
    reg_write(IRQ_STATUS, 32'h8);
    wait_commit_taken();

    // one narrow rung a picture, whose rows wait for each other at the wavefront
    run_case("narrow");

    reg_write(CTRL, 32'h1);
    reg_write(IRQ_ENABLE, 32'h8);
    reg_write(SOURCE_SIZE, {4'h0, 12'd1088, 4'h0, 12'd1920});

    // Vertical ratio 90 puts row 2 on source lines 180 to 269, which touch CTU rows 2, 3 and 4.
    for (int r = 0; r < 4; r++) begin
      for (int other = 0; other < 4; other++)
        write_rung(other, 30, 17, other != r, 64, 64);
      write_rung(r, 30, 12, 1'b1, 64, 90);
      commit_expect(1'b1, $sformatf("rung %0d over three CTU rows", r));
    end
    write_rung(2, 48, 17, 1'b1, 40, 64);
    commit_expect(1'b1, "horizontal ratio 40");
    for (int r = 0; r < 4; r++)
      write_rung(r, 24, 13, 1'b1, 80, 80);
    reg_write(SOURCE_SIZE, {4'h0, 12'd1040, 4'h0, 12'd1920});

    // a table write after a refused commit goes through
    reg_expect(SOURCE_SIZE, {4'h0, 12'd1040, 4'h0, 12'd1920}, 32'h0FFF_0FFF, "after refusals: ");
    reg_expect(STATUS, 32'h0, 32'h5, "after refusals: ");

    // whole ratios pass, and a disabled rung is not checked
    write_rung(1, 30, 12, 1'b0, 64, 90);
    commit_expect(1'b0, "ratio 80 with a bad disabled rung");
    print_cycles(start_cycle);
  endtask

  // registers: reset values, read and write, W1C, unlisted addresses, refusals while a commit pends
  task automatic test_registers();
    string name;
    longint start_cycle;
    logic [11:0] address [$];
    logic [31:0] mask [$];
    logic [31:0] value [$];
    logic [11:0] unlisted [$];
    logic [31:0] data;
    logic [31:0] status;
    int commit_at;
    int next;
    int taken;
    int snapshot_records;
    int snapshot_pictures;
    name = pick_case("short");
    start_cycle = core_cycles;

    // reset values
    reg_expect(CTRL, 32'h0, 32'h1, "reset value: ");
    reg_expect(STATUS, 32'h0, 32'h7, "reset value: ");
    reg_expect(IRQ_STATUS, 32'h0, 32'hF, "reset value: ");
    reg_expect(IRQ_ENABLE, 32'h0, 32'hF, "reset value: ");
    reg_expect(COUNT_RECORDS, 32'h0, 32'hFFFF_FFFF, "reset value: ");
    reg_expect(COUNT_PICTURES, 32'h0, 32'hFFFF_FFFF, "reset value: ");
    reg_expect(COUNT_SATURATED, 32'h0, 32'hFFFF_FFFF, "reset value: ");
    reg_expect(COUNT_MALFORMED, 32'h0, 32'hFFFF_FFFF, "reset value: ");
    if (irq !== 1'b0)
      fail("irq high after reset");
    check_counters(0, 0, 0, 0);

    // read and write of every table register and the control registers
    address.push_back(CTRL);        mask.push_back(32'h0000_0001);
    address.push_back(IRQ_ENABLE);  mask.push_back(32'h0000_000F);
    address.push_back(SOURCE_SIZE); mask.push_back(32'h0FFF_0FFF);
    for (int r = 0; r < 4; r++) begin
      address.push_back(RUNG_BASE + 12'(r * 'h80));        mask.push_back(32'h7F7F_FF7F);
      address.push_back(RUNG_BASE + 12'(r * 'h80) + 12'h4); mask.push_back(32'h01FF_01FF);
      address.push_back(RUNG_BASE + 12'(r * 'h80) + 12'h8); mask.push_back(32'h000F_FFFF);
      for (int n = 0; n < 16; n++) begin
        address.push_back(RUNG_BASE + 12'(r * 'h80) + 12'h40 + 12'(4*n));
        mask.push_back(32'h0FFF_0FFF);
      end
    end
    for (int pass = 0; pass < 3; pass++) begin
      value.delete();
      foreach (address[i]) begin
        value.push_back(pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : rng.next());
        if (address[i] == CTRL)
          value[i] = 0;
        reg_write(address[i], value[i]);
      end
      foreach (address[i])
        reg_expect(address[i], value[i], mask[i], $sformatf("read-back pass %0d: ", pass));
    end

    // unlisted addresses read zero and change nothing
    unlisted.push_back(12'h018); unlisted.push_back(12'h01C); unlisted.push_back(12'h034);
    unlisted.push_back(12'h03C); unlisted.push_back(12'h040); unlisted.push_back(12'h080);
    unlisted.push_back(12'h0FC); unlisted.push_back(12'h10C); unlisted.push_back(12'h13C);
    unlisted.push_back(12'h18C); unlisted.push_back(12'h1BC); unlisted.push_back(12'h20C);
    unlisted.push_back(12'h28C); unlisted.push_back(12'h300); unlisted.push_back(12'h330);
    unlisted.push_back(12'h400); unlisted.push_back(12'h900); unlisted.push_back(12'hFFC);
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, 32'hFFFF_FFFF, "unlisted address: ");
    end
    foreach (address[i])
      reg_expect(address[i], value[i], mask[i], "after unlisted writes: ");

    // read-only registers ignore writes
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(COUNT_RECORDS, 32'hFFFF_FFFF);
    reg_write(COUNT_PICTURES, 32'hFFFF_FFFF);
    reg_write(COUNT_SATURATED, 32'hFFFF_FFFF);
    reg_write(COUNT_MALFORMED, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0, 32'h7, "after a write: ");
    reg_expect(COUNT_RECORDS, 32'h0, 32'hFFFF_FFFF, "after a write: ");
    reg_expect(COUNT_PICTURES, 32'h0, 32'hFFFF_FFFF, "after a write: ");
    reg_expect(COUNT_SATURATED, 32'h0, 32'hFFFF_FFFF, "after a write: ");
    reg_expect(COUNT_MALFORMED, 32'h0, 32'hFFFF_FFFF, "after a write: ");

    // W1C on a refused commit and a malformed beat
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(IRQ_STATUS, 32'hF);
    reg_write(SOURCE_SIZE, {4'h0, 12'd1088, 4'h0, 12'd1920});
    for (int r = 0; r < 4; r++)
      write_rung(r, 30, 12, r == 2, 64, 90);
    reg_write(COMMIT, 32'h1);
    wait_check_done(status);
    reg_write(CTRL, 32'h1);
    u_source.push({1'b0, 2'd3, 126'h0});
    while (!u_source.idle())
      @(posedge core_clk);
    apb_wait(10);
    reg_expect(IRQ_STATUS, 32'hA, 32'hF, "refused commit and malformed beat: ");
    check_irq(1'b0, "with no status bit enabled");
    reg_write(IRQ_ENABLE, 32'h2);
    check_irq(1'b1, "with IRQ_STATUS[1] enabled");
    reg_write(IRQ_STATUS, 32'h5);
    reg_expect(IRQ_STATUS, 32'hA, 32'hF, "after writing ones to clear bits: ");
    reg_write(IRQ_STATUS, 32'h2);
    reg_expect(IRQ_STATUS, 32'h8, 32'hF, "after clearing bit 1: ");
    check_irq(1'b0, "after clearing the enabled bit");
    reg_write(IRQ_ENABLE, 32'h8);
    check_irq(1'b1, "with IRQ_STATUS[3] enabled");
    reg_write(IRQ_STATUS, 32'h8);
    reg_expect(IRQ_STATUS, 32'h0, 32'hF, "after clearing bit 3: ");
    check_irq(1'b0, "after clearing every bit");
    check_counters(0, 0, 0, 1);

    // The malformed beat had no ct_tlast, so a core reset brings the input back to a picture start.
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    player_abort = 1'b0;
    core_wait(8);

    // a pending commit refuses table and commit writes, and the input waits for CTRL[0]
    load_case(name);
    commit_at = find_command(0, 4'd2, COMMIT);
    play(0, 1'b0, -1, next, commit_at);
    reg_write(CTRL, 32'h0);
    stim_commit(stim[commit_at][31:0]);
    reg_read(SOURCE_SIZE, data);
    reg_write(SOURCE_SIZE, ~data, 1'b1);
    wait_check_done(status);
    if (!status[0])
      fail($sformatf("STATUS 0x%08h after a passing commit, STATUS[0] should be set", status));
    reg_write(SOURCE_SIZE, ~data, 1'b1);
    reg_write(RUNG_BASE + 12'h8, 32'h0, 1'b1);
    reg_write(RUNG_BASE + 12'h1C0, 32'h0, 1'b1);
    reg_write(COMMIT, 32'h1, 1'b1);
    reg_expect(SOURCE_SIZE, data, 32'hFFFF_FFFF, "after a refused table write: ");
    reg_write(IRQ_ENABLE, 32'h0);
    reg_expect(IRQ_ENABLE, 32'h0, 32'hF, "while a commit pends: ");
    taken = u_source.taken;
    next = prefetch_beats(commit_at + 1);
    core_wait(600);
    if (u_source.taken != taken)
      fail($sformatf("%0d beats taken while CTRL[0] was clear", u_source.taken - taken));
    reg_write(CTRL, 32'h1);
    play(commit_at + 1, 1'b0, -1, commit_at, -1, next);
    wait_records();
    reg_expect(STATUS, 32'h0, 32'h5, "after the case: ");
    reg_read(IRQ_STATUS, data);
    if (!data[0])
      fail("IRQ_STATUS[0] (picture done) not set after the case");
    check_counters(u_sink.records, u_scoreboard.pictures, -1, -1);

    // an APB reset clears the registers and keeps the tables, the counters and their snapshot
    reg_write(IRQ_ENABLE, 32'hF);
    foreach (address[i])
      if (address[i] != CTRL && address[i] != IRQ_ENABLE) begin
        reg_read(address[i], value[i]);
      end
    u_apb.lock();
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    u_apb.unlock();
    reg_expect(CTRL, 32'h0, 32'h1, "after an APB reset: ");
    reg_expect(IRQ_ENABLE, 32'h0, 32'hF, "after an APB reset: ");
    reg_expect(IRQ_STATUS, 32'h0, 32'hF, "after an APB reset: ");
    reg_expect(COUNT_RECORDS, u_sink.records, 32'hFFFF_FFFF, "snapshot after an APB reset: ");
    reg_expect(COUNT_PICTURES, u_scoreboard.pictures, 32'hFFFF_FFFF, "snapshot after an APB reset: ");
    if (irq !== 1'b0)
      fail("irq high after an APB reset");
    foreach (address[i])
      if (address[i] != CTRL && address[i] != IRQ_ENABLE)
        reg_expect(address[i], value[i], mask[i], "table after an APB reset: ");
    check_counters(u_sink.records, u_scoreboard.pictures, -1, -1);

    // keep a pending commit through an APB reset, then let the next picture copy it
    reg_write(COMMIT, 32'h1);
    wait_check_done(status);
    if (!status[0])
      fail($sformatf("STATUS 0x%08h after a passing commit with no picture, STATUS[0] should be set", status));
    u_apb.lock();
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    u_apb.unlock();
    reg_expect(STATUS, 32'h1, 32'h5, "after an APB reset with a commit pending: ");
    restore_control();
    apb_wait(20);
    reg_expect(STATUS, 32'h1, 32'h5, "with CTRL written again after an APB reset: ");
    load_case(name);
    play(0, 1'b1, -1, next);
    wait_records();
    reg_expect(STATUS, 32'h0, 32'h5, "after the picture copied the kept commit: ");
    check_counters(u_sink.records, u_scoreboard.pictures, -1, -1);
    snapshot_records = u_sink.records;
    snapshot_pictures = u_scoreboard.pictures;

    // drop a pending commit with a core reset, which keeps the counter snapshot
    reg_write(COMMIT, 32'h1);
    wait_check_done(status);
    if (!status[0])
      fail($sformatf("STATUS 0x%08h after a second commit with no picture, STATUS[0] should be set", status));
    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
    apb_wait(8);
    reg_expect(STATUS, 32'h0, 32'h7, "after a core reset with a commit pending: ");
    reg_expect(COUNT_RECORDS, snapshot_records, 32'hFFFF_FFFF, "snapshot after a core reset: ");
    reg_expect(COUNT_PICTURES, snapshot_pictures, 32'hFFFF_FFFF, "snapshot after a core reset: ");
    wait_core_reset_seen();
    check_counters(0, 0, 0, 0);

    // clear the snapshot with both resets together
    u_source.push({1'b0, 2'd3, 126'h0});
    while (!u_source.idle())
      @(posedge core_clk);
    apb_wait(10);
    check_counters(0, 0, 0, 1);
    u_apb.lock();
    pulse_reset(1'b1, 1'b1, RESET_MIN_NS);
    u_apb.unlock();
    player_abort = 1'b0;
    reg_expect(COUNT_MALFORMED, 32'h0, 32'hFFFF_FFFF, "snapshot after both resets: ");
    wait_core_reset_seen();
    check_counters(0, 0, 0, 0);
    print_cycles(start_cycle);
    quiet_tail(2000.0);
  endtask

  // The clock runs on with both streams and APB quiet, for an idle-power window. Nothing may move.
  // The input and output branches are gated then, so their ports hold every bit, valid or not.
  task automatic quiet_tail(input real length_ns);
    int beats;
    int taken;
    int accesses;
    bit moved;
    bit held;
    logic [261:0] core_outputs;
    beats = u_sink.beats;
    taken = u_source.taken;
    accesses = u_apb.accesses;
    moved = 1'b0;
    held = 1'b1;
    core_outputs = {ct_tready, mb_tvalid, mb_tlast, mb_tuser, mb_tdata};
    $display("[%0t] quiet for %0.0f ns: clocks running, ct_, mb_ and APB idle", $realtime, length_ns);
    repeat (int'(length_ns / core_period_ns)) begin
      @(posedge core_clk);
      moved |= mb_tvalid || ct_tvalid || apb_psel || irq !== 1'b0;
      held &= {ct_tready, mb_tvalid, mb_tlast, mb_tuser, mb_tdata} === core_outputs;
    end
    if (moved || u_sink.beats != beats || u_source.taken != taken || u_apb.accesses != accesses)
      fail("traffic or irq during the quiet window");
    if (!held)
      fail("ct_tready or an mb_ output changed during the quiet window");
    $display("[%0t] quiet window ended", $realtime);
  endtask

  // unused_lists: an unused list may carry any vector, and only used lists count as saturated
  task automatic test_unused_lists();
    string name;
    longint start_cycle;
    int saturated;
    int malformed;
    name = pick_case("unused");
    check_commit_credit = 1'b1;
    reg_write(CTRL, 32'h1);
    start_cycle = core_cycles;
    run_case(name);
    saturated = info_value("saturated");
    malformed = info_value("malformed");
    if (saturated < 0 || malformed < 0)
      fail($sformatf("case %s gives no saturated or malformed count", name));
    finish_case_checks(start_cycle);
    reg_expect(IRQ_STATUS, {29'h0, saturated > 0, malformed > 0, 1'b1}, 32'hF, "after the case: ");
  endtask

  // wait until every record of one picture arrived, or until records stop coming
  task automatic wait_picture_records(input int picture, input int idle_limit = 60000);
    longint last_count;
    longint idle = 0;
    last_count = u_sink.records;
    while (u_scoreboard.picture_left(picture) > 0 && idle < idle_limit) begin
      @(posedge core_clk);
      idle = (u_sink.records == last_count) ? idle + 1 : 0;
      last_count = u_sink.records;
    end
    if (u_scoreboard.picture_left(picture) > 0)
      fail($sformatf("%0d records of picture %0d never arrived", u_scoreboard.picture_left(picture), picture));
  endtask

  // beyond_last_ctu: PUs behind a CTU beat past the picture's end write nothing, and still count saturation
  task automatic test_beyond_last_ctu();
    string name;
    longint start_cycle;
    int sync_at;
    int next;
    name = pick_case("beyond");
    check_commit_credit = 1'b1;
    reg_write(CTRL, 32'h1);
    start_cycle = core_cycles;
    load_case(name);
    sync_at = find_command(0, 4'd3);
    if (sync_at < 0 || u_scoreboard.pictures != 2 || info_value("first_malformed") < 0)
      fail($sformatf("case %s needs two pictures and the first one's counts", name));

    // first picture and its counters
    play(0, 1'b0, -1, next, sync_at);
    wait_picture_records(0);
    $display("[%0t] first picture done, records matched %0d, mismatched %0d", $realtime, u_scoreboard.matched,
             u_scoreboard.mismatched);
    check_counters(u_sink.records, 1, info_value("first_saturated"), info_value("first_malformed"));

    // second picture, whose PU past the end saturates
    play(sync_at, 1'b0, -1, next);
    wait_records();
    finish_case_checks(start_cycle);
  endtask

  // one_column: a rung one macroblock wide, so every top neighbor right of column 3 is outside the picture
  task automatic test_one_column();
    string name;
    longint start_cycle;
    name = pick_case("column");
    check_commit_credit = 1'b1;
    reg_write(CTRL, 32'h1);
    start_cycle = core_cycles;
    run_case(name);
    finish_case_checks(start_cycle);
  endtask

  // wait for the input to take a picture beat; returns 0 after the given number of core cycles without one
  task automatic wait_picture_taken(input int pictures_before, input int cycles, output bit taken);
    int waited = 0;
    while (u_source.pictures_taken == pictures_before && waited < cycles) begin
      @(posedge core_clk);
      waited++;
    end
    taken = u_source.pictures_taken != pictures_before;
  endtask

  // An APB reset whose pin falls in apb_clk cycle k after the COMMIT write completes, cycle 0 starting at the
  // completing edge. The picture beat is already waiting, so the commit is copied as soon as its check ends.
  task automatic scenario_apb_reset_after_commit(input string name, input int k, output bit copied);
    int commit_at;
    int resume;
    int next;
    int pictures_before;
    int beats_at_picture;
    int polls;
    real offset_ns;
    logic [31:0] status;
    logic [31:0] unused;
    bit slverr;
    bit taken;
    copied = 1'b0;
    load_case(name);
    commit_at = find_command(0, 4'd2, COMMIT);
    if (commit_at < 0 || find_command(commit_at + 1, 4'd2, COMMIT) < 0) begin
      fail($sformatf("case %s needs two commits", name));
      return;
    end

    // first tables, then the first picture's beats
    play(0, 1'b0, -1, next, commit_at);
    pictures_before = u_source.pictures_taken;
    resume = prefetch_beats(commit_at + 1);
    wait_picture_taken(pictures_before, 20000, taken);
    if (!taken) begin
      fail($sformatf("k = %0d: picture beat not taken before the commit", k));
      return;
    end
    core_wait(100);
    beats_at_picture = u_source.taken;

    // commit, then the APB reset inside cycle k
    offset_ns = 0.5 + 0.001 * rng.range(0, 9000);
    u_apb.lock();
    u_apb.transfer(1'b1, COMMIT, stim[commit_at][31:0], unused, slverr);
    if (slverr)
      fail($sformatf("k = %0d: COMMIT refused", k));
    note_commit();
    repeat (k) @(posedge apb_clk);
    #(offset_ns);
    $display("[%0t] APB reset falls %0.3f ns into cycle %0d after the COMMIT write", $realtime, offset_ns, k);
    pulse_reset(1'b0, 1'b1, RESET_MIN_NS);
    u_apb.unlock();

    // CTRL back, then wait for the commit without writing it again
    restore_control();
    polls = 0;
    reg_read(STATUS, status);
    while ((status[0] || status[2]) && polls < 200) begin
      reg_read(STATUS, status);
      polls++;
    end
    if (status[0] || status[2])
      fail($sformatf("k = %0d: STATUS 0x%08h still shows the commit 200 reads after the APB reset", k, status));

    // the waiting picture must now have its tables
    wait_beats_taken(beats_at_picture, 3000, copied);
    if (!copied) begin
      fail($sformatf("k = %0d: the APB reset dropped the commit, no beat behind the picture beat taken in 3,000 core cycles (STATUS 0x%08h)",
                     k, status));
      recover_lost_commit();
      return;
    end

    // rest of the first picture, then the second one's tables, commit and beats
    play(resume, 1'b0, -1, next);
    wait_records();
    $display("[%0t] k = %0d: both pictures checked, %0d records matched so far", $realtime, k, u_scoreboard.matched);
  endtask

  // apb_reset_commit: an APB reset after a completed COMMIT write keeps the commit
  task automatic test_apb_reset_commit();
    string name;
    longint start_cycle;
    bit copied;
    string outcome;
    name = pick_case("commits");
    check_commit_credit = 1'b1;
    reg_write(CTRL, 32'h1);
    start_cycle = core_cycles;
    outcome = "";
    for (int k = 0; k < 8; k++) begin
      $display("[%0t] scenario: APB reset in cycle %0d after the COMMIT write", $realtime, k);
      scenario_apb_reset_after_commit(name, k, copied);
      outcome = {outcome, copied ? " kept" : " lost"};
    end
    $display("[%0t] commit after the APB reset in cycles 0 to 7:%s", $realtime, outcome);
    print_cycles(start_cycle);
  endtask

  // COUNT_* reads around a core reset
  bit count_reads_stop = 1'b0;

  function automatic string count_name(int index);
    case (index)
      0:       return "COUNT_RECORDS";
      1:       return "COUNT_PICTURES";
      2:       return "COUNT_SATURATED";
      default: return "COUNT_MALFORMED";
    endcase
  endfunction

  // Read the four counters in turn until count_reads_stop is set. With settled set every read must return the
  // old counts. Otherwise the first round must give the old counts or zeros, and every later read must
  // repeat it.
  task automatic read_counts_until_stop(input logic [3:0][31:0] old_counts, input bit settled, input string what);
    logic [3:0][31:0] want;
    logic [3:0][31:0] first_round;
    logic [31:0] data;
    int reads;
    int mismatches;
    want = old_counts;
    reads = 0;
    mismatches = 0;
    while (!count_reads_stop || reads < 4) begin
      for (int c = 0; c < 4; c++) begin
        reg_read(COUNT_RECORDS + 12'(4 * c), data);
        if (reads < 4)
          first_round[c] = data;
        if ((settled || reads >= 4) && data !== want[c] && mismatches < 4) begin
          fail($sformatf("%s: %s read %0d on read %0d, expected %0d", what, count_name(c), data, reads + 1, want[c]));
          mismatches++;
        end
        reads++;
      end
      if (!settled && reads == 4) begin
        if (first_round !== old_counts && first_round !== '0)
          fail($sformatf("%s: COUNT_* read %0d %0d %0d %0d, neither the counts %0d %0d %0d %0d nor zeros", what,
                         first_round[0], first_round[1], first_round[2], first_round[3], old_counts[0], old_counts[1],
                         old_counts[2], old_counts[3]));
        want = first_round;
      end
    end
    $display("[%0t] %s: %0d reads of COUNT_*, first round %0d %0d %0d %0d", $realtime, what, reads, first_round[0],
             first_round[1], first_round[2], first_round[3]);
  endtask

  // Pulse the core reset from the given delay on, then stop the reads once STATUS[1] has had time to clear
  task automatic core_reset_under_reads(input real delay_ns, input real length_ns);
    #(delay_ns);
    $display("[%0t] core reset for %0.0f ns", $realtime, length_ns);
    pulse_reset(1'b1, 1'b0, length_ns);
    apb_wait(12);
    count_reads_stop = 1'b1;
  endtask

  // wait for STATUS[1] to clear, then 4 more cycles, so that SNAPSHOT is taken again
  task automatic wait_core_reset_seen();
    logic [31:0] status;
    int polls = 0;
    reg_read(STATUS, status);
    while (status[1] && polls < 20) begin
      reg_read(STATUS, status);
      polls++;
    end
    if (status[1])
      fail($sformatf("STATUS[1] still set long after the core reset (STATUS 0x%08h)", status));
    apb_wait(4);
  endtask

  // snapshot_core_reset: a core reset clears the counters but leaves their snapshot
  task automatic test_snapshot_core_reset();
    string name;
    longint start_cycle;
    longint records_at_reset;
    logic [3:0][31:0] counts;
    logic [31:0] unused;
    bit slverr;
    name = pick_case("counts");
    check_commit_credit = 1'b1;
    reg_write(CTRL, 32'h1);
    start_cycle = core_cycles;
    records_at_reset = 0;

    // traffic that moves every counter, then its snapshot
    run_case(name);
    counts = {32'(info_value("malformed")), 32'(info_value("saturated")), 32'(u_scoreboard.pictures), 32'(u_sink.records)};
    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0 || counts[3] == 0)
      fail($sformatf("case %s leaves a counter at zero: %0d %0d %0d %0d", name, counts[0], counts[1], counts[2], counts[3]));
    check_counters(counts[0], counts[1], counts[2], counts[3]);

    // COUNT_* reads through a core reset return the snapshot
    count_reads_stop = 1'b0;
    fork
      read_counts_until_stop(counts, 1'b1, "during and after a core reset");
      core_reset_under_reads(3.0 * APB_PERIOD_NS, 2.0 * RESET_MIN_NS);
    join
    records_at_reset = u_sink.records;
    wait_core_reset_seen();
    check_counters(0, 0, 0, 0);

    // SNAPSHOT 1 to 3 cycles before the reset pin falls: old counts or cleared ones, held until the next SNAPSHOT
    for (int gap = 1; gap <= 3; gap++) begin
      replay_after_core_reset(name, 1'b0);
      counts = {32'(info_value("malformed")), 32'(info_value("saturated")), 32'(u_scoreboard.pictures),
                32'(u_sink.records - records_at_reset)};
      u_apb.lock();
      u_apb.transfer(1'b1, SNAPSHOT, 32'h1, unused, slverr);
      u_apb.unlock();
      if (slverr)
        fail("SNAPSHOT refused ahead of the core reset");
      count_reads_stop = 1'b0;
      fork
        begin
          apb_wait(4);
          read_counts_until_stop(counts, 1'b0, $sformatf("SNAPSHOT %0d cycles before a core reset", gap));
        end
        core_reset_under_reads(gap * APB_PERIOD_NS - 0.001 * rng.range(500, 3000), 2.0 * RESET_MIN_NS);
      join
      records_at_reset = u_sink.records;
      wait_core_reset_seen();
      check_counters(0, 0, 0, 0);
    end
    print_cycles(start_cycle);
  endtask

  // split +test at commas
  function automatic void split_test_list();
    int from = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i < test_list.len() && test_list[i] != ",")
        continue;
      if (i > from)
        tests.push_back(test_list.substr(from, i - 1));
      from = i + 1;
    end
  endfunction

  // clear the test-level state of this module
  function automatic void clear_test_state();
    commits_written = 0;
    commit_done_ns = 0.0;
    check_commit_credit = 1'b0;
    pause_sink_at_picture = -1;
    stim.delete();
    info.delete();
    player_abort = 1'b0;
    relaxed_wait = 1'b0;
    hold_commit_index = -1;
    held_commit_active = 1'b0;
    busy_probe = 1'b0;
    busy_probe_picture = 0;
    busy_events = 0;
    commit_holds = 0;
    picture_beats_pushed = 0;
    held_writes.delete();
    play_first_beat = 0;
    play_first_record = 0;
    play_records = 0;
    events_cleared = 3'b000;
    count_reads_stop = 1'b0;
  endfunction

  // count core_clk cycles in the least common multiple of the two clock periods
  function automatic longint common_period_cycles();
    longint core_ps;
    longint apb_ps;
    longint x;
    longint y;
    longint rest;
    core_ps = 2 * longint'(core_period_ns * 500.0);
    apb_ps = longint'(APB_PERIOD_NS * 1000.0);
    x = core_ps;
    y = apb_ps;
    while (y != 0) begin
      rest = x % y;
      x = y;
      y = rest;
    end
    return apb_ps / x;
  endfunction

  // Return the bench and the block to their state at time 0 before the next test of a run. Any process that
  // the last test left running is stopped first, so that it cannot act on the next test's traffic.
  task automatic restart_bench();
    longint period_cycles;
    disable fork;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_MIN_NS);
    u_source.restart();
    u_sink.restart();
    u_apb.restart();
    u_scoreboard.restart();
    clear_test_state();

    // Start the next test where both clocks have their phase of time 0, so that it runs cycle for cycle
    // as it would alone. That point is a falling core_clk edge once in the least common multiple of the two
    // periods. It is found by counting core_clk cycles, because Verilator drops the fraction of a ns from
    // $realtime * 1000.0.
    period_cycles = common_period_cycles();
    do
      @(negedge core_clk);
    while (core_cycles % period_cycles != 0);
    $display("[%0t] bench restarted, both resets asserted", $realtime);
  endtask

  // run one test from power-on
  task automatic run_test(input string name);
    int errors_before;
    test_name = name;
    errors_before = total_errors();
    test_start_ps.push_back(longint'($realtime * 1000.0));
    test_deadline_ns = $realtime + watchdog_us(name) * 1000.0;
    rng = new(seed);
    u_source.set_seed(seed * 3 + 1);
    u_sink.set_seed(seed * 5 + 2);
    $display("[%0t] test %s, seed %0d, core_clk %0.3f ns, lanes %0d", $realtime, name, seed, core_period_ns, LANES);

    power_on_reset();
    case (name)
      "workload":            test_workload();
      "backpressure":        test_backpressure();
      "tables":              test_tables();
      "bottom":              test_bottom();
      "resets":              test_resets();
      "commit_resets":       test_commit_resets();
      "edge":                test_edge();
      "geometry":            test_geometry();
      "registers":           test_registers();
      "unused_lists":        test_unused_lists();
      "beyond_last_ctu":     test_beyond_last_ctu();
      "one_column":          test_one_column();
      "apb_reset_commit":    test_apb_reset_commit();
      "snapshot_core_reset": test_snapshot_core_reset();
      default:               fail($sformatf("unknown test %s", name));
    endcase
    test_deadline_ns = 0.0;
    report_records();
    $display("[%0t] test %s done, %0d errors", $realtime, name, total_errors() - errors_before);
  endtask

  // Run the tests of +test in turn. A failing test ends the run, which has already failed.
  initial begin
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    split_test_list();
    if (tests.size() == 0)
      fail($sformatf("no test in +test=%s", test_list));
    foreach (tests[i]) begin
      if (i > 0 && total_errors() > 0) begin
        $display("[%0t] %0d of %0d tests not run after the failure", $realtime, tests.size() - i, tests.size());
        break;
      end
      if (i > 0)
        restart_bench();
      run_test(tests[i]);
    end
    finish_run();
  end

endmodule
