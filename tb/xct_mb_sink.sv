// Macroblock record sink
`timescale 1ns/1ps
module xct_mb_sink
  import xct_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [255:0]  mb_tdata,
  input  logic          mb_tvalid,
  input  logic          mb_tlast,
  input  logic [2:0]    mb_tuser,
  output logic          mb_tready,
  output logic          record_valid,
  output logic [1023:0] record_data
);

  xct_random rng = new(2);

  // ready_mode 0 is always ready, 1 draws every cycle, 2 draws long stretches
  int  ready_mode = 0;
  int  ready_percent = 70;
  int  stretch_max = 400;
  bit  pause = 1'b0;
  int  stretch_left = 0;
  bit  stretch_ready = 1'b1;

  int  beat_index = 0;
  logic [1023:0] assembly;
  logic [1:0] assembly_rung;

  int  records = 0;
  int  cut_records = 0;
  int  beats = 0;
  longint cycle = 0;
  longint last_record_cycle = 0;
  bit  log_cycles = 1'b0;
  longint record_cycles [$];

  int    errors = 0;
  string first_error = "";
  longint first_error_ps = 0;

  initial begin
    mb_tready = 1'b0;
    record_valid = 1'b0;
    record_data = '0;
  end

  function void set_seed(int unsigned seed);
    rng = new(seed);
  endfunction

  // return to the state at time 0 for the next test of a run
  function void restart();
    ready_mode = 0;
    ready_percent = 70;
    stretch_max = 400;
    pause = 1'b0;
    stretch_left = 0;
    stretch_ready = 1'b1;
    beat_index = 0;
    records = 0;
    cut_records = 0;
    beats = 0;
    cycle = 0;
    last_record_cycle = 0;
    log_cycles = 1'b0;
    record_cycles.delete();
  endfunction

  function void error(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_error_ps = longint'($realtime * 1000.0);
    end
    if (errors <= 10)
      $display("[%0t] ERROR sink: %s", $realtime, message);
  endfunction

  always @(posedge clk) begin
    cycle++;
    record_valid <= 1'b0;

    // Take nothing while the reset input is low, because the outputs only settle once the
    // synchronized reset has acted. A record that the reset cut is counted and dropped.
    if (!rst_n) begin
      if (beat_index != 0) begin
        cut_records++;
        beat_index = 0;
      end
    end else if (mb_tvalid && mb_tready) begin
      beats++;

      if (mb_tuser[2] && beat_index != 0) begin
        error($sformatf("record beat with mb_tuser[2] high on beat %0d of a record", beat_index));
        beat_index = 0;
      end

      if (beat_index == 0 && !mb_tuser[2]) begin
        error($sformatf("record beat with mb_tuser[2] low where a record starts (tuser %b)", mb_tuser));
      end else begin
        assembly[256*beat_index +: 256] = mb_tdata;
        if (beat_index == 0)
          assembly_rung = mb_tuser[1:0];
        else if (mb_tuser[1:0] != assembly_rung)
          error($sformatf("mb_tuser rung changed from %0d to %0d inside a record", assembly_rung, mb_tuser[1:0]));
        if (mb_tlast != (beat_index == 3))
          error($sformatf("mb_tlast is %b on beat %0d of a record", mb_tlast, beat_index));

        if (beat_index == 3) begin
          if (assembly[17:16] != assembly_rung)
            error($sformatf("mb_tuser rung %0d differs from record rung %0d", assembly_rung, assembly[17:16]));
          record_valid <= 1'b1;
          record_data <= assembly;
          records++;
          last_record_cycle = cycle;
          if (log_cycles)
            record_cycles.push_back(cycle);
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
    end

    // back-pressure for the next cycle
    case (ready_mode)
      0: mb_tready <= !pause;
      1: mb_tready <= !pause && rng.chance(ready_percent);
      default: begin
        if (stretch_left == 0) begin
          stretch_ready = !stretch_ready;
          stretch_left = stretch_ready ? rng.range(1, stretch_max / 2) : rng.range(1, stretch_max);
        end
        stretch_left--;
        mb_tready <= !pause && stretch_ready;
      end
    endcase
  end

endmodule
